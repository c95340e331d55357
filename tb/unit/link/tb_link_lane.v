// ===========================================================================
// tb_link_lane.v
// A chip's two pairs from chip emulators to decoded hits
// ===========================================================================

`timescale 1ps/1ps

`include "mfx_defs.vh"

module tb_link_lane;

    parameter integer SKEW0_PS = 2100;
    parameter integer SKEW1_PS = 700;

    // ---------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------
    // clk_proc is 89.94 MHz, so it drifts against the 160 MHz link clock.
    reg clk_link  = 1'b0;
    reg clk_proc  = 1'b0;
    reg reference = 1'b0;
    reg rst_link  = 1'b1;
    reg rst_proc  = 1'b1;

    always #3125 clk_link = ~clk_link;
    always #5559 clk_proc = ~clk_proc;

    initial begin
        #7300;
        forever #12500 reference = ~reference;
    end

    // ---------------------------------------------------------------------
    // Controls
    // ---------------------------------------------------------------------
    reg       run           = 1'b0;
    reg       t0_soft       = 1'b0;
    reg       peak          = 1'b0;
    reg [7:0] hit_percent   = 8'd0;
    reg [1:0] lossy         = 2'b00;
    reg [2:0] inject0       = 3'd0;
    reg [2:0] inject1       = 3'd0;
    reg       ignore_relock = 1'b0;
    reg       check_time    = 1'b0;
    reg signed [15:0] extra_skew = 16'sd0;

    // ---------------------------------------------------------------------
    // Time base and copy
    // ---------------------------------------------------------------------
    wire [47:0] tick;
    wire [1:0]  phase;
    wire        command_hold;
    wire        command_idle;
    wire        sync_request;
    wire [3:0]  tick_gray;
    wire        time_valid;
    wire        reload_request;
    wire        reload_ack;
    wire [47:0] reload_tick;
    wire [47:0] time_now;
    wire [31:0] now_tick;
    wire        now_valid;

    time_base u_time (
        .clk               (clk_link),
        .rst               (rst_link),
        .reference_in      (reference),
        .link_on_reference (1'b1),
        .t0_pin            (1'b0),
        .trigger_pin       (1'b0),
        .tick              (tick),
        .phase             (phase),
        .sync_request      (sync_request),
        .command_hold      (command_hold),
        .commands_idle     (command_idle),
        .phase_aligned     (),
        .tick_gray         (tick_gray),
        .time_valid        (time_valid),
        .reload_request    (reload_request),
        .reload_ack        (reload_ack),
        .reload_tick       (reload_tick),
        .clk_proc          (clk_proc),
        .rst_proc          (rst_proc),
        .t0_soft           (t0_soft),
        .t0_done           (),
        .trigger_valid     (),
        .trigger_ready     (1'b1),
        .trigger_time      (),
        .trigger_time_high (),
        .trigger_dropped   ()
    );

    time_copy u_copy (
        .clk             (clk_proc),
        .rst             (rst_proc),
        .link_tick_gray  (tick_gray),
        .link_tick_high  (tick[47:4]),
        .link_time_valid (time_valid),
        .reload_request  (reload_request),
        .reload_ack      (reload_ack),
        .reload_tick     (reload_tick),
        .time_now        (time_now),
        .now_tick        (now_tick),
        .now_valid       (now_valid),
        .tracking        ()
    );

    // ---------------------------------------------------------------------
    // Command line and the chip's two pairs
    // ---------------------------------------------------------------------
    wire [1:0] relock_request;
    wire [1:0] sweep_request;
    wire       cmd_d0;
    wire       cmd_d1;
    wire       clk40_d0;
    wire       clk40_d1;
    wire       chip_clk;
    wire       chip_cmd;

    command_tx u_command (
        .clk            (clk_link),
        .rst            (rst_link),
        .phase          (phase),
        .tick           (tick[15:0]),
        .run            (run),
        .hold           (command_hold),
        .idle           (command_idle),
        .relock_burst   (16'd1024),
        .sync_request   (sync_request),
        .relock_request (relock_request),
        .sweep_request  (sweep_request),
        .write_valid    (1'b0),
        .write_ready    (),
        .write_address  (4'd0),
        .write_data     (8'd0),
        .cmd_d0         (cmd_d0),
        .cmd_d1         (cmd_d1),
        .clk40_d0       (clk40_d0),
        .clk40_d1       (clk40_d1)
    );

    ODDRX1F u_clock_out   (.SCLK(clk_link), .RST(1'b0), .D0(clk40_d0), .D1(clk40_d1), .Q(chip_clk));
    ODDRX1F u_command_out (.SCLK(clk_link), .RST(1'b0), .D0(cmd_d0),   .D1(cmd_d1),   .Q(chip_cmd));

    wire [1:0]  chip_line;
    wire [1:0]  chip_running;
    wire [1:0]  chip_sync_error;
    wire [1:0]  inject_done;
    wire [1:0]  word_sent;
    wire [63:0] sent_word0;
    wire [63:0] sent_word1;
    wire [31:0] sent_tick0;
    wire [31:0] sent_tick1;
    wire [1:0]  sent_may_lose;
    wire [1:0]  sent_corrupt;
    wire [1:0]  status_sent;
    wire [15:0] status_dropped0;
    wire [15:0] status_dropped1;
    wire [31:0] chip_relocks0;
    wire [31:0] chip_relocks1;
    wire [31:0] chip_syncs0;
    wire [31:0] chip_syncs1;

    link_chip #(
        .PAIR    (0),
        .SKEW_PS (SKEW0_PS),
        .SEED    (7)
    ) u_chip0 (
        .clk40          (chip_clk),
        .cmd            (chip_cmd),
        .image_tick     (tick),
        .check_time     (check_time),
        .peak           (peak),
        .hit_percent    (hit_percent),
        .lossy          (lossy[0]),
        .inject         (inject0),
        .ignore_relock  (ignore_relock),
        .extra_skew_ps  (extra_skew),
        .line           (chip_line[0]),
        .synced         (),
        .running        (chip_running[0]),
        .sync_error     (chip_sync_error[0]),
        .inject_done    (inject_done[0]),
        .word_sent      (word_sent[0]),
        .sent_word      (sent_word0),
        .sent_tick      (sent_tick0),
        .sent_may_lose  (sent_may_lose[0]),
        .sent_corrupt   (sent_corrupt[0]),
        .status_sent    (status_sent[0]),
        .status_dropped (status_dropped0),
        .command_seen   (),
        .command_frame  (),
        .relock_count   (chip_relocks0),
        .sync_count     (chip_syncs0)
    );

    link_chip #(
        .PAIR    (1),
        .SKEW_PS (SKEW1_PS),
        .SEED    (21)
    ) u_chip1 (
        .clk40          (chip_clk),
        .cmd            (chip_cmd),
        .image_tick     (tick),
        .check_time     (check_time),
        .peak           (peak),
        .hit_percent    (hit_percent),
        .lossy          (lossy[1]),
        .inject         (inject1),
        .ignore_relock  (ignore_relock),
        .extra_skew_ps  (extra_skew),
        .line           (chip_line[1]),
        .synced         (),
        .running        (chip_running[1]),
        .sync_error     (chip_sync_error[1]),
        .inject_done    (inject_done[1]),
        .word_sent      (word_sent[1]),
        .sent_word      (sent_word1),
        .sent_tick      (sent_tick1),
        .sent_may_lose  (sent_may_lose[1]),
        .sent_corrupt   (sent_corrupt[1]),
        .status_sent    (status_sent[1]),
        .status_dropped (status_dropped1),
        .command_seen   (),
        .command_frame  (),
        .relock_count   (chip_relocks1),
        .sync_count     (chip_syncs1)
    );

    // ---------------------------------------------------------------------
    // Link group of one chip
    // ---------------------------------------------------------------------
    wire [1:0]          locked;
    wire [1:0]          link_loss;
    wire [1:0]          link_relock;
    wire [1:0]          link_code_error;
    wire [1:0]          link_frame_error;
    wire [1:0]          hit_valid;
    wire [2*`HIT_W-1:0] hit_data;
    wire [1:0]          code_error;
    wire [1:0]          frame_error;
    wire [1:0]          crc_error;
    wire [1:0]          loss;
    wire [1:0]          relock;
    wire [1:0]          hit;
    wire [1:0]          word_dropped;
    wire [1:0]          overflow;
    wire [1:0]          loss_open;
    wire [1:0]          loss_close;
    wire [1:0]          relock_done;
    wire [15:0]         chip_dropped;

    link_group #(
        .CHIPS (1)
    ) u_links (
        .clk_link         (clk_link),
        .rst_link_in      (rst_link),
        .link_in          (chip_line),
        .relock_request   (relock_request),
        .sweep_request    (sweep_request),
        .locked           (locked),
        .link_loss        (link_loss),
        .link_relock      (link_relock),
        .link_code_error  (link_code_error),
        .link_frame_error (link_frame_error),
        .clk_proc         (clk_proc),
        .rst_proc         (rst_proc),
        .now_tick         (now_tick),
        .now_valid        (now_valid),
        .hit_valid        (hit_valid),
        .hit_ready        (2'b11),
        .hit_data         (hit_data),
        .code_error       (code_error),
        .frame_error      (frame_error),
        .crc_error        (crc_error),
        .loss             (loss),
        .relock           (relock),
        .hit              (hit),
        .word_dropped     (word_dropped),
        .overflow         (overflow),
        .loss_open        (loss_open),
        .loss_close       (loss_close),
        .relock_done      (relock_done),
        .chip_dropped     (chip_dropped)
    );

    // ---------------------------------------------------------------------
    // Event counts, per pair
    // ---------------------------------------------------------------------
    integer failures = 0;
    integer n_code        [0:1];
    integer n_frame       [0:1];
    integer n_crc         [0:1];
    integer n_loss        [0:1];
    integer n_relock      [0:1];
    integer n_hit         [0:1];
    integer n_dropped     [0:1];
    integer n_overflow    [0:1];
    integer n_open        [0:1];
    integer n_close       [0:1];
    integer n_done        [0:1];
    integer n_link_loss   [0:1];
    integer n_link_relock [0:1];
    integer n_link_code   [0:1];
    time    last_link_loss   [0:1];
    time    last_link_relock [0:1];
    reg     [1:0] interval_open = 2'b00;
    reg     [1:0] lock_dropped  = 2'b00;
    integer n_relock_req = 0;
    integer n_sweep_req  = 0;
    integer pair;

    initial begin
        for (pair = 0; pair < 2; pair = pair + 1) begin
            n_code[pair]           = 0;
            n_frame[pair]          = 0;
            n_crc[pair]            = 0;
            n_loss[pair]           = 0;
            n_relock[pair]         = 0;
            n_hit[pair]            = 0;
            n_dropped[pair]        = 0;
            n_overflow[pair]       = 0;
            n_open[pair]           = 0;
            n_close[pair]          = 0;
            n_done[pair]           = 0;
            n_link_loss[pair]      = 0;
            n_link_relock[pair]    = 0;
            n_link_code[pair]      = 0;
            last_link_loss[pair]   = 0;
            last_link_relock[pair] = 0;
        end
    end

    integer count_pair;

    always @(posedge clk_proc) begin
        for (count_pair = 0; count_pair < 2; count_pair = count_pair + 1) begin
            n_code[count_pair]     = n_code[count_pair]     + code_error[count_pair];
            n_frame[count_pair]    = n_frame[count_pair]    + frame_error[count_pair];
            n_crc[count_pair]      = n_crc[count_pair]      + crc_error[count_pair];
            n_loss[count_pair]     = n_loss[count_pair]     + loss[count_pair];
            n_relock[count_pair]   = n_relock[count_pair]   + relock[count_pair];
            n_hit[count_pair]      = n_hit[count_pair]      + hit[count_pair];
            n_dropped[count_pair]  = n_dropped[count_pair]  + word_dropped[count_pair];
            n_overflow[count_pair] = n_overflow[count_pair] + overflow[count_pair];
            n_open[count_pair]     = n_open[count_pair]     + loss_open[count_pair];
            n_close[count_pair]    = n_close[count_pair]    + loss_close[count_pair];
            n_done[count_pair]     = n_done[count_pair]     + relock_done[count_pair];
            if (loss_open[count_pair])
                interval_open[count_pair] = 1'b1;
            if (loss_close[count_pair])
                interval_open[count_pair] = 1'b0;
        end
        if (relock_done[0] && chip_dropped !== status_dropped0) begin
            failures = failures + 1;
            $display("%t FAIL pair 0 status word dropped count %0d, chip sent %0d", $time, chip_dropped, status_dropped0);
        end
        if (relock_done[1] && chip_dropped !== status_dropped1) begin
            failures = failures + 1;
            $display("%t FAIL pair 1 status word dropped count %0d, chip sent %0d", $time, chip_dropped, status_dropped1);
        end
    end

    // Each pair's owed level, as the decoder sees it, must agree with the
    // decoder's interval within a few cycles of every edge, so both take
    // the same status word to end a loss
    wire [1:0] owed_level = u_links.g_chip[0].u_pairs.loss_owed_proc;
    integer    owed_apart [0:1];
    integer    owed_pair;

    initial begin
        owed_apart[0] = 0;
        owed_apart[1] = 0;
    end

    always @(posedge clk_proc) begin
        for (owed_pair = 0; owed_pair < 2; owed_pair = owed_pair + 1) begin
            if (rst_proc || !now_valid || owed_level[owed_pair] == interval_open[owed_pair]) begin
                owed_apart[owed_pair] = 0;
            end else begin
                owed_apart[owed_pair] = owed_apart[owed_pair] + 1;
                if (owed_apart[owed_pair] == 32) begin
                    failures = failures + 1;
                    $display("%t FAIL pair %0d owed level %0d against an interval %0s", $time, owed_pair,
                             owed_level[owed_pair], interval_open[owed_pair] ? "open" : "closed");
                end
            end
        end
    end

    integer link_pair;

    always @(posedge clk_link) begin
        for (link_pair = 0; link_pair < 2; link_pair = link_pair + 1) begin
            if (link_loss[link_pair]) begin
                n_link_loss[link_pair]    = n_link_loss[link_pair] + 1;
                last_link_loss[link_pair] = $time;
            end
            if (link_relock[link_pair]) begin
                n_link_relock[link_pair]    = n_link_relock[link_pair] + 1;
                last_link_relock[link_pair] = $time;
            end
            n_link_code[link_pair] = n_link_code[link_pair] + link_code_error[link_pair];
        end
        n_relock_req = n_relock_req + (|relock_request);
        n_sweep_req  = n_sweep_req + (|sweep_request);
    end

    // ---------------------------------------------------------------------
    // Scoreboards, per pair
    // ---------------------------------------------------------------------
    reg [`HIT_W-1:0] expected      [0:32767];
    reg              expected_lose [0:32767];
    reg              expected_bad  [0:32767];
    integer          written [0:1];
    integer          checked [0:1];
    integer          matched [0:1];
    integer          skipped [0:1];

    initial begin
        for (pair = 0; pair < 2; pair = pair + 1) begin
            written[pair] = 0;
            checked[pair] = 0;
            matched[pair] = 0;
            skipped[pair] = 0;
        end
    end

    always @(word_sent[0]) begin
        if ($time > 0) begin
            expected[written[0]]      = {sent_word0[61:54], sent_word0[53:46], sent_tick0, sent_word0[29:26], sent_word0[25:14]};
            expected_lose[written[0]] = sent_may_lose[0];
            expected_bad[written[0]]  = sent_corrupt[0];
            written[0] = written[0] + 1;
        end
    end

    always @(word_sent[1]) begin
        if ($time > 0) begin
            expected[16384 + written[1]]      = {sent_word1[61:54], sent_word1[53:46], sent_tick1, sent_word1[29:26], sent_word1[25:14]};
            expected_lose[16384 + written[1]] = sent_may_lose[1];
            expected_bad[16384 + written[1]]  = sent_corrupt[1];
            written[1] = written[1] + 1;
        end
    end

    reg          found;
    integer      score_pair;
    integer      base;
    reg [`HIT_W-1:0] seen_hit;

    always @(posedge clk_proc) begin
        for (score_pair = 0; score_pair < 2; score_pair = score_pair + 1) begin
            if (hit_valid[score_pair]) begin
                base     = 16384 * score_pair;
                seen_hit = hit_data[`HIT_W*score_pair +: `HIT_W];
                found    = 1'b0;
                while (!found && checked[score_pair] < written[score_pair]) begin
                    if (expected[base + checked[score_pair]] === seen_hit) begin
                        found = 1'b1;
                        if (expected_bad[base + checked[score_pair]]) begin
                            failures = failures + 1;
                            $display("%t FAIL pair %0d corrupt word delivered: %h", $time, score_pair, seen_hit);
                        end
                        matched[score_pair] = matched[score_pair] + 1;
                    end else begin
                        if (!expected_lose[base + checked[score_pair]] && !expected_bad[base + checked[score_pair]]) begin
                            failures = failures + 1;
                            $display("%t FAIL pair %0d hit %0d missing or wrong: expected %h", $time, score_pair,
                                     checked[score_pair], expected[base + checked[score_pair]]);
                        end
                        skipped[score_pair] = skipped[score_pair] + 1;
                    end
                    checked[score_pair] = checked[score_pair] + 1;
                end
                if (!found) begin
                    failures = failures + 1;
                    $display("%t FAIL pair %0d unexpected hit %h", $time, score_pair, seen_hit);
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Checks and waits
    // ---------------------------------------------------------------------
    task check;
        input       condition;
        input [8*72-1:0] text;
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("%t FAIL %0s", $time, text);
            end
        end
    endtask

    task wait_us;
        input integer us;
        begin
            #(us * 1000000);
        end
    endtask

    task inject_error;
        input         target;
        input [2:0]   kind;
        input integer limit_us;
        time deadline;
        reg  start;
        begin
            start    = inject_done[target];
            deadline = $time + limit_us * 1000000;
            if (target)
                inject1 = kind;
            else
                inject0 = kind;
            while (inject_done[target] == start && $time < deadline)
                @(posedge clk_link);
            check(inject_done[target] != start, "error injection did not happen");
            inject0 = 3'd0;
            inject1 = 3'd0;
        end
    endtask

    task wait_status;
        input         target;
        input integer limit_us;
        time deadline;
        reg  start;
        begin
            start    = status_sent[target];
            deadline = $time + limit_us * 1000000;
            while (status_sent[target] == start && $time < deadline)
                @(posedge clk_link);
            check(status_sent[target] != start, "no status word after the burst");
        end
    endtask

    task mark_lossy;
        input target;
        integer index;
        begin
            for (index = checked[target]; index < written[target]; index = index + 1)
                expected_lose[16384 * target + index] = 1'b1;
        end
    endtask

    task reset_proc;
        input integer cycles;
        begin
            @(posedge clk_proc);
            #1000;
            rst_proc = 1'b1;
            repeat (cycles) @(posedge clk_proc);
            rst_proc = 1'b0;
        end
    endtask

    // A pair that stays locked through a step must not lose its lock
    reg watch_lock = 1'b0;

    always @(posedge clk_link)
        if (watch_lock)
            lock_dropped <= lock_dropped | ~locked;

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------
    time    deadline;
    integer count_before;
    integer relocks_before;
    integer syncs_before;
    integer opens_before [0:1];
    integer matched_before [0:1];
    integer taps_before;
    integer index;

    initial begin
        #100000;
        @(posedge clk_proc) rst_proc = 1'b0;
        #100000;
        @(posedge clk_link) rst_link = 1'b0;

        // One sweep of both pairs and lock on idle commas
        deadline = 700000000;
        while (locked != 2'b11 && $time < deadline)
            @(posedge clk_link);
        check(locked == 2'b11, "pairs did not lock on idle commas");
        $display("%t locked at taps %0d and %0d", $time, u_links.g_pair[0].u_delay.taps, u_links.g_pair[1].u_delay.taps);
        check(n_relock_req == 0 && n_sweep_req == 0, "burst requested while the chip was idle");

        // Eye margin: the streams move 500 ps either way without an error
        count_before = n_link_code[0] + n_link_code[1];
        for (index = 0; index < 80; index = index + 1) begin
            extra_skew = index < 20 ? index * 25 : index < 60 ? (40 - index) * 25 : (index - 80) * 25;
            #200000;
        end
        extra_skew = 16'sd0;
        check(n_link_code[0] + n_link_code[1] == count_before && locked == 2'b11,
              "sampling point off the middle of the eye");

        // Synchronize the chip time
        count_before = chip_syncs0;
        @(posedge clk_proc) t0_soft = 1'b1;
        @(posedge clk_proc) t0_soft = 1'b0;
        deadline = $time + 10000000;
        while (chip_syncs0 == count_before && $time < deadline)
            @(posedge clk_link);
        check(chip_syncs0 == count_before + 1 && chip_syncs1 == chip_syncs0, "chip never received a sync after T0");
        @(posedge chip_clk);
        @(posedge chip_clk);
        check_time   = 1'b1;
        syncs_before = chip_syncs0;

        // Back-to-back hits at peak on both pairs
        peak = 1'b1;
        run  = 1'b1;
        wait_us(40);
        check(matched[0] > 100 && matched[1] > 100, "too few hits at peak");
        check(n_code[0] + n_code[1] == 0 && n_crc[0] + n_crc[1] == 0 && n_loss[0] + n_loss[1] == 0,
              "errors on a clean line");
        $display("%t peak: %0d and %0d hits matched", $time, matched[0], matched[1]);

        // Bad CRC on pair 0 and bad kind on pair 1 drop one word each
        inject_error(1'b0, 3'd1, 10);
        wait_us(2);
        check(n_crc[0] == 1 && n_dropped[0] == 1 && n_loss[0] == 0 && n_crc[1] == 0, "CRC error not counted once");
        inject_error(1'b1, 3'd2, 10);
        wait_us(2);
        check(n_crc[1] == 1 && n_dropped[1] == 1 && n_loss[1] == 0, "invalid kind not counted as a CRC error");

        // D28.5 turned into K28.5 inside a hit of pair 0 at peak; pair 1
        // sees the burst and loses nothing
        lossy[0] = 1'b1;
        relocks_before = n_link_relock[0];
        watch_lock     = 1'b1;
        lock_dropped   = 2'b00;
        inject_error(1'b0, 3'd3, 20);
        deadline = $time + 100000000;
        while (n_link_relock[0] == relocks_before && $time < deadline)
            @(posedge clk_link);
        check(n_link_loss[0] == 1 && n_frame[0] == 1 && n_relock_req == 1, "D-to-K error not taken as a framing loss");
        check(n_link_relock[0] == relocks_before + 1, "no relock after the D-to-K loss");
        check(last_link_relock[0] - last_link_loss[0] < 45000000, "relock took longer than 45 us");
        $display("%t relock %0d ns after the loss", $time, (last_link_relock[0] - last_link_loss[0]) / 1000);
        wait_status(1'b0, 50);
        lossy[0] = 1'b0;
        wait_us(2);
        watch_lock = 1'b0;
        check(n_open[0] == 1 && n_close[0] == 1 && !interval_open[0], "loss interval not opened and closed once");
        check(n_done[0] == 1 && n_relock[0] == 1 && n_loss[0] == 1, "relock events missing in clk_proc");
        check(n_loss[1] == 0 && n_open[1] == 0 && n_done[1] == 1 && !lock_dropped[1],
              "pair 1 disturbed by the relock of pair 0");
        check(chip_relocks0 == 1 && chip_relocks1 == 1 && chip_syncs0 == syncs_before + 1,
              "chip did not get one relock and a sync after it");
        matched_before[0] = matched[0];
        matched_before[1] = matched[1];
        wait_us(20);
        check(matched[0] > matched_before[0] + 60 && matched[1] > matched_before[1] + 60,
              "hits did not resume after the relock");

        // Reset of clk_proc alone in mid-traffic, losing what is in flight
        lossy = 2'b11;
        mark_lossy(1'b0);
        mark_lossy(1'b1);
        matched_before[0] = matched[0];
        matched_before[1] = matched[1];
        reset_proc(40);
        wait_us(3);
        lossy = 2'b00;
        wait_us(20);
        check(matched[0] > matched_before[0] + 60 && matched[1] > matched_before[1] + 60,
              "hits did not resume after the clk_proc reset");
        check(now_valid && u_copy.tracking, "time copy not back in step after the clk_proc reset");

        // Reset of clk_link alone at peak: reload, one sweep of both pairs on
        // one requested burst, relock and a fresh sync
        lossy        = 2'b11;
        check_time   = 1'b0;
        count_before = n_sweep_req;
        opens_before[0] = n_open[0];
        opens_before[1] = n_open[1];
        syncs_before = chip_syncs0;
        mark_lossy(1'b0);
        mark_lossy(1'b1);
        @(posedge clk_proc);
        #1700 rst_link = 1'b1;
        repeat (8) @(posedge clk_proc);
        repeat (16) @(posedge clk_link);
        rst_link = 1'b0;
        deadline = $time + 700000000;
        while (locked != 2'b11 && $time < deadline)
            @(posedge clk_link);
        check(locked == 2'b11 && n_sweep_req == count_before + 1, "no sweep burst and relock after the clk_link reset");
        $display("%t relocked after the clk_link reset at taps %0d and %0d", $time,
                 u_links.g_pair[0].u_delay.taps, u_links.g_pair[1].u_delay.taps);
        check(chip_syncs0 > syncs_before, "chip not resynchronized after the clk_link reset");
        wait_status(1'b0, 100);
        lossy = 2'b00;
        @(posedge chip_clk);
        @(posedge chip_clk);
        check_time = 1'b1;
        matched_before[0] = matched[0];
        matched_before[1] = matched[1];
        wait_us(20);
        check(matched[0] > matched_before[0] + 60 && matched[1] > matched_before[1] + 60,
              "hits did not resume after the clk_link reset");
        check(n_open[0] == opens_before[0] + 1 && n_open[1] == opens_before[1] + 1 && interval_open == 2'b00,
              "clk_link reset loss intervals");

        // Framing: a truncated hit of pair 1 between idle commas
        peak        = 1'b0;
        hit_percent = 8'd30;
        wait_us(10);
        lossy[1] = 1'b1;
        count_before = n_frame[1];
        inject_error(1'b1, 3'd4, 20);
        wait_status(1'b1, 60);
        lossy[1] = 1'b0;
        wait_us(3);
        check(n_frame[1] == count_before + 1, "truncated hit not counted as a framing error");
        check(locked[1] && !interval_open[1], "pair not relocked after the framing loss");

        // A damaged idle comma is one code error, and the comma after it
        // is no framing error
        hit_percent  = 8'd0;
        wait_us(2);
        count_before = n_code[1];
        opens_before[1] = n_loss[1];
        relocks_before  = n_frame[1];
        inject_error(1'b1, 3'd6, 10);
        wait_us(3);
        check(n_code[1] == count_before + 1 && n_frame[1] == relocks_before && n_loss[1] == opens_before[1] &&
              locked[1], "damaged idle comma not taken as one code error");
        hit_percent = 8'd30;

        // Four code errors within 256 characters on pair 0
        lossy[0] = 1'b1;
        count_before = n_loss[0];
        inject_error(1'b0, 3'd5, 20);
        wait_status(1'b0, 60);
        lossy[0] = 1'b0;
        wait_us(3);
        check(n_code[0] >= 4 && n_loss[0] == count_before + 1, "code errors did not declare a loss");
        check(locked[0] && !interval_open[0], "pair not relocked after the code errors");

        // A relock request the chip ignores: pair 0 alone is swept during a
        // second burst, and pair 1 keeps its lock and its delay
        peak = 1'b1;
        ignore_relock = 1'b1;
        wait_us(5);
        lossy[0] = 1'b1;
        count_before   = n_sweep_req;
        relocks_before = n_link_relock[0];
        taps_before    = u_links.g_pair[1].u_delay.taps;
        watch_lock     = 1'b1;
        lock_dropped   = 2'b00;
        inject_error(1'b0, 3'd3, 20);
        deadline = $time + 900000000;
        while (n_link_relock[0] == relocks_before && $time < deadline)
            @(posedge clk_link);
        check(n_sweep_req == count_before + 1, "no sweep burst after the ignored relock");
        check(n_link_relock[0] == relocks_before + 1, "no relock after the sweep");
        check(!lock_dropped[1] && u_links.g_pair[1].u_delay.taps == taps_before, "sweep of pair 0 disturbed pair 1");
        $display("%t relock after sweep at tap %0d", $time, u_links.g_pair[0].u_delay.taps);
        wait_status(1'b0, 50);
        lossy[0] = 1'b0;
        watch_lock = 1'b0;
        matched_before[0] = matched[0];
        matched_before[1] = matched[1];
        wait_us(20);
        check(matched[0] > matched_before[0] + 60 && matched[1] > matched_before[1] + 60,
              "hits did not resume after the sweep");

        // Stop and drain
        run = 1'b0;
        wait_us(10);
        check(chip_running == 2'b00, "chip not stopped");
        check(checked[0] == written[0] && checked[1] == written[1], "hits left undelivered");
        check(chip_sync_error == 2'b00, "chip time differs from image time");
        check(n_overflow[0] + n_overflow[1] == 0, "hit register overflowed with the consumer always ready");
        check(interval_open == 2'b00, "loss interval left open");

        $display("pair 0: matched %0d, skipped %0d, code %0d, frame %0d, crc %0d, loss %0d, relock %0d, dropped %0d",
                 matched[0], skipped[0], n_code[0], n_frame[0], n_crc[0], n_loss[0], n_relock[0], n_dropped[0]);
        $display("pair 1: matched %0d, skipped %0d, code %0d, frame %0d, crc %0d, loss %0d, relock %0d, dropped %0d",
                 matched[1], skipped[1], n_code[1], n_frame[1], n_crc[1], n_loss[1], n_relock[1], n_dropped[1]);
        if (failures != 0) begin
            $display("tb_link_lane: %0d failures", failures);
            $fatal(1, "tb_link_lane failed");
        end
        $display("tb_link_lane: PASS");
        $finish;
    end

    initial begin
        #(64'd2800000000);
        $display("tb_link_lane: time-out");
        $fatal(1, "tb_link_lane time-out");
    end

endmodule
