// ===========================================================================
// tb_link_group.v
// Two chips' four pairs sharing one eye sweep
// ===========================================================================

`timescale 1ps/1ps

`include "mfx_defs.vh"

module tb_link_group;

    // ---------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------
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

    reg run     = 1'b0;
    reg t0_soft = 1'b0;
    reg peak    = 1'b0;

    // ---------------------------------------------------------------------
    // Time base and copy
    // ---------------------------------------------------------------------
    wire [47:0] tick;
    wire [1:0]  phase;
    wire        command_hold;
    wire [1:0]  command_idle;
    wire        sync_request;
    wire [3:0]  tick_gray;
    wire        time_valid;
    wire        reload_request;
    wire        reload_ack;
    wire [47:0] reload_tick;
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
        .commands_idle     (&command_idle),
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
        .time_now        (),
        .now_tick        (now_tick),
        .now_valid       (now_valid),
        .tracking        ()
    );

    // ---------------------------------------------------------------------
    // Two chips, each with its command line and two emulated pairs
    // ---------------------------------------------------------------------
    wire [3:0]  relock_request;
    wire [3:0]  sweep_request;
    wire [3:0]  chip_line;
    wire [3:0]  status_sent;

    genvar chip;
    genvar lane;
    generate
        for (chip = 0; chip < 2; chip = chip + 1) begin : g_chip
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
                .idle           (command_idle[chip]),
                .relock_burst   (16'd1024),
                .sync_request   (sync_request),
                .relock_request (relock_request[2*chip +: 2]),
                .sweep_request  (sweep_request[2*chip +: 2]),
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

            for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
                link_chip #(
                    .CHIP    (chip),
                    .PAIR    (lane),
                    .SKEW_PS (400 + 900 * (2 * chip + lane)),
                    .SEED    (31 + 2 * chip + lane)
                ) u_emulator (
                    .clk40          (chip_clk),
                    .cmd            (chip_cmd),
                    .image_tick     (tick),
                    .check_time     (1'b0),
                    .peak           (peak),
                    .hit_percent    (8'd0),
                    .lossy          (1'b1),
                    .inject         (3'd0),
                    .ignore_relock  (1'b0),
                    .extra_skew_ps  (16'sd0),
                    .line           (chip_line[2*chip+lane]),
                    .synced         (),
                    .running        (),
                    .sync_error     (),
                    .inject_done    (),
                    .word_sent      (),
                    .sent_word      (),
                    .sent_tick      (),
                    .sent_may_lose  (),
                    .sent_corrupt   (),
                    .status_sent    (status_sent[2*chip+lane]),
                    .status_dropped (),
                    .command_seen   (),
                    .command_frame  (),
                    .relock_count   (),
                    .sync_count     ()
                );
            end
        end
    endgenerate

    // ---------------------------------------------------------------------
    // Link group of two chips
    // ---------------------------------------------------------------------
    wire [3:0] locked;
    wire [3:0] hit_valid;
    wire [3:0] crc_error;
    wire [3:0] loss_open;
    wire [3:0] loss_close;

    link_group #(
        .CHIPS (2)
    ) u_links (
        .clk_link         (clk_link),
        .rst_link_in      (rst_link),
        .link_in          (chip_line),
        .relock_request   (relock_request),
        .sweep_request    (sweep_request),
        .locked           (locked),
        .link_loss        (),
        .link_relock      (),
        .link_code_error  (),
        .link_frame_error (),
        .clk_proc         (clk_proc),
        .rst_proc         (rst_proc),
        .now_tick         (now_tick),
        .now_valid        (now_valid),
        .hit_valid        (hit_valid),
        .hit_ready        (4'b1111),
        .hit_data         (),
        .code_error       (),
        .frame_error      (),
        .crc_error        (crc_error),
        .loss             (),
        .relock           (),
        .hit              (),
        .word_dropped     (),
        .overflow         (),
        .loss_open        (loss_open),
        .loss_close       (loss_close),
        .relock_done      (),
        .chip_dropped     ()
    );

    // ---------------------------------------------------------------------
    // Counts
    // ---------------------------------------------------------------------
    integer failures   = 0;
    integer n_hits [0:3];
    integer n_crc      = 0;
    integer n_relock   = 0;
    integer n_sweep    = 0;
    integer n_sweep_chip [0:1];
    reg [3:0] interval_open = 4'b0000;
    integer   index;

    initial begin
        for (index = 0; index < 4; index = index + 1)
            n_hits[index] = 0;
        n_sweep_chip[0] = 0;
        n_sweep_chip[1] = 0;
    end

    always @(posedge clk_proc) begin
        for (index = 0; index < 4; index = index + 1) begin
            n_hits[index] = n_hits[index] + hit_valid[index];
            n_crc         = n_crc + crc_error[index];
            if (loss_open[index])
                interval_open[index] = 1'b1;
            if (loss_close[index])
                interval_open[index] = 1'b0;
        end
    end

    always @(posedge clk_link) begin
        n_relock        = n_relock + (|relock_request);
        n_sweep         = n_sweep + (|sweep_request);
        n_sweep_chip[0] = n_sweep_chip[0] + (|sweep_request[1:0]);
        n_sweep_chip[1] = n_sweep_chip[1] + (|sweep_request[3:2]);
    end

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

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------
    time    deadline;
    time    lock_time;
    integer hits_before [0:3];
    reg     status_before;

    initial begin
        #100000;
        @(posedge clk_proc) rst_proc = 1'b0;
        #100000;
        @(posedge clk_link) rst_link = 1'b0;

        // All four pairs swept together on idle commas
        deadline = 700000000;
        while (locked != 4'b1111 && $time < deadline)
            @(posedge clk_link);
        check(locked == 4'b1111 && n_sweep == 0 && n_relock == 0, "pairs did not lock in one sweep on idle commas");
        $display("%t locked at taps %0d, %0d, %0d and %0d", $time,
                 u_links.g_pair[0].u_delay.taps, u_links.g_pair[1].u_delay.taps,
                 u_links.g_pair[2].u_delay.taps, u_links.g_pair[3].u_delay.taps);

        @(posedge clk_proc) t0_soft = 1'b1;
        @(posedge clk_proc) t0_soft = 1'b0;
        #5000000;
        peak = 1'b1;
        run  = 1'b1;
        #20000000;
        for (index = 0; index < 4; index = index + 1)
            check(n_hits[index] > 50, "too few hits at peak");

        // clk_link reset at peak: the four pairs find no eye, ask each chip
        // for one sweep burst and relock on it before it ends
        status_before = status_sent[3];
        @(posedge clk_proc);
        #1700 rst_link = 1'b1;
        repeat (8) @(posedge clk_proc);
        repeat (16) @(posedge clk_link);
        rst_link = 1'b0;
        deadline = $time + 700000000;
        while (locked != 4'b1111 && $time < deadline)
            @(posedge clk_link);
        lock_time = $time;
        check(locked == 4'b1111, "pairs did not relock after the clk_link reset");
        check(n_sweep_chip[0] == 1 && n_sweep_chip[1] == 1, "not one sweep burst for each chip");
        check(n_relock == 0, "a pair needed a relock burst after the sweep burst");
        check(status_sent[3] == status_before, "sweep burst ended before the last pair locked");
        deadline = $time + 100000000;
        while (status_sent[3] == status_before && $time < deadline)
            @(posedge clk_link);
        $display("%t locked %0d us before the end of the sweep burst", lock_time, ($time - lock_time) / 1000000);
        for (index = 0; index < 4; index = index + 1)
            hits_before[index] = n_hits[index];
        #20000000;
        for (index = 0; index < 4; index = index + 1)
            check(n_hits[index] > hits_before[index] + 50, "hits did not resume after the sweep burst");
        check(interval_open == 4'b0000, "loss interval left open");
        check(n_crc == 0, "CRC errors");

        if (failures != 0) begin
            $display("tb_link_group: %0d failures", failures);
            $fatal(1, "tb_link_group failed");
        end
        $display("tb_link_group: PASS");
        $finish;
    end

    initial begin
        #(64'd1500000000);
        $display("tb_link_group: time-out");
        $fatal(1, "tb_link_group time-out");
    end

endmodule
