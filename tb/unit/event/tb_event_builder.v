// ===========================================================================
// tb_event_builder.v
// Datagram packing, flush time and sizes
// ===========================================================================

`timescale 1ps/1ps

module tb_event_builder;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    localparam PROC_HALF = 5556;
    localparam TX_HALF   = 4000;

    reg clk_proc = 1'b0;
    reg clk_tx   = 1'b0;
    reg rst_proc = 1'b1;
    reg rst_tx   = 1'b1;

    always #PROC_HALF clk_proc = !clk_proc;
    always #TX_HALF   clk_tx   = !clk_tx;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg  [15:0]  flush_time       = 16'd1250;
    reg          mode             = 1'b0;
    reg          status_busy      = 1'b0;
    reg          status_reference = 1'b0;
    reg  [47:0]  tick_time        = 48'h1234_5678_9ABC;

    reg          evt_valid   = 1'b0;
    reg  [159:0] evt_data    = 160'd0;
    wire         evt_ready;
    reg          rec_a_valid = 1'b0;
    reg  [159:0] rec_a_data  = 160'd0;
    wire         rec_a_ready;
    reg          rec_b_valid = 1'b0;
    reg  [159:0] rec_b_data  = 160'd0;
    wire         rec_b_ready;

    wire [15:0]  buffer_level;
    wire         delivered;
    wire         datagram_count;
    wire         record_count;

    wire         dgram_valid;
    wire [10:0]  dgram_length;
    wire [7:0]   dgram_data;
    wire         dgram_last;
    wire         dgram_ready;

    event_builder dut (
        .clk_proc         (clk_proc),
        .rst_proc         (rst_proc),
        .clk_tx           (clk_tx),
        .rst_tx           (rst_tx),
        .flush_time       (flush_time),
        .mode             (mode),
        .status_busy      (status_busy),
        .status_reference (status_reference),
        .tick_time        (tick_time[47:16]),
        .evt_valid        (evt_valid),
        .evt_data         (evt_data),
        .evt_ready        (evt_ready),
        .rec_a_valid      (rec_a_valid),
        .rec_a_data       (rec_a_data),
        .rec_a_ready      (rec_a_ready),
        .rec_b_valid      (rec_b_valid),
        .rec_b_data       (rec_b_data),
        .rec_b_ready      (rec_b_ready),
        .buffer_level     (buffer_level),
        .delivered        (delivered),
        .datagram_count   (datagram_count),
        .record_count     (record_count),
        .dgram_valid      (dgram_valid),
        .dgram_length     (dgram_length),
        .dgram_data       (dgram_data),
        .dgram_last       (dgram_last),
        .dgram_ready      (dgram_ready)
    );

    // -----------------------------------------------------------------------
    // MAC model
    // -----------------------------------------------------------------------
    reg          sink_allow    = 1'b1;
    reg          sequence_free = 1'b0;
    reg  [7:0]   sink_percent = 8'd128;
    wire         sink_strobe;
    wire [159:0] sink_record;
    wire         sink_datagram;
    wire [31:0]  sink_total;
    wire [31:0]  sink_sequence;
    wire [15:0]  sink_count;
    wire [15:0]  sink_status;
    wire [31:0]  sink_time;
    wire [10:0]  sink_largest;

    datagram_sink sink (
        .clk             (clk_tx),
        .rst             (rst_tx),
        .allow           (sink_allow),
        .ready_percent   (sink_percent),
        .sequence_free   (sequence_free),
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

    // -----------------------------------------------------------------------
    // Source queue and scoreboard
    // -----------------------------------------------------------------------
    reg  [159:0] source   [0:8191];
    reg  [159:0] accepted [0:8191];
    integer      source_tail   = 0;
    integer      source_head   = 0;
    integer      accepted_tail = 0;
    integer      checked       = 0;
    integer      gap_percent   = 0;
    integer      counted_records   = 0;
    integer      counted_datagrams = 0;
    reg  [15:0]  level_peak = 16'd0;
    time         first_accept_time;
    reg          resync_pending = 1'b0;
    integer      survivor       = 0;
    integer      lost_total     = 0;
    reg          first_accept_seen = 1'b0;

    integer cluster_pushed = 0;

    task push_record;
        input [159:0] value;
        begin
            if (!value[159])
                cluster_pushed = cluster_pushed + 1;
            source[source_tail % 8192] = value;
            source_tail = source_tail + 1;
        end
    endtask

    // Records with bit 159 set go to the event port, and cluster records
    // alternate between the two solver ports, solver A first, the order in
    // which the filter gives out jobs. One record is offered at a time.
    reg     solver_turn     = 1'b0;
    integer delivered_total = 0;

    wire taken = (evt_valid && evt_ready) || (rec_a_valid && rec_a_ready)
                 || (rec_b_valid && rec_b_ready);

    always @(posedge clk_proc) begin
        if (rst_proc) begin
            evt_valid   <= 1'b0;
            rec_a_valid <= 1'b0;
            rec_b_valid <= 1'b0;
            solver_turn  = 1'b0;
        end else begin
            if (taken) begin
                if (evt_valid)
                    accepted[accepted_tail % 8192] = evt_data;
                else if (rec_a_valid)
                    accepted[accepted_tail % 8192] = rec_a_data;
                else
                    accepted[accepted_tail % 8192] = rec_b_data;
                accepted_tail = accepted_tail + 1;
                if (!evt_valid)
                    solver_turn = !solver_turn;
                if (!first_accept_seen)
                    first_accept_time = $time;
                first_accept_seen = 1'b1;
                evt_valid   <= 1'b0;
                rec_a_valid <= 1'b0;
                rec_b_valid <= 1'b0;
            end
            if ((!evt_valid && !rec_a_valid && !rec_b_valid) || taken) begin
                if (source_head != source_tail && ($random & 127) >= gap_percent) begin
                    if (source[source_head % 8192][159]) begin
                        evt_valid <= 1'b1;
                        evt_data  <= source[source_head % 8192];
                    end else if (!solver_turn) begin
                        rec_a_valid <= 1'b1;
                        rec_a_data  <= source[source_head % 8192];
                    end else begin
                        rec_b_valid <= 1'b1;
                        rec_b_data  <= source[source_head % 8192];
                    end
                    source_head = source_head + 1;
                end
            end
            counted_records   = counted_records + record_count;
            counted_datagrams = counted_datagrams + datagram_count;
            delivered_total   = delivered_total + delivered;
            if (buffer_level > level_peak)
                level_peak = buffer_level;
        end
    end

    always @(negedge clk_tx) begin
        if (sink_strobe) begin
            if (checked >= accepted_tail) begin
                $display("FAIL record %0d arrived but was never accepted", checked);
                $fatal(1);
            end
            if (sink_record !== accepted[checked % 8192] && resync_pending
                    && sink_record === accepted[survivor % 8192]) begin
                checked        = survivor;
                resync_pending = 1'b0;
                lost_total     = lost_total + 1;
            end
            if (sink_record !== accepted[checked % 8192]) begin
                $display("FAIL record %0d: got %h, expected %h", checked, sink_record,
                         accepted[checked % 8192]);
                $fatal(1);
            end
            checked = checked + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Functions and tasks
    // -----------------------------------------------------------------------
    function [159:0] random_record;
        input is_event;
        begin
            random_record = {$random, $random, $random, $random, $random};
            random_record[159] = is_event;
        end
    endfunction

    task wait_drained;
        input integer limit_us;
        integer waited;
        begin
            waited = 0;
            while ((checked != accepted_tail || source_head != source_tail || evt_valid
                    || rec_a_valid || rec_b_valid)
                    && waited < limit_us * 1000) begin
                #1000;
                waited = waited + 1;
            end
            if (checked != accepted_tail || (!sequence_free && accepted_tail != source_tail)) begin
                $display("FAIL drain: %0d of %0d records seen, %0d pushed", checked, accepted_tail,
                         source_tail);
                $fatal(1);
            end
        end
    endtask

    task reset_all;
        begin
            rst_proc = 1'b1;
            rst_tx   = 1'b1;
            #100000;
            source_head = 0;
            source_tail = 0;
            accepted_tail = 0;
            checked = 0;
            counted_records = 0;
            delivered_total = 0;
            cluster_pushed  = 0;
            counted_datagrams = 0;
            first_accept_seen = 1'b0;
            @(posedge clk_proc) rst_proc = 1'b0;
            @(posedge clk_tx)   rst_tx   = 1'b0;
            #50000;
        end
    endtask

    // A reset of one domain alone. Records accepted after the writer leaves
    // its flush must all arrive, the first of them right after the loss.
    task domain_reset;
        input proc_side;
        begin
            if (proc_side) begin
                @(posedge clk_proc) rst_proc = 1'b1;
                #(64'd300_000);
                @(posedge clk_proc) rst_proc = 1'b0;
            end else begin
                @(posedge clk_tx) rst_tx = 1'b1;
                #(64'd300_000);
                @(posedge clk_tx) rst_tx = 1'b0;
            end
            resync_pending = 1'b1;
            wait (dut.writer_flush);
            wait (!dut.writer_flush);
            @(negedge clk_proc);
            survivor = accepted_tail;
        end
    endtask

    // -----------------------------------------------------------------------
    // Tests
    // -----------------------------------------------------------------------
    integer  count;
    integer  datagrams_before;
    time     valid_rise;
    integer  waited_cycles;

    initial begin
        reset_all;
        if (^{evt_ready, rec_a_ready, rec_b_ready, dgram_valid, dgram_last, dgram_length,
              buffer_level, delivered, datagram_count, record_count} === 1'bx) begin
            $display("FAIL unknown control output after reset");
            $fatal(1);
        end

        // Full datagrams, sizes and order
        for (count = 0; count < 72*5 + 7; count = count + 1)
            push_record(random_record(($random & 7) == 0));
        wait_drained(200);
        if (sink_total != 6 || sink_largest != 11'd1456) begin
            $display("FAIL sizes: %0d datagrams, largest %0d bytes", sink_total, sink_largest);
            $fatal(1);
        end
        if (counted_records != 72*5 + 7 || counted_datagrams != 6
                || delivered_total != cluster_pushed) begin
            $display("FAIL counts: %0d records, %0d datagrams, %0d of %0d cluster records delivered",
                     counted_records, counted_datagrams, delivered_total, cluster_pushed);
            $fatal(1);
        end
        $display("PASS full datagrams: 6 sent, largest 1456 bytes, frame 1502");

        // Flush time from the first record
        reset_all;
        status_busy      = 1'b1;
        status_reference = 1'b0;
        mode             = 1'b1;
        push_record(random_record(1'b0));
        wait (first_accept_seen);
        #(500 * 8000);
        push_record(random_record(1'b0));
        #(500 * 8000);
        push_record(random_record(1'b1));
        wait (dgram_valid);
        valid_rise    = $time;
        waited_cycles = (valid_rise - first_accept_time) / (2 * TX_HALF);
        wait_drained(50);
        if (waited_cycles < 1250 || waited_cycles > 1270 || sink_count != 3) begin
            $display("FAIL flush: datagram after %0d clk_tx cycles with %0d records",
                     waited_cycles, sink_count);
            $fatal(1);
        end
        if (sink_status != 16'h0005 || sink_time != 32'h1234_5678) begin
            $display("FAIL header: status %h, time %h", sink_status, sink_time);
            $fatal(1);
        end
        $display("PASS flush: datagram of 3 records after %0d clk_tx cycles", waited_cycles);

        // Short flush time
        flush_time = 16'd100;
        datagrams_before = sink_total;
        push_record(random_record(1'b0));
        wait_drained(50);
        if (sink_total != datagrams_before + 1 || sink_count != 1) begin
            $display("FAIL short flush: %0d datagrams", sink_total - datagrams_before);
            $fatal(1);
        end
        status_reference = 1'b1;
        status_busy      = 1'b0;
        mode             = 1'b0;
        push_record(random_record(1'b0));
        wait_drained(50);
        if (sink_status != 16'h0002) begin
            $display("FAIL header: status %h with the reference flag alone", sink_status);
            $fatal(1);
        end
        $display("PASS short flush, header status bits");
        flush_time = 16'd1250;

        // MAC blocked, buffer fills and the input stalls
        reset_all;
        sink_allow = 1'b0;
        for (count = 0; count < 2000; count = count + 1)
            push_record(random_record(1'b0));
        #(400 * 1000000);
        if (level_peak < 16'd32000 || source_head == source_tail) begin
            $display("FAIL blocked: level peak %0d, source head %0d of %0d",
                     level_peak, source_head, source_tail);
            $fatal(1);
        end
        sink_allow = 1'b1;
        wait_drained(2000);
        $display("PASS blocked MAC: level peak %0d bytes, no record lost", level_peak);

        // Slow MAC with random input gaps
        reset_all;
        sink_percent = 8'd40;
        gap_percent  = 60;
        for (count = 0; count < 1500; count = count + 1)
            push_record(random_record(($random & 3) == 0));
        wait_drained(3000);
        $display("PASS slow MAC: %0d records in %0d datagrams", checked, sink_total);

        // Reset of clk_proc alone inside a datagram, then clk_tx alone
        reset_all;
        sequence_free = 1'b1;
        sink_percent  = 8'd128;
        gap_percent   = 0;
        for (count = 0; count < 400; count = count + 1)
            push_record(random_record(($random & 3) == 0));
        wait (sink_total == 2 && dgram_valid);
        #(64'd200_000);
        domain_reset(1'b1);
        for (count = 0; count < 200; count = count + 1)
            push_record(random_record(($random & 3) == 0));
        wait_drained(400);
        if (lost_total != 1 || sink_total < 5) begin
            $display("FAIL clk_proc reset: %0d resyncs, %0d datagrams", lost_total, sink_total);
            $fatal(1);
        end
        $display("PASS clk_proc reset inside a datagram: datagram finished, later records intact");

        for (count = 0; count < 400; count = count + 1)
            push_record(random_record(($random & 3) == 0));
        wait (dgram_valid);
        #(64'd300_000);
        domain_reset(1'b0);
        for (count = 0; count < 200; count = count + 1)
            push_record(random_record(($random & 3) == 0));
        wait_drained(400);
        if (lost_total != 2) begin
            $display("FAIL clk_tx reset: %0d resyncs", lost_total);
            $fatal(1);
        end
        $display("PASS clk_tx reset inside a datagram: buffer flushed, later records intact");

        $display("PASS tb_event_builder");
        $finish;
    end

    initial begin
        #(64'd40_000_000_000);
        $display("FAIL time-out");
        $fatal(1);
    end

endmodule
