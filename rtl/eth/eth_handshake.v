// ===========================================================================
// eth_handshake.v
// Four-phase request crossing between two clocks
// ===========================================================================

module eth_handshake #(
    parameter ABANDON_ON_RESET = 0
) (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_start,
    output wire src_free,
    output wire src_done,

    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_start,
    output reg  dst_busy,
    input  wire dst_done
);

    // -----------------------------------------------------------------------
    // Source side
    // -----------------------------------------------------------------------
    // The destination's engaged level resets to one on this side, so after a
    // source reset no request starts until the destination has finished the
    // one it may still hold.
    reg  request;
    wire engaged_at_src;
    wire acknowledge_at_src;

    // Power-up value, in simulation only as in mfx_sync
`ifndef SYNTHESIS
    initial request = 1'b0;
`endif

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            request <= 1'b0;
        else if (src_start && src_free)
            request <= 1'b1;
        else if (acknowledge_at_src)
            request <= 1'b0;
    end

    assign src_free = !request && !engaged_at_src;
    assign src_done = request && acknowledge_at_src;

    // -----------------------------------------------------------------------
    // Destination side
    // -----------------------------------------------------------------------
    // A destination reset while the request is up makes the request run
    // again, since the source still holds it. With ABANDON_ON_RESET the
    // destination instead comes out of reset as if it had just finished, so
    // a request that was up is acknowledged and dropped.
    reg  engaged;
    reg  acknowledge;
    wire request_at_dst;

    // Power-up values, in simulation only as in mfx_sync. A random start
    // before the first reset would show as a start or a finish on either
    // side, and a delivery of the register protocol then lands in its replay
    // store, which no reset clears.
`ifndef SYNTHESIS
    initial begin
        engaged     = ABANDON_ON_RESET != 0;
        dst_busy    = 1'b0;
        acknowledge = ABANDON_ON_RESET != 0;
    end
`endif

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            engaged     <= ABANDON_ON_RESET != 0;
            dst_busy    <= 1'b0;
            acknowledge <= ABANDON_ON_RESET != 0;
        end else begin
            if (dst_start) begin
                engaged  <= 1'b1;
                dst_busy <= 1'b1;
            end

            if (dst_busy && dst_done) begin
                dst_busy    <= 1'b0;
                acknowledge <= 1'b1;
            end

            if (acknowledge && !request_at_dst) begin
                acknowledge <= 1'b0;
                engaged     <= 1'b0;
            end
        end
    end

    assign dst_start = request_at_dst && !engaged;

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------
    mfx_sync #(.RESET_VALUE(ABANDON_ON_RESET != 0)) u_request (
        .clk(dst_clk), .rst(dst_rst), .d(request), .q(request_at_dst)
    );

    mfx_sync u_acknowledge (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_at_src));

    mfx_sync #(.RESET_VALUE(1)) u_engaged (.clk(src_clk), .rst(src_rst), .d(engaged), .q(engaged_at_src));

endmodule
