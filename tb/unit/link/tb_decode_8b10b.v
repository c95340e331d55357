// ===========================================================================
// tb_decode_8b10b.v
// Exhaustive check of the 8b/10b decode table
// ===========================================================================

`timescale 1ps/1ps

module tb_decode_8b10b;

    `include "link_tb_code.vh"

    reg        clk    = 1'b0;
    reg        load_a = 1'b0;
    reg        load_b = 1'b0;
    reg  [9:0] code_a = 10'd0;
    reg  [9:0] code_b = 10'd0;
    reg        rd_a   = 1'b0;
    reg        rd_b   = 1'b0;
    wire [7:0] data_a;
    wire [7:0] data_b;
    wire       k_a;
    wire       k_b;
    wire       error_a;
    wire       error_b;
    wire       rd_out_a;
    wire       rd_out_b;

    decode_8b10b dut (
        .clk      (clk),
        .load_a   (load_a),
        .code_a   (code_a),
        .rd_a     (rd_a),
        .data_a   (data_a),
        .k_a      (k_a),
        .error_a  (error_a),
        .rd_out_a (rd_out_a),
        .load_b   (load_b),
        .code_b   (code_b),
        .rd_b     (rd_b),
        .data_b   (data_b),
        .k_b      (k_b),
        .error_b  (error_b),
        .rd_out_b (rd_out_b)
    );

    integer failures;
    integer value;
    integer rd;
    integer valid_count;
    integer index;
    reg [10:0] encoded;
    reg [10:0] other;
    reg [7:0]  k_values [0:11];
    reg [9:0]  shown;

    task tick;
        begin
            #5 clk = 1'b1;
            #5 clk = 1'b0;
        end
    endtask

    // Both ports take a code together; the results are read two cycles on
    task look_up;
        input [9:0] value_a;
        input       disparity_a;
        input [9:0] value_b;
        input       disparity_b;
        begin
            shown  = value_a;
            code_a = value_a;
            code_b = value_b;
            load_a = 1'b1;
            load_b = 1'b1;
            tick;
            load_a = 1'b0;
            load_b = 1'b0;
            code_a = ~value_a;
            code_b = ~value_b;
            tick;
            tick;
            rd_a = disparity_a;
            rd_b = disparity_b;
            #1;
        end
    endtask

    task fail;
        input [8*64-1:0] text;
        begin
            failures = failures + 1;
            if (failures <= 10)
                $display("FAIL %0s: code %b rd %0d -> data %h k %b error %b rd_out %b",
                         text, shown, rd_a, data_a, k_a, error_a, rd_out_a);
        end
    endtask

    task expect_code;
        input [7:0] byte_value;
        input       k_flag;
        input       rd_value;
        input [9:0] expected;
        begin
            encoded = encode_8b10b(byte_value, k_flag, rd_value);
            if (encoded[9:0] !== expected) begin
                failures = failures + 1;
                $display("FAIL encoder %h k %b rd %b: %b, expected %b",
                         byte_value, k_flag, rd_value, encoded[9:0], expected);
            end
        end
    endtask

    initial begin
        failures = 0;

        k_values[0]  = 8'h1C; k_values[1]  = 8'h3C; k_values[2]  = 8'h5C; k_values[3]  = 8'h7C;
        k_values[4]  = 8'h9C; k_values[5]  = 8'hBC; k_values[6]  = 8'hDC; k_values[7]  = 8'hFC;
        k_values[8]  = 8'hF7; k_values[9]  = 8'hFB; k_values[10] = 8'hFD; k_values[11] = 8'hFE;

        // Encoder against published code words
        expect_code(8'hBC, 1'b1, 1'b0, 10'b0011111010);
        expect_code(8'hBC, 1'b1, 1'b1, 10'b1100000101);
        expect_code(8'hB5, 1'b0, 1'b0, 10'b1010101010);
        expect_code(8'h00, 1'b0, 1'b0, 10'b1001110100);
        expect_code(8'h00, 1'b0, 1'b1, 10'b0110001011);
        expect_code(8'hF1, 1'b0, 1'b0, 10'b1000110111);
        expect_code(8'hEB, 1'b0, 1'b1, 10'b1101001000);
        expect_code(8'h67, 1'b0, 1'b0, 10'b1110001100);
        expect_code(8'hFC, 1'b1, 1'b0, 10'b0011111000);
        expect_code(8'hF7, 1'b1, 1'b0, 10'b1110101000);
        expect_code(8'hBC, 1'b0, 1'b0, 10'b0011101010);

        // CRC-8 check value of "123456789"
        begin : crc_check
            reg [7:0] crc;
            reg [71:0] text;
            crc  = 8'd0;
            text = "123456789";
            for (index = 8; index >= 0; index = index - 1)
                crc = crc8_byte(crc, text[index*8 +: 8]);
            if (crc !== 8'hF4) begin
                failures = failures + 1;
                $display("FAIL CRC-8 check value %h, expected f4", crc);
            end
        end

        // Every data and control character at both disparities, port B
        // meanwhile decoding the same character at the other disparity
        for (rd = 0; rd < 2; rd = rd + 1) begin
            for (value = 0; value < 256 + 12; value = value + 1) begin
                if (value < 256) begin
                    encoded = encode_8b10b(value[7:0], 1'b0, rd[0]);
                    other   = encode_8b10b(value[7:0], 1'b0, !rd[0]);
                end else begin
                    encoded = encode_8b10b(k_values[value - 256], 1'b1, rd[0]);
                    other   = encode_8b10b(k_values[value - 256], 1'b1, !rd[0]);
                end
                look_up(encoded[9:0], rd[0], other[9:0], !rd[0]);
                if (error_a)
                    fail("valid character flagged");
                else if (value < 256 && (k_a || data_a !== value[7:0]))
                    fail("data character misread");
                else if (value >= 256 && (!k_a || data_a !== k_values[value - 256]))
                    fail("control character misread");
                else if (rd_out_a !== encoded[10])
                    fail("running disparity");
                if (error_b || k_b !== k_a || data_b !== data_a || rd_out_b !== other[10]) begin
                    failures = failures + 1;
                    $display("FAIL port B: code %b rd %0d -> data %h k %b error %b rd_out %b",
                             other[9:0], !rd[0], data_b, k_b, error_b, rd_out_b);
                end
            end
        end

        // Every 10-bit pattern: exactly 268 valid at each disparity, each one
        // the encoding of what it decodes to
        for (rd = 0; rd < 2; rd = rd + 1) begin
            valid_count = 0;
            for (value = 0; value < 1024; value = value + 1) begin
                look_up(value[9:0], rd[0], 10'd0, 1'b0);
                if (!error_a) begin
                    valid_count = valid_count + 1;
                    encoded = encode_8b10b(data_a, k_a, rd[0]);
                    if (encoded[9:0] !== value[9:0] || rd_out_a !== encoded[10])
                        fail("decoded value does not encode back");
                end
            end
            if (valid_count != 268) begin
                failures = failures + 1;
                $display("FAIL %0d valid patterns at rd %0d, expected 268", valid_count, rd);
            end
        end

        // A result holds until two cycles after the next load
        look_up(10'b0011111010, 1'b0, 10'b1100000101, 1'b1);
        load_a = 1'b1;
        code_a = 10'b1001110100;
        shown  = code_a;
        tick;
        load_a = 1'b0;
        #1;
        if (error_a || !k_a || data_a !== 8'hBC)
            fail("result changed one cycle after the next load");
        tick;
        tick;
        rd_a = 1'b0;
        #1;
        if (error_a || k_a || data_a !== 8'h00 || error_b || data_b !== 8'hBC)
            fail("next result, or port B disturbed");

        if (failures != 0) begin
            $display("tb_decode_8b10b: %0d failures", failures);
            $fatal(1, "tb_decode_8b10b failed");
        end
        $display("tb_decode_8b10b: PASS");
        $finish;
    end

endmodule
