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
    // Level compares
    // -----------------------------------------------------------------------
    reg [7:0] order_above;
    reg [7:0] order_below;
    reg       buffer_above;
    reg       buffer_below;

    integer chip;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            order_above  <= 8'd0;
            order_below  <= 8'hFF;
            buffer_above <= 1'b0;
            buffer_below <= 1'b1;
        end else begin
            for (chip = 0; chip < 8; chip = chip + 1) begin
                order_above[chip] <= order_level[chip*12 +: 12] > order_high;
                order_below[chip] <= order_level[chip*12 +: 12] < order_low;
            end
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
        else if (|order_above || buffer_above)
            busy <= 1'b1;
        else if (&order_below && buffer_below)
            busy <= 1'b0;
    end

    assign trigger_busy_count = trigger_in && busy;

endmodule
