// ===========================================================================
// cluster_patch.v
// Where an entry write meets a later lookup
// ===========================================================================

module cluster_patch (
    input  wire        valid,
    input  wire [1:0]  way,
    input  wire [8:0]  index,
    input  wire [7:0]  col,
    input  wire [7:0]  row,

    // Lookup of a hit: its own index in each way, and its pixel
    input  wire [35:0] own_index,
    input  wire [7:0]  hit_col,
    input  wire [7:0]  hit_row,

    output wire        own,
    output reg         hit,
    output reg  [3:0]  pos,
    output wire        same
);

    function near_9;
        input [8:0] d;
        near_9 = d == 9'h000 || d == 9'h001 || d == 9'h1FF;
    endfunction

    function [3:0] position_of;
        input [1:0] dc;
        input [1:0] dr;
        case ({dr, dc})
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
        input [1:0] w;
        input [3:0] p;
        reg   [8:0] m;
        reg   [8:0] dc;
        begin
            case (w)
                2'd0:    m = 9'd45;
                2'd1:    m = 9'd83;
                2'd2:    m = 9'd197;
                default: m = 9'd237;
            endcase
            case (p)
                4'd1, 4'd4, 4'd6: dc = 9'h1FF;
                4'd3, 4'd5, 4'd8: dc = 9'h001;
                default:          dc = 9'h000;
            endcase
            case (p)
                4'd1, 4'd2, 4'd3: skew_offset = dc - m;
                4'd6, 4'd7, 4'd8: skew_offset = dc + m;
                default:          skew_offset = dc;
            endcase
        end
    endfunction

    wire [8:0] base = way == 2'd0 ? own_index[8:0]   : way == 2'd1 ? own_index[17:9]
                    : way == 2'd2 ? own_index[26:18] : own_index[35:27];
    wire [8:0] diff = index - base;
    wire [8:0] dc   = {1'b0, col} - {1'b0, hit_col};
    wire [8:0] dr   = {1'b0, row} - {1'b0, hit_row};

    // The written word is read by at most one position, since the nine
    // indices of a hit differ in every way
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

    assign own  = valid && index == base;
    assign same = near_9(dc) && near_9(dr) && position_of(dc[1:0], dr[1:0]) == (own ? 4'd0 : pos);

endmodule
