// ===========================================================================
// decode_8b10b.v
// 8b/10b decode table in block RAM, two ports
// ===========================================================================

module decode_8b10b (
    input  wire       clk,

    input  wire       load_a,
    input  wire [9:0] code_a,
    input  wire       rd_a,
    output wire [7:0] data_a,
    output wire       k_a,
    output wire       error_a,
    output wire       rd_out_a,

    input  wire       load_b,
    input  wire [9:0] code_b,
    input  wire       rd_b,
    output wire [7:0] data_b,
    output wire       k_b,
    output wire       error_b,
    output wire       rd_out_b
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
    // One character at a given running disparity: {rd_out, error, k, data}
    // ---------------------------------------------------------------------
    function [10:0] decode_char;
        input [9:0] code;
        input       rd_in;
        reg   [6:0] entry_6b;
        reg   [2:0] ones_6b;
        reg         valid_6b;
        reg         is_k28;
        reg         rd_middle;
        reg   [5:0] entry_4b;
        reg   [3:0] entry_k28;
        reg         alternate_x;
        reg         k_x7_x;
        reg   [2:0] ones_4b;
        reg         rd_out;
        reg         valid_k28;
        reg         valid_kx7;
        reg         valid_data;
        begin
            entry_6b  = lookup_6b(code[9:4]);
            ones_6b   = ones_4(code[9:6]) + {2'b00, code[5]} + {2'b00, code[4]};
            valid_6b  = rd_in ? entry_6b[5] : entry_6b[6];
            is_k28    = code[9:4] == 6'b001111 || code[9:4] == 6'b110000;
            rd_middle = (ones_6b > 3'd3 || code[9:4] == 6'b000111) ? 1'b1 :
                        (ones_6b < 3'd3 || code[9:4] == 6'b111000) ? 1'b0 : rd_in;
            entry_4b  = lookup_4b(code[3:0], rd_middle);
            entry_k28 = rd_middle ? lookup_k28(code[3:0]) : lookup_k28(~code[3:0]);

            // D.x.A7 is used for x = 17, 18, 20 at RD- and x = 11, 13, 14 at RD+
            alternate_x = rd_middle ? (code[9:4] == 6'b110100 || code[9:4] == 6'b101100 || code[9:4] == 6'b011100)
                                    : (code[9:4] == 6'b100011 || code[9:4] == 6'b010011 || code[9:4] == 6'b001011);
            k_x7_x      = code[9:4] == 6'b111010 || code[9:4] == 6'b000101 || code[9:4] == 6'b110110 ||
                          code[9:4] == 6'b001001 || code[9:4] == 6'b101110 || code[9:4] == 6'b010001 ||
                          code[9:4] == 6'b011110 || code[9:4] == 6'b100001;

            ones_4b = ones_4(code[3:0]);
            rd_out  = (ones_4b > 3'd2 || code[3:0] == 4'b0011) ? 1'b1 :
                      (ones_4b < 3'd2 || code[3:0] == 4'b1100) ? 1'b0 : rd_middle;

            valid_k28  = is_k28 && entry_k28[3];
            valid_kx7  = !is_k28 && entry_4b[3] && k_x7_x;
            valid_data = !is_k28 && entry_4b[5] && !(entry_4b[4] && alternate_x) &&
                         !(entry_4b[3] && !alternate_x);

            decode_char = {rd_out, !valid_6b || !(valid_k28 || valid_kx7 || valid_data),
                           valid_k28 || valid_kx7,
                           is_k28 ? entry_k28[2:0] : entry_4b[2:0], entry_6b[4:0]};
        end
    endfunction

    // ---------------------------------------------------------------------
    // Table entry: {rd kept, rd set, valid at RD+, valid at RD-, k, data}
    // ---------------------------------------------------------------------
    // Each sub-block either sets the running disparity or passes it on, so
    // the disparity after a character is fixed or equal to the one before.
    // Data and K are taken at the disparity where the code is valid.
    function [17:0] table_entry;
        input [9:0] code;
        reg   [10:0] at_neg;
        reg   [10:0] at_pos;
        reg   [8:0]  chosen;
        begin
            at_neg = decode_char(code, 1'b0);
            at_pos = decode_char(code, 1'b1);
            chosen = at_neg[9] ? at_pos[8:0] : at_neg[8:0];
            table_entry = {5'd0, !at_neg[10] && at_pos[10], at_neg[10], !at_pos[9], !at_neg[9], chosen};
        end
    endfunction

    // Sixteen entries of 18 bits in 20-bit slots per initialization row
    function [319:0] table_row;
        input [5:0] row;
        integer     index;
        reg   [9:0] code;
        begin
            table_row = 320'd0;
            for (index = 0; index < 16; index = index + 1) begin
                code = {row, index[3:0]};
                table_row[index*20 +: 18] = table_entry(code);
            end
        end
    endfunction

    // ---------------------------------------------------------------------
    // Table, one port per pair
    // ---------------------------------------------------------------------
    // Both ports only read. The address is registered on load and the output
    // register is used, so a result follows its code by two cycles and holds
    // until two cycles after the next load.
    wire [12:0] entry_a;
    wire [12:0] entry_b;

    DP16KD #(
        .DATA_WIDTH_A        (18),
        .DATA_WIDTH_B        (18),
        .REGMODE_A           ("OUTREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("DISABLED"),
        .INITVAL_00 (table_row(6'h00)), .INITVAL_01 (table_row(6'h01)), .INITVAL_02 (table_row(6'h02)), .INITVAL_03 (table_row(6'h03)),
        .INITVAL_04 (table_row(6'h04)), .INITVAL_05 (table_row(6'h05)), .INITVAL_06 (table_row(6'h06)), .INITVAL_07 (table_row(6'h07)),
        .INITVAL_08 (table_row(6'h08)), .INITVAL_09 (table_row(6'h09)), .INITVAL_0A (table_row(6'h0A)), .INITVAL_0B (table_row(6'h0B)),
        .INITVAL_0C (table_row(6'h0C)), .INITVAL_0D (table_row(6'h0D)), .INITVAL_0E (table_row(6'h0E)), .INITVAL_0F (table_row(6'h0F)),
        .INITVAL_10 (table_row(6'h10)), .INITVAL_11 (table_row(6'h11)), .INITVAL_12 (table_row(6'h12)), .INITVAL_13 (table_row(6'h13)),
        .INITVAL_14 (table_row(6'h14)), .INITVAL_15 (table_row(6'h15)), .INITVAL_16 (table_row(6'h16)), .INITVAL_17 (table_row(6'h17)),
        .INITVAL_18 (table_row(6'h18)), .INITVAL_19 (table_row(6'h19)), .INITVAL_1A (table_row(6'h1A)), .INITVAL_1B (table_row(6'h1B)),
        .INITVAL_1C (table_row(6'h1C)), .INITVAL_1D (table_row(6'h1D)), .INITVAL_1E (table_row(6'h1E)), .INITVAL_1F (table_row(6'h1F)),
        .INITVAL_20 (table_row(6'h20)), .INITVAL_21 (table_row(6'h21)), .INITVAL_22 (table_row(6'h22)), .INITVAL_23 (table_row(6'h23)),
        .INITVAL_24 (table_row(6'h24)), .INITVAL_25 (table_row(6'h25)), .INITVAL_26 (table_row(6'h26)), .INITVAL_27 (table_row(6'h27)),
        .INITVAL_28 (table_row(6'h28)), .INITVAL_29 (table_row(6'h29)), .INITVAL_2A (table_row(6'h2A)), .INITVAL_2B (table_row(6'h2B)),
        .INITVAL_2C (table_row(6'h2C)), .INITVAL_2D (table_row(6'h2D)), .INITVAL_2E (table_row(6'h2E)), .INITVAL_2F (table_row(6'h2F)),
        .INITVAL_30 (table_row(6'h30)), .INITVAL_31 (table_row(6'h31)), .INITVAL_32 (table_row(6'h32)), .INITVAL_33 (table_row(6'h33)),
        .INITVAL_34 (table_row(6'h34)), .INITVAL_35 (table_row(6'h35)), .INITVAL_36 (table_row(6'h36)), .INITVAL_37 (table_row(6'h37)),
        .INITVAL_38 (table_row(6'h38)), .INITVAL_39 (table_row(6'h39)), .INITVAL_3A (table_row(6'h3A)), .INITVAL_3B (table_row(6'h3B)),
        .INITVAL_3C (table_row(6'h3C)), .INITVAL_3D (table_row(6'h3D)), .INITVAL_3E (table_row(6'h3E)), .INITVAL_3F (table_row(6'h3F))
    ) u_table (
        .CLKA  (clk),    .CEA   (load_a), .OCEA  (1'b1), .WEA   (1'b0), .RSTA  (1'b0),
        .CSA0  (1'b0),   .CSA1  (1'b0),   .CSA2  (1'b0),
        .ADA0  (1'b0),   .ADA1  (1'b0),   .ADA2  (1'b0),   .ADA3  (1'b0),
        .ADA4  (code_a[0]), .ADA5  (code_a[1]), .ADA6  (code_a[2]), .ADA7  (code_a[3]), .ADA8  (code_a[4]),
        .ADA9  (code_a[5]), .ADA10 (code_a[6]), .ADA11 (code_a[7]), .ADA12 (code_a[8]), .ADA13 (code_a[9]),
        .DIA0  (1'b0), .DIA1  (1'b0), .DIA2  (1'b0), .DIA3  (1'b0), .DIA4  (1'b0), .DIA5  (1'b0),
        .DIA6  (1'b0), .DIA7  (1'b0), .DIA8  (1'b0), .DIA9  (1'b0), .DIA10 (1'b0), .DIA11 (1'b0),
        .DIA12 (1'b0), .DIA13 (1'b0), .DIA14 (1'b0), .DIA15 (1'b0), .DIA16 (1'b0), .DIA17 (1'b0),
        .DOA0  (entry_a[0]),  .DOA1  (entry_a[1]),  .DOA2  (entry_a[2]),  .DOA3  (entry_a[3]),
        .DOA4  (entry_a[4]),  .DOA5  (entry_a[5]),  .DOA6  (entry_a[6]),  .DOA7  (entry_a[7]),
        .DOA8  (entry_a[8]),  .DOA9  (entry_a[9]),  .DOA10 (entry_a[10]), .DOA11 (entry_a[11]),
        .DOA12 (entry_a[12]),
        // verilator lint_off PINCONNECTEMPTY
        .DOA13 (), .DOA14 (), .DOA15 (), .DOA16 (), .DOA17 (),
        // verilator lint_on PINCONNECTEMPTY

        .CLKB  (clk),    .CEB   (load_b), .OCEB  (1'b1), .WEB   (1'b0), .RSTB  (1'b0),
        .CSB0  (1'b0),   .CSB1  (1'b0),   .CSB2  (1'b0),
        .ADB0  (1'b0),   .ADB1  (1'b0),   .ADB2  (1'b0),   .ADB3  (1'b0),
        .ADB4  (code_b[0]), .ADB5  (code_b[1]), .ADB6  (code_b[2]), .ADB7  (code_b[3]), .ADB8  (code_b[4]),
        .ADB9  (code_b[5]), .ADB10 (code_b[6]), .ADB11 (code_b[7]), .ADB12 (code_b[8]), .ADB13 (code_b[9]),
        .DIB0  (1'b0), .DIB1  (1'b0), .DIB2  (1'b0), .DIB3  (1'b0), .DIB4  (1'b0), .DIB5  (1'b0),
        .DIB6  (1'b0), .DIB7  (1'b0), .DIB8  (1'b0), .DIB9  (1'b0), .DIB10 (1'b0), .DIB11 (1'b0),
        .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0), .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
        .DOB0  (entry_b[0]),  .DOB1  (entry_b[1]),  .DOB2  (entry_b[2]),  .DOB3  (entry_b[3]),
        .DOB4  (entry_b[4]),  .DOB5  (entry_b[5]),  .DOB6  (entry_b[6]),  .DOB7  (entry_b[7]),
        .DOB8  (entry_b[8]),  .DOB9  (entry_b[9]),  .DOB10 (entry_b[10]), .DOB11 (entry_b[11]),
        .DOB12 (entry_b[12]),
        // verilator lint_off PINCONNECTEMPTY
        .DOB13 (), .DOB14 (), .DOB15 (), .DOB16 (), .DOB17 ()
        // verilator lint_on PINCONNECTEMPTY
    );

    // ---------------------------------------------------------------------
    // Results at the disparity the pair brings
    // ---------------------------------------------------------------------
    assign data_a   = entry_a[7:0];
    assign k_a      = entry_a[8];
    assign error_a  = rd_a ? !entry_a[10] : !entry_a[9];
    assign rd_out_a = entry_a[12] ? rd_a : entry_a[11];

    assign data_b   = entry_b[7:0];
    assign k_b      = entry_b[8];
    assign error_b  = rd_b ? !entry_b[10] : !entry_b[9];
    assign rd_out_b = entry_b[12] ? rd_b : entry_b[11];

endmodule
