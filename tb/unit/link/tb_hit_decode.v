// ===========================================================================
// tb_hit_decode.v
// Hit decoder from character entries to the hit stream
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
    reg [3:0]  phase_sum = 4'd0;

    always @(posedge clk_proc) begin
        if (phase_sum + 4'd4 >= 4'd9) begin
            phase_sum <= phase_sum + 4'd4 - 4'd9;
            now_tick  <= now_tick + 32'd1;
        end else begin
            phase_sum <= phase_sum + 4'd4;
        end
    end

    // ---------------------------------------------------------------------
    // Character queue, one entry every five clk_link cycles
    // ---------------------------------------------------------------------
    reg [`CHAR_W-1:0] queue [0:65535];
    integer           queued  = 0;
    integer           written = 0;
    reg [2:0]         spacing = 3'd0;
    reg               char_write;
    reg [`CHAR_W-1:0] char_write_data;

    always @(posedge clk_link) begin
        char_write <= 1'b0;
        spacing    <= spacing == 3'd4 ? 3'd0 : spacing + 3'd1;
        if (!rst_link && spacing == 3'd0 && written < queued) begin
            char_write      <= 1'b1;
            char_write_data <= queue[written];
            written         =  written + 1;
        end
    end

    // ---------------------------------------------------------------------
    // Decoder behind the crossing FIFO
    // ---------------------------------------------------------------------
    wire               char_read;
    wire               char_empty;
    wire [`CHAR_W-1:0] char_read_data;
    reg                hit_ready = 1'b1;
    wire               hit_valid;
    wire [`HIT_W-1:0]  hit_data;
    wire               code_error;
    wire               frame_error;
    wire               crc_error;
    wire               loss;
    wire               relock;
    wire               hit;
    wire               word_dropped;
    wire               overflow;
    wire               loss_open;
    wire               loss_close;
    wire               relock_done;
    wire [15:0]        chip_dropped;

    mfx_async_fifo #(
        .WIDTH      (`CHAR_W),
        .DEPTH_LOG2 (4)
    ) u_crossing (
        .wr_clk   (clk_link),
        .wr_rst   (rst_link),
        .wr_en    (char_write),
        .wr_data  (char_write_data),
        .wr_full  (),
        .wr_level (),
        .rd_clk   (clk_proc),
        .rd_rst   (rst_proc),
        .rd_en    (char_read),
        .rd_data  (char_read_data),
        .rd_empty (char_empty)
    );

    hit_decode dut (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .char_data    (char_read_data),
        .char_empty   (char_empty),
        .char_read    (char_read),
        .now_tick     (now_tick),
        .now_valid    (now_valid),
        .hit_valid    (hit_valid),
        .hit_ready    (hit_ready),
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
    // Pulse counts
    // ---------------------------------------------------------------------
    integer failures   = 0;
    integer n_code     = 0;
    integer n_frame    = 0;
    integer n_crc      = 0;
    integer n_loss     = 0;
    integer n_relock   = 0;
    integer n_hit      = 0;
    integer n_dropped  = 0;
    integer n_overflow = 0;
    integer n_open     = 0;
    integer n_close    = 0;
    integer n_done     = 0;
    reg [15:0] last_dropped = 16'd0;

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
        if (relock_done)
            last_dropped <= chip_dropped;
    end

    // ---------------------------------------------------------------------
    // Scoreboard of expected hits
    // ---------------------------------------------------------------------
    reg [`HIT_W-1:0] expected      [0:4095];
    reg              expected_lose [0:4095];
    integer          expect_count = 0;
    integer          checked      = 0;
    integer          matched      = 0;
    reg              found;
    reg              lossy        = 1'b0;

    always @(posedge clk_proc) begin
        if (hit_valid && hit_ready) begin
            found = 1'b0;
            while (!found && checked < expect_count) begin
                if (expected[checked] === hit_data) begin
                    found   = 1'b1;
                    matched = matched + 1;
                end else if (!expected_lose[checked]) begin
                    failures = failures + 1;
                    $display("%t FAIL expected %h, got %h", $time, expected[checked], hit_data);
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
    // Stimulus helpers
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
        input       mark;
        input       k;
        input       error;
        input [7:0] value;
        begin
            queue[queued] = {mark, k, error, value};
            queued = queued + 1;
        end
    endtask

    task put_word;
        input [63:0] word;
        input integer bad_char;
        input integer length;
        integer index;
        begin
            for (index = 0; index < length; index = index + 1)
                put(index == 0, 1'b0, index == bad_char, word[(7 - index)*8 +: 8]);
        end
    endtask

    task put_idle;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                put(1'b0, 1'b1, 1'b0, 8'hBC);
        end
    endtask

    task put_event;
        input [7:0] code;
        begin
            put(1'b0, 1'b1, 1'b1, code);
        end
    endtask

    // A hit of the given age in ticks against the time now
    task put_hit;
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
            put_word(word, -1, 8);
            if (deliver) begin
                expected[expect_count]      = {col, row, arrival, fine, tot};
                expected_lose[expect_count] = lossy;
                expect_count = expect_count + 1;
            end
        end
    endtask

    task put_status;
        input [15:0] dropped;
        reg   [63:0] word;
        begin
            word = {2'b10, 3'd6, 1'b1, dropped, now_tick[15:0], 18'd0, 8'd0};
            word[7:0] = crc8_word(word);
            put_word(word, -1, 8);
        end
    endtask

    task drain;
        begin
            while (written < queued)
                @(posedge clk_link);
            repeat (20) @(posedge clk_proc);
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

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------
    integer index;
    integer matched_start;
    reg [63:0] word;

    initial begin
        #50000;
        @(posedge clk_proc) rst_proc = 1'b0;
        @(posedge clk_link) rst_link = 1'b0;

        // Ages across a 16-bit wrap of the time
        set_time(32'h0001_FF80);
        put_idle(4);
        for (index = 0; index < 120; index = index + 1)
            put_hit(index == 5 ? 16'd0 : index == 6 ? 16'd65400 : index == 7 ? 16'd1 : $random % 3000 + 3000, 1'b1);
        put_idle(4);
        drain;
        check(matched == 120 && n_hit == 120, "hits across a 16-bit wrap");

        // Ages across the 32-bit wrap
        set_time(32'hFFFF_FF90);
        matched_start = matched;
        for (index = 0; index < 120; index = index + 1)
            put_hit(index == 3 ? 16'd65400 : $random & 16'h01FF, 1'b1);
        drain;
        check(matched == matched_start + 120, "hits across the 32-bit wrap");
        check(n_code == 0 && n_crc == 0 && n_dropped == 0, "errors on clean words");

        // Bad CRC, kinds 00 and 11, and a code error each drop one word
        put_hit(16'd10, 1'b1);
        word = {2'b01, 54'h12345, 8'd0};
        word[7:0] = crc8_word(word) ^ 8'h80;
        put_word(word, -1, 8);
        word = {2'b00, 54'h2345, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(word, -1, 8);
        word = {2'b11, 54'h3456, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(word, -1, 8);
        word = {2'b01, 54'h4567, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(word, 3, 8);
        put_hit(16'd10, 1'b1);
        drain;
        check(n_crc == 3 && n_code == 1 && n_dropped == 4, "CRC, kind and code errors not counted");
        check(n_hit == 242, "good hits around bad words lost");

        // A K inside a word aborts it, unmarked characters are skipped
        word = {2'b01, 54'h5678, 8'd0};
        word[7:0] = crc8_word(word);
        put_word(word, -1, 4);
        put_idle(1);
        put(1'b0, 1'b0, 1'b0, 8'h55);
        put(1'b0, 1'b0, 1'b0, 8'hAA);
        put_hit(16'd20, 1'b1);
        drain;
        check(n_hit == 243 && n_dropped == 4, "aborted word or stray characters decoded");

        // A marked character restarts assembly of a cut word
        put_word(word, -1, 5);
        put_hit(16'd20, 1'b1);
        drain;
        check(n_hit == 244 && n_dropped == 4, "marked character did not restart the word");

        // Loss, relock and the status word that ends the burst
        put_event(`EVENT_LOSS_FRAME);
        put_event(`EVENT_LOSS_ERRORS);
        put_idle(16);
        put_event(`EVENT_RELOCK);
        put_idle(40);
        put_status(16'd1234);
        put_hit(16'd5, 1'b1);
        drain;
        check(n_loss == 2 && n_frame == 1 && n_open == 1, "loss events not counted");
        check(n_relock == 1 && n_done == 1 && n_close == 1, "relock or status word not counted");
        check(last_dropped == 16'd1234, "dropped count of the status word");
        check(n_hit == 245, "status word delivered as a hit");

        // A status word with no loss open closes nothing
        put_status(16'd7);
        drain;
        check(n_done == 2 && n_close == 1 && last_dropped == 16'd7, "second status word");

        // No time: words are not started
        now_valid = 1'b0;
        put_hit(16'd5, 1'b0);
        drain;
        now_valid = 1'b1;
        put_hit(16'd5, 1'b1);
        drain;
        check(n_hit == 246, "word started without a valid time");

        // Full queue with the consumer stopped drops and counts
        hit_ready = 1'b0;
        for (index = 0; index < 20; index = index + 1)
            put_hit(16'd30, index < 16);
        drain;
        check(n_overflow == 4 && n_dropped == 8, "overflow not counted");
        hit_ready = 1'b1;
        repeat (20) @(posedge clk_proc);
        check(n_hit == 262 && checked == expect_count, "queued hits not delivered in order");

        // Reset of clk_proc alone in mid-word, traffic going on
        for (index = 0; index < 60; index = index + 1)
            put_hit(16'd40, 1'b1);
        while (written < queued - 200)
            @(posedge clk_link);
        lossy = 1'b1;
        for (index = checked; index < expect_count; index = index + 1)
            expected_lose[index] = 1'b1;
        @(posedge clk_proc);
        #2000 rst_proc = 1'b1;
        repeat (7) @(posedge clk_proc);
        rst_proc = 1'b0;
        matched_start = matched;
        for (index = 0; index < 10; index = index + 1)
            put_hit(16'd40, 1'b1);
        lossy = 1'b0;
        for (index = 0; index < 30; index = index + 1)
            put_hit(16'd40, 1'b1);
        drain;
        check(matched >= matched_start + 30, "hits did not resume after the clk_proc reset");

        // Reset of clk_link alone flushes the crossing
        lossy = 1'b1;
        for (index = 0; index < 10; index = index + 1)
            put_hit(16'd40, 1'b1);
        while (written < queued - 30)
            @(posedge clk_link);
        @(posedge clk_link);
        #1000 rst_link = 1'b1;
        repeat (20) @(posedge clk_link);
        rst_link = 1'b0;
        lossy = 1'b0;
        matched_start = matched;
        for (index = 0; index < 30; index = index + 1)
            put_hit(16'd40, 1'b1);
        drain;
        check(matched >= matched_start + 30, "hits did not resume after the clk_link reset");

        check(checked == expect_count, "hits left undelivered");
        $display("matched %0d, code %0d, crc %0d, dropped %0d, overflow %0d", matched, n_code, n_crc, n_dropped, n_overflow);
        if (failures != 0) begin
            $display("tb_hit_decode: %0d failures", failures);
            $fatal(1, "tb_hit_decode failed");
        end
        $display("tb_hit_decode: PASS");
        $finish;
    end

    initial begin
        #(64'd500000000);
        $display("tb_hit_decode: time-out");
        $fatal(1, "tb_hit_decode time-out");
    end

endmodule
