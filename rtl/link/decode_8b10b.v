// ===========================================================================
// decode_8b10b.v
// 8b/10b character decoder with disparity check
// ===========================================================================

module decode_8b10b (
    input  wire       clk,
    input  wire [9:0] code,
    input  wire       rd_in,
    output wire [7:0] data,
    output wire       k,
    output wire       error,
    output wire       rd_out
);

    // ---------------------------------------------------------------------
    // 6b sub-block: {valid at RD-, valid at RD+, EDCBA}
    // ---------------------------------------------------------------------
    function [6:0] lookup_6b;
        input [5:0] block;
        begin
            case (block)
                6'b100111: lookup_6b = {2'b10, 5'd0};
                6'b011000: lookup_6b = {2'b01, 5'd0};
                6'b011101: lookup_6b = {2'b10, 5'd1};
                6'b100010: lookup_6b = {2'b01, 5'd1};
                6'b101101: lookup_6b = {2'b10, 5'd2};
                6'b010010: lookup_6b = {2'b01, 5'd2};
                6'b110001: lookup_6b = {2'b11, 5'd3};
                6'b110101: lookup_6b = {2'b10, 5'd4};
                6'b001010: lookup_6b = {2'b01, 5'd4};
                6'b101001: lookup_6b = {2'b11, 5'd5};
                6'b011001: lookup_6b = {2'b11, 5'd6};
                6'b111000: lookup_6b = {2'b10, 5'd7};
                6'b000111: lookup_6b = {2'b01, 5'd7};
                6'b111001: lookup_6b = {2'b10, 5'd8};
                6'b000110: lookup_6b = {2'b01, 5'd8};
                6'b100101: lookup_6b = {2'b11, 5'd9};
                6'b010101: lookup_6b = {2'b11, 5'd10};
                6'b110100: lookup_6b = {2'b11, 5'd11};
                6'b001101: lookup_6b = {2'b11, 5'd12};
                6'b101100: lookup_6b = {2'b11, 5'd13};
                6'b011100: lookup_6b = {2'b11, 5'd14};
                6'b010111: lookup_6b = {2'b10, 5'd15};
                6'b101000: lookup_6b = {2'b01, 5'd15};
                6'b011011: lookup_6b = {2'b10, 5'd16};
                6'b100100: lookup_6b = {2'b01, 5'd16};
                6'b100011: lookup_6b = {2'b11, 5'd17};
                6'b010011: lookup_6b = {2'b11, 5'd18};
                6'b110010: lookup_6b = {2'b11, 5'd19};
                6'b001011: lookup_6b = {2'b11, 5'd20};
                6'b101010: lookup_6b = {2'b11, 5'd21};
                6'b011010: lookup_6b = {2'b11, 5'd22};
                6'b111010: lookup_6b = {2'b10, 5'd23};
                6'b000101: lookup_6b = {2'b01, 5'd23};
                6'b110011: lookup_6b = {2'b10, 5'd24};
                6'b001100: lookup_6b = {2'b01, 5'd24};
                6'b100110: lookup_6b = {2'b11, 5'd25};
                6'b010110: lookup_6b = {2'b11, 5'd26};
                6'b110110: lookup_6b = {2'b10, 5'd27};
                6'b001001: lookup_6b = {2'b01, 5'd27};
                6'b001110: lookup_6b = {2'b11, 5'd28};
                6'b101110: lookup_6b = {2'b10, 5'd29};
                6'b010001: lookup_6b = {2'b01, 5'd29};
                6'b011110: lookup_6b = {2'b10, 5'd30};
                6'b100001: lookup_6b = {2'b01, 5'd30};
                6'b101011: lookup_6b = {2'b10, 5'd31};
                6'b010100: lookup_6b = {2'b01, 5'd31};
                6'b001111: lookup_6b = {2'b10, 5'd28};
                6'b110000: lookup_6b = {2'b01, 5'd28};
                default:   lookup_6b = {2'b00, 5'd0};
            endcase
        end
    endfunction

    // ---------------------------------------------------------------------
    // 4b sub-block of data: {valid, primary 7, alternate 7, HGF}
    // ---------------------------------------------------------------------
    function [5:0] lookup_4b;
        input [3:0] block;
        input       rd;
        begin
            case ({rd, block})
                5'b0_1011: lookup_4b = {3'b100, 3'd0};
                5'b0_1001: lookup_4b = {3'b100, 3'd1};
                5'b0_0101: lookup_4b = {3'b100, 3'd2};
                5'b0_1100: lookup_4b = {3'b100, 3'd3};
                5'b0_1101: lookup_4b = {3'b100, 3'd4};
                5'b0_1010: lookup_4b = {3'b100, 3'd5};
                5'b0_0110: lookup_4b = {3'b100, 3'd6};
                5'b0_1110: lookup_4b = {3'b110, 3'd7};
                5'b0_0111: lookup_4b = {3'b101, 3'd7};
                5'b1_0100: lookup_4b = {3'b100, 3'd0};
                5'b1_1001: lookup_4b = {3'b100, 3'd1};
                5'b1_0101: lookup_4b = {3'b100, 3'd2};
                5'b1_0011: lookup_4b = {3'b100, 3'd3};
                5'b1_0010: lookup_4b = {3'b100, 3'd4};
                5'b1_1010: lookup_4b = {3'b100, 3'd5};
                5'b1_0110: lookup_4b = {3'b100, 3'd6};
                5'b1_0001: lookup_4b = {3'b110, 3'd7};
                5'b1_1000: lookup_4b = {3'b101, 3'd7};
                default:   lookup_4b = {3'b000, 3'd0};
            endcase
        end
    endfunction

    // ---------------------------------------------------------------------
    // 4b sub-block of K28, given as seen after a positive 6b block
    // ---------------------------------------------------------------------
    function [3:0] lookup_k28;
        input [3:0] block;
        begin
            case (block)
                4'b0100: lookup_k28 = {1'b1, 3'd0};
                4'b1001: lookup_k28 = {1'b1, 3'd1};
                4'b0101: lookup_k28 = {1'b1, 3'd2};
                4'b0011: lookup_k28 = {1'b1, 3'd3};
                4'b0010: lookup_k28 = {1'b1, 3'd4};
                4'b1010: lookup_k28 = {1'b1, 3'd5};
                4'b0110: lookup_k28 = {1'b1, 3'd6};
                4'b1000: lookup_k28 = {1'b1, 3'd7};
                default: lookup_k28 = {1'b0, 3'd0};
            endcase
        end
    endfunction

    function [2:0] ones_4;
        input [3:0] bits;
        begin
            ones_4 = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
        end
    endfunction

    // ---------------------------------------------------------------------
    // Look-ups, registered
    // ---------------------------------------------------------------------
    // The decode takes one register stage, so results follow the code by
    // one cycle. Both disparity columns of the 4b block are looked up ahead,
    // and the disparity for the next character is ready long before it
    // arrives, since characters are five cycles apart.
    wire [5:0] block_6b = code[9:4];
    wire [2:0] ones_6b  = ones_4(block_6b[5:2]) + {2'b00, block_6b[1]} + {2'b00, block_6b[0]};
    wire [6:0] entry_6b = lookup_6b(block_6b);

    reg [4:0] value_5b;
    reg       valid_6b;
    reg       is_k28;
    reg       rd_middle;
    reg [3:0] block_4b;
    reg [5:0] entry_4b_neg;
    reg [5:0] entry_4b_pos;
    reg [3:0] entry_k28_neg;
    reg [3:0] entry_k28_pos;
    reg       alternate_neg;
    reg       alternate_pos;
    reg       k_x7_x;

    always @(posedge clk) begin
        value_5b      <= entry_6b[4:0];
        valid_6b      <= rd_in ? entry_6b[5] : entry_6b[6];
        is_k28        <= block_6b == 6'b001111 || block_6b == 6'b110000;
        rd_middle     <= (ones_6b > 3'd3 || block_6b == 6'b000111) ? 1'b1 :
                         (ones_6b < 3'd3 || block_6b == 6'b111000) ? 1'b0 : rd_in;
        block_4b      <= code[3:0];
        entry_4b_neg  <= lookup_4b(code[3:0], 1'b0);
        entry_4b_pos  <= lookup_4b(code[3:0], 1'b1);
        entry_k28_neg <= lookup_k28(~code[3:0]);
        entry_k28_pos <= lookup_k28(code[3:0]);
        // D.x.A7 is used for x = 17, 18, 20 at RD- and x = 11, 13, 14 at RD+,
        // matched on the 6b codes to keep the stage short
        alternate_neg <= block_6b == 6'b100011 || block_6b == 6'b010011 || block_6b == 6'b001011;
        alternate_pos <= block_6b == 6'b110100 || block_6b == 6'b101100 || block_6b == 6'b011100;
        k_x7_x        <= block_6b == 6'b111010 || block_6b == 6'b000101 || block_6b == 6'b110110 ||
                         block_6b == 6'b001001 || block_6b == 6'b101110 || block_6b == 6'b010001 ||
                         block_6b == 6'b011110 || block_6b == 6'b100001;
    end

    // ---------------------------------------------------------------------
    // Result
    // ---------------------------------------------------------------------
    wire [2:0] ones_4b     = ones_4(block_4b);
    wire [5:0] entry_4b    = rd_middle ? entry_4b_pos : entry_4b_neg;
    wire [3:0] entry_k28   = rd_middle ? entry_k28_pos : entry_k28_neg;
    wire       alternate_x = rd_middle ? alternate_pos : alternate_neg;

    assign rd_out = (ones_4b > 3'd2 || block_4b == 4'b0011) ? 1'b1 :
                    (ones_4b < 3'd2 || block_4b == 4'b1100) ? 1'b0 : rd_middle;

    wire primary_7   = entry_4b[4];
    wire alternate_7 = entry_4b[3];

    wire valid_k28   = is_k28 && entry_k28[3];
    wire valid_kx7   = !is_k28 && alternate_7 && k_x7_x;
    wire valid_data  = !is_k28 && entry_4b[5] && !(primary_7 && alternate_x) &&
                       !(alternate_7 && !alternate_x);

    assign k     = valid_k28 || valid_kx7;
    assign error = !valid_6b || !(valid_k28 || valid_kx7 || valid_data);
    assign data  = {is_k28 ? entry_k28[2:0] : entry_4b[2:0], value_5b};

endmodule
