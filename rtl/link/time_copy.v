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
    reg        sample_safe;
    reg [3:0]  sample_low;
    reg [43:0] sample_high;

    wire confirmed = safe && sample_safe && high_sync == sample_high &&
                     (low_sync == sample_low || low_sync == sample_low + 4'd1);

    wire [47:0] candidate = {high_sync, low_sync};
    wire [47:0] lead      = candidate - time_now;
    wire        behind    = lead == 48'hFFFF_FFFF_FFFF || lead == 48'hFFFF_FFFF_FFFE;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sample_safe <= 1'b0;
            sample_low  <= 4'd0;
            sample_high <= 44'd0;
        end else begin
            sample_safe <= safe;
            sample_low  <= low_sync;
            sample_high <= high_sync;
        end
    end

    // ---------------------------------------------------------------------
    // Copy
    // ---------------------------------------------------------------------
    // FREE advances by 4/9 tick per cycle of the 90 MHz clock. ACQUIRE keeps
    // advancing until a confirmed sample arrives, and waits instead when the
    // sample is one or two ticks behind, so the copy never steps back after
    // a reload. TRACK follows the Gray count one step at a time.
    localparam [1:0] M_FREE    = 2'd0;
    localparam [1:0] M_ACQUIRE = 2'd1;
    localparam [1:0] M_TRACK   = 2'd2;

    reg [1:0] mode;
    reg [3:0] accumulator;
    reg       holding;

    wire [4:0] accumulated = {1'b0, accumulator} + 5'd4;
    wire       carry       = accumulated >= 5'd9;
    wire       advance     = !holding && carry;
    wire [3:0] low_next    = time_now[3:0] + 4'd1;

    assign now_tick = time_now[31:0];
    assign tracking = mode == M_TRACK;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mode        <= M_FREE;
            accumulator <= 4'd0;
            holding     <= 1'b0;
            time_now    <= 48'd0;
            now_valid   <= 1'b0;
        end else begin
            if (mode != M_TRACK)
                accumulator <= carry ? accumulated[3:0] - 4'd9 : accumulated[3:0];

            case (mode)
                M_FREE: begin
                    holding <= 1'b0;
                    if (advance)
                        time_now <= time_now + 48'd1;
                    if (valid_sync)
                        mode <= M_ACQUIRE;
                    else
                        now_valid <= 1'b1;
                end

                M_ACQUIRE: begin
                    if (!valid_sync) begin
                        holding <= 1'b0;
                        mode    <= M_FREE;
                    end else if (confirmed && now_valid && behind) begin
                        holding <= 1'b1;
                    end else if (confirmed) begin
                        time_now  <= candidate;
                        holding   <= 1'b0;
                        now_valid <= 1'b1;
                        mode      <= M_TRACK;
                    end else if (advance) begin
                        time_now <= time_now + 48'd1;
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
