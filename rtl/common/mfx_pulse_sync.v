// ===========================================================================
// mfx_pulse_sync.v
// Single pulse across clocks by toggle
// ===========================================================================

module mfx_pulse_sync (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    reg toggle;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= ~toggle;
    end

    wire toggle_dst;
    reg  toggle_last;

    mfx_sync u_sync (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_dst));

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst)
            toggle_last <= 1'b0;
        else
            toggle_last <= toggle_dst;
    end

    assign dst_pulse = toggle_dst ^ toggle_last;

endmodule
