// ===========================================================================
// event_sync.v
// Event pulse across clocks, safe against one-sided resets
// ===========================================================================

module event_sync (
    input  wire src_clk,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    // The toggle has no reset, so a reset of the source alone cannot show
    // as an event. The destination re-arms for three cycles after its own
    // reset while its synchronizer refills.
    // verilator lint_off PROCASSINIT
    reg toggle = 1'b0;
    // verilator lint_on PROCASSINIT

    always @(posedge src_clk) begin
        if (src_pulse)
            toggle <= ~toggle;
    end

    wire      toggle_sync;
    reg       toggle_last;
    reg [1:0] arming;

    mfx_sync u_sync (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_sync));

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            toggle_last <= 1'b0;
            arming      <= 2'd0;
        end else begin
            toggle_last <= toggle_sync;
            if (arming != 2'd3)
                arming <= arming + 2'd1;
        end
    end

    assign dst_pulse = arming == 2'd3 && toggle_sync != toggle_last;

endmodule
