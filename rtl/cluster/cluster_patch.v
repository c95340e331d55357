// ===========================================================================
// cluster_patch.v
// Position of a lookup that an entry write changed
// ===========================================================================

module cluster_patch (
    input  wire        valid,
    input  wire [1:0]  way,

    // Written index less the hit's own index in that way, and written pixel
    // less the hit's pixel
    input  wire [8:0]  diff,
    input  wire [8:0]  dc,
    input  wire [8:0]  dr,

    output reg         hit,
    output reg  [3:0]  pos,
    output wire        same
);

    function near_9;
        input [8:0] d;
        near_9 = d == 9'h000 || d == 9'h001 || d == 9'h1FF;
    endfunction

    function [3:0] position_of;
        input [1:0] c;
        input [1:0] r;
        case ({r, c})
            4'b11_11: position_of = 4'd1;
            4'b11_00: position_of = 4'd2;
            4'b11_01: position_of = 4'd3;
            4'b00_11: position_of = 4'd4;
            4'b00_01: position_of = 4'd5;
            4'b01_11: position_of = 4'd6;
            4'b01_00: position_of = 4'd7;
            4'b01_01: position_of = 4'd8;
            default:  position_of = 4'd0;
        endcase
    endfunction

    // Index of position p in way w, less the hit's own: dx + M dy mod 512
    function [8:0] skew_offset;
        input [1:0] way_number;
        input [3:0] p;
        reg   [8:0] m;
        reg   [8:0] c;
        begin
            case (way_number)
                2'd0:    m = 9'd45;
                2'd1:    m = 9'd83;
                2'd2:    m = 9'd197;
                default: m = 9'd237;
            endcase
            case (p)
                4'd1, 4'd4, 4'd6: c = 9'h1FF;
                4'd3, 4'd5, 4'd8: c = 9'h001;
                default:          c = 9'h000;
            endcase
            case (p)
                4'd1, 4'd2, 4'd3: skew_offset = c - m;
                4'd6, 4'd7, 4'd8: skew_offset = c + m;
                default:          skew_offset = c;
            endcase
        end
    endfunction

    // The written word is read by at most one of positions 1 to 8, since the
    // nine indexes of a hit differ in every way
    integer p;

    always @(*) begin
        hit = 1'b0;
        pos = 4'd0;
        for (p = 1; p < 9; p = p + 1) begin
            if (diff == skew_offset(way, p[3:0])) begin
                hit = valid;
                pos = p[3:0];
            end
        end
    end

    assign same = near_9(dc) && near_9(dr) && position_of(dc[1:0], dr[1:0]) == pos;

endmodule
