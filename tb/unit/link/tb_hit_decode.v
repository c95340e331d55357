// ===========================================================================
// tb_hit_decode.v
// Shared hit decoder from two pairs' character entries
// ===========================================================================

`timescale 1ps/1ps

`include "mfx_defs.vh"
`include "link/link_defs.vh"

module tb_hit_decode;

    `include "link_tb_code.vh"

    // ---------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------
    reg clk_link = 1'b0;
    reg clk_proc = 1'b0;
    reg rst_link = 1'b1;
    reg rst_proc = 1'b1;

    always #3125 clk_link = ~clk_link;
    always #5559 clk_proc = ~clk_proc;

    // ---------------------------------------------------------------------
    // Time in clk_proc, 4/9 tick per cycle
    // ---------------------------------------------------------------------
    reg [31:0] now_tick  = 32'd0;
    reg        now_valid = 1'b1;
    reg        now_held  = 1'b0;
    reg [3:0]  phase_sum = 4'd0;

    always @(posedge clk_proc) begin
        if (now_held) begin
            phase_sum <= phase_sum;
        end else if (phase_sum + 4'd4 >= 4'd9) begin
            phase_sum <= phase_sum + 4'd4 - 4'd9;
            now_tick  <= now_tick + 32'd1;
        end else begin
            phase_sum <= phase_sum + 4'd4;
        end
    end

    // ---------------------------------------------------------------------
    // Character queues, one entry every five clk_link cycles per pair
    // ---------------------------------------------------------------------
    // An entry with bit 11 set is a gap of that many character slots.
    reg [11:0]        queue [0:131071];
    integer           queued  [0:1];
    integer           written [0:1];
    integer           gap     [0:1];
    reg [2:0]         spacing [0:1];
    reg [1:0]         char_write;
    reg [2*`CHAR_W-1:0] char_write_data;
    integer           pair_index;

    initial begin
        queued[0]  = 0;
        queued[1]  = 0;
        written[0] = 0;
        written[1] = 0;
        gap[0]     = 0;
        gap[1]     = 0;
        spacing[0] = 3'd0;
        spacing[1] = 3'd2;
        char_write = 2'b00;
        char_write_data = {2*`CHAR_W{1'b0}};
    end

    always @(posedge clk_link) begin
        for (pair_index = 0; pair_index < 2; pair_index = pair_index + 1) begin
            char_write[pair_index] <= 1'b0;
            spacing[pair_index]    <= spacing[pair_index] == 3'd4 ? 3'd0 : spacing[pair_index] + 3'd1;
            if (!rst_link && spacing[pair_index] == 3'd0) begin
                if (gap[pair_index] > 0) begin
                    gap[pair_index] = gap[pair_index] - 1;
                end else if (written[pair_index] < queued[pair_index]) begin
                    if (queue[65536*pair_index + written[pair_index]][11]) begin
                        gap[pair_index] = queue[65536*pair_index + written[pair_index]][10:0] - 1;
                    end else begin
                        char_write[pair_index] <= 1'b1;
                        char_write_data[`CHAR_W*pair_index +: `CHAR_W] <= queue[65536*pair_index + written[pair_index]][10:0];
                    end
                    written[pair_index] = written[pair_index] + 1;
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Crossings and decoder
    // ---------------------------------------------------------------------
    wire [1:0]           char_read;
    wire [1:0]           char_empty;
    wire [2*`CHAR_W-1:0] char_read_data;
    reg  [1:0]           hit_ready = 2'b11;
    reg  [1:0]           loss_owed = 2'b00;
    wire [1:0]           hit_valid;
    wire [`HIT_W-1:0]    hit_data;
    wire [1:0]           code_error;
    wire [1:0]           frame_error;
    wire [1:0]           crc_error;
    wire [1:0]           loss;
    wire [1:0]           relock;
    wire [1:0]           hit;
    wire [1:0]           word_dropped;
    wire [1:0]           overflow;
    wire [1:0]           loss_open;
    wire [1:0]           loss_close;
    wire [1:0]           relock_done;
    wire [15:0]          chip_dropped;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_crossing
            mfx_async_fifo #(
                .WIDTH      (`CHAR_W),
                .DEPTH_LOG2 (4)
            ) u_crossing (
                .wr_clk   (clk_link),
                .wr_rst   (rst_link),
                .wr_en    (char_write[lane]),
                .wr_data  (char_write_data[`CHAR_W*lane +: `CHAR_W]),
                .wr_full  (),
                .wr_level (),
                .rd_clk   (clk_proc),
                .rd_rst   (rst_proc),
                .rd_en    (char_read[lane]),
                .rd_data  (char_read_data[`CHAR_W*lane +: `CHAR_W]),
                .rd_empty (char_empty[lane])
            );
        end
    endgenerate

    // ---------------------------------------------------------------------
    // Consumer like the ordering buffer: a held hit is taken within three
    // cycles when the delay is on
    // ---------------------------------------------------------------------
    reg        slow_consumer = 1'b0;
    reg [1:0]  consumer_ready;
    reg [1:0]  consumer_wait;
    integer    seed = 11;

    always @(posedge clk_proc) begin
        if (!slow_consumer || !(|hit_valid)) begin
            consumer_wait <= $random(seed) & 2'b11;
        end else if (consumer_wait != 2'd0) begin
            consumer_wait <= consumer_wait - 2'd1;
        end
    end

    always @(*) begin
        consumer_ready = slow_consumer ? {2{consumer_wait == 2'd0}} : 2'b11;
    end

    hit_decode dut (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .char_data    (char_read_data),
        .char_empty   (char_empty),
        .char_read    (char_read),
        .now_tick     (now_tick),
        .now_valid    (now_valid),
        .loss_owed    (loss_owed),
        .hit_valid    (hit_valid),
        .hit_ready    (hit_ready & consumer_ready),
        .hit_data     (hit_data),
        .code_error   (code_error),
        .frame_error  (frame_error),
        .crc_error    (crc_error),
        .loss         (loss),
        .relock       (relock),
        .hit          (hit),
        .word_dropped (word_dropped),
        .overflow     (overflow),
        .loss_open    (loss_open),
        .loss_close   (loss_close),
        .relock_done  (relock_done),
        .chip_dropped (chip_dropped)
    );

    // ---------------------------------------------------------------------
    // Pulse counts, per pair
    // ---------------------------------------------------------------------
    integer failures = 0;
    integer n_code     [0:1];
    integer n_frame    [0:1];
    integer n_crc      [0:1];
    integer n_loss     [0:1];
    integer n_relock   [0:1];
    integer n_hit      [0:1];
    integer n_dropped  [0:1];
    integer n_overflow [0:1];
    integer n_open     [0:1];
    integer n_close    [0:1];
    integer n_done     [0:1];
    reg [15:0] last_dropped = 16'd0;
    integer    count_pair;

    initial begin
        for (count_pair = 0; count_pair < 2; count_pair = count_pair + 1) begin
            n_code[count_pair]     = 0;
            n_frame[count_pair]    = 0;
            n_crc[count_pair]      = 0;
            n_loss[count_pair]     = 0;
            n_relock[count_pair]   = 0;
            n_hit[count_pair]      = 0;
            n_dropped[count_pair]  = 0;
            n_overflow[count_pair] = 0;
            n_open[count_pair]     = 0;
            n_close[count_pair]    = 0;
            n_done[count_pair]     = 0;
        end
    end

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
        end
        if (|relock_done)
            last_dropped <= chip_dropped;
        if (hit_valid == 2'b11) begin
            failures = failures + 1;
            $display("%t FAIL both pairs valid at once", $time);
        end
    end

    // ---------------------------------------------------------------------
    // Scoreboards of expected hits, per pair
    // ---------------------------------------------------------------------
    reg [`HIT_W-1:0] expected      [0:8191];
    reg              expected_lose [0:8191];
    integer          expect_count  [0:1];
    integer          checked       [0:1];
    integer          matched       [0:1];
    reg              found;
    reg              lossy = 1'b0;
    integer          score_pair;

    initial begin
        expect_count[0] = 0;
        expect_count[1] = 0;
        checked[0]      = 0;
        checked[1]      = 0;
        matched[0]      = 0;
        matched[1]      = 0;
    end

    always @(posedge clk_proc) begin
        for (score_pair = 0; score_pair < 2; score_pair = score_pair + 1) begin
            if (hit_valid[score_pair] && hit_ready[score_pair] && consumer_ready[score_pair]) begin
                found = 1'b0;
                while (!found && checked[score_pair] < expect_count[score_pair]) begin
                    if (expected[4096*score_pair + checked[score_pair]] === hit_data) begin
                        found = 1'b1;
                        matched[score_pair] = matched[score_pair] + 1;
                    end else if (!expected_lose[4096*score_pair + checked[score_pair]]) begin
                        failures = failures + 1;
                        $display("%t FAIL pair %0d expected %h, got %h", $time, score_pair,
                                 expected[4096*score_pair + checked[score_pair]], hit_data);
                    end
                    checked[score_pair] = checked[score_pair] + 1;
                end
                if (!found) begin
                    failures = failures + 1;
                    $display("%t FAIL pair %0d unexpected hit %h", $time, score_pair, hit_data);
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Stimulus tasks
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

    task put;
        input       pair;
        input       mark;
        input       k;
        input       error;
        input [7:0] value;
        begin
            queue[65536*pair + queued[pair]] = {1'b0, mark, k, error, value};
            queued[pair] = queued[pair] + 1;
        end
    endtask

    task put_gap;
        input         pair;
        input integer slots;
        begin
            queue[65536*pair + queued[pair]] = {1'b1, slots[10:0]};
            queued[pair] = queued[pair] + 1;
        end
    endtask

    task put_word;
        input        pair;
        input [63:0] word;
        input integer bad_char;
        input integer length;
        integer index;
        begin
            for (index = 0; index < length; index = index + 1)
                put(pair, index == 0, 1'b0, index == bad_char, word[(7 - index)*8 +: 8]);
        end
    endtask

    task put_idle;
        input         pair;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                put(pair, 1'b0, 1'b1, 1'b0, 8'hBC);
        end
    endtask

    task put_event;
        input       pair;
        input [7:0] code;
        begin
            put(pair, 1'b0, 1'b1, 1'b1, code);
        end
    endtask

    // A hit of the given age in ticks against the time when it is queued
    task put_hit;
        input        pair;
        input [15:0] age;
        input        deliver;
        reg   [7:0]  col;
        reg   [7:0]  row;
        reg   [11:0] tot;
        reg   [3:0]  fine;
        reg   [31:0] arrival;
        reg   [63:0] word;
        begin
            col     = $random;
            row     = $random;
            tot     = $random;
            fine    = $random;
            arrival = now_tick - {16'd0, age};
            word    = {2'b01, col, row, arrival[15:0], fine, tot, 6'd0, 8'd0};
            word[7:0] = crc8_word(word);
            put_word(pair, word, -1, 8);
            if (deliver) begin
                expected[4096*pair + expect_count[pair]]      = {col, row, arrival, fine, tot};
                expected_lose[4096*pair + expect_count[pair]] = lossy;
                expect_count[pair] = expect_count[pair] + 1;
            end
        end
    endtask

    task put_status;
        input        pair;
        input [15:0] dropped;
        reg   [63:0] word;
        begin
            word = {2'b10, 3'd6, pair, dropped, now_tick[15:0], 18'd0, 8'd0};
            word[7:0] = crc8_word(word);
            put_word(pair, word, -1, 8);
        end
    endtask

    task drain;
        begin
            while (written[0] < queued[0] || written[1] < queued[1] || gap[0] > 0 || gap[1] > 0)
                @(posedge clk_link);
            repeat (30) @(posedge clk_proc);
        end
    endtask

    task set_time;
        input [31:0] value;
        begin
            drain;
            @(posedge clk_proc) now_tick <= value;
            @(posedge clk_proc);
        end
    endtask

    task pulse_proc_reset;
        input integer settle;
        begin
            @(posedge clk_proc);
            #2000 rst_proc = 1'b1;
            repeat (7) @(posedge clk_proc);
            rst_proc = 1'b0;
            repeat (settle) @(posedge clk_proc);
        end
    endtask

    function integer hits_total;
        input dummy;
        begin
            hits_total = n_hit[0] + n_hit[1];
        end
    endfunction

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------
    integer index;
    integer matched_start;
    integer hits_before;
    integer dropped_before;
    integer opens_before;
    integer closes_before;
    reg [63:0] word;

    initial begin
        #50000;
        @(posedge clk_proc) rst_proc = 1'b0;
        @(posedge clk_link) rst_link = 1'b0;

        // Ages across a 16-bit wrap of the time, both pairs at once
        set_time(32'h0001_FF80);
        put_idle(0, 4);
        put_idle(1, 7);
        for (index = 0; index < 120; index = index + 1) begin
            put_hit(0, index == 5 ? 16'd0 : index == 6 ? 16'd65400 : index == 7 ? 16'd1 : $random % 3000 + 3000, 1'b1);
            put_hit(1, index == 9 ? 16'd0 : index == 10 ? 16'd65400 : $random % 3000 + 3000, 1'b1);
        end
        put_idle(0, 4);
        put_idle(1, 4);
        drain;
        check(matched[0] == 120 && matched[1] == 120 && n_hit[0] == 120 && n_hit[1] == 120,
              "hits across a 16-bit wrap");

        // Ages 0, 1 and 65,535 with the time held, so the age is exact when
        // the word is decoded
        set_time(32'h0003_0000);
        now_held = 1'b1;
        put_hit(0, 16'd0, 1'b1);
        put_hit(1, 16'd1, 1'b1);
        put_hit(0, 16'd65535, 1'b1);
        put_hit(1, 16'd0, 1'b1);
        put_hit(0, 16'd1, 1'b1);
        put_hit(1, 16'd65535, 1'b1);
        drain;
        now_held = 1'b0;
        check(matched[0] == 123 && matched[1] == 123, "hits of age 0, 1 and 65,535");

        // Ages across the 32-bit wrap
        set_time(32'hFFFF_FF90);
        matched_start = matched[0] + matched[1];
        for (index = 0; index < 120; index = index + 1) begin
            put_hit(index % 2, index == 3 ? 16'd65400 : $random & 16'h01FF, 1'b1);
            put_hit(1 - index % 2, $random & 16'h00FF, 1'b1);
        end
        drain;
        check(matched[0] + matched[1] == matched_start + 240, "hits across the 32-bit wrap");
        check(n_code[0] + n_code[1] == 0 && n_crc[0] + n_crc[1] == 0 && n_dropped[0] + n_dropped[1] == 0,
              "errors on clean words");

        // Bad CRC, kinds 00 and 11, and a code error each drop one word of
        // pair 0, while pair 1 runs clean
        for (index = 0; index < 6; index = index + 1)
            put_hit(1, 16'd12, 1'b1);
        put_hit(0, 16'd10, 1'b1);
        word = {2'b01, 54'h12345, 8'd0};
        word[7:0] = crc8_word(word) ^ 8'h80;
        put_word(0, word, -1, 8);
        word = {2'b00, 54'h2345, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(0, word, -1, 8);
        word = {2'b11, 54'h3456, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(0, word, -1, 8);
        word = {2'b01, 54'h4567, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(0, word, 3, 8);
        put_hit(0, 16'd10, 1'b1);
        drain;
        check(n_crc[0] == 3 && n_code[0] == 1 && n_dropped[0] == 4, "CRC, kind and code errors not counted");
        check(n_crc[1] == 0 && n_code[1] == 0 && n_dropped[1] == 0, "errors counted on the clean pair");
        check(n_hit[0] == 245 && n_hit[1] == 249, "good hits around bad words lost");

        // A K inside a word aborts it, unmarked characters are skipped
        word = {2'b01, 54'h5678, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(1, word, -1, 4);
        put_idle(1, 1);
        put(1, 1'b0, 1'b0, 1'b0, 8'h55);
        put(1, 1'b0, 1'b0, 1'b0, 8'hAA);
        put_hit(1, 16'd20, 1'b1);
        drain;
        check(n_hit[1] == 250 && n_dropped[1] == 0, "aborted word or stray characters decoded");

        // A marked character restarts assembly of a cut word
        put_word(0, word, -1, 5);
        put_hit(0, 16'd20, 1'b1);
        drain;
        check(n_hit[0] == 246 && n_dropped[0] == 4, "marked character did not restart the word");

        // Loss, relock and the status word that ends the burst, on pair 1
        put_event(1, `EVENT_LOSS_FRAME);
        put_event(1, `EVENT_LOSS_ERRORS);
        put_idle(1, 16);
        put_event(1, `EVENT_RELOCK);
        put_idle(1, 40);
        put_status(1, 16'd1234);
        put_hit(1, 16'd5, 1'b1);
        for (index = 0; index < 10; index = index + 1)
            put_hit(0, 16'd5, 1'b1);
        drain;
        check(n_loss[1] == 2 && n_frame[1] == 1 && n_open[1] == 1, "loss events not counted");
        check(n_relock[1] == 1 && n_done[1] == 1 && n_close[1] == 1, "relock or status word not counted");
        check(n_loss[0] == 0 && n_open[0] == 0 && n_done[0] == 0, "pair 1 events seen on pair 0");
        check(last_dropped == 16'd1234, "dropped count of the status word");
        check(n_hit[1] == 251 && n_hit[0] == 256, "status word delivered as a hit");

        // A status word with no loss open closes nothing
        put_status(0, 16'd7);
        drain;
        check(n_done[0] == 1 && n_close[0] == 0 && last_dropped == 16'd7, "second status word");

        // No time: words are not started
        now_valid = 1'b0;
        put_hit(0, 16'd5, 1'b0);
        put_hit(1, 16'd5, 1'b0);
        drain;
        now_valid = 1'b1;
        put_hit(0, 16'd5, 1'b1);
        drain;
        check(n_hit[0] == 257 && n_hit[1] == 251, "word started without a valid time");

        // With the consumer stopped the one held hit waits and every later
        // hit is dropped and counted
        hit_ready = 2'b00;
        for (index = 0; index < 20; index = index + 1)
            put_hit(0, 16'd30, index < 1);
        drain;
        check(n_overflow[0] == 19 && n_dropped[0] == 23, "overflow not counted");
        hit_ready = 2'b11;
        repeat (20) @(posedge clk_proc);
        check(n_hit[0] == 258 && checked[0] == expect_count[0], "held hit not delivered in order");

        // Both pairs at peak into a consumer that takes a hit within three
        // cycles: nothing is lost
        slow_consumer  = 1'b1;
        hits_before    = hits_total(0);
        dropped_before = n_dropped[0] + n_dropped[1];
        for (index = 0; index < 300; index = index + 1) begin
            put_hit(0, 16'd40, 1'b1);
            put_hit(1, 16'd40, 1'b1);
        end
        drain;
        check(hits_total(0) == hits_before + 600 && n_dropped[0] + n_dropped[1] == dropped_before,
              "hits lost with both pairs at peak");
        check(checked[0] == expect_count[0] && checked[1] == expect_count[1], "peak hits left undelivered");
        slow_consumer = 1'b0;

        // Commas and a status word of one pair get through while the other
        // pair is at peak
        hits_before    = n_done[1];
        dropped_before = n_dropped[0] + n_dropped[1];
        for (index = 0; index < 200; index = index + 1)
            put_hit(0, 16'd40, 1'b1);
        put_idle(1, 1500);
        put_status(1, 16'd4321);
        drain;
        check(n_done[1] == hits_before + 1 && last_dropped == 16'd4321, "status word behind commas lost");
        check(n_dropped[0] + n_dropped[1] == dropped_before && checked[0] == expect_count[0],
              "hits lost beside a pair sending commas");

        // A pair that stops within a word is given up and does not hold
        // back the other pair
        hits_before = n_hit[1];
        word = {2'b01, 54'h6789, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(0, word, -1, 4);
        put_gap(0, 60);
        for (index = 0; index < 20; index = index + 1)
            put_hit(1, 16'd40, 1'b1);
        put_hit(0, 16'd40, 1'b1);
        drain;
        check(n_hit[1] == hits_before + 20, "quiet pair held back the other pair");
        check(checked[0] == expect_count[0] && checked[1] == expect_count[1], "hits after the quiet word lost");

        // Reset of clk_proc alone in mid-word, traffic going on
        for (index = 0; index < 60; index = index + 1) begin
            put_hit(0, 16'd40, 1'b1);
            put_hit(1, 16'd40, 1'b1);
        end
        while (written[0] < queued[0] - 200)
            @(posedge clk_link);
        lossy = 1'b1;
        for (index = checked[0]; index < expect_count[0]; index = index + 1)
            expected_lose[index] = 1'b1;
        for (index = checked[1]; index < expect_count[1]; index = index + 1)
            expected_lose[4096 + index] = 1'b1;
        @(posedge clk_proc);
        #2000 rst_proc = 1'b1;
        repeat (7) @(posedge clk_proc);
        rst_proc = 1'b0;
        matched_start = matched[0] + matched[1];
        for (index = 0; index < 10; index = index + 1) begin
            put_hit(0, 16'd40, 1'b1);
            put_hit(1, 16'd40, 1'b1);
        end
        lossy = 1'b0;
        for (index = 0; index < 30; index = index + 1) begin
            put_hit(0, 16'd40, 1'b1);
            put_hit(1, 16'd40, 1'b1);
        end
        drain;
        check(matched[0] + matched[1] >= matched_start + 60, "hits did not resume after the clk_proc reset");

        // Reset of clk_link alone flushes both crossings
        lossy = 1'b1;
        for (index = 0; index < 10; index = index + 1) begin
            put_hit(0, 16'd40, 1'b1);
            put_hit(1, 16'd40, 1'b1);
        end
        while (written[0] < queued[0] - 30)
            @(posedge clk_link);
        @(posedge clk_link);
        #1000 rst_link = 1'b1;
        repeat (20) @(posedge clk_link);
        rst_link = 1'b0;
        lossy = 1'b0;
        matched_start = matched[0] + matched[1];
        for (index = 0; index < 30; index = index + 1) begin
            put_hit(0, 16'd40, 1'b1);
            put_hit(1, 16'd40, 1'b1);
        end
        drain;
        check(matched[0] + matched[1] >= matched_start + 60, "hits did not resume after the clk_link reset");

        // A loss still owed across a reset of clk_proc opens its interval
        // again once the time is back, and its status word closes it once
        opens_before = n_open[0];
        loss_owed    = 2'b01;
        put_event(0, `EVENT_LOSS_ERRORS);
        drain;
        check(n_open[0] == opens_before + 1, "loss event opened no interval");
        pulse_proc_reset(30);
        check(n_open[0] == opens_before + 2 && n_open[1] == 1, "owed loss not opened again after the reset");
        closes_before = n_close[0];
        put_idle(0, 4);
        put_status(0, 16'd3);
        drain;
        loss_owed = 2'b00;
        drain;
        check(n_close[0] == closes_before + 1, "owed interval not closed once by its status word");

        // The level alone opens nothing while the time runs. An interval it
        // opened closes when it falls soon after the reset, as for a status
        // word dropped for want of a time, and later only by its status
        // word, as after a reset of clk_link
        loss_owed = 2'b10;
        drain;
        check(n_open[1] == 1, "owed level opened an interval without a reset");
        pulse_proc_reset(10);
        check(n_open[1] == 2 && n_open[0] == opens_before + 2, "owed level did not open its own pair alone");
        loss_owed = 2'b00;
        drain;
        check(n_close[1] == 2, "interval opened by the level not closed when it fell after the reset");
        loss_owed = 2'b10;
        pulse_proc_reset(60);
        loss_owed = 2'b00;
        drain;
        check(n_open[1] == 3 && n_close[1] == 2, "interval opened by the level closed by a late fall");
        put_idle(1, 4);
        put_status(1, 16'd5);
        drain;
        check(n_close[1] == 3, "interval opened by the level not closed by its status word");
        pulse_proc_reset(30);
        check(n_open[0] == opens_before + 2 && n_open[1] == 3, "interval opened after a reset with nothing owed");

        check(checked[0] == expect_count[0] && checked[1] == expect_count[1], "hits left undelivered");
        $display("matched %0d + %0d, code %0d, crc %0d, dropped %0d, overflow %0d",
                 matched[0], matched[1], n_code[0] + n_code[1], n_crc[0] + n_crc[1],
                 n_dropped[0] + n_dropped[1], n_overflow[0] + n_overflow[1]);
        if (failures != 0) begin
            $display("tb_hit_decode: %0d failures", failures);
            $fatal(1, "tb_hit_decode failed");
        end
        $display("tb_hit_decode: PASS");
        $finish;
    end

    initial begin
        #(64'd900000000);
        $display("tb_hit_decode: time-out");
        $fatal(1, "tb_hit_decode time-out");
    end

endmodule
