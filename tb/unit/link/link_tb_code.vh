// ===========================================================================
// link_tb_code.vh
// Testbench 8b/10b encoder and CRC-8 functions
// ===========================================================================

// ---------------------------------------------------------------------------
// Sub-block codes at negative running disparity
// ---------------------------------------------------------------------------
function [5:0] code_6b;
    input [4:0] x;
    begin
        case (x)
            5'd0:  code_6b = 6'b100111;
            5'd1:  code_6b = 6'b011101;
            5'd2:  code_6b = 6'b101101;
            5'd3:  code_6b = 6'b110001;
            5'd4:  code_6b = 6'b110101;
            5'd5:  code_6b = 6'b101001;
            5'd6:  code_6b = 6'b011001;
            5'd7:  code_6b = 6'b111000;
            5'd8:  code_6b = 6'b111001;
            5'd9:  code_6b = 6'b100101;
            5'd10: code_6b = 6'b010101;
            5'd11: code_6b = 6'b110100;
            5'd12: code_6b = 6'b001101;
            5'd13: code_6b = 6'b101100;
            5'd14: code_6b = 6'b011100;
            5'd15: code_6b = 6'b010111;
            5'd16: code_6b = 6'b011011;
            5'd17: code_6b = 6'b100011;
            5'd18: code_6b = 6'b010011;
            5'd19: code_6b = 6'b110010;
            5'd20: code_6b = 6'b001011;
            5'd21: code_6b = 6'b101010;
            5'd22: code_6b = 6'b011010;
            5'd23: code_6b = 6'b111010;
            5'd24: code_6b = 6'b110011;
            5'd25: code_6b = 6'b100110;
            5'd26: code_6b = 6'b010110;
            5'd27: code_6b = 6'b110110;
            5'd28: code_6b = 6'b001110;
            5'd29: code_6b = 6'b101110;
            5'd30: code_6b = 6'b011110;
            default: code_6b = 6'b101011;
        endcase
    end
endfunction

function [3:0] code_4b;
    input [2:0] y;
    input       alternate;
    begin
        case (y)
            3'd0: code_4b = 4'b1011;
            3'd1: code_4b = 4'b1001;
            3'd2: code_4b = 4'b0101;
            3'd3: code_4b = 4'b1100;
            3'd4: code_4b = 4'b1101;
            3'd5: code_4b = 4'b1010;
            3'd6: code_4b = 4'b0110;
            default: code_4b = alternate ? 4'b0111 : 4'b1110;
        endcase
    end
endfunction

function integer ones;
    input [9:0] bits;
    integer i;
    begin
        ones = 0;
        for (i = 0; i < 10; i = i + 1)
            ones = ones + bits[i];
    end
endfunction

// ---------------------------------------------------------------------------
// Encoder: returns {running disparity after, code a..j}
// ---------------------------------------------------------------------------
// Each sub-block is taken from the RD- column and complemented at RD+ when
// it is unbalanced or one of the two balanced exceptions. K codes at RD+ are
// the complement of their RD- form.
function [10:0] encode_8b10b;
    input [7:0] value;
    input       k;
    input       rd;
    reg   [5:0] six;
    reg   [3:0] four;
    reg         rd_start;
    reg         rd_middle;
    reg         rd_end;
    reg         alternate;
    reg   [9:0] code;
    begin
        rd_start = k ? 1'b0 : rd;

        six = (k && value[4:0] == 5'd28) ? 6'b001111 : code_6b(value[4:0]);
        if (rd_start && (ones({4'b0, six}) != 3 || six == 6'b111000))
            six = ~six;
        rd_middle = (ones({4'b0, six}) > 3 || six == 6'b000111) ? 1'b1 :
                    (ones({4'b0, six}) < 3 || six == 6'b111000) ? 1'b0 : rd_start;

        alternate = k || (!rd_middle && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20)) ||
                    (rd_middle && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14));
        four = code_4b(value[7:5], alternate);
        if (rd_middle && (ones({6'b0, four}) != 2 || four == 4'b1100))
            four = ~four;
        rd_end = (ones({6'b0, four}) > 2 || four == 4'b0011) ? 1'b1 :
                 (ones({6'b0, four}) < 2 || four == 4'b1100) ? 1'b0 : rd_middle;

        code = {six, four};
        if (k && rd) begin
            code   = ~code;
            rd_end = ~rd_end;
        end
        encode_8b10b = {rd_end, code};
    end
endfunction

// ---------------------------------------------------------------------------
// CRC-8, polynomial 0x07, most significant bit first
// ---------------------------------------------------------------------------
function [7:0] crc8_byte;
    input [7:0] crc;
    input [7:0] value;
    integer i;
    reg   [7:0] result;
    begin
        result = crc;
        for (i = 7; i >= 0; i = i - 1)
            result = (result[7] ^ value[i]) ? {result[6:0], 1'b0} ^ 8'h07 : {result[6:0], 1'b0};
        crc8_byte = result;
    end
endfunction

function [7:0] crc8_word;
    input [63:0] word;
    integer i;
    reg   [7:0] crc;
    begin
        crc = 8'd0;
        for (i = 7; i >= 1; i = i - 1)
            crc = crc8_byte(crc, word[i*8 +: 8]);
        crc8_word = crc;
    end
endfunction
