// ===========================================================================
// tb_inversion.v
// Inversion unit against the reference vectors
// ===========================================================================

`timescale 1ns / 1ps
`include "mfx_defs.vh"

module tb_inversion;

    localparam FIRST_CHIP = 2;
    localparam MAX_ITEMS  = 16384;
    localparam IN_W       = `ITEM_W + 72;

    // -----------------------------------------------------------------------
    // Clock, reset and plusargs
    // -----------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer item_count;
    integer seed;
    reg [8*256-1:0] stimulus_file;
    reg [8*256-1:0] expected_file;
    reg [8*256-1:0] threshold_file;

    reg [151:0] stimulus  [0:MAX_ITEMS-1];
    reg [91:0]  expected  [0:MAX_ITEMS-1];
    reg [19:0]  thresholds [0:1];

    // -----------------------------------------------------------------------
    // Unit under test
    // -----------------------------------------------------------------------
    reg  [1:0]            in_valid;
    wire [1:0]            in_ready;
    reg  [2*IN_W-1:0]     in_data;
    wire [1:0]            out_valid;
    reg  [1:0]            out_ready;
    wire [2*`CAL_W-1:0]   out_data;
    wire [1:0]            masked;
    wire [1:0]            below_threshold;
    wire [1:0]            coef_mismatch;

    // The synthesized netlist carries FIRST_CHIP already
`ifdef NETLIST
    inversion dut (
`else
    inversion #(
        .FIRST_CHIP (FIRST_CHIP)
    ) dut (
`endif
        .clk             (clk),
        .rst             (rst),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .threshold       ({thresholds[1], thresholds[0]}),
        .masked          (masked),
        .below_threshold (below_threshold),
        .coef_mismatch   (coef_mismatch)
    );

    // -----------------------------------------------------------------------
    // Per-side lists
    // -----------------------------------------------------------------------
    integer side_items   [0:1][0:MAX_ITEMS-1];
    integer side_count   [0:1];
    integer side_passing [0:1][0:MAX_ITEMS-1];
    integer pass_count   [0:1];
    integer want_masked  [0:1];
    integer want_below   [0:1];
    integer want_flagged [0:1];

    integer index;
    integer side_of;
    integer outcome;

    // Stall controls, changed by the main sequence
    integer offer_percent;
    integer ready_percent;
    reg     side0_held;

    // -----------------------------------------------------------------------
    // Drivers
    // -----------------------------------------------------------------------
    integer sent      [0:1];
    integer received  [0:1];
    integer got_masked  [0:1];
    integer got_below   [0:1];
    integer got_flagged [0:1];
    integer errors;
    integer taken_total;

    integer side;
    integer roll;

    always @(posedge clk) begin
        if (!rst) begin
            for (side = 0; side < 2; side = side + 1) begin
                if (in_valid[side] && in_ready[side]) begin
                    sent[side]  = sent[side] + 1;
                    taken_total = taken_total + 1;
                end
                if (!in_valid[side] || in_ready[side]) begin
                    roll = $unsigned($random(seed)) % 100;
                    if (sent[side] < side_count[side] && roll < offer_percent) begin
                        in_valid[side] <= 1'b1;
                        in_data[IN_W*side +: IN_W] <= stimulus[side_items[side][sent[side]]][IN_W-1:0];
                    end else begin
                        in_valid[side] <= 1'b0;
                    end
                end
                roll = $unsigned($random(seed)) % 100;
                out_ready[side] <= (roll < ready_percent) && !(side == 0 && side0_held);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Checker
    // -----------------------------------------------------------------------
    reg [`CAL_W-1:0] want;
    integer          check_side;

    always @(posedge clk) begin
        if (!rst) begin
            for (check_side = 0; check_side < 2; check_side = check_side + 1) begin
                if (out_valid[check_side] && out_ready[check_side]) begin
                    if (received[check_side] >= pass_count[check_side]) begin
                        $display("ERROR side %0d: unexpected output %h", check_side, out_data[`CAL_W*check_side +: `CAL_W]);
                        errors = errors + 1;
                    end else begin
                        want = expected[side_passing[check_side][received[check_side]]][`CAL_W-1:0];
                        if (out_data[`CAL_W*check_side +: `CAL_W] !== want) begin
                            if (errors < 20)
                                $display("ERROR side %0d output %0d (stimulus line %0d): got %h want %h",
                                         check_side, received[check_side], side_passing[check_side][received[check_side]] + 1,
                                         out_data[`CAL_W*check_side +: `CAL_W], want);
                            errors = errors + 1;
                        end
                    end
                    received[check_side] = received[check_side] + 1;
                end
                if (masked[check_side])
                    got_masked[check_side] = got_masked[check_side] + 1;
                if (below_threshold[check_side])
                    got_below[check_side] = got_below[check_side] + 1;
                if (coef_mismatch[check_side])
                    got_flagged[check_side] = got_flagged[check_side] + 1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer cycles;
    integer report_side;
    integer phase_start_taken;
    integer phase_cycles;
    integer phase_taken;
    integer held_start;
    integer held_stuck;
    real    rate;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) ||
            !$value$plusargs("thresholds=%s", threshold_file) || !$value$plusargs("count=%d", item_count)) begin
            $display("ERROR: plusargs stimulus, expected, thresholds and count are needed");
            $fatal(1);
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $readmemh(stimulus_file, stimulus, 0, item_count - 1);
        $readmemh(expected_file, expected, 0, item_count - 1);
        $readmemh(threshold_file, thresholds);

        for (report_side = 0; report_side < 2; report_side = report_side + 1) begin
            side_count[report_side]   = 0;
            pass_count[report_side]   = 0;
            want_masked[report_side]  = 0;
            want_below[report_side]   = 0;
            want_flagged[report_side] = 0;
            sent[report_side]         = 0;
            received[report_side]     = 0;
            got_masked[report_side]   = 0;
            got_below[report_side]    = 0;
            got_flagged[report_side]  = 0;
        end
        for (index = 0; index < item_count; index = index + 1) begin
            side_of = stimulus[index][151:148];
            outcome = expected[index][87:84];
            if (expected[index][91:88] != side_of[3:0]) begin
                $display("ERROR: stimulus and expectation disagree at line %0d", index + 1);
                $fatal(1);
            end
            side_items[side_of][side_count[side_of]] = index;
            side_count[side_of] = side_count[side_of] + 1;
            case (outcome)
                0, 1: begin
                    side_passing[side_of][pass_count[side_of]] = index;
                    pass_count[side_of] = pass_count[side_of] + 1;
                    if (outcome == 1)
                        want_flagged[side_of] = want_flagged[side_of] + 1;
                end
                2: want_masked[side_of] = want_masked[side_of] + 1;
                default: want_below[side_of] = want_below[side_of] + 1;
            endcase
        end

        errors        = 0;
        taken_total   = 0;
        in_valid      = 2'b00;
        in_data       = 0;
        out_ready     = 2'b00;
        offer_percent = 70;
        ready_percent = 60;
        side0_held    = 1'b0;

        repeat (5) @(posedge clk);
        rst <= 1'b0;

        // Random offers and stalls for the first half
        cycles = 0;
        while ((sent[0] + sent[1]) < item_count / 2 && cycles < 200000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end

        // Side 0 held off downstream while both sides are offered: once its
        // slots are full, side 1 has the pipeline to itself and is limited
        // only by its own 16 slots over the 19-cycle turn of a slot
        offer_percent = 100;
        ready_percent = 100;
        side0_held    = 1'b1;
        repeat (60) @(posedge clk);
        held_start  = sent[1];
        held_stuck  = sent[0];
        repeat (200) @(posedge clk);
        $display("inversion: side 0 held off, sides took %0d and %0d items in 200 cycles",
                 sent[0] - held_stuck, sent[1] - held_start);
        if (sent[0] != held_stuck || sent[1] - held_start < 160) begin
            $display("ERROR: side 0 held up side 1 (160 items wanted) or was taken while full");
            errors = errors + 1;
        end
        side0_held = 1'b0;

        // Both sides offered every cycle, no stall: one item per cycle
        repeat (40) @(posedge clk);
        phase_start_taken = taken_total;
        phase_cycles      = 0;
        while (sent[0] < side_count[0] - 40 && sent[1] < side_count[1] - 40 && cycles < 400000) begin
            @(posedge clk);
            phase_cycles = phase_cycles + 1;
            cycles = cycles + 1;
        end
        phase_taken = taken_total - phase_start_taken;
        rate = phase_taken * 1.0 / phase_cycles;
        $display("inversion: %0d items in %0d cycles without stalls, %0.3f per cycle", phase_taken, phase_cycles, rate);
        if (rate < 0.99) begin
            $display("ERROR: the unit does not take one item per cycle");
            errors = errors + 1;
        end

        while ((received[0] < pass_count[0] || received[1] < pass_count[1]) && cycles < 400000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (50) @(posedge clk);

        for (report_side = 0; report_side < 2; report_side = report_side + 1) begin
            if (received[report_side] != pass_count[report_side]) begin
                $display("ERROR side %0d: %0d outputs, want %0d", report_side, received[report_side], pass_count[report_side]);
                errors = errors + 1;
            end
            if (got_masked[report_side] != want_masked[report_side] || got_below[report_side] != want_below[report_side] ||
                got_flagged[report_side] != want_flagged[report_side]) begin
                $display("ERROR side %0d pulses: masked %0d/%0d, below %0d/%0d, mismatch %0d/%0d", report_side,
                         got_masked[report_side], want_masked[report_side], got_below[report_side], want_below[report_side],
                         got_flagged[report_side], want_flagged[report_side]);
                errors = errors + 1;
            end
            $display("inversion side %0d: %0d items, %0d out, %0d masked, %0d below, %0d mismatch", report_side,
                     side_count[report_side], received[report_side], got_masked[report_side], got_below[report_side], got_flagged[report_side]);
        end

        if (errors != 0) begin
            $display("inversion: 0 passed, 1 failed (%0d errors)", errors);
            $fatal(1);
        end
        $display("inversion: 1 passed, 0 failed");
        $finish;
    end

endmodule
