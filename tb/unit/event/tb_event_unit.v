// ===========================================================================
// tb_event_unit.v
// Trigger windows, admission, stalls and chip order
// ===========================================================================

`timescale 1ps/1ps
`include "mfx_defs.vh"

module tb_event_unit;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    localparam PROC_HALF = 5556;
    localparam TX_HALF   = 4000;
    localparam SLOTS     = 4096;

    reg clk_proc = 1'b0;
    reg clk_tx   = 1'b0;
    reg rst_proc = 1'b1;
    reg rst_tx   = 1'b1;

    always #PROC_HALF clk_proc = !clk_proc;
    always #TX_HALF   clk_tx   = !clk_tx;

    // -----------------------------------------------------------------------
    // Configuration and inputs
    // -----------------------------------------------------------------------
    reg          mode           = 1'b1;
    reg  [31:0]  window_pre     = 32'd320;
    reg  [31:0]  window_width   = 32'd640;
    reg  [31:0]  trigger_retain = 32'd16384;
    reg  [15:0]  flush_time     = 16'd1250;
    reg  [11:0]  order_high     = 12'd1280;
    reg  [11:0]  order_low      = 12'd1152;
    reg  [15:0]  out_high       = 16'd24576;
    reg  [15:0]  out_low        = 16'd16384;

    reg  [7:0]          clu_valid = 8'd0;
    reg  [8*`CLU_W-1:0] clu_data  = 0;
    wire [7:0]          clu_ready;
    reg  [35:0]         marker [0:7];
    reg  [95:0]         order_level = 96'd0;

    reg          trigger_valid  = 1'b0;
    reg  [35:0]  trigger_time   = 36'd0;
    reg          t0             = 1'b0;
    // The time lies ahead of every marker the cases set, because a marker
    // ahead of the time does not count towards retirement.
    reg  [47:0]  tick_time      = 48'h0005_0100_0000;
    reg          reference_flag = 1'b0;
    reg  [7:0]   link_loss      = 8'd0;
    reg  [7:0]   data_loss      = 8'd0;

    wire [8*36-1:0] marker_time = {marker[7], marker[6], marker[5], marker[4],
                                   marker[3], marker[2], marker[1], marker[0]};

    // -----------------------------------------------------------------------
    // Device under test and solver models
    // -----------------------------------------------------------------------
    wire              job_a_valid, job_b_valid, job_a_ready, job_b_ready;
    wire [`JOB_W-1:0] job_a_data, job_b_data;
    wire              rec_a_valid, rec_b_valid, rec_a_ready, rec_b_ready;
    wire [`REC_W-1:0] rec_a_data, rec_b_data;
    wire              dgram_valid, dgram_last, dgram_ready;
    wire [10:0]       dgram_length;
    wire [7:0]        dgram_data;
    wire              busy;
    wire              cluster_count, record_count, trigger_count, trigger_busy_count;
    wire              trigger_lost_count, late_count, datagram_count;
    wire [7:0]        drop_count;

    event_unit dut (
        .clk_proc           (clk_proc),
        .rst_proc           (rst_proc),
        .clk_tx             (clk_tx),
        .rst_tx             (rst_tx),
        .mode               (mode),
        .window_pre         (window_pre),
        .window_width       (window_width),
        .trigger_retain     (trigger_retain),
        .flush_time         (flush_time),
        .busy_order_high    (order_high),
        .busy_order_low     (order_low),
        .busy_out_high      (out_high),
        .busy_out_low       (out_low),
        .clu_valid          (clu_valid),
        .clu_data           (clu_data),
        .clu_ready          (clu_ready),
        .marker_time        (marker_time),
        .order_level        (order_level),
        .trigger_valid      (trigger_valid),
        .trigger_time       (trigger_time),
        .t0                 (t0),
        .tick_time          (tick_time[47:6]),
        .reference_flag     (reference_flag),
        .link_loss          (link_loss),
        .data_loss          (data_loss),
        .job_a_valid        (job_a_valid),
        .job_a_data         (job_a_data),
        .job_a_ready        (job_a_ready),
        .job_b_valid        (job_b_valid),
        .job_b_data         (job_b_data),
        .job_b_ready        (job_b_ready),
        .rec_a_valid        (rec_a_valid),
        .rec_a_data         (rec_a_data),
        .rec_a_ready        (rec_a_ready),
        .rec_b_valid        (rec_b_valid),
        .rec_b_data         (rec_b_data),
        .rec_b_ready        (rec_b_ready),
        .dgram_valid        (dgram_valid),
        .dgram_length       (dgram_length),
        .dgram_data         (dgram_data),
        .dgram_last         (dgram_last),
        .dgram_ready        (dgram_ready),
        .busy               (busy),
        .cluster_count      (cluster_count),
        .record_count       (record_count),
        .drop_count         (drop_count),
        .trigger_count      (trigger_count),
        .trigger_busy_count (trigger_busy_count),
        .trigger_lost_count (trigger_lost_count),
        .late_count         (late_count),
        .datagram_count     (datagram_count)
    );

    // The second model is slower, so the collector has to wait for it.
    stand_in_solver #(.LATENCY(40), .INTERVAL(24)) solver_a (
        .clk       (clk_proc),
        .rst       (rst_proc),
        .job_valid (job_a_valid),
        .job_data  (job_a_data),
        .job_ready (job_a_ready),
        .rec_valid (rec_a_valid),
        .rec_data  (rec_a_data),
        .rec_ready (rec_a_ready)
    );

    stand_in_solver #(.LATENCY(57), .INTERVAL(24)) solver_b (
        .clk       (clk_proc),
        .rst       (rst_proc),
        .job_valid (job_b_valid),
        .job_data  (job_b_data),
        .job_ready (job_b_ready),
        .rec_valid (rec_b_valid),
        .rec_data  (rec_b_data),
        .rec_ready (rec_b_ready)
    );

    // -----------------------------------------------------------------------
    // MAC model
    // -----------------------------------------------------------------------
    reg          sink_allow   = 1'b1;
    reg  [7:0]   sink_percent = 8'd128;
    wire         sink_strobe;
    wire [159:0] sink_record;
    wire         sink_datagram;
    wire [31:0]  sink_total, sink_sequence, sink_time;
    wire [15:0]  sink_count, sink_status;
    wire [10:0]  sink_largest;

    datagram_sink sink (
        .clk             (clk_tx),
        .rst             (rst_tx),
        .allow           (sink_allow),
        .ready_percent   (sink_percent),
        .sequence_free   (1'b0),
        .dgram_valid     (dgram_valid),
        .dgram_length    (dgram_length),
        .dgram_data      (dgram_data),
        .dgram_last      (dgram_last),
        .dgram_ready     (dgram_ready),
        .record_strobe   (sink_strobe),
        .record          (sink_record),
        .datagram_strobe (sink_datagram),
        .datagram_total  (sink_total),
        .header_sequence (sink_sequence),
        .header_count    (sink_count),
        .header_status   (sink_status),
        .header_time     (sink_time),
        .largest_length  (sink_largest)
    );

    // =======================================================================
    // Reference model
    // =======================================================================

    // -----------------------------------------------------------------------
    // Triggers held
    // -----------------------------------------------------------------------
    reg  [35:0] trig_time   [0:SLOTS-1];
    reg  [31:0] trig_number [0:SLOTS-1];
    integer     trig_low  = 0;
    integer     trig_high = 0;
    reg  [31:0] number_next = 0;

    reg  [159:0] event_expected [0:SLOTS-1];
    integer      event_tail = 0;
    integer      event_head = 0;

    // -----------------------------------------------------------------------
    // Clusters per chip
    // -----------------------------------------------------------------------
    reg  [35:0] source_first [0:8*SLOTS-1];
    reg  [23:0] source_id    [0:8*SLOTS-1];
    integer     source_tail  [0:7];
    integer     source_head  [0:7];

    reg  [23:0] expect_id    [0:8*SLOTS-1];
    reg  [10:0] expect_event [0:8*SLOTS-1];
    reg  [35:0] expect_first [0:8*SLOTS-1];
    integer     expect_tail  [0:7];
    integer     expect_head  [0:7];

    reg  [23:0] next_id = 24'd1;
    integer     late_expected = 0;
    integer     exact = 1;
    integer     received_chip [0:7];
    reg  [23:0] last_id_chip  [0:7];

    function signed [36:0] signed_diff;
        input [35:0] a;
        input [35:0] b;
        reg   [35:0] d;
        begin
            d = a - b;
            signed_diff = {d[35], d};
        end
    endfunction

    task send_cluster;
        input integer chip;
        input [35:0]  first;
        integer k;
        reg signed [36:0] d;
        begin
            source_first[chip*SLOTS + source_tail[chip] % SLOTS] = first;
            source_id[chip*SLOTS + source_tail[chip] % SLOTS]    = next_id;
            source_tail[chip] = source_tail[chip] + 1;
            if (mode) begin
                for (k = trig_low; k < trig_high; k = k + 1) begin
                    d = signed_diff(first, trig_time[k % SLOTS] - {4'd0, window_pre});
                    if (d >= 0 && d < $signed({5'd0, window_width})) begin
                        expect_id[chip*SLOTS + expect_tail[chip] % SLOTS]    = next_id;
                        expect_event[chip*SLOTS + expect_tail[chip] % SLOTS] = trig_number[k % SLOTS][10:0];
                        expect_first[chip*SLOTS + expect_tail[chip] % SLOTS] = first;
                        expect_tail[chip] = expect_tail[chip] + 1;
                    end
                end
                if (trig_high > trig_low
                        && signed_diff(first, trig_time[trig_low % SLOTS] - {4'd0, window_pre}) < 0)
                    late_expected = late_expected + 1;
            end else begin
                expect_id[chip*SLOTS + expect_tail[chip] % SLOTS]    = next_id;
                expect_event[chip*SLOTS + expect_tail[chip] % SLOTS] = 11'd0;
                expect_first[chip*SLOTS + expect_tail[chip] % SLOTS] = first;
                expect_tail[chip] = expect_tail[chip] + 1;
            end
            next_id = next_id + 24'd1;
        end
    endtask

    // Set while the bench knows that 16 event records wait, so a trigger is
    // not taken.
    reg events_full = 1'b0;

    task fire_trigger;
        input [35:0] time_value;
        reg   [7:0]  flags;
        reg   [15:0] high;
        begin
            @(negedge clk_proc);
            trigger_valid = 1'b1;
            trigger_time  = time_value;
            flags = {busy, 2'b00, |data_loss, 2'b00, reference_flag, |link_loss};
            high  = tick_time[47:32] - (time_value[35] && !tick_time[31]);
            if (mode && !events_full) begin
                if (trig_high - trig_low < 256) begin
                    trig_time[trig_high % SLOTS]   = time_value;
                    trig_number[trig_high % SLOTS] = number_next;
                    trig_high = trig_high + 1;
                    event_expected[event_tail % SLOTS] = {1'b1, 3'b000, flags, number_next,
                                                          time_value, high, 64'd0};
                    event_tail  = event_tail + 1;
                    number_next = number_next + 1;
                end
            end
            @(negedge clk_proc);
            trigger_valid = 1'b0;
            repeat (6) @(negedge clk_proc);
        end
    endtask

    task pulse_t0;
        begin
            @(negedge clk_proc);
            t0 = 1'b1;
            @(negedge clk_proc);
            t0 = 1'b0;
            trig_low    = trig_high;
            number_next = 0;
        end
    endtask

    task retire_to;
        input integer low;
        begin
            trig_low = low;
        end
    endtask

    task set_markers;
        input [35:0] value;
        integer b;
        begin
            @(negedge clk_proc);
            for (b = 0; b < 8; b = b + 1)
                marker[b] = value;
        end
    endtask

    // =======================================================================
    // Stimulus and checks
    // =======================================================================

    // -----------------------------------------------------------------------
    // Builder models
    // -----------------------------------------------------------------------
    integer gap_percent = 0;
    integer chip_index;
    reg [`CLU_W-1:0] cluster_word;

    always @(posedge clk_proc) begin
        for (chip_index = 0; chip_index < 8; chip_index = chip_index + 1) begin
            if (clu_valid[chip_index] && clu_ready[chip_index]) begin
                source_head[chip_index] = source_head[chip_index] + 1;
                clu_valid[chip_index] <= 1'b0;
            end
            if (!clu_valid[chip_index] || clu_ready[chip_index]) begin
                if (source_head[chip_index] != source_tail[chip_index]
                        && ($random & 127) >= gap_percent) begin
                    cluster_word = {`CLU_W{1'b0}};
                    cluster_word[`CLU_FIRST] = source_first[chip_index*SLOTS + source_head[chip_index] % SLOTS];
                    cluster_word[`CLU_S0]    = {7'd0, source_id[chip_index*SLOTS + source_head[chip_index] % SLOTS]};
                    cluster_word[`CLU_COUNT] = 11'd1;
                    cluster_word[`CLU_COL0]  = chip_index * 8;
                    cluster_word[`CLU_ROW0]  = source_head[chip_index];
                    clu_valid[chip_index] <= 1'b1;
                    clu_data[chip_index*`CLU_W +: `CLU_W] <= cluster_word;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Counter pulses
    // -----------------------------------------------------------------------
    integer count_clusters = 0;
    integer count_records  = 0;
    integer count_triggers = 0;
    integer count_busy     = 0;
    integer count_lost     = 0;
    integer count_late     = 0;
    integer count_dgrams   = 0;
    integer count_drops    [0:7];
    integer stall_cycles   = 0;
    integer data_mode_stall = 0;
    integer queue_peak     = 0;

    always @(posedge clk_proc) begin
        if (!rst_proc) begin
            count_clusters = count_clusters + cluster_count;
            count_records  = count_records + record_count;
            count_triggers = count_triggers + trigger_count;
            count_busy     = count_busy + trigger_busy_count;
            count_lost     = count_lost + trigger_lost_count;
            count_late     = count_late + late_count;
            count_dgrams   = count_dgrams + datagram_count;
            for (chip_index = 0; chip_index < 8; chip_index = chip_index + 1)
                count_drops[chip_index] = count_drops[chip_index] + drop_count[chip_index];
            if (dut.u_filter.queue_stored > queue_peak)
                queue_peak = dut.u_filter.queue_stored;
            if (dut.merged_valid && !dut.merged_ready) begin
                stall_cycles = stall_cycles + 1;
                if (!mode)
                    data_mode_stall = data_mode_stall + 1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Merge rotation
    // -----------------------------------------------------------------------
    // While rotation_left is set, every cluster the merge passes must come
    // from the next chip of rotation_mask after the one before it, starting
    // at the lowest, and the cycles of the first and the last are noted.
    reg  [7:0] rotation_mask  = 8'd0;
    integer    rotation_left  = 0;
    integer    rotation_taken = 0;
    integer    rotation_first = 0;
    integer    rotation_last  = 0;
    integer    rotation_cycle = 0;
    reg  [2:0] rotation_chip  = 3'd0;
    reg  [2:0] rotation_next;

    always @(posedge clk_proc) begin
        rotation_cycle = rotation_cycle + 1;
        if (rotation_left > 0 && dut.merged_valid && dut.merged_ready) begin
            rotation_next = rotation_taken == 0 ? 3'd0 : rotation_chip + 3'd1;
            while (!rotation_mask[rotation_next])
                rotation_next = rotation_next + 3'd1;
            if (dut.merged_chip != rotation_next) begin
                $display("FAIL merge rotation: chip %0d after chip %0d, expected chip %0d (mask %b)",
                         dut.merged_chip, rotation_chip, rotation_next, rotation_mask);
                $fatal(1);
            end
            if (rotation_taken == 0)
                rotation_first = rotation_cycle;
            rotation_last  = rotation_cycle;
            rotation_chip  = dut.merged_chip;
            rotation_taken = rotation_taken + 1;
            rotation_left  = rotation_left - 1;
        end
    end

    // -----------------------------------------------------------------------
    // Record scoreboard
    // -----------------------------------------------------------------------
    integer      chip;
    integer      slot;
    reg  [23:0]  got_id;

    always @(negedge clk_tx) begin
        if (sink_strobe) begin
            if (sink_record[159]) begin
                if (event_head == event_tail || sink_record !== event_expected[event_head % SLOTS]) begin
                    $display("FAIL event record %h, expected %h", sink_record,
                             event_expected[event_head % SLOTS]);
                    $fatal(1);
                end
                event_head = event_head + 1;
            end else begin
                chip   = sink_record[158:156];
                got_id = sink_record[104:81];
                received_chip[chip] = received_chip[chip] + 1;
                if (exact) begin
                    slot = chip*SLOTS + expect_head[chip] % SLOTS;
                    if (expect_head[chip] == expect_tail[chip]
                            || got_id != expect_id[slot]
                            || sink_record[10:0] != expect_event[slot]
                            || sink_record[80:45] != expect_first[slot]) begin
                        $display("FAIL chip %0d: cluster %0d event %0d, expected cluster %0d event %0d",
                                 chip, got_id, sink_record[10:0], expect_id[slot], expect_event[slot]);
                        $fatal(1);
                    end
                    expect_head[chip] = expect_head[chip] + 1;
                end else begin
                    if (got_id <= last_id_chip[chip] || sink_record[10:0] != 11'd0) begin
                        $display("FAIL chip %0d: cluster %0d after %0d", chip, got_id, last_id_chip[chip]);
                        $fatal(1);
                    end
                    last_id_chip[chip] = got_id;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Functions and tasks
    // -----------------------------------------------------------------------
    function all_sent;
        input dummy;
        integer c;
        begin
            all_sent = 1'b1;
            for (c = 0; c < 8; c = c + 1)
                if (source_head[c] != source_tail[c])
                    all_sent = 1'b0;
        end
    endfunction

    function all_seen;
        input dummy;
        integer c;
        begin
            all_seen = event_head == event_tail;
            if (exact)
                for (c = 0; c < 8; c = c + 1)
                    if (expect_head[c] != expect_tail[c])
                        all_seen = 1'b0;
        end
    endfunction

    task wait_sent;
        integer waited;
        begin
            waited = 0;
            while (!all_sent(0) && waited < 2000000) begin
                @(posedge clk_proc);
                waited = waited + 1;
            end
            repeat (40) @(posedge clk_proc);
        end
    endtask

    task drain;
        input [8*24-1:0] name;
        integer waited;
        integer c;
        begin
            waited = 0;
            while ((!all_sent(0) || !all_seen(0) || dut.u_filter.booked != 0)
                    && waited < 4000000) begin
                @(posedge clk_proc);
                waited = waited + 1;
            end
            #(64'd20_000_000);
            if (!all_sent(0) || !all_seen(0)) begin
                $display("FAIL %0s: not drained, events %0d of %0d", name, event_head, event_tail);
                for (c = 0; c < 8; c = c + 1)
                    $display("  chip %0d sent %0d of %0d, seen %0d of %0d", c, source_head[c],
                             source_tail[c], expect_head[c], expect_tail[c]);
                $fatal(1);
            end
            if (late_expected != count_late) begin
                $display("FAIL %0s: %0d late clusters, expected %0d", name, count_late, late_expected);
                $fatal(1);
            end
        end
    endtask

    task reset_all;
        integer c;
        begin
            rst_proc = 1'b1;
            rst_tx   = 1'b1;
            #100000;
            for (c = 0; c < 8; c = c + 1) begin
                source_head[c]   = 0;
                source_tail[c]   = 0;
                expect_head[c]   = 0;
                expect_tail[c]   = 0;
                received_chip[c] = 0;
                last_id_chip[c]  = 0;
                count_drops[c]   = 0;
                marker[c]        = 36'd0;
            end
            trig_low = 0; trig_high = 0; number_next = 0;
            event_head = 0; event_tail = 0;
            late_expected = 0; exact = 1;
            count_clusters = 0; count_records = 0; count_triggers = 0; count_busy = 0;
            count_lost = 0; count_late = 0; count_dgrams = 0; stall_cycles = 0;
            data_mode_stall = 0; queue_peak = 0;
            clu_valid = 8'd0;
            @(posedge clk_proc) rst_proc = 1'b0;
            @(posedge clk_tx)   rst_tx   = 1'b0;
            #50000;
        end
    endtask

    function [35:0] fine;
        input integer ticks;
        begin
            fine = ticks * 16;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Tests
    // -----------------------------------------------------------------------
    integer     k;
    integer     n;
    integer     phase;
    integer     total_sent;
    integer     total_received;
    integer     total_dropped;
    reg [35:0]  base;
    reg [35:0]  start;
    reg [47:0]  saved_time;
    reg [31:0]  saved_retain;

    initial begin
        for (k = 0; k < 8; k = k + 1) begin
            marker[k]      = 36'd0;
            count_drops[k] = 0;
        end
        reset_all;
        if (^{clu_ready, job_a_valid, job_b_valid, rec_a_ready, rec_b_ready, dgram_valid, dgram_last,
              busy, cluster_count, record_count, drop_count, trigger_count, trigger_busy_count,
              trigger_lost_count, late_count, datagram_count} === 1'bx) begin
            $display("FAIL unknown control output after reset");
            $fatal(1);
        end

        // ---------------------------------------------------------------
        // Window edges
        // ---------------------------------------------------------------
        mode = 1'b1;
        pulse_t0;
        fire_trigger(36'd100000);
        reference_flag = 1'b1;
        link_loss      = 8'h08;
        fire_trigger(36'd200000);
        reference_flag = 1'b0;
        link_loss      = 8'h00;
        data_loss      = 8'h40;
        order_level[3*12 +: 12] = 12'd1281;
        repeat (12) @(posedge clk_proc);
        fire_trigger(36'd300000);
        order_level[3*12 +: 12] = 12'd0;
        data_loss      = 8'h00;
        repeat (20) @(posedge clk_proc);
        for (k = 0; k < 3; k = k + 1) begin
            start = 36'd100000 * (k + 1) - 36'd320;
            send_cluster(k,     start - 36'd1);
            send_cluster(k + 1, start);
            send_cluster(k + 2, start + 36'd639);
            send_cluster(k + 3, start + 36'd640);
            send_cluster(k + 4, start + 36'd320);
        end
        send_cluster(5, 36'd50);
        send_cluster(6, 36'd400000);
        drain("window edges");
        if (count_triggers != 3 || count_busy != 1 || count_late != 2 || count_clusters != 17) begin
            $display("FAIL window edges: %0d triggers, %0d while busy, %0d late, %0d clusters",
                     count_triggers, count_busy, count_late, count_clusters);
            $fatal(1);
        end
        $display("PASS window edges: 9 copies of 17 clusters, 2 late, event flags and busy flag");

        // ---------------------------------------------------------------
        // Windows across the wrap of time
        // ---------------------------------------------------------------
        reset_all;
        pulse_t0;
        tick_time = 48'h0005_FFFF_FFFF;
        fire_trigger({32'hFFFF_FFF0, 4'd0});
        tick_time = 48'h0006_0000_0005;
        fire_trigger({32'hFFFF_FFF0, 4'd0});
        fire_trigger(36'd200);
        tick_time = 48'h0005_0100_0000;
        repeat (20) @(posedge clk_proc);
        send_cluster(0, 36'h0_0000_0000 - 36'd100);
        send_cluster(1, 36'd10);
        send_cluster(2, 36'h0_0000_0000 - 36'd577);
        send_cluster(3, 36'd520);
        drain("time wrap");
        if (count_records != 9) begin
            $display("FAIL time wrap: %0d records", count_records);
            $fatal(1);
        end
        $display("PASS time wrap: copies across 2^36 and time_hi borrow");

        // ---------------------------------------------------------------
        // Overlapping windows, copies in trigger order
        // ---------------------------------------------------------------
        reset_all;
        pulse_t0;
        base = 36'd1000000;
        fire_trigger(base);
        fire_trigger(base + 36'd100);
        fire_trigger(base + 36'd200);
        fire_trigger(base + 36'd700);
        for (k = 0; k < 60; k = k + 1)
            fire_trigger(base + 36'd5000 + 36'd400 * k + ($random & 255));
        repeat (20) @(posedge clk_proc);
        send_cluster(0, base);
        send_cluster(1, base + 36'd400);
        send_cluster(2, base + 36'd330);
        gap_percent = 30;
        for (n = 0; n < 3000; n = n + 1)
            send_cluster($random & 7, base - 36'd2000 + ($random & 32767));
        drain("overlapping windows");
        gap_percent = 0;
        $display("PASS overlapping windows: %0d records, %0d late clusters", count_records, count_late);

        // ---------------------------------------------------------------
        // Triggered peak with one-pixel clusters, 10 % in windows
        // ---------------------------------------------------------------
        // Every chip closes a cluster about every 11 cycles, 0.73 a cycle in
        // all, and time runs at 7.11 fine units a cycle. Triggers come every
        // 10 us with 1 us windows.
        reset_all;
        pulse_t0;
        for (k = 0; k < 12; k = k + 1)
            fire_trigger(36'd20000 + 36'd6400 * k);
        repeat (20) @(posedge clk_proc);
        stall_cycles = 0;
        for (n = 0; n < 11000; n = n + 1) begin
            @(negedge clk_proc);
            for (k = 0; k < 8; k = k + 1)
                if (($random & 1023) < 93)
                    send_cluster(k, 36'd20000 + (n * 711) / 100);
        end
        drain("triggered peak");
        if (stall_cycles > 110) begin
            $display("FAIL triggered peak: builders stalled %0d cycles", stall_cycles);
            $fatal(1);
        end
        $display("PASS triggered peak: %0d records from %0d clusters, %0d stall cycles",
                 count_records, count_clusters, stall_cycles);

        // ---------------------------------------------------------------
        // Triggered peak, clusters out of order within each release bucket
        // ---------------------------------------------------------------
        // Builders release a 64-tick bucket at a time, so first arrivals are
        // in order only to within 1,024 fine units. Every window edge then
        // lies in a bucket whose clusters fall on both sides of it.
        reset_all;
        pulse_t0;
        for (k = 0; k < 12; k = k + 1)
            fire_trigger(36'd20000 + 36'd6400 * k + 36'd300);
        repeat (20) @(posedge clk_proc);
        stall_cycles = 0;
        for (n = 0; n < 11000; n = n + 1) begin
            @(negedge clk_proc);
            for (k = 0; k < 8; k = k + 1)
                if (($random & 1023) < 93)
                    send_cluster(k, 36'd20000 + (((n * 711) / 100) & ~32'd1023) + ($random & 1023));
        end
        drain("bucket order");
        if (stall_cycles > 220) begin
            $display("FAIL bucket order: builders stalled %0d cycles", stall_cycles);
            $fatal(1);
        end
        $display("PASS bucket order: %0d records from %0d clusters, %0d stall cycles",
                 count_records, count_clusters, stall_cycles);

        // ---------------------------------------------------------------
        // Retirement at the marker limit
        // ---------------------------------------------------------------
        reset_all;
        trigger_retain = 32'd100;
        pulse_t0;
        fire_trigger(36'd10000);
        fire_trigger(36'd20000);
        repeat (20) @(posedge clk_proc);
        send_cluster(0, 36'd10000);
        drain("retirement 1");
        set_markers(36'd10000 - 36'd320 + 36'd640 + 36'd1600);
        repeat (30) @(posedge clk_proc);
        send_cluster(1, 36'd10000);
        drain("retirement 2");
        set_markers(36'd10000 - 36'd320 + 36'd640 + 36'd1601);
        marker[5] = 36'd0;
        repeat (30) @(posedge clk_proc);
        send_cluster(2, 36'd10000);
        drain("retirement 3");
        marker[5] = 36'd10000 - 36'd320 + 36'd640 + 36'd1601;
        repeat (30) @(posedge clk_proc);
        retire_to(1);
        send_cluster(3, 36'd10000);
        send_cluster(4, 36'd20000);
        drain("retirement 4");
        if (count_records != 6 || count_late != 1) begin
            $display("FAIL retirement: %0d records, %0d late", count_records, count_late);
            $fatal(1);
        end
        $display("PASS retirement: held at the limit, retired one fine unit past it");

        // ---------------------------------------------------------------
        // Markers of the old time after T0
        // ---------------------------------------------------------------
        // T0 comes at tick 24,576. The ordering buffers then flush the old
        // time's buckets, so the builders report markers far ahead of the
        // new windows until the first marker of the new time, 5,504 ticks
        // after T0. No trigger may leave on the old markers.
        reset_all;
        saved_time     = tick_time;
        saved_retain   = trigger_retain;
        tick_time      = 48'h6000;
        trigger_retain = 32'd16384;
        set_markers(36'h5_0000);
        pulse_t0;
        tick_time = 48'h72;
        fire_trigger(36'h71C);
        set_markers(36'h5_3800);
        repeat (40) @(posedge clk_proc);
        tick_time = 48'h202;
        fire_trigger(36'h71C + 36'd6400);
        set_markers(36'h6_F000);
        repeat (40) @(posedge clk_proc);
        tick_time = 48'h1580;
        set_markers(36'h400);
        repeat (40) @(posedge clk_proc);
        tick_time = 48'h1780;
        set_markers(36'h2400);
        send_cluster(0, 36'h71C - 36'd160);
        send_cluster(3, 36'h71C + 36'd6400 - 36'd160);
        drain("old markers 1");
        tick_time = 48'h6000;
        set_markers(36'h71C - 36'd320 + 36'd640 + 36'd16384 * 36'd16);
        repeat (40) @(posedge clk_proc);
        send_cluster(6, 36'h71C - 36'd100);
        drain("old markers 2");
        set_markers(36'h71C - 36'd320 + 36'd640 + 36'd16384 * 36'd16 + 36'd1);
        repeat (40) @(posedge clk_proc);
        retire_to(1);
        send_cluster(7, 36'h71C - 36'd100);
        drain("old markers 3");
        tick_time      = saved_time;
        trigger_retain = saved_retain;
        if (count_records != 5 || count_late != 1) begin
            $display("FAIL old markers: %0d records, %0d late", count_records, count_late);
            $fatal(1);
        end
        $display("PASS old markers after T0: windows held until new markers pass their limit");

        // ---------------------------------------------------------------
        // T0 inside a run empties the table and restarts the numbers
        // ---------------------------------------------------------------
        reset_all;
        pulse_t0;
        fire_trigger(36'd500000);
        fire_trigger(36'd600000);
        repeat (20) @(posedge clk_proc);
        send_cluster(0, 36'd500000);
        drain("T0 1");
        pulse_t0;
        fire_trigger(36'd1000);
        fire_trigger(36'd1200);
        repeat (20) @(posedge clk_proc);
        send_cluster(1, 36'd600000);
        send_cluster(2, 36'd1100);
        send_cluster(3, 36'd500);
        drain("T0 2");
        if (count_records != 7 || count_late != 1) begin
            $display("FAIL T0: %0d records, %0d late", count_records, count_late);
            $fatal(1);
        end
        $display("PASS T0 inside a run: events numbered from zero again, old windows gone");

        // ---------------------------------------------------------------
        // Table reuse over many triggers, full table
        // ---------------------------------------------------------------
        trigger_retain = 32'd10;
        base = 36'd100000;
        for (phase = 0; phase < 40; phase = phase + 1) begin
            for (k = 0; k < 20; k = k + 1)
                fire_trigger(base + 36'd1000 * (phase * 20 + k) + ($random & 511));
            repeat (20) @(posedge clk_proc);
            gap_percent = 50;
            for (n = 0; n < 60; n = n + 1)
                send_cluster($random & 7, base + 36'd1000 * (phase * 20) - 36'd30000
                                         + ($random & 65535) % 50000);
            drain("table reuse");
            set_markers(trig_time[(trig_high - 12) % SLOTS] - 36'd320 + 36'd640 + 36'd160 + 36'd1);
            repeat (300) @(posedge clk_proc);
            retire_to(trig_high - 11);
        end
        gap_percent = 0;
        if (dut.u_filter.u_search.head != trig_high % 512
                || dut.u_filter.u_search.tail != trig_low % 512) begin
            $display("FAIL table reuse: head %0d tail %0d, expected %0d %0d",
                     dut.u_filter.u_search.head, dut.u_filter.u_search.tail,
                     trig_high % 512, trig_low % 512);
            $fatal(1);
        end
        n = 260 - (trig_high - trig_low);
        for (k = 0; k < n; k = k + 1)
            fire_trigger(base + 36'd900000 + 36'd50 * k);
        repeat (20) @(posedge clk_proc);
        for (n = 0; n < 400; n = n + 1)
            send_cluster($random & 7, base + 36'd880000 + ($random & 32767));
        drain("full table");
        if (count_lost != 4) begin
            $display("FAIL full table: %0d triggers lost, expected 4", count_lost);
            $fatal(1);
        end
        $display("PASS table reuse: %0d triggers through 256 slots, 4 lost when full", trig_high);

        // ---------------------------------------------------------------
        // Triggered mode, every cluster in a window, output blocked
        // ---------------------------------------------------------------
        reset_all;
        trigger_retain = 32'd16384;
        window_pre     = 32'd100000;
        window_width   = 32'd1000000;
        pulse_t0;
        fire_trigger(36'd500000);
        repeat (20) @(posedge clk_proc);
        sink_allow = 1'b0;
        for (n = 0; n < 2400; n = n + 1)
            send_cluster(n % 8, 36'd450000 + n);
        #(64'd300_000_000);
        if (!busy || stall_cycles == 0) begin
            $display("FAIL stall: busy %0d, %0d stall cycles", busy, stall_cycles);
            $fatal(1);
        end
        // The output buffer is full, so event records wait: 16 triggers are
        // taken and 4 more are lost.
        for (k = 0; k < 16; k = k + 1)
            fire_trigger(36'd5000000 + 36'd100 * k);
        events_full = 1'b1;
        for (k = 0; k < 4; k = k + 1)
            fire_trigger(36'd6000000 + 36'd100 * k);
        events_full = 1'b0;
        if (count_lost != 4 || count_triggers != 21) begin
            $display("FAIL event queue: %0d of %0d triggers lost, expected 4 of 21", count_lost,
                     count_triggers);
            $fatal(1);
        end
        sink_allow = 1'b1;
        drain("stall");
        for (k = 0; k < 8; k = k + 1)
            if (count_drops[k] != 0) begin
                $display("FAIL stall: drops on chip %0d", k);
                $fatal(1);
            end
        $display("PASS triggered stall: 2400 clusters kept, %0d stall cycles, busy seen, %s",
                 stall_cycles, "4 triggers lost to 16 waiting events");
        window_pre   = 32'd320;
        window_width = 32'd640;

        // ---------------------------------------------------------------
        // Data-driven mode, output blocked, whole clusters dropped
        // ---------------------------------------------------------------
        reset_all;
        mode  = 1'b0;
        exact = 0;
        sink_allow  = 1'b0;
        gap_percent = 127;
        for (n = 0; n < 3000; n = n + 1)
            send_cluster($random & 7, 36'd1000 + n);
        wait_sent;
        if (queue_peak > 64) begin
            $display("FAIL drops: solver queue held up to %0d clusters", queue_peak);
            $fatal(1);
        end
        sink_allow  = 1'b1;
        gap_percent = 0;
        #(64'd1_000_000_000);
        total_sent = 0; total_received = 0; total_dropped = 0;
        for (k = 0; k < 8; k = k + 1) begin
            if (source_tail[k] != received_chip[k] + count_drops[k]) begin
                $display("FAIL drops: chip %0d sent %0d, received %0d, dropped %0d",
                         k, source_tail[k], received_chip[k], count_drops[k]);
                $fatal(1);
            end
            total_sent     = total_sent + source_tail[k];
            total_received = total_received + received_chip[k];
            total_dropped  = total_dropped + count_drops[k];
        end
        if (total_dropped == 0 || data_mode_stall != 0 || total_received < 1500) begin
            $display("FAIL drops: %0d received, %0d dropped, %0d stall cycles",
                     total_received, total_dropped, data_mode_stall);
            $fatal(1);
        end
        $display("PASS data-driven drops at a full output buffer: %0d sent, %0d received, %0d dropped",
                 total_sent, total_received, total_dropped);

        reset_all;
        mode  = 1'b0;
        exact = 0;
        for (n = 0; n < 2000; n = n + 1)
            send_cluster($random & 7, 36'd1000 + n);
        wait_sent;
        #(64'd400_000_000);
        total_received = 0; total_dropped = 0;
        for (k = 0; k < 8; k = k + 1) begin
            if (source_tail[k] != received_chip[k] + count_drops[k]) begin
                $display("FAIL queue drops: chip %0d sent %0d, received %0d, dropped %0d",
                         k, source_tail[k], received_chip[k], count_drops[k]);
                $fatal(1);
            end
            total_received = total_received + received_chip[k];
            total_dropped  = total_dropped + count_drops[k];
        end
        if (total_dropped == 0 || data_mode_stall != 0) begin
            $display("FAIL queue drops: %0d dropped, %0d stall cycles", total_dropped, data_mode_stall);
            $fatal(1);
        end
        $display("PASS data-driven drops at a full solver queue: %0d received, %0d dropped",
                 total_received, total_dropped);

        // ---------------------------------------------------------------
        // Data-driven mode, merge rotation and rate
        // ---------------------------------------------------------------
        // Every chip of the mask has 48 clusters waiting from the same
        // cycle. The merge must take them in strict rotation, one a cycle,
        // or every second cycle from a single chip.
        for (phase = 0; phase < 4; phase = phase + 1) begin
            reset_all;
            mode  = 1'b0;
            exact = 0;
            case (phase)
                0:       rotation_mask = 8'b1111_1111;
                1:       rotation_mask = 8'b1001_0110;
                2:       rotation_mask = 8'b1000_0001;
                default: rotation_mask = 8'b0001_0000;
            endcase
            total_sent = 0;
            for (n = 0; n < 48; n = n + 1)
                for (k = 0; k < 8; k = k + 1)
                    if (rotation_mask[k]) begin
                        send_cluster(k, 36'd1000 + n);
                        total_sent = total_sent + 1;
                    end
            rotation_taken = 0;
            rotation_left  = total_sent;
            wait_sent;
            n = rotation_last - rotation_first;
            if (rotation_left != 0 || n != (total_sent > 48 ? total_sent - 1 : 2 * (total_sent - 1))) begin
                $display("FAIL merge rotation: mask %b, %0d of %0d taken in %0d cycles",
                         rotation_mask, rotation_taken, total_sent, n + 1);
                $fatal(1);
            end
            rotation_left = 0;
            $display("PASS merge rotation: mask %b, %0d clusters in rotation over %0d cycles",
                     rotation_mask, total_sent, n + 1);
        end

        // ---------------------------------------------------------------
        // Data-driven mode, chip order through both solvers
        // ---------------------------------------------------------------
        reset_all;
        mode  = 1'b0;
        gap_percent = 127;
        for (n = 0; n < 3000; n = n + 1)
            send_cluster($random & 7, 36'd1000 + n);
        drain("chip order");
        gap_percent = 0;
        for (k = 0; k < 8; k = k + 1)
            if (count_drops[k] != 0) begin
                $display("FAIL chip order: drops on chip %0d", k);
                $fatal(1);
            end
        $display("PASS chip order: %0d records in order per chip", count_records);

        $display("PASS tb_event_unit");
        $finish;
    end

    initial begin
        #(64'd200_000_000_000);
        $display("FAIL time-out");
        $fatal(1);
    end

endmodule
