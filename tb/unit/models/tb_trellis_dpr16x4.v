// ===========================================================================
// tb_trellis_dpr16x4.v
// LUT RAM model against a reference array
// ===========================================================================

`timescale 1ps / 1ps

module tb_trellis_dpr16x4;

    localparam [63:0] START = 64'hFEDC_BA98_7654_3210 ^ 64'h0F1E_2D3C_4B5A_6978;

    reg        clock = 1'b0;
    reg        write = 1'b0;
    reg  [3:0] write_address = 4'd0;
    reg  [3:0] read_address  = 4'd0;
    reg  [3:0] data          = 4'd0;
    wire [3:0] out_plain, out_inverted;

    TRELLIS_DPR16X4 #(
        .INITVAL (START)
    ) u_plain (
        .DI  (data),
        .WAD (write_address),
        .WRE (write),
        .WCK (clock),
        .RAD (read_address),
        .DO  (out_plain)
    );

    // Written on the falling edge and with the enable low
    TRELLIS_DPR16X4 #(
        .WCKMUX  ("INV"),
        .WREMUX  ("INV"),
        .INITVAL (START)
    ) u_inverted (
        .DI  (data),
        .WAD (write_address),
        .WRE (!write),
        .WCK (clock),
        .RAD (read_address),
        .DO  (out_inverted)
    );

    reg [3:0] reference_plain    [0:15];
    reg [3:0] reference_inverted [0:15];

    integer checks;
    integer failures;
    integer step;
    integer word;
    integer seed;

    task check_read;
        begin
            #1;
            checks = checks + 1;
            if (out_plain !== reference_plain[read_address] ||
                out_inverted !== reference_inverted[read_address]) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("dpr16x4: step %0d address %0d read %h and %h, expected %h and %h", step,
                             read_address, out_plain, out_inverted, reference_plain[read_address],
                             reference_inverted[read_address]);
            end
        end
    endtask

    initial begin
        checks   = 0;
        failures = 0;
        seed     = 9;
        step     = 0;

        // Start contents, nibble n of the initial value at word n
        for (word = 0; word < 16; word = word + 1) begin
            reference_plain[word]    = (START >> (4 * word)) & 4'hF;
            reference_inverted[word] = (START >> (4 * word)) & 4'hF;
        end
        for (word = 0; word < 16; word = word + 1) begin
            read_address = word;
            check_read;
        end

        // Random writes and reads; the read follows its address at once
        for (step = 1; step < 3000; step = step + 1) begin
            write         = $random(seed);
            write_address = $random(seed);
            data          = $random(seed);
            read_address  = $random(seed);
            check_read;
            clock = 1'b1;
            if (write)
                reference_plain[write_address] = data;
            check_read;
            read_address = write_address;
            check_read;
            clock = 1'b0;
            if (write)
                reference_inverted[write_address] = data;
            check_read;
        end

        $display("trellis_dpr16x4: %0d checks, %0d failed", checks, failures);
        $finish;
    end

endmodule
