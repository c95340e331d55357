// ===========================================================================
// busy_logic.v
// Busy with hysteresis from buffer levels
// ===========================================================================

module busy_logic (
    input  wire        clk,
    input  wire        rst,

    input  wire [95:0] order_level,
    input  wire [15:0] buffer_level,
    input  wire [11:0] order_high,
    input  wire [11:0] order_low,
    input  wire [15:0] buffer_high,
    input  wire [15:0] buffer_low,

    input  wire        trigger_in,
    output reg         busy,
    output wire        trigger_busy_count
);

    // -----------------------------------------------------------------------
    // Ordering levels, one chip a cycle
    // -----------------------------------------------------------------------
    // One compare pair serves the eight chips in turn, so busy rises at most
    // ten cycles after a level passes its high mark, and falls once eight
    // checks in a row, one of every chip, have found the levels below their
    // low mark.
    reg  [3:0]  scan_pair;
    reg         scan_odd;
    reg         scanned;
    reg  [11:0] sampled;
    wire [11:0] level_pick;
    reg  [3:0]  low_run;

    event_select #(.WIDTH(12)) u_level (
        .data   (order_level),
        .pair   (scan_pair),
        .odd    (scan_odd),
        .picked (level_pick)
    );

    wire order_above = sampled > order_high;
    wire order_below = sampled < order_low;
    wire orders_low  = low_run[3];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scan_pair <= 4'b0001;
            scan_odd  <= 1'b0;
            scanned   <= 1'b0;
            low_run   <= 4'd0;
        end else begin
            scan_odd <= !scan_odd;
            if (scan_odd)
                scan_pair <= {scan_pair[2:0], scan_pair[3]};
            scanned <= 1'b1;
            if (!scanned || !order_below)
                low_run <= 4'd0;
            else if (!low_run[3])
                low_run <= low_run + 4'd1;
        end
    end

    always @(posedge clk)
        sampled <= level_pick;

    // -----------------------------------------------------------------------
    // Output buffer level
    // -----------------------------------------------------------------------
    reg buffer_above;
    reg buffer_below;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            buffer_above <= 1'b0;
            buffer_below <= 1'b1;
        end else begin
            buffer_above <= buffer_level > buffer_high;
            buffer_below <= buffer_level < buffer_low;
        end
    end

    // -----------------------------------------------------------------------
    // Hysteresis
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst)
            busy <= 1'b0;
        else if ((scanned && order_above) || buffer_above)
            busy <= 1'b1;
        else if (orders_low && buffer_below)
            busy <= 1'b0;
    end

    assign trigger_busy_count = trigger_in && busy;

endmodule
