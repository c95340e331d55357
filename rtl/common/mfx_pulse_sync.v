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

    // The toggle has a power-up value and no reset. Resetting it with the
    // source alone would look like a pulse at the destination.
    reg toggle = 1'b0;

    always @(posedge src_clk) begin
        if (src_pulse && !src_rst)
            toggle <= ~toggle;
    end

    wire toggle_dst;
    reg  toggle_last = 1'b0;
    (* async_reg = "true" *) reg toggle_meta = 1'b0;
    (* async_reg = "true" *) reg toggle_stable = 1'b0;

    // The destination follows the toggle through its reset too, so that a
    // reset of the destination alone makes no pulse either.
    always @(posedge dst_clk) begin
        toggle_meta   <= toggle;
        toggle_stable <= toggle_meta;
        toggle_last   <= toggle_stable;
    end

    assign toggle_dst = toggle_stable;

    assign dst_pulse = (toggle_dst ^ toggle_last) & !dst_rst;

endmodule
