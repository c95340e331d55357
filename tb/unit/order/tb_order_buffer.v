// ===========================================================================
// tb_order_buffer.v
// Ordering buffer testbench, three output stall patterns
// ===========================================================================

`include "mfx_defs.vh"

module tb_order_buffer;

    localparam MAX_EVENTS = 4096;
    localparam MAX_ITEMS  = 16384;
    localparam DUTS       = 3;

    // -----------------------------------------------------------------------
    // Case files
    // -----------------------------------------------------------------------
    reg [31:0]  config_word [0:14];
    reg [103:0] events      [0:MAX_EVENTS-1];
    reg [107:0] expected    [0:MAX_ITEMS-1];
    reg [1023:0] dir;

    reg [31:0] now0, acc0, delay, join_fine, cycles, n_expect, n_events, mode, n_hits, n_dropped;
    reg [31:0] jump_cycle, now1;
    reg [31:0] reset_first, reset_second, reset_cycles;
    integer    reset_release;

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg [31:0] now_tick = 32'd0;
    reg        hit0_valid = 1'b0;
    reg        hit1_valid = 1'b0;
    reg [63:0] hit0_data = 64'd0;
    reg [63:0] hit1_data = 64'd0;
    reg [1:0]  loss_open = 2'b00;
    reg [1:0]  loss_close = 2'b00;
    reg [1:0]  data_loss = 2'b00;
    reg        ref_open = 1'b0;
    reg        ref_close = 1'b0;

    always #5 clk = ~clk;

    wire [DUTS-1:0]      hit0_ready;
    wire [DUTS-1:0]      hit1_ready;
    wire [DUTS-1:0]      item_valid;
    reg  [DUTS-1:0]      item_ready = {DUTS{1'b0}};
    wire [`ITEM_W-1:0]   item_data [0:DUTS-1];
    wire [11:0]          level [0:DUTS-1];
    wire [DUTS-1:0]      pulse_hit;
    wire [DUTS-1:0]      pulse_late;
    wire [DUTS-1:0]      pulse_overflow;
    wire [DUTS-1:0]      pulse_marker;

    genvar d;
    generate
        for (d = 0; d < DUTS; d = d + 1) begin : g_dut
            order_buffer u_dut (
                .clk(clk), .rst(rst),
                .now_tick(now_tick), .release_delay(delay[15:0]), .join_time(join_fine[15:0]),
                .hit0_valid(hit0_valid), .hit0_ready(hit0_ready[d]), .hit0_data(hit0_data),
                .hit1_valid(hit1_valid), .hit1_ready(hit1_ready[d]), .hit1_data(hit1_data),
                .loss_open(loss_open), .loss_close(loss_close), .data_loss(data_loss),
                .ref_open(ref_open), .ref_close(ref_close),
                .item_valid(item_valid[d]), .item_ready(item_ready[d]), .item_data(item_data[d]),
                .level(level[d]),
                .pulse_hit(pulse_hit[d]), .pulse_late(pulse_late[d]),
                .pulse_overflow(pulse_overflow[d]), .pulse_marker(pulse_marker[d])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Checking state
    // -----------------------------------------------------------------------
    integer cyc;
    integer errors;
    integer got        [0:DUTS-1];
    integer count_hit  [0:DUTS-1];
    integer count_late [0:DUTS-1];
    integer count_drop [0:DUTS-1];
    integer count_mark [0:DUTS-1];
    integer skipped    [0:DUTS-1];
    integer level_max  [0:DUTS-1];
    integer last_mark  [0:DUTS-1];
    integer stall_left [0:DUTS-1];
    integer run_left   [0:DUTS-1];
    integer before_reset [0:DUTS-1];
    integer refused;
    reg     settling     [0:DUTS-1];
    integer expect_late;
    integer ev;
    integer i;
    integer bound;
    reg [31:0] lfsr;

    task fail;
        input [8*96-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cyc, text);
        end
    endtask

    function [31:0] lfsr_next;
        input [31:0] value;
        begin
            lfsr_next = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
        end
    endfunction

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    initial begin
        errors  = 0;
        refused = 0;
        lfsr    = 32'h1234_5678;
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR: +dir=CASE_DIRECTORY missing");
            $fatal(1);
        end
        $readmemh({dir, "/config.hex"}, config_word);
        $readmemh({dir, "/events.hex"}, events);
        $readmemh({dir, "/expect.hex"}, expected);
        now0      = config_word[0];
        acc0      = config_word[1];
        delay     = config_word[2];
        join_fine = config_word[3];
        cycles    = config_word[4];
        n_expect  = config_word[5];
        n_events  = config_word[6];
        mode      = config_word[7];
        n_hits    = config_word[8];
        n_dropped = config_word[9];
        jump_cycle = config_word[10];
        now1       = config_word[11];
        reset_first  = config_word[12];
        reset_second = config_word[13];
        reset_cycles = config_word[14];
        reset_release = reset_cycles == 0 ? -1 :
                        (reset_second != 0 ? reset_second : reset_first) + reset_cycles;
        if (n_expect == 0 || n_expect > MAX_ITEMS || n_events > MAX_EVENTS) begin
            $display("ERROR: case files missing or too large");
            $fatal(1);
        end

        expect_late = 0;
        for (i = 0; i < n_expect; i = i + 1)
            if (!expected[i][72] && expected[i][64 + `FLAG_T])
                expect_late = expect_late + 1;

        for (i = 0; i < DUTS; i = i + 1) begin
            got[i] = 0; count_hit[i] = 0; count_late[i] = 0; count_drop[i] = 0;
            count_mark[i] = 0; level_max[i] = 0; last_mark[i] = 0; skipped[i] = 0;
            stall_left[i] = 0; run_left[i] = 0;
            before_reset[i] = 0; settling[i] = 1'b0;
        end

        now_tick = now0;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        ev  = 0;

        for (cyc = 0; cyc < cycles + 40000; cyc = cyc + 1) begin
            // inputs of this cycle
            // A jump of time sets the tick to now1 and counts on from there
            if (jump_cycle != 0 && cyc >= jump_cycle)
                now_tick = now1 + (4 * (cyc - jump_cycle) + acc0) / 9;
            else
                now_tick = now0 + (4 * cyc + acc0) / 9;
            // Resets in mid-case, each reset_cycles long
            if (reset_cycles != 0)
                rst = (reset_first != 0 && cyc >= reset_first && cyc < reset_first + reset_cycles) ||
                      (reset_second != 0 && cyc >= reset_second && cyc < reset_second + reset_cycles);
            if (cyc == reset_release)
                for (i = 0; i < DUTS; i = i + 1) begin
                    got[i]      = 0;
                    last_mark[i] = 0;
                    settling[i] = 1'b1;
                end

            hit0_valid = 1'b0;
            hit1_valid = 1'b0;
            loss_open  = 2'b00;
            loss_close = 2'b00;
            data_loss  = 2'b00;
            ref_open   = 1'b0;
            ref_close  = 1'b0;
            while (ev < n_events && events[ev][103:72] == cyc) begin
                case (events[ev][71:64])
                    8'd1:  begin hit0_valid = 1'b1; hit0_data = events[ev][63:0]; end
                    8'd2:  begin hit1_valid = 1'b1; hit1_data = events[ev][63:0]; end
                    8'd3:  loss_open[0]  = 1'b1;
                    8'd4:  loss_open[1]  = 1'b1;
                    8'd5:  loss_close[0] = 1'b1;
                    8'd6:  loss_close[1] = 1'b1;
                    8'd7:  data_loss[0]  = 1'b1;
                    8'd8:  data_loss[1]  = 1'b1;
                    8'd9:  ref_open      = 1'b1;
                    8'd10: ref_close     = 1'b1;
                    default: fail("unknown event kind");
                endcase
                ev = ev + 1;
            end

            // output stall patterns: none, random, long
            lfsr = lfsr_next(lfsr);
            item_ready[0] = 1'b1;
            item_ready[1] = lfsr[7];
            if (stall_left[2] > 0) begin
                stall_left[2] = stall_left[2] - 1;
                item_ready[2] = 1'b0;
            end else if (run_left[2] > 0) begin
                run_left[2] = run_left[2] - 1;
                item_ready[2] = 1'b1;
            end else begin
                stall_left[2] = lfsr[8:0];
                run_left[2]   = lfsr[14:9] + 1;
                item_ready[2] = 1'b0;
            end
            #1;

            // no unknown control output once out of reset
            for (i = 0; i < DUTS; i = i + 1)
                if (^{hit0_ready[i], hit1_ready[i], item_valid[i], level[i], pulse_hit[i],
                      pulse_late[i], pulse_overflow[i], pulse_marker[i]} === 1'bx)
                    fail("unknown control output");

            // input acceptance must not depend on the output
            if (hit0_valid && !hit0_ready[0]) begin
                refused = refused + 1;
                fail("pair 0 hit not accepted");
            end
            if (hit1_valid && !hit1_ready[0]) begin
                refused = refused + 1;
                fail("pair 1 hit not accepted");
            end
            if (hit0_ready != {DUTS{hit0_ready[0]}} || hit1_ready != {DUTS{hit1_ready[0]}})
                fail("input ready differs between stall patterns");

            // outputs leaving at the end of this cycle
            for (i = 0; i < DUTS; i = i + 1) begin
                // Items before the last reset ends are lost with it, and
                // markers after it are compared from the first hit on.
                if (item_valid[i] && item_ready[i] &&
                    (cyc < reset_release || (settling[i] && item_data[i][72]))) begin
                    before_reset[i] = before_reset[i] + 1;
                end else if (item_valid[i] && item_ready[i]) begin
                    settling[i] = 1'b0;
                    // spare markers at the end of a flush may be left out (bit 74)
                    while (got[i] < n_expect && expected[got[i]][74] &&
                           item_data[i] !== expected[got[i]][72:0]) begin
                        got[i]     = got[i] + 1;
                        skipped[i] = skipped[i] + 1;
                    end
                    if (got[i] < n_expect) begin
                        if (item_data[i] !== expected[got[i]][72:0]) begin
                            $display("  dut %0d item %0d: got %019h expected %019h", i, got[i],
                                     item_data[i], expected[got[i]][72:0]);
                            fail("item differs from the expected stream");
                        end
                        if (item_data[i][72]) begin
                            if (cyc <= expected[got[i]][107:76])
                                fail("marker left before its bucket was due");
                            // A marker due while old buckets are flushed after
                            // a jump of time has no bound (bit 73).
                            bound = expected[got[i]][107:76] + 40 + 2 * (got[i] - last_mark[i]);
                            if (i == 0 && cyc > bound && !expected[got[i]][73])
                                fail("marker left late without a stall");
                            last_mark[i] = got[i];
                        end
                    end
                    got[i] = got[i] + 1;
                end
                if (level[i] > level_max[i])
                    level_max[i] = level[i];
                if (level[i] > 12'd2048 + 12'd16)
                    fail("level above the store and late queue");
            end

            @(posedge clk);
            #1;
            for (i = 0; i < DUTS; i = i + 1) begin
                count_hit[i]  = count_hit[i]  + pulse_hit[i];
                count_late[i] = count_late[i] + pulse_late[i];
                count_drop[i] = count_drop[i] + pulse_overflow[i];
                count_mark[i] = count_mark[i] + pulse_marker[i];
            end
            @(negedge clk);

            if (cyc >= cycles && got[0] >= n_expect && got[1] >= n_expect && got[2] >= n_expect)
                cyc = cycles + 40000;
        end

        // -------------------------------------------------------------------
        // Totals
        // -------------------------------------------------------------------
        for (i = 0; i < DUTS; i = i + 1) begin
            $display("dut %0d: %0d items, %0d hits in, %0d late, %0d dropped, %0d markers (%0d spare left out), level max %0d",
                     i, got[i], count_hit[i], count_late[i], count_drop[i], count_mark[i], skipped[i],
                     level_max[i]);
            if (reset_cycles != 0)
                $display("dut %0d: %0d items before the last reset ended or markers before the first hit after it",
                         i, before_reset[i]);
            if (skipped[i] > 0 && i == 0) fail("spare markers left out without a stall");
            if (got[i] < n_expect)        fail("fewer items than expected");
            if (count_hit[i] != n_hits)   fail("hit count differs");
            if (count_late[i] != expect_late) fail("late count differs");
            if (count_drop[i] != n_dropped)   fail("overflow count differs");
            if (mode == 1 && level_max[i] != 2048) fail("store never held 2048 hits");
        end

        if (refused != 0)
            $display("%0d hits not accepted", refused);
        if (errors != 0) begin
            $display("FAIL %0s: %0d errors", dir, errors);
            $fatal(1);
        end
        $display("PASS %0s: %0d items checked on %0d stall patterns", dir, n_expect, DUTS);
        $finish;
    end

endmodule
