// ===========================================================================
// tb_trellis_ff.v
// Slice flip-flop model in sixteen configurations
// ===========================================================================

`timescale 1ps / 1ps

module tb_trellis_ff;

    localparam CONFIGS = 16;

    // Configuration c: bit 0 asynchronous reset, bit 1 set value, bit 2
    // inverted clock, bit 3 inverted LSR; c mod 3 picks the enable (CE,
    // always, inverted CE).
    reg  clock  = 1'b0;
    reg  enable = 1'b0;
    reg  clear  = 1'b0;
    reg  data   = 1'b0;
    wire [CONFIGS-1:0] q;

    genvar c;
    generate
        for (c = 0; c < CONFIGS; c = c + 1) begin : g_config
            TRELLIS_FF #(
                .CEMUX  (c % 3 == 0 ? "CE" : c % 3 == 1 ? "1" : "INV"),
                .CLKMUX (c & 4 ? "INV" : "CLK"),
                .LSRMUX (c & 8 ? "INV" : "LSR"),
                .SRMODE (c & 1 ? "ASYNC" : "LSR_OVER_CE"),
                .REGSET (c & 2 ? "SET" : "RESET")
            ) u_ff (
                .CLK (clock),
                .LSR (clear),
                .CE  (enable),
                .DI  (data),
                .M   (1'b0),
                .Q   (q[c])
            );
        end
    endgenerate

    // =======================================================================
    // Expected state
    // =======================================================================
    reg [CONFIGS-1:0] expected;

    function clear_seen;
        input integer config_index;
        begin
            clear_seen = config_index & 8 ? !clear : clear;
        end
    endfunction

    function enable_seen;
        input integer config_index;
        begin
            enable_seen = config_index % 3 == 0 ? enable : config_index % 3 == 1 ? 1'b1 : !enable;
        end
    endfunction

    integer index;

    // Inputs changed with the clock still, so only an asynchronous reset acts
    task inputs_changed;
        begin
            for (index = 0; index < CONFIGS; index = index + 1)
                if ((index & 1) && clear_seen(index))
                    expected[index] = (index & 2) != 0;
        end
    endtask

    // Clock edge, rising or falling
    task clock_edge;
        input rising;
        begin
            for (index = 0; index < CONFIGS; index = index + 1)
                if (((index & 4) == 0) == rising) begin
                    if (clear_seen(index))
                        expected[index] = (index & 2) != 0;
                    else if (enable_seen(index))
                        expected[index] = data;
                end
        end
    endtask

    // =======================================================================
    // Run
    // =======================================================================
    integer checks;
    integer failures;
    integer step;
    integer seed;

    task compare;
        input [8*16-1:0] label;
        begin
            #1;
            checks = checks + 1;
            if (q !== expected) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("trellis_ff: %0s at step %0d: q %b, expected %b (clear %b enable %b data %b)",
                             label, step, q, expected, clear, enable, data);
            end
        end
    endtask

    initial begin
        checks   = 0;
        failures = 0;
        seed     = 5;
        step     = 0;

        // Configuration values. A simulator may take the clock's first value
        // as a falling edge, which the inverted-clock configurations would
        // act on, so they start from the value found.
        #1;
        for (index = 0; index < CONFIGS; index = index + 1)
            expected[index] = index & 4 ? q[index] : (index & 2) != 0;
        compare("start");

        for (step = 0; step < 4000; step = step + 1) begin
            data   = $random(seed);
            enable = $random(seed);
            clear  = ($random(seed) & 7) == 0;
            #4;
            inputs_changed;
            compare("inputs");
            clock = 1'b1;
            clock_edge(1'b1);
            compare("rising edge");
            #4;
            data = $random(seed);
            #4;
            clock = 1'b0;
            clock_edge(1'b0);
            compare("falling edge");
            #4;
        end

        $display("trellis_ff: %0d checks, %0d failed", checks, failures);
        $finish;
    end

endmodule
