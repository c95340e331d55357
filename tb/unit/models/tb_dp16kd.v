// ===========================================================================
// tb_dp16kd.v
// Block RAM model in the port widths synthesis uses
// ===========================================================================

`timescale 1ps / 1ps

module tb_dp16kd;

    // Start contents of rows 0 to 15 and 1,008 to 1,023
    localparam [319:0] FIRST = 320'h1415_9265_3589_7932_3846_2643_3832_7950_2884_1971_6939_9375_1058_2097_4944_5923_0781_6406_2862_0899;
    localparam [319:0] LAST  = 320'h7182_8182_8459_0452_3536_0287_4713_5266_2497_7572_4709_3699_9595_7496_6967_6277_2407_6630_3535_4759;

    localparam CONFIGS = 7;

    // Per configuration: width of A, width of B, write modes (0 normal,
    // 1 write-through, 2 read-before-write), B output register, asynchronous
    // reset, B writes too
    localparam [8*CONFIGS-1:0] WIDTH_A  = {8'd9, 8'd36, 8'd9, 8'd18, 8'd9,  8'd18, 8'd36};
    localparam [8*CONFIGS-1:0] WIDTH_B  = {8'd2, 8'd1,  8'd4, 8'd4,  8'd9,  8'd18, 8'd36};
    localparam [2*CONFIGS-1:0] MODE_A   = {2'd0, 2'd0,  2'd0, 2'd0,  2'd2,  2'd1,  2'd0};
    localparam [2*CONFIGS-1:0] MODE_B   = {2'd0, 2'd0,  2'd0, 2'd0,  2'd1,  2'd2,  2'd0};
    localparam [CONFIGS-1:0]   OUTREG_B = 7'b0000100;
    localparam [CONFIGS-1:0]   ASYNC    = 7'b0010000;
    localparam [CONFIGS-1:0]   WRITES_B = 7'b0000110;

    reg clock = 1'b0;

    integer checks;
    integer failures;
    integer finished;

    initial begin
        checks   = 0;
        failures = 0;
        finished = 0;
    end

    // One clock for every configuration, stopped once all are done
    initial begin
        #10;
        while (finished < CONFIGS) begin
            #5 clock = 1'b1;
            #5 clock = 1'b0;
        end
        $display("dp16kd: %0d checks, %0d failed", checks, failures);
        $finish;
    end

    genvar c;
    generate
        for (c = 0; c < CONFIGS; c = c + 1) begin : g_config
            localparam integer WA = WIDTH_A[8*c +: 8];
            localparam integer WB = WIDTH_B[8*c +: 8];

            reg  [13:0] address_a, address_b;
            reg  [35:0] in_a, in_b;
            reg         enable_a, enable_b, write_a, write_b, reset_a, reset_b;
            wire [17:0] out_a, out_b;

            DP16KD #(
                .DATA_WIDTH_A (WA),
                .DATA_WIDTH_B (WB),
                .REGMODE_B    (OUTREG_B[c] ? "OUTREG" : "NOREG"),
                .RESETMODE    (ASYNC[c] ? "ASYNC" : "SYNC"),
                .WRITEMODE_A  (MODE_A[2*c +: 2] == 1 ? "WRITETHROUGH" : MODE_A[2*c +: 2] == 2 ? "READBEFOREWRITE" : "NORMAL"),
                .WRITEMODE_B  (MODE_B[2*c +: 2] == 1 ? "WRITETHROUGH" : MODE_B[2*c +: 2] == 2 ? "READBEFOREWRITE" : "NORMAL"),
                .INITVAL_00   (FIRST),
                .INITVAL_3F   (LAST)
            ) u_ram (
                .CLKA (clock), .CEA (enable_a), .OCEA (1'b1), .WEA (write_a), .RSTA (reset_a),
                .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                .ADA0 (address_a[0]), .ADA1 (address_a[1]), .ADA2 (address_a[2]), .ADA3 (address_a[3]),
                .ADA4 (address_a[4]), .ADA5 (address_a[5]), .ADA6 (address_a[6]), .ADA7 (address_a[7]),
                .ADA8 (address_a[8]), .ADA9 (address_a[9]), .ADA10 (address_a[10]), .ADA11 (address_a[11]),
                .ADA12 (address_a[12]), .ADA13 (address_a[13]),
                .DIA0 (in_a[0]), .DIA1 (in_a[1]), .DIA2 (in_a[2]), .DIA3 (in_a[3]), .DIA4 (in_a[4]),
                .DIA5 (in_a[5]), .DIA6 (in_a[6]), .DIA7 (in_a[7]), .DIA8 (in_a[8]), .DIA9 (in_a[9]),
                .DIA10 (in_a[10]), .DIA11 (in_a[11]), .DIA12 (in_a[12]), .DIA13 (in_a[13]),
                .DIA14 (in_a[14]), .DIA15 (in_a[15]), .DIA16 (in_a[16]), .DIA17 (in_a[17]),
                .DOA0 (out_a[0]), .DOA1 (out_a[1]), .DOA2 (out_a[2]), .DOA3 (out_a[3]), .DOA4 (out_a[4]),
                .DOA5 (out_a[5]), .DOA6 (out_a[6]), .DOA7 (out_a[7]), .DOA8 (out_a[8]), .DOA9 (out_a[9]),
                .DOA10 (out_a[10]), .DOA11 (out_a[11]), .DOA12 (out_a[12]), .DOA13 (out_a[13]),
                .DOA14 (out_a[14]), .DOA15 (out_a[15]), .DOA16 (out_a[16]), .DOA17 (out_a[17]),
                .CLKB (clock), .CEB (enable_b), .OCEB (1'b1), .WEB (write_b), .RSTB (reset_b),
                .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                .ADB0 (address_b[0]), .ADB1 (address_b[1]), .ADB2 (address_b[2]), .ADB3 (address_b[3]),
                .ADB4 (address_b[4]), .ADB5 (address_b[5]), .ADB6 (address_b[6]), .ADB7 (address_b[7]),
                .ADB8 (address_b[8]), .ADB9 (address_b[9]), .ADB10 (address_b[10]), .ADB11 (address_b[11]),
                .ADB12 (address_b[12]), .ADB13 (address_b[13]),
                .DIB0 (in_b[0]), .DIB1 (in_b[1]), .DIB2 (in_b[2]), .DIB3 (in_b[3]), .DIB4 (in_b[4]),
                .DIB5 (in_b[5]), .DIB6 (in_b[6]), .DIB7 (in_b[7]), .DIB8 (in_b[8]), .DIB9 (in_b[9]),
                .DIB10 (in_b[10]), .DIB11 (in_b[11]), .DIB12 (in_b[12]), .DIB13 (in_b[13]),
                .DIB14 (in_b[14]), .DIB15 (in_b[15]), .DIB16 (in_b[16]), .DIB17 (in_b[17]),
                .DOB0 (out_b[0]), .DOB1 (out_b[1]), .DOB2 (out_b[2]), .DOB3 (out_b[3]), .DOB4 (out_b[4]),
                .DOB5 (out_b[5]), .DOB6 (out_b[6]), .DOB7 (out_b[7]), .DOB8 (out_b[8]), .DOB9 (out_b[9]),
                .DOB10 (out_b[10]), .DOB11 (out_b[11]), .DOB12 (out_b[12]), .DOB13 (out_b[13]),
                .DOB14 (out_b[14]), .DOB15 (out_b[15]), .DOB16 (out_b[16]), .DOB17 (out_b[17])
            );

            // ---------------------------------------------------------------
            // Reference
            // ---------------------------------------------------------------
            // The array as one string of 18,432 bits. Words of 9, 18 and 36
            // bits lie end to end, and the narrow widths skip every ninth bit.
            reg [18431:0] flat;

            function integer place;
                input integer width;
                input integer number;
                input integer bit_index;
                integer       data_bit;
                begin
                    data_bit = width * number + bit_index;
                    place    = width >= 9 ? data_bit : 9 * (data_bit / 8) + data_bit % 8;
                end
            endfunction

            function integer shift;
                input integer width;
                begin
                    shift = width == 36 ? 5 : width == 18 ? 4 : width == 9 ? 3 : width == 4 ? 2 : width == 2 ? 1 : 0;
                end
            endfunction

            function [35:0] read_word;
                input integer width;
                input [13:0]  address;
                integer       j;
                begin
                    read_word = 36'd0;
                    for (j = 0; j < width; j = j + 1)
                        read_word[j] = flat[place(width, address >> shift(width), j)];
                end
            endfunction

            task write_word;
                input integer width;
                input [13:0]  address;
                input [35:0]  data;
                integer       j;
                begin
                    for (j = 0; j < width; j = j + 1)
                        if (width < 18 || address[j / 9])
                            flat[place(width, address >> shift(width), j)] = data[j];
                end
            endtask

            // ---------------------------------------------------------------
            // Stimulus and check
            // ---------------------------------------------------------------
            reg [35:0] latch_a, latch_b, held_b, old_a, old_b, seen_a, seen_b;
            integer    row, step, seed;

            initial begin
                flat = {18432{1'b0}};
                for (row = 0; row < 16; row = row + 1) begin
                    flat[18*row +: 18]          = FIRST[20*row +: 18];
                    flat[18*(1008 + row) +: 18] = LAST[20*row +: 18];
                end
                latch_a   = 36'd0;
                latch_b   = 36'd0;
                held_b    = 36'd0;
                seed      = 17 + c;
                enable_a  = 1'b0;
                enable_b  = 1'b0;
                write_a   = 1'b0;
                write_b   = 1'b0;
                reset_a   = 1'b0;
                reset_b   = 1'b0;
                address_a = 14'd0;
                address_b = 14'd0;
                in_a      = 36'd0;
                in_b      = 36'd0;

                for (step = 0; step < 6000; step = step + 1) begin
                    @(negedge clock);

                    // The first rows are read back before anything is written
                    enable_a  = step < 40 ? WA != 36 : ($random(seed) & 7) != 0;
                    enable_b  = step < 40 ? 1'b1 : ($random(seed) & 7) != 0;
                    write_a   = step >= 40 && (WA == 36 || (step % 2 == 0 && $random(seed) % 2));
                    write_b   = step >= 40 && WRITES_B[c] && step % 2 == 1 && $random(seed) % 2;
                    reset_a   = step >= 40 && ($random(seed) & 31) == 0 && !ASYNC[c];
                    reset_b   = step >= 40 && ($random(seed) & 31) == 0 && !ASYNC[c];
                    address_a = $random(seed);
                    address_b = $random(seed);
                    if (step < 40) begin
                        address_a = step[0] ? 14'h3FFF - (step << shift(WA)) : step << shift(WA);
                        address_b = step[0] ? 14'h3FFF - (step << shift(WB)) : step << shift(WB);
                    end else if (step % 3 == 0) begin
                        // Small address range, so the two ports meet often
                        address_a[13:6] = 8'd0;
                        address_b[13:6] = 8'd0;
                    end
                    in_a = {$random(seed), $random(seed)};
                    in_b = {$random(seed), $random(seed)};
                    if (WA == 36)
                        in_b[17:0] = in_a[35:18];

                    // Outputs of this edge, reads first
                    old_a = read_word(WA, address_a);
                    old_b = read_word(WB, address_b);
                    @(posedge clock);
                    if (reset_a)
                        latch_a = 36'd0;
                    else if (enable_a && write_a) begin
                        write_word(WA, address_a, WA == 36 ? {in_b[17:0], in_a[17:0]} : in_a);
                        latch_a = MODE_A[2*c +: 2] == 1 ? read_word(WA, address_a) :
                                  MODE_A[2*c +: 2] == 2 ? old_a : latch_a;
                    end else if (enable_a)
                        latch_a = old_a;
                    held_b = reset_b ? 36'd0 : latch_b;
                    if (reset_b)
                        latch_b = 36'd0;
                    else if (enable_b && write_b) begin
                        write_word(WB, address_b, in_b);
                        latch_b = MODE_B[2*c +: 2] == 1 ? read_word(WB, address_b) :
                                  MODE_B[2*c +: 2] == 2 ? old_b : latch_b;
                    end else if (enable_b)
                        latch_b = old_b;
                    #1;

                    seen_a = WB == 36 ? {out_b, out_a} : {18'd0, out_a};
                    seen_b = {18'd0, out_b};
                    checks = checks + 1;
                    if (WB == 36 ? seen_a !== latch_b :
                        (WA != 36 && seen_a[17:0] !== latch_a[17:0]) ||
                        seen_b[17:0] !== (OUTREG_B[c] ? held_b[17:0] : latch_b[17:0])) begin
                        failures = failures + 1;
                        if (failures < 10)
                            $display("dp16kd: widths %0d/%0d step %0d: A %h expected %h, B %h expected %h",
                                     WA, WB, step, seen_a, latch_a, seen_b,
                                     OUTREG_B[c] ? held_b : latch_b);
                    end
                end
                finished = finished + 1;
            end

            // Asynchronous reset, pulsed between edges
            if (ASYNC[c]) begin : g_async_reset
                initial begin
                    #20001;
                    @(negedge clock);
                    #2 reset_a = 1'b1;
                    #1 reset_a = 1'b0;
                    latch_a = 36'd0;
                    checks = checks + 1;
                    if (out_a !== 18'd0) begin
                        failures = failures + 1;
                        $display("dp16kd: asynchronous reset left A at %h", out_a);
                    end
                end
            end
        end
    endgenerate

endmodule
