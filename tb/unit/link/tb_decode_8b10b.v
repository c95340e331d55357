// ===========================================================================
// tb_decode_8b10b.v
// Exhaustive check of the 8b/10b decoder
// ===========================================================================

`timescale 1ps/1ps

module tb_decode_8b10b;

    `include "link_tb_code.vh"

    reg  [9:0] code;
    reg        rd_in;
    wire [7:0] data;
    wire       k;
    wire       error;
    wire       rd_out;

    reg clk = 1'b0;

    decode_8b10b dut (
        .clk    (clk),
        .code   (code),
        .rd_in  (rd_in),
        .data   (data),
        .k      (k),
        .error  (error),
        .rd_out (rd_out)
    );

    integer failures;
    integer value;
    integer rd;
    integer valid_count;
    integer index;
    reg [10:0] encoded;
    reg [7:0]  k_values [0:11];

    task fail;
        input [8*64-1:0] text;
        begin
            failures = failures + 1;
            if (failures <= 10)
                $display("FAIL %0s: code %b rd %0d -> data %h k %b error %b rd_out %b",
                         text, code, rd_in, data, k, error, rd_out);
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

        // Every data and control character at both disparities
        for (rd = 0; rd < 2; rd = rd + 1) begin
            for (value = 0; value < 256 + 12; value = value + 1) begin
                if (value < 256)
                    encoded = encode_8b10b(value[7:0], 1'b0, rd[0]);
                else
                    encoded = encode_8b10b(k_values[value - 256], 1'b1, rd[0]);
                code  = encoded[9:0];
                rd_in = rd[0];
                #5 clk = 1'b1; #5 clk = 1'b0;
                if (error)
                    fail("valid character flagged");
                else if (value < 256 && (k || data !== value[7:0]))
                    fail("data character misread");
                else if (value >= 256 && (!k || data !== k_values[value - 256]))
                    fail("control character misread");
                else if (rd_out !== encoded[10])
                    fail("running disparity");
            end
        end

        // Every 10-bit pattern: exactly 268 valid at each disparity, each one
        // the encoding of what it decodes to
        for (rd = 0; rd < 2; rd = rd + 1) begin
            valid_count = 0;
            for (value = 0; value < 1024; value = value + 1) begin
                code  = value[9:0];
                rd_in = rd[0];
                #5 clk = 1'b1; #5 clk = 1'b0;
                if (!error) begin
                    valid_count = valid_count + 1;
                    encoded = encode_8b10b(data, k, rd[0]);
                    if (encoded[9:0] !== code)
                        fail("decoded value does not encode back");
                end
            end
            if (valid_count != 268) begin
                failures = failures + 1;
                $display("FAIL %0d valid patterns at rd %0d, expected 268", valid_count, rd);
            end
        end

        if (failures != 0) begin
            $display("tb_decode_8b10b: %0d failures", failures);
            $fatal(1, "tb_decode_8b10b failed");
        end
        $display("tb_decode_8b10b: PASS");
        $finish;
    end

endmodule
