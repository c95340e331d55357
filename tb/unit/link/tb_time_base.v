// ===========================================================================
// tb_time_base.v
// Time base, time copy and command line
// ===========================================================================

`timescale 1ps/1ps

`include "link/link_defs.vh"

module tb_time_base;

    // ---------------------------------------------------------------------
    // Clocks, with a phase step on clk_link and the reference on request
    // ---------------------------------------------------------------------
    reg     clk_link   = 1'b0;
    reg     clk_proc   = 1'b0;
    reg     reference  = 1'b0;
    reg     rst_link   = 1'b1;
    reg     rst_proc   = 1'b1;
    integer link_step  = 0;
    integer ref_step   = 0;

    initial forever begin
        #3125 clk_link = ~clk_link;
        if (link_step != 0) begin
            #(link_step);
            link_step = 0;
        end
    end

    always #5559 clk_proc = ~clk_proc;

    initial begin
        #7300;
        forever begin
            #12500 reference = ~reference;
            if (ref_step != 0) begin
                #(ref_step);
                ref_step = 0;
            end
        end
    end

    // ---------------------------------------------------------------------
    // Controls
    // ---------------------------------------------------------------------
    reg        on_reference  = 1'b0;
    reg        t0_pin        = 1'b0;
    reg        trigger_pin   = 1'b0;
    reg        t0_soft       = 1'b0;
    reg        trigger_ready = 1'b1;
    reg        run           = 1'b0;
    reg [1:0]  relock_request = 2'b00;
    reg [1:0]  sweep_request  = 2'b00;
    reg        write_valid   = 1'b0;
    reg [3:0]  write_address = 4'd0;
    reg [7:0]  write_data    = 8'd0;
    reg        check_time    = 1'b0;

    // ---------------------------------------------------------------------
    // Time base, copy and one command line
    // ---------------------------------------------------------------------
    wire [47:0] tick;
    wire [1:0]  phase;
    wire        command_hold;
    wire        command_idle;
    wire        sync_request;
    wire        phase_aligned;
    wire [3:0]  tick_gray;
    wire        time_valid;
    wire        reload_request;
    wire        reload_ack;
    wire [47:0] reload_tick;
    wire        t0_done;
    wire        trigger_valid;
    wire [35:0] trigger_time;
    wire [15:0] trigger_time_high;
    wire        trigger_dropped;
    wire [47:0] time_now;
    wire [31:0] now_tick;
    wire        now_valid;
    wire        tracking;

    time_base u_time (
        .clk               (clk_link),
        .rst               (rst_link),
        .reference_in      (reference),
        .link_on_reference (on_reference),
        .t0_pin            (t0_pin),
        .trigger_pin       (trigger_pin),
        .tick              (tick),
        .phase             (phase),
        .sync_request      (sync_request),
        .command_hold      (command_hold),
        .commands_idle     (command_idle),
        .phase_aligned     (phase_aligned),
        .tick_gray         (tick_gray),
        .time_valid        (time_valid),
        .reload_request    (reload_request),
        .reload_ack        (reload_ack),
        .reload_tick       (reload_tick),
        .clk_proc          (clk_proc),
        .rst_proc          (rst_proc),
        .t0_soft           (t0_soft),
        .t0_done           (t0_done),
        .trigger_valid     (trigger_valid),
        .trigger_ready     (trigger_ready),
        .trigger_time      (trigger_time),
        .trigger_time_high (trigger_time_high),
        .trigger_dropped   (trigger_dropped)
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
        .tracking        (tracking)
    );

    wire write_ready;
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
        .relock_burst   (16'd1000),
        .sync_request   (sync_request),
        .relock_request (relock_request),
        .sweep_request  (sweep_request),
        .write_valid    (write_valid),
        .write_ready    (write_ready),
        .write_address  (write_address),
        .write_data     (write_data),
        .cmd_d0         (cmd_d0),
        .cmd_d1         (cmd_d1),
        .clk40_d0       (clk40_d0),
        .clk40_d1       (clk40_d1)
    );

    ODDRX1F u_clock_out   (.SCLK(clk_link), .RST(1'b0), .D0(clk40_d0), .D1(clk40_d1), .Q(chip_clk));
    ODDRX1F u_command_out (.SCLK(clk_link), .RST(1'b0), .D0(cmd_d0),   .D1(cmd_d1),   .Q(chip_cmd));

    wire        chip_synced;
    wire        chip_running;
    wire        chip_sync_error;
    wire        command_seen;
    wire [31:0] command_frame;
    wire [31:0] chip_relocks;
    wire [31:0] chip_syncs;

    link_chip u_chip (
        .clk40          (chip_clk),
        .cmd            (chip_cmd),
        .image_tick     (tick),
        .check_time     (check_time),
        .peak           (1'b0),
        .hit_percent    (8'd0),
        .lossy          (1'b0),
        .inject         (3'd0),
        .ignore_relock  (1'b0),
        .extra_skew_ps  (16'sd0),
        .line           (),
        .synced         (chip_synced),
        .running        (chip_running),
        .sync_error     (chip_sync_error),
        .inject_done    (),
        .word_sent      (),
        .sent_word      (),
        .sent_tick      (),
        .sent_may_lose  (),
        .sent_corrupt   (),
        .status_sent    (),
        .status_dropped (),
        .command_seen   (command_seen),
        .command_frame  (command_frame),
        .relock_count   (chip_relocks),
        .sync_count     (chip_syncs)
    );

    // ---------------------------------------------------------------------
    // Failure count and checks
    // ---------------------------------------------------------------------
    integer failures = 0;
    integer write_count = 0;
    integer writes_before;
    integer writes_seen;

    always @(posedge clk_link)
        if (write_valid && write_ready)
            write_count <= write_count + 1;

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

    task wait_ns;
        input integer ns;
        begin
            #(ns * 1000);
        end
    endtask

    // ---------------------------------------------------------------------
    // Copy against the clk_link counter
    // ---------------------------------------------------------------------
    // While tracking, the copy trails the counter by its synchronizer delay
    // only, and it never steps by more than one tick.
    reg  [47:0] copy_last   = 48'd0;
    reg         copy_known  = 1'b0;
    reg         t0_window   = 1'b0;
    integer     copy_errors = 0;
    wire [47:0] copy_lag    = tick - time_now;

    always @(posedge clk_proc) begin
        if (!rst_proc && tracking && time_valid && !t0_window && copy_lag > 48'd3) begin
            copy_errors = copy_errors + 1;
            if (copy_errors < 5)
                $display("%t FAIL copy %h trails counter %h", $time, time_now, tick);
        end
        if (!rst_proc && copy_known && now_valid && !t0_window &&
            time_now != copy_last && time_now != copy_last + 48'd1) begin
            copy_errors = copy_errors + 1;
            if (copy_errors < 5)
                $display("%t FAIL copy stepped from %h to %h", $time, copy_last, time_now);
        end
        copy_last  <= time_now;
        copy_known <= !rst_proc && now_valid;
    end

    // ---------------------------------------------------------------------
    // Phase 0 follows each sampled reference edge by three clk_link edges
    // ---------------------------------------------------------------------
    reg     check_phase  = 1'b0;
    integer phase_errors = 0;
    integer phase_checks = 0;
    integer countdown    = 0;

    always @(posedge reference)
        countdown = 3;

    always @(posedge clk_link) begin
        if (countdown > 0) begin
            countdown = countdown - 1;
            if (countdown == 0 && check_phase) begin
                #1;
                phase_checks = phase_checks + 1;
                if (phase !== 2'd0) begin
                    phase_errors = phase_errors + 1;
                    $display("%t FAIL phase %0d after a reference edge", $time, phase);
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Reference tick count, for time kept across a clk_link reset
    // ---------------------------------------------------------------------
    reg [47:0] reference_ticks = 48'd0;

    always @(posedge reference)
        reference_ticks = reference_ticks + 48'd1;

    // ---------------------------------------------------------------------
    // Command line: gap after each frame, changes on the falling clock edge
    // ---------------------------------------------------------------------
    time    last_fall   = 0;
    time    last_rise   = 0;
    time    last_change = 0;
    integer line_errors = 0;
    integer frame_bits  = 0;
    reg     in_frame    = 1'b0;

    always @(negedge chip_clk)
        last_fall = $time;

    always @(chip_cmd)
        last_change = $time;

    integer truncated = 0;

    always @(posedge rst_link) begin
        if (in_frame) begin
            truncated = truncated + 1;
            $display("%t frame cut by a clk_link reset after %0d bits", $time, frame_bits);
        end
        in_frame = 1'b0;
    end

    always @(posedge chip_clk) begin
        if ($time > 1000000 && last_change > last_rise && (last_change != last_fall || $time - last_change < 12000)) begin
            line_errors = line_errors + 1;
            $display("%t FAIL command line changed at %t, clock fell at %t", $time, last_change, last_fall);
        end
        last_rise = $time;

        if (in_frame) begin
            frame_bits = frame_bits + 1;
            if (frame_bits == 33) begin
                in_frame = 1'b0;
                if (chip_cmd) begin
                    line_errors = line_errors + 1;
                    $display("%t FAIL no zero bit after a frame", $time);
                end
            end
        end else if (chip_cmd) begin
            in_frame   = 1'b1;
            frame_bits = 1;
        end
    end

    // Frames in arrival order
    reg [31:0] frames [0:255];
    integer    frame_count = 0;

    always @(command_seen) begin
        if ($time > 0) begin
            frames[frame_count] = command_frame;
            frame_count = frame_count + 1;
        end
    end

    task expect_frame;
        input integer index;
        input [2:0]  opcode;
        input [3:0]  address;
        input [23:0] payload;
        input        check_payload;
        input [8*40-1:0] text;
        begin
            if (index >= frame_count) begin
                failures = failures + 1;
                $display("%t FAIL frame %0d missing: %0s", $time, index, text);
            end else if (frames[index][31] !== 1'b1 || frames[index][30:28] !== opcode ||
                         frames[index][27:24] !== address ||
                         (check_payload && frames[index][23:0] !== payload)) begin
                failures = failures + 1;
                $display("%t FAIL frame %0d is %h: %0s", $time, index, frames[index], text);
            end
        end
    endtask

    // ---------------------------------------------------------------------
    // Trigger stamps
    // ---------------------------------------------------------------------
    reg [51:0] stamps [0:1023];
    integer    stamp_count   = 0;
    integer    stamp_checked = 0;
    integer    stamp_errors  = 0;
    integer    t0_events     = 0;
    integer    dropped_events = 0;
    reg        stamp_keep    = 1'b1;

    always @(posedge trigger_pin) begin
        @(posedge clk_link);
        #1;
        if (stamp_keep) begin
            stamps[stamp_count] = {tick[47:32], tick[31:0], phase, 2'b00};
            stamp_count = stamp_count + 1;
        end
    end

    always @(posedge clk_proc) begin
        if (trigger_valid && trigger_ready) begin
            if (stamp_checked >= stamp_count || {trigger_time_high, trigger_time} !== stamps[stamp_checked]) begin
                stamp_errors = stamp_errors + 1;
                $display("%t FAIL trigger stamp %h %h, expected %h", $time, trigger_time_high, trigger_time,
                         stamps[stamp_checked]);
            end
            stamp_checked = stamp_checked + 1;
        end
        t0_events      = t0_events + t0_done;
        dropped_events = dropped_events + trigger_dropped;
    end

    task pulse_trigger;
        input integer high_ps;
        input integer low_ps;
        begin
            trigger_pin = 1'b1;
            #(high_ps);
            trigger_pin = 1'b0;
            #(low_ps);
        end
    endtask

    // ---------------------------------------------------------------------
    // Forwarded clock against the phase count
    // ---------------------------------------------------------------------
    // The clock must be high in phases 0 and 1, so that the chip's tick
    // starts with the image's. Reset and phase steps are left out for eight
    // cycles.
    integer   clock_errors     = 0;
    integer   clock_checks     = 0;
    integer   clock_settle     = 8;
    reg [1:0] clock_phase_last = 2'd0;

    always @(posedge clk_link or negedge clk_link) begin
        #1;
        if (rst_link) begin
            clock_settle = 8;
        end else if (clk_link) begin
            if (phase !== clock_phase_last + 2'd1)
                clock_settle = 8;
            else if (clock_settle > 0)
                clock_settle = clock_settle - 1;
            clock_phase_last = phase;
        end
        if (clock_settle == 0) begin
            clock_checks = clock_checks + 1;
            if (chip_clk !== !phase[1]) begin
                clock_errors = clock_errors + 1;
                if (clock_errors < 5)
                    $display("%t FAIL forwarded clock %b in phase %0d", $time, chip_clk, phase);
            end
        end
    end

    // ---------------------------------------------------------------------
    // Trigger stamps against the chip's counter
    // ---------------------------------------------------------------------
    // A trigger raised d after a rising edge of the forwarded clock must be
    // stamped 16 x the chip's tick plus d in fine units, within the phase
    // in which it is first sampled.
    time    chip_rise         = 0;
    real    chip_expected     [0:1023];
    reg     chip_judged       [0:1023];
    integer chip_stamp_index  = 0;
    integer chip_stamp_checks = 0;
    integer chip_stamp_errors = 0;
    real    chip_difference;

    always @(posedge chip_clk)
        chip_rise = $time;

    always @(posedge trigger_pin) begin
        if (stamp_keep) begin
            chip_expected[stamp_count] = 16.0 * u_chip.counter + ($time - chip_rise) / 1562.5;
            chip_judged[stamp_count]   = check_time && chip_synced;
        end
    end

    always @(posedge clk_proc) begin
        if (trigger_valid && trigger_ready) begin
            if (chip_judged[chip_stamp_index]) begin
                chip_difference = trigger_time[19:0] - chip_expected[chip_stamp_index];
                if (chip_difference >= 524288.0)
                    chip_difference = chip_difference - 1048576.0;
                else if (chip_difference < -524288.0)
                    chip_difference = chip_difference + 1048576.0;
                chip_stamp_checks = chip_stamp_checks + 1;
                if (chip_difference > 4.0 || chip_difference < -4.0) begin
                    chip_stamp_errors = chip_stamp_errors + 1;
                    if (chip_stamp_errors < 5)
                        $display("%t FAIL trigger stamp %0d, chip time %0.2f", $time, trigger_time[19:0],
                                 chip_expected[chip_stamp_index]);
                end
            end
            chip_stamp_index = chip_stamp_index + 1;
        end
    end

    // ---------------------------------------------------------------------
    // Sequence tasks
    // ---------------------------------------------------------------------
    time    deadline;
    integer index;
    integer count_start;
    integer offset;
    reg [47:0] ticks_before;
    reg [47:0] ticks_after;
    reg [47:0] difference;

    task wait_aligned;
        begin
            deadline = $time + 5000000;
            while (!phase_aligned && $time < deadline)
                @(posedge clk_link);
            check(phase_aligned, "phase alignment did not finish");
        end
    endtask

    task wait_frames;
        input integer count;
        begin
            deadline = $time + 20000000;
            while (frame_count < count && $time < deadline)
                @(posedge clk_link);
            check(frame_count >= count, "command frames missing");
        end
    endtask

    task t0_at_pin;
        begin
            t0_window = 1'b1;
            #1234 t0_pin = 1'b1;
            wait_ns(100);
            t0_pin = 1'b0;
            wait_ns(300);
            t0_window = 1'b0;
        end
    endtask

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------
    initial begin
        #100000;
        @(posedge clk_proc) rst_proc = 1'b0;
        #200000;
        @(posedge clk_link) rst_link = 1'b0;

        // Reload at power-up, then the copy tracks
        deadline = $time + 2000000;
        while (!(time_valid && tracking) && $time < deadline)
            @(posedge clk_proc);
        check(time_valid && tracking, "copy not tracking after power-up");
        wait_frames(2);
        expect_frame(0, `OPCODE_STOP, 4'd0, 24'd0, 1'b1, "RUN state sent after reset");
        expect_frame(1, `OPCODE_SYNC, 4'd0, 24'd0, 1'b0, "sync after the power-up reload");
        wait_ns(2000);
        check(frame_count == 2, "frames sent with no RUN change, T0, reload or reference");

        // Phase alignment to the reference after PLL_LINK locks
        on_reference = 1'b1;
        wait_aligned;
        wait_frames(3);
        expect_frame(2, `OPCODE_SYNC, 4'd0, 24'd0, 1'b0, "sync after alignment");
        wait_ns(2000);
        check_phase = 1'b1;
        check_time  = 1'b1;
        wait_ns(2000);

        // Each of the four reference phases
        for (index = 0; index < 4; index = index + 1) begin
            check_phase  = 1'b0;
            check_time   = 1'b0;
            on_reference = 1'b0;
            wait_ns(200);
            ref_step     = 6250 * index + 1000;
            wait_ns(200);
            count_start   = frame_count;
            writes_before = write_count;
            if (index == 2) begin
                // Writes streaming across the phase step
                write_valid = 1'b1;
                wait_ns(2000);
            end
            on_reference = 1'b1;
            wait_aligned;
            if (index == 2) begin
                wait_ns(1000);
                @(posedge clk_link) write_valid = 1'b0;
                wait_ns(2000);
                writes_seen = 0;
                for (offset = count_start; offset < frame_count; offset = offset + 1)
                    if (frames[offset][30:28] == `OPCODE_WRITE)
                        writes_seen = writes_seen + 1;
                check(write_count >= writes_before + 3 && writes_seen == write_count - writes_before &&
                      line_errors == 0, "frames damaged by the phase step");
                count_start = frame_count - 1;
                while (count_start >= 0 && frames[count_start][30:28] != `OPCODE_SYNC)
                    count_start = count_start - 1;
            end else begin
                wait_frames(count_start + 1);
            end
            expect_frame(count_start, `OPCODE_SYNC, 4'd0, 24'd0, 1'b0, "sync after realignment");
            wait_ns(2000);
            check_phase = 1'b1;
            check_time  = 1'b1;
            wait_ns(1000);
        end
        check(phase_errors == 0 && phase_checks > 150, "phase 0 does not follow the reference edge");

        // T0 at the pin: zero at the next wrap, a sync, and one t0_done
        check_time  = 1'b0;
        count_start = frame_count;
        t0_at_pin;
        check(tick < 48'd20 && t0_events == 1, "T0 at the pin did not zero the time");
        wait_frames(count_start + 1);
        expect_frame(count_start, `OPCODE_SYNC, 4'd0, 24'd0, 1'b0, "sync after T0");
        wait_ns(1000);
        check_time = 1'b1;
        reference_ticks = tick;

        // T0_SOFT from clk_proc
        check_time  = 1'b0;
        wait_ns(5000);
        t0_window   = 1'b1;
        count_start = frame_count;
        @(posedge clk_proc) t0_soft = 1'b1;
        @(posedge clk_proc) t0_soft = 1'b0;
        wait_ns(300);
        t0_window = 1'b0;
        check(tick < 48'd20 && t0_events == 2, "T0_SOFT did not zero the time");
        wait_frames(count_start + 1);
        wait_ns(1000);
        check_time = 1'b1;
        @(posedge reference);
            #1 ticks_before = reference_ticks - tick;

        // Trigger stamps at every offset, then at the minimum spacing
        for (index = 0; index < 64; index = index + 1) begin
            #(index * 97 + 501);
            pulse_trigger(12500 + index * 37, 30000);
        end
        for (index = 0; index < 12; index = index + 1)
            pulse_trigger(12600, 12600);
        wait_ns(2000);
        check(stamp_checked == stamp_count && stamp_count == 76 && stamp_errors == 0, "trigger stamps");

        // A full trigger FIFO drops and counts
        trigger_ready = 1'b0;
        for (index = 0; index < 20; index = index + 1) begin
            stamp_keep = index < 16;
            pulse_trigger(12600, 12600);
        end
        stamp_keep = 1'b1;
        wait_ns(500);
        check(dropped_events == 4, "dropped triggers not counted");
        trigger_ready = 1'b1;
        wait_ns(500);
        check(stamp_checked == stamp_count && stamp_errors == 0, "triggers after the full FIFO");

        // Commands: RUN, both pairs asking at once, a sweep, a write
        count_start = frame_count;
        run = 1'b1;
        wait_frames(count_start + 1);
        expect_frame(count_start, `OPCODE_START, 4'd0, 24'd0, 1'b1, "start on RUN");
        @(posedge clk_link) relock_request = 2'b11;
        @(posedge clk_link) relock_request = 2'b00;
        wait_frames(count_start + 3);
        expect_frame(count_start + 1, `OPCODE_RELOCK, 4'd0, 24'd1000, 1'b1, "relock with RELOCK_BURST");
        expect_frame(count_start + 2, `OPCODE_SYNC, 4'd0, 24'd0, 1'b0, "sync after relock");
        @(posedge clk_link) sweep_request = 2'b10;
        @(posedge clk_link) sweep_request = 2'b00;
        write_address = 4'd9;
        write_data    = 8'hA5;
        write_valid   = 1'b1;
        while (!write_ready)
            @(posedge clk_link);
        @(posedge clk_link) write_valid = 1'b0;
        run = 1'b0;
        wait_frames(count_start + 6);
        expect_frame(count_start + 3, `OPCODE_RELOCK, 4'd0, 24'd9216, 1'b1, "relock with the sweep burst");
        expect_frame(count_start + 4, `OPCODE_SYNC, 4'd0, 24'd0, 1'b0, "sync after the sweep relock");
        expect_frame(count_start + 5, `OPCODE_WRITE, 4'd9, 24'h0000A5, 1'b1, "register write");
        wait_frames(count_start + 7);
        expect_frame(count_start + 6, `OPCODE_STOP, 4'd0, 24'd0, 1'b1, "stop on RUN low");
        check(chip_relocks == 2 && !chip_running, "chip command state");

        // Reset of clk_proc alone: no T0, the copy comes back
        wait_ns(2000);
        count_start = t0_events;
        ticks_before = tick;
        @(posedge clk_proc);
        #1000 rst_proc = 1'b1;
        repeat (10) @(posedge clk_proc);
        rst_proc = 1'b0;
        @(posedge clk_proc);
        check(!now_valid, "copy claims a valid time in the first cycle after reset");
        wait_ns(1000);
        check(tracking && now_valid && tick > ticks_before + 40, "copy not back after the clk_proc reset");
        check(t0_events == count_start && !chip_sync_error, "clk_proc reset moved the time");

        // Reset of clk_link across a clock switch: reload and realign
        run = 1'b1;
        wait_ns(3000);
        check_time   = 1'b0;
        check_phase  = 1'b0;
        @(posedge reference);
            #1 ticks_before = reference_ticks - tick;
        count_start  = frame_count;
        @(posedge clk_proc);
        #700 rst_link = 1'b1;
        repeat (8) @(posedge clk_proc);
        link_step = 1900;
        repeat (16) @(posedge clk_link);
        rst_link = 1'b0;
        wait_aligned;
        @(posedge reference);
            #1 ticks_after = reference_ticks - tick;
        difference  = ticks_after - ticks_before;
        check(difference == 48'd0 || difference == 48'd1 || difference == 48'hFFFF_FFFF_FFFF,
              "reloaded counter more than one tick from the true time");
        $display("%t time after the switch differs by %0d tick(s)", $time, $signed(difference));
        wait_frames(count_start + 2);
        expect_frame(count_start, `OPCODE_START, 4'd0, 24'd0, 1'b1, "start resent after reset");
        expect_frame(count_start + 1, `OPCODE_SYNC, 4'd0, 24'd0, 1'b0, "sync after the return");
        wait_ns(2000);
        check_time  = 1'b1;
        check_phase = 1'b1;
        wait_ns(3000);
        check(t0_events == 2, "clk_link reset gave a T0 in clk_proc");
        check(tracking, "copy not tracking after the switch");

        // More switches at other offsets, the copy never stepping back
        for (index = 0; index < 8; index = index + 1) begin
            check_time   = 1'b0;
            check_phase  = 1'b0;
            @(posedge reference);
            #1 ticks_before = reference_ticks - tick;
            @(posedge clk_proc);
            #(index * 1390 + 300) rst_link = 1'b1;
            repeat (8 + index) @(posedge clk_proc);
            link_step = 400 + index * 700;
            repeat (16 + 3 * index) @(posedge clk_link);
            rst_link = 1'b0;
            wait_aligned;
            @(posedge reference);
            #1 ticks_after = reference_ticks - tick;
            difference  = ticks_after - ticks_before;
            check(difference == 48'd0 || difference == 48'd1 || difference == 48'hFFFF_FFFF_FFFF,
                  "reloaded counter more than one tick from the true time");
            $display("%t switch %0d: time differs by %0d tick(s)", $time, index, $signed(difference));
            wait_ns(1500);
            check_time  = 1'b1;
            check_phase = 1'b1;
            wait_ns(1500);
            check(tracking, "copy not tracking after a switch");
        end

        // Long run: the copy stays exact with clk_proc 0.07 % slow
        wait_ns(40000);

        check(!chip_sync_error, "chip time differs from image time");
        check(copy_errors == 0, "copy left the counter");
        check(line_errors == 0, "command line timing");
        check(phase_errors == 0, "phase alignment");
        check(clock_errors == 0 && clock_checks > 10000, "forwarded clock not high in phases 0 and 1");
        check(chip_stamp_errors == 0 && chip_stamp_checks >= 76, "trigger stamps off the chip's time");
        $display("frames %0d, triggers %0d, phase checks %0d", frame_count, stamp_checked, phase_checks);
        $display("forwarded clock: %0d levels checked, %0d outside phases 0 and 1; stamps against chip time: %0d checked, %0d off by more than a phase",
                 clock_checks, clock_errors, chip_stamp_checks, chip_stamp_errors);
        if (failures != 0) begin
            $display("tb_time_base: %0d failures", failures);
            $fatal(1, "tb_time_base failed");
        end
        $display("tb_time_base: PASS");
        $finish;
    end

    initial begin
        #(64'd400000000);
        $display("tb_time_base: time-out");
        $fatal(1, "tb_time_base time-out");
    end

endmodule
