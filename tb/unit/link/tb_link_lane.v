// ===========================================================================
// tb_link_lane.v
// One pair from a chip emulator to decoded hits
// ===========================================================================

`timescale 1ps/1ps

`include "mfx_defs.vh"

module tb_link_lane;

    parameter integer SKEW_PS = 2100;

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
    reg       lossy         = 1'b0;
    reg [2:0] inject        = 3'd0;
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
    // Command line and chip
    // ---------------------------------------------------------------------
    wire relock_request;
    wire sweep_request;
    wire cmd_d0;
    wire cmd_d1;
    wire clk40_d0;
    wire clk40_d1;
    wire chip_clk;
    wire chip_cmd;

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
        .relock_request ({1'b0, relock_request}),
        .sweep_request  ({1'b0, sweep_request}),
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

    wire        chip_line;
    wire        chip_synced;
    wire        chip_running;
    wire        chip_sync_error;
    wire        inject_done;
    wire        word_sent;
    wire [63:0] sent_word;
    wire [31:0] sent_tick;
    wire        sent_may_lose;
    wire        sent_corrupt;
    wire        status_sent;
    wire [15:0] status_dropped;
    wire [31:0] chip_relocks;
    wire [31:0] chip_syncs;

    link_chip #(
        .SKEW_PS (SKEW_PS)
    ) u_chip (
        .clk40          (chip_clk),
        .cmd            (chip_cmd),
        .image_tick     (tick),
        .check_time     (check_time),
        .peak           (peak),
        .hit_percent    (hit_percent),
        .lossy          (lossy),
        .inject         (inject),
        .ignore_relock  (ignore_relock),
        .extra_skew_ps  (extra_skew),
        .line           (chip_line),
        .synced         (chip_synced),
        .running        (chip_running),
        .sync_error     (chip_sync_error),
        .inject_done    (inject_done),
        .word_sent      (word_sent),
        .sent_word      (sent_word),
        .sent_tick      (sent_tick),
        .sent_may_lose  (sent_may_lose),
        .sent_corrupt   (sent_corrupt),
        .status_sent    (status_sent),
        .status_dropped (status_dropped),
        .command_seen   (),
        .command_frame  (),
        .relock_count   (chip_relocks),
        .sync_count     (chip_syncs)
    );

    // ---------------------------------------------------------------------
    // Pin, delay and DDR capture
    // ---------------------------------------------------------------------
    wire delay_loadn;
    wire delay_move;
    wire delay_direction;
    wire delayed;
    wire capture_q0;
    wire capture_q1;

    DELAYF u_delay (
        .A         (chip_line),
        .LOADN     (delay_loadn),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (delayed),
        .CFLAG     ()
    );

    IDDRX1F u_capture (.D(delayed), .SCLK(clk_link), .RST(1'b0), .Q0(capture_q0), .Q1(capture_q1));

    // ---------------------------------------------------------------------
    // Lane
    // ---------------------------------------------------------------------
    wire              locked;
    wire              link_loss;
    wire              link_relock;
    wire              link_code_error;
    wire              link_frame_error;
    wire              hit_valid;
    wire [`HIT_W-1:0] hit_data;
    wire              code_error;
    wire              frame_error;
    wire              crc_error;
    wire              loss;
    wire              relock;
    wire              hit;
    wire              word_dropped;
    wire              overflow;
    wire              loss_open;
    wire              loss_close;
    wire              relock_done;
    wire [15:0]       chip_dropped;

    link_lane u_lane (
        .clk_link         (clk_link),
        .rst_link         (rst_link),
        .rx_bits          ({capture_q1, capture_q0}),
        .delay_loadn      (delay_loadn),
        .delay_move       (delay_move),
        .delay_direction  (delay_direction),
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
        .hit_ready        (1'b1),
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
    // Event counts
    // ---------------------------------------------------------------------
    integer failures       = 0;
    integer n_code         = 0;
    integer n_frame        = 0;
    integer n_crc          = 0;
    integer n_loss         = 0;
    integer n_relock       = 0;
    integer n_hit          = 0;
    integer n_dropped      = 0;
    integer n_overflow     = 0;
    integer n_open         = 0;
    integer n_close        = 0;
    integer n_done         = 0;
    integer n_link_loss    = 0;
    integer n_link_relock  = 0;
    integer n_relock_req   = 0;
    integer n_sweep_req    = 0;
    integer n_link_code    = 0;
    time    last_link_loss = 0;
    time    last_link_relock = 0;
    reg     interval_open  = 1'b0;

    always @(posedge clk_proc) begin
        n_code     <= n_code     + code_error;
        n_frame    <= n_frame    + frame_error;
        n_crc      <= n_crc      + crc_error;
        n_loss     <= n_loss     + loss;
        n_relock   <= n_relock   + relock;
        n_hit      <= n_hit      + hit;
        n_dropped  <= n_dropped  + word_dropped;
        n_overflow <= n_overflow + overflow;
        n_open     <= n_open     + loss_open;
        n_close    <= n_close    + loss_close;
        n_done     <= n_done     + relock_done;
        if (loss_open)
            interval_open <= 1'b1;
        if (loss_close)
            interval_open <= 1'b0;
        if (relock_done && chip_dropped !== status_dropped) begin
            failures = failures + 1;
            $display("%t FAIL status word dropped count %0d, chip sent %0d", $time, chip_dropped, status_dropped);
        end
    end

    always @(posedge clk_link) begin
        if (link_loss) begin
            n_link_loss    <= n_link_loss + 1;
            last_link_loss <= $time;
        end
        if (link_relock) begin
            n_link_relock    <= n_link_relock + 1;
            last_link_relock <= $time;
        end
        n_relock_req <= n_relock_req + relock_request;
        n_sweep_req  <= n_sweep_req + sweep_request;
        n_link_code  <= n_link_code + link_code_error;
    end

    // ---------------------------------------------------------------------
    // Scoreboard
    // ---------------------------------------------------------------------
    reg [`HIT_W-1:0] expected      [0:16383];
    reg              expected_lose [0:16383];
    reg              expected_bad  [0:16383];
    integer          written  = 0;
    integer          checked  = 0;
    integer          matched  = 0;
    integer          skipped  = 0;

    always @(word_sent) begin
        if ($time > 0) begin
            expected[written]      = {sent_word[61:54], sent_word[53:46], sent_tick, sent_word[29:26], sent_word[25:14]};
            expected_lose[written] = sent_may_lose;
            expected_bad[written]  = sent_corrupt;
            written = written + 1;
        end
    end

    reg     found;
    integer index;

    always @(posedge clk_proc) begin
        if (hit_valid) begin
            found = 1'b0;
            while (!found && checked < written) begin
                if (expected[checked] === hit_data) begin
                    found = 1'b1;
                    if (expected_bad[checked]) begin
                        failures = failures + 1;
                        $display("%t FAIL corrupt word delivered: %h", $time, hit_data);
                    end
                    matched = matched + 1;
                end else begin
                    if (!expected_lose[checked] && !expected_bad[checked]) begin
                        failures = failures + 1;
                        $display("%t FAIL hit %0d missing or wrong: expected %h", $time, checked, expected[checked]);
                    end
                    skipped = skipped + 1;
                end
                checked = checked + 1;
            end
            if (!found) begin
                failures = failures + 1;
                $display("%t FAIL unexpected hit %h", $time, hit_data);
            end
        end
    end

    // ---------------------------------------------------------------------
    // Helpers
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
        input [2:0] kind;
        input integer limit_us;
        time deadline;
        reg  start;
        begin
            start    = inject_done;
            inject   = kind;
            deadline = $time + limit_us * 1000000;
            while (inject_done == start && $time < deadline)
                @(posedge clk_link);
            check(inject_done != start, "error injection did not happen");
            inject = 3'd0;
        end
    endtask

    task wait_status;
        input integer limit_us;
        time deadline;
        reg  start;
        begin
            start    = status_sent;
            deadline = $time + limit_us * 1000000;
            while (status_sent == start && $time < deadline)
                @(posedge clk_link);
            check(status_sent != start, "no status word after the burst");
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

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------
    time    deadline;
    integer count_before;
    integer relocks_before;
    integer matched_before;
    integer syncs_before;
    integer opens_before;

    initial begin
        #100000;
        @(posedge clk_proc) rst_proc = 1'b0;
        #100000;
        @(posedge clk_link) rst_link = 1'b0;

        // Sweep and lock on idle commas
        deadline = 700000000;
        while (!locked && $time < deadline)
            @(posedge clk_link);
        check(locked, "pair did not lock on idle commas");
        $display("%t locked at tap %0d", $time, u_delay.taps);
        check(n_relock_req == 0 && n_sweep_req == 0, "burst requested while the chip was idle");

        // Eye margin: the stream moves 500 ps either way without an error
        count_before = n_link_code;
        for (index = 0; index < 80; index = index + 1) begin
            extra_skew = index < 20 ? index * 25 : index < 60 ? (40 - index) * 25 : (index - 80) * 25;
            #200000;
        end
        extra_skew = 16'sd0;
        check(n_link_code == count_before && locked, "sampling point off the middle of the eye");

        // Synchronize the chip time
        count_before = chip_syncs;
        @(posedge clk_proc) t0_soft = 1'b1;
        @(posedge clk_proc) t0_soft = 1'b0;
        deadline = $time + 10000000;
        while (chip_syncs == count_before && $time < deadline)
            @(posedge clk_link);
        check(chip_syncs == count_before + 1, "chip never received a sync after T0");
        @(posedge chip_clk);
        @(posedge chip_clk);
        check_time = 1'b1;
        syncs_before = chip_syncs;

        // Back-to-back hits at peak
        peak = 1'b1;
        run  = 1'b1;
        wait_us(40);
        check(matched > 100, "too few hits at peak");
        check(n_code == 0 && n_crc == 0 && n_loss == 0, "errors on a clean line");
        $display("%t peak: %0d hits matched", $time, matched);

        // Bad CRC and bad kind drop one word each, with no loss
        inject_error(3'd1, 10);
        wait_us(2);
        check(n_crc == 1 && n_dropped == 1 && n_loss == 0, "CRC error not counted once");
        inject_error(3'd2, 10);
        wait_us(2);
        check(n_crc == 2 && n_dropped == 2 && n_loss == 0, "invalid kind not counted as a CRC error");

        // D28.5 turned into K28.5 inside a hit at peak
        lossy = 1'b1;
        relocks_before = n_link_relock;
        inject_error(3'd3, 20);
        deadline = $time + 100000000;
        while (n_link_relock == relocks_before && $time < deadline)
            @(posedge clk_link);
        check(n_link_loss == 1 && n_frame == 1 && n_relock_req == 1, "D-to-K error not taken as a framing loss");
        check(n_link_relock == relocks_before + 1, "no relock after the D-to-K loss");
        check(last_link_relock - last_link_loss < 45000000, "relock took longer than 45 us");
        $display("%t relock %0d ns after the loss", $time, (last_link_relock - last_link_loss) / 1000);
        wait_status(50);
        lossy = 1'b0;
        wait_us(2);
        check(n_open == 1 && n_close == 1 && !interval_open, "loss interval not opened and closed once");
        check(n_done == 1 && n_relock == 1 && n_loss == 1, "relock events missing in clk_proc");
        check(chip_relocks == 1 && chip_syncs == syncs_before + 1, "chip did not get one relock and a sync after it");
        matched_before = matched;
        wait_us(20);
        check(matched > matched_before + 60, "hits did not resume after the relock");

        // Reset of clk_proc alone in mid-traffic, losing what is in flight
        lossy = 1'b1;
        for (index = checked; index < written; index = index + 1)
            expected_lose[index] = 1'b1;
        count_before = matched;
        reset_proc(40);
        wait_us(3);
        lossy = 1'b0;
        wait_us(20);
        check(matched > count_before + 60, "hits did not resume after the clk_proc reset");
        check(now_valid && u_copy.tracking, "time copy not back in step after the clk_proc reset");

        // Reset of clk_link alone at peak: reload, sweep on a requested
        // burst, relock and a fresh sync
        lossy        = 1'b1;
        check_time   = 1'b0;
        count_before = n_sweep_req;
        opens_before = n_open;
        syncs_before = chip_syncs;
        for (index = checked; index < written; index = index + 1)
            expected_lose[index] = 1'b1;
        @(posedge clk_proc);
        #1700 rst_link = 1'b1;
        repeat (8) @(posedge clk_proc);
        repeat (16) @(posedge clk_link);
        rst_link = 1'b0;
        deadline = $time + 700000000;
        while (!locked && $time < deadline)
            @(posedge clk_link);
        check(locked && n_sweep_req == count_before + 1, "no sweep burst and relock after the clk_link reset");
        $display("%t relocked after the clk_link reset at tap %0d", $time, u_delay.taps);
        check(chip_syncs > syncs_before, "chip not resynchronized after the clk_link reset");
        wait_status(50);
        lossy = 1'b0;
        @(posedge chip_clk);
        @(posedge chip_clk);
        check_time = 1'b1;
        matched_before = matched;
        wait_us(20);
        check(matched > matched_before + 60, "hits did not resume after the clk_link reset");
        check(n_open == opens_before + 1 && !interval_open, "clk_link reset loss interval");

        // Framing: a truncated hit between idle commas
        peak        = 1'b0;
        hit_percent = 8'd30;
        wait_us(10);
        lossy = 1'b1;
        count_before = n_frame;
        inject_error(3'd4, 20);
        wait_status(60);
        lossy = 1'b0;
        wait_us(3);
        check(n_frame == count_before + 1, "truncated hit not counted as a framing error");
        check(locked && !interval_open, "pair not relocked after the framing loss");

        // Four code errors within 256 characters
        lossy = 1'b1;
        count_before = n_loss;
        inject_error(3'd5, 20);
        wait_status(60);
        lossy = 1'b0;
        wait_us(3);
        check(n_code >= 4 && n_loss == count_before + 1, "code errors did not declare a loss");
        check(locked && !interval_open, "pair not relocked after the code errors");

        // A relock request the chip ignores: second burst with a sweep
        peak = 1'b1;
        ignore_relock = 1'b1;
        wait_us(5);
        lossy = 1'b1;
        count_before = n_sweep_req;
        relocks_before = n_link_relock;
        inject_error(3'd3, 20);
        deadline = $time + 900000000;
        while (n_link_relock == relocks_before && $time < deadline)
            @(posedge clk_link);
        check(n_sweep_req == count_before + 1, "no sweep burst after the ignored relock");
        check(n_link_relock == relocks_before + 1, "no relock after the sweep");
        $display("%t relock after sweep at tap %0d", $time, u_delay.taps);
        wait_status(50);
        lossy = 1'b0;
        matched_before = matched;
        wait_us(20);
        check(matched > matched_before + 60, "hits did not resume after the sweep");

        // Stop and drain
        run = 1'b0;
        wait_us(10);
        check(!chip_running, "chip not stopped");
        check(checked == written, "hits left undelivered");
        check(!chip_sync_error, "chip time differs from image time");
        check(n_overflow == 0, "hit queue overflowed with the consumer always ready");
        check(!interval_open, "loss interval left open");

        $display("matched %0d, skipped %0d, code %0d, frame %0d, crc %0d, loss %0d, relock %0d, dropped %0d",
                 matched, skipped, n_code, n_frame, n_crc, n_loss, n_relock, n_dropped);
        if (failures != 0) begin
            $display("tb_link_lane: %0d failures", failures);
            $fatal(1, "tb_link_lane failed");
        end
        $display("tb_link_lane: PASS");
        $finish;
    end

    initial begin
        #(64'd2500000000);
        $display("tb_link_lane: time-out");
        $fatal(1, "tb_link_lane time-out");
    end

endmodule
