// ===========================================================================
// time_copy.v
// Time counter copy in clk_proc
// ===========================================================================

module time_copy (
    input  wire        clk,
    input  wire        rst,

    // From time_base in clk_link
    input  wire [3:0]  link_tick_gray,
    input  wire [43:0] link_tick_high,
    input  wire        link_time_valid,
    input  wire        reload_request,
    output reg         reload_ack,
    output reg  [47:0] reload_tick,

    output reg  [47:0] time_now,
    output wire [31:0] now_tick,
    output reg         now_valid,
    output wire        tracking
);

    // ---------------------------------------------------------------------
    // Samples of the clk_link counter
    // ---------------------------------------------------------------------
    // The low four bits cross in Gray code and the upper bits in binary
    // through synchronizers of equal depth. The upper bits are trusted only
    // while the low bits lie in 2 to 13, at least two ticks from a carry.
    wire [3:0]  gray_sync;
    wire [43:0] high_sync;
    wire        valid_sync;
    wire        request_sync;

    mfx_sync #(.WIDTH(4))  u_gray  (.clk(clk), .rst(rst), .d(link_tick_gray), .q(gray_sync));
    mfx_sync #(.WIDTH(44)) u_high  (.clk(clk), .rst(rst), .d(link_tick_high), .q(high_sync));
    mfx_sync #(.RESET_VALUE(1)) u_valid (.clk(clk), .rst(rst), .d(link_time_valid), .q(valid_sync));
    mfx_sync u_request (.clk(clk), .rst(rst), .d(reload_request), .q(request_sync));

    wire [3:0] low_sync = {gray_sync[3],
                           gray_sync[3] ^ gray_sync[2],
                           gray_sync[3] ^ gray_sync[2] ^ gray_sync[1],
                           gray_sync[3] ^ gray_sync[2] ^ gray_sync[1] ^ gray_sync[0]};

    wire safe = low_sync >= 4'd2 && low_sync <= 4'd13;

    // ---------------------------------------------------------------------
    // Acquisition needs two agreeing samples in a row
    // ---------------------------------------------------------------------
    // The sample and its distance from the copy are registered, so they are
    // one cycle old when used. A distance is used only if the copy did not
    // move in that cycle.
    reg        sample_safe;
    reg [3:0]  sample_low;
    reg [43:0] sample_high;
    reg        lead_valid;
    reg [47:0] lead;
    reg [47:0] candidate;
    reg        moved;

    wire confirmed = safe && sample_safe && high_sync == sample_high &&
                     (low_sync == sample_low || low_sync == sample_low + 4'd1);

    wire lead_zero   = lead == 48'd0;
    wire lead_ahead  = lead < 48'd9;
    wire lead_behind = lead > 48'hFFFF_FFFF_FFF7;
    wire lead_fresh  = lead_valid && !moved;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sample_safe <= 1'b0;
            sample_low  <= 4'd0;
            sample_high <= 44'd0;
            lead_valid  <= 1'b0;
            lead        <= 48'd0;
            candidate   <= 48'd0;
        end else begin
            sample_safe <= safe;
            sample_low  <= low_sync;
            sample_high <= high_sync;
            lead_valid  <= confirmed;
            lead        <= {high_sync, low_sync} - time_now;
            candidate   <= {high_sync, low_sync};
        end
    end

    // ---------------------------------------------------------------------
    // Copy
    // ---------------------------------------------------------------------
    // FREE advances by 4/9 tick per cycle of the 90 MHz clock. ACQUIRE
    // takes a confirmed sample, but when the sample is within eight ticks it
    // closes the gap one tick at a time or waits, so the copy neither steps
    // back nor skips a value after a reload. TRACK follows the Gray count one
    // step at a time and falls back to ACQUIRE on any other change.
    localparam [1:0] M_FREE    = 2'd0;
    localparam [1:0] M_ACQUIRE = 2'd1;
    localparam [1:0] M_TRACK   = 2'd2;

    reg [1:0] mode;
    reg [3:0] accumulator;

    wire [4:0] accumulated = {1'b0, accumulator} + 5'd4;
    wire       carry       = accumulated >= 5'd9;
    wire [3:0] low_next    = time_now[3:0] + 4'd1;

    assign now_tick = time_now[31:0];
    assign tracking = mode == M_TRACK;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mode        <= M_FREE;
            accumulator <= 4'd0;
            time_now    <= 48'd0;
            now_valid   <= 1'b0;
            moved       <= 1'b0;
        end else begin
            moved <= 1'b0;
            if (mode != M_TRACK)
                accumulator <= carry ? accumulated[3:0] - 4'd9 : accumulated[3:0];

            case (mode)
                M_FREE: begin
                    if (carry) begin
                        time_now <= time_now + 48'd1;
                        moved    <= 1'b1;
                    end
                    if (valid_sync)
                        mode <= M_ACQUIRE;
                    else
                        now_valid <= 1'b1;
                end

                M_ACQUIRE: begin
                    if (!valid_sync) begin
                        mode <= M_FREE;
                    end else if (lead_fresh) begin
                        if (!now_valid || !(lead_ahead || lead_behind)) begin
                            time_now  <= candidate;
                            now_valid <= 1'b1;
                            moved     <= 1'b1;
                            mode      <= M_TRACK;
                        end else if (lead_zero) begin
                            mode <= M_TRACK;
                        end else if (lead_ahead) begin
                            time_now <= time_now + 48'd1;
                            moved    <= 1'b1;
                        end
                    end else if (!lead_valid && carry) begin
                        time_now <= time_now + 48'd1;
                        moved    <= 1'b1;
                    end
                end

                default: begin
                    if (!valid_sync) begin
                        accumulator <= 4'd0;
                        mode        <= M_FREE;
                    end else if (safe && high_sync != time_now[47:4]) begin
                        mode <= M_ACQUIRE;
                    end else if (low_sync == low_next) begin
                        time_now <= time_now + 48'd1;
                        moved    <= 1'b1;
                    end else if (low_sync != time_now[3:0]) begin
                        mode <= M_ACQUIRE;
                    end
                end
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // Reload handshake
    // ---------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reload_ack  <= 1'b0;
            reload_tick <= 48'd0;
        end else if (!request_sync) begin
            reload_ack <= 1'b0;
        end else if (!reload_ack && now_valid) begin
            reload_ack  <= 1'b1;
            reload_tick <= time_now;
        end
    end

endmodule
