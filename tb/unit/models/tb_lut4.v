// ===========================================================================
// tb_lut4.v
// Lookup table model against its truth table
// ===========================================================================

`timescale 1ps / 1ps

module tb_lut4;

    localparam CASES = 6;

    // Listed from the last case to the first
    localparam [16*CASES-1:0] TABLES = {16'hAAAA, 16'hFF00, 16'h6996, 16'h8000, 16'h0001, 16'hCA53};

    reg  [3:0]       inputs;
    wire [CASES-1:0] outputs;

    genvar c;
    generate
        for (c = 0; c < CASES; c = c + 1) begin : g_case
            LUT4 #(
                .INIT (TABLES[16*c +: 16])
            ) u_lut (
                .A (inputs[0]),
                .B (inputs[1]),
                .C (inputs[2]),
                .D (inputs[3]),
                .Z (outputs[c])
            );
        end
    endgenerate

    integer checks;
    integer failures;
    integer value;
    integer table_index;
    reg     expected;

    initial begin
        checks   = 0;
        failures = 0;

        // Every input value of every table, the table read as a shift
        for (value = 0; value < 16; value = value + 1) begin
            inputs = value[3:0];
            #10;
            for (table_index = 0; table_index < CASES; table_index = table_index + 1) begin
                expected = TABLES[16*table_index + 8*inputs[3] + 4*inputs[2] + 2*inputs[1] + inputs[0]];
                checks   = checks + 1;
                if (outputs[table_index] !== expected) begin
                    failures = failures + 1;
                    $display("lut4: table %h inputs %b gave %b, expected %b",
                             TABLES[16*table_index +: 16], inputs, outputs[table_index], expected);
                end
            end
        end

        // Inputs that a table ignores may be unknown
        inputs = 4'bxxx1;
        #10;
        checks = checks + 1;
        if (outputs[5] !== 1'b1) begin
            failures = failures + 1;
            $display("lut4: table aaaa with A high and B to D unknown gave %b", outputs[5]);
        end

        $display("lut4: %0d checks, %0d failed", checks, failures);
        $finish;
    end

endmodule
