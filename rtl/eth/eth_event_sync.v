// ===========================================================================
// eth_event_sync.v
// Counter events across clocks, quiet through resets
// ===========================================================================

module eth_event_sync #(
    parameter WIDTH = 1
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_pulse,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire [WIDTH-1:0] dst_pulse
);

    // -----------------------------------------------------------------------
    // Source toggles
    // -----------------------------------------------------------------------
    reg [WIDTH-1:0] toggle;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            toggle <= {WIDTH{1'b0}};
        else
            toggle <= toggle ^ src_pulse;
    end

    // -----------------------------------------------------------------------
    // Destination edges
    // -----------------------------------------------------------------------
    // A reset of either side can flip a toggle without an event. The source
    // reset reaches this side at once, ahead of any toggle it flips, and
    // edges are ignored until eight cycles after both resets have ended.
    // Events inside that time are lost.
    wire [WIDTH-1:0] toggle_at_dst;
    wire             src_in_reset;
    reg  [WIDTH-1:0] toggle_last;
    reg  [2:0]       quiet;

    mfx_sync #(.WIDTH(WIDTH)) u_toggle (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_at_dst));

    mfx_sync #(.RESET_VALUE(1)) u_src_rst (
        .clk(dst_clk), .rst(src_rst | dst_rst), .d(1'b0), .q(src_in_reset)
    );

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            toggle_last <= {WIDTH{1'b0}};
            quiet       <= 3'd7;
        end else begin
            toggle_last <= toggle_at_dst;
            if (src_in_reset)
                quiet <= 3'd7;
            else if (quiet != 3'd0)
                quiet <= quiet - 1'b1;
        end
    end

    assign dst_pulse = quiet == 3'd0 ? toggle_at_dst ^ toggle_last : {WIDTH{1'b0}};

endmodule
