// ===========================================================================
// eth_config_sync.v
// Quasi-static configuration word across clocks
// ===========================================================================

module eth_config_sync #(
    parameter WIDTH = 8
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data,
    output reg              dst_valid
);

    // -----------------------------------------------------------------------
    // Source side
    // -----------------------------------------------------------------------
    // The word is copied again each time the last copy has been taken, so a
    // change reaches the destination within a few cycles of both clocks. The
    // hold register has no reset and stays put for 16 cycles after a source
    // reset, so a copy taken on the toggle that the reset flips is still
    // whole.
    reg [WIDTH-1:0] hold;
    reg             toggle;
    reg [3:0]       settle;
    reg             taken;
    wire            taken_at_src;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            toggle <= 1'b0;
            settle <= 4'd0;
        end else if (settle != 4'hF) begin
            settle <= settle + 1'b1;
        end else if (taken_at_src == toggle) begin
            toggle <= ~toggle;
        end
    end

    always @(posedge src_clk) begin
        if (settle == 4'hF && taken_at_src == toggle)
            hold <= src_data;
    end

    mfx_sync u_taken (.clk(src_clk), .rst(src_rst), .d(taken), .q(taken_at_src));

    // -----------------------------------------------------------------------
    // Destination side
    // -----------------------------------------------------------------------
    wire toggle_at_dst;

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            taken     <= 1'b0;
            dst_valid <= 1'b0;
            dst_data  <= {WIDTH{1'b0}};
        end else if (toggle_at_dst != taken) begin
            taken     <= toggle_at_dst;
            dst_valid <= 1'b1;
            dst_data  <= hold;
        end
    end

    mfx_sync u_toggle (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_at_dst));

endmodule
