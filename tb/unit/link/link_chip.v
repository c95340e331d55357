// ===========================================================================
// link_chip.v
// Pixel chip emulator for one pair and its command line
// ===========================================================================

`timescale 1ps/1ps

module link_chip #(
    parameter integer CHIP        = 5,
    parameter integer PAIR        = 1,
    parameter integer SKEW_PS     = 1300,
    parameter integer DRIFT_PS    = 200,
    parameter integer DRIFT_BITS  = 64,
    parameter integer JITTER_PS   = 150,
    parameter integer RESPONSE_PS = 1000000,
    parameter integer SEED        = 7
) (
    input  wire        clk40,
    input  wire        cmd,
    input  wire [47:0] image_tick,
    input  wire        check_time,

    input  wire        peak,
    input  wire [7:0]  hit_percent,
    input  wire        lossy,
    input  wire [2:0]  inject,
    input  wire        ignore_relock,
    input  wire signed [15:0] extra_skew_ps,

    output reg         line,
    output reg         synced,
    output reg         running,
    output reg         sync_error,
    output reg         inject_done,
    output reg         word_sent,
    output reg  [63:0] sent_word,
    output reg  [31:0] sent_tick,
    output reg         sent_may_lose,
    output reg         sent_corrupt,
    output reg         status_sent,
    output reg  [15:0] status_dropped,
    output reg         command_seen,
    output reg  [31:0] command_frame,
    output reg  [31:0] relock_count,
    output reg  [31:0] sync_count
);

    `include "link_tb_code.vh"

    localparam [2:0] INJECT_NONE     = 3'd0;
    localparam [2:0] INJECT_CRC      = 3'd1;
    localparam [2:0] INJECT_KIND     = 3'd2;
    localparam [2:0] INJECT_D_TO_K   = 3'd3;
    localparam [2:0] INJECT_TRUNCATE = 3'd4;
    localparam [2:0] INJECT_CODE     = 3'd5;
    localparam [2:0] INJECT_COMMA    = 3'd6;

    // D28.5 goes in byte 2, inside the ToT field, character 5 of the hit
    localparam integer DK_BYTE = 2;

    // ---------------------------------------------------------------------
    // Command receiver and time counter
    // ---------------------------------------------------------------------
    reg [15:0] counter;
    reg        receiving;
    reg [5:0]  received;
    reg [31:0] frame;
    reg        load_pending;
    reg [15:0] load_value;
    reg        relock_armed;
    time       relock_time;
    reg [15:0] relock_length;
    integer    ignore_left;

    initial begin
        counter      = 16'h5A5A;
        receiving    = 1'b0;
        received     = 6'd0;
        frame        = 32'd0;
        load_pending = 1'b0;
        load_value   = 16'd0;
        relock_armed = 1'b0;
        relock_time  = 0;
        relock_length = 16'd0;
        synced       = 1'b0;
        running      = 1'b0;
        sync_error   = 1'b0;
        command_seen = 1'b0;
        command_frame = 32'd0;
        relock_count = 0;
        sync_count   = 0;
        ignore_left  = 0;
    end

    always @(posedge ignore_relock)
        ignore_left = 1;

    always @(posedge clk40) begin
        if (load_pending) begin
            counter      = load_value;
            load_pending = 1'b0;
            synced       = 1'b1;
        end else begin
            counter = counter + 16'd1;
        end

        if (receiving) begin
            frame    = {frame[30:0], cmd};
            received = received + 6'd1;
            if (received == 6'd32) begin
                receiving = 1'b0;
                execute(frame);
            end
        end else if (cmd) begin
            receiving = 1'b1;
            frame     = 32'd1;
            received  = 6'd1;
        end
    end

    // The image's tick starts at this edge too, so both counts are read
    // 1 ps after it.
    always @(posedge clk40) begin
        #1;
        if (synced && check_time && counter !== image_tick[15:0]) begin
            sync_error = 1'b1;
            $display("%t chip: counter %h, image tick %h", $time, counter, image_tick[15:0]);
        end
    end

    task execute;
        input [31:0] value;
        begin
            command_frame = value;
            command_seen  = ~command_seen;
            case (value[30:28])
                3'd1: begin
                    load_pending = 1'b1;
                    load_value   = value[15:0];
                    sync_count   = sync_count + 1;
                end
                3'd2: begin
                    relock_count = relock_count + 1;
                    if (ignore_left > 0) begin
                        ignore_left = ignore_left - 1;
                    end else begin
                        relock_length = value[15:0];
                        relock_time   = $time + RESPONSE_PS;
                        relock_armed  = 1'b1;
                    end
                end
                3'd4: running = 1'b1;
                3'd5: running = 1'b0;
                default: ;
            endcase
        end
    endtask

    // ---------------------------------------------------------------------
    // Character source
    // ---------------------------------------------------------------------
    integer    seed;
    reg [63:0] word;
    integer    word_byte;
    integer    word_emitted;
    integer    word_chars;
    reg        word_is_hit;
    reg        word_corrupt;
    reg        word_dk;
    reg [31:0] word_tick;
    integer    burst_left;
    reg        status_pending;
    reg [15:0] dropped;
    reg        inject_taken;

    initial begin
        seed           = SEED;
        word           = 64'd0;
        word_byte      = 8;
        word_emitted   = 0;
        word_chars     = 8;
        word_is_hit    = 1'b0;
        word_corrupt   = 1'b0;
        word_dk        = 1'b0;
        word_tick      = 32'd0;
        burst_left     = 0;
        status_pending = 1'b0;
        dropped        = 16'd0;
        inject_taken   = 1'b0;
        inject_done    = 1'b0;
        word_sent      = 1'b0;
        sent_word      = 64'd0;
        sent_tick      = 32'd0;
        sent_may_lose  = 1'b0;
        sent_corrupt   = 1'b0;
        status_sent    = 1'b0;
        status_dropped = 16'd0;
    end

    always @(inject)
        if (inject == INJECT_NONE)
            inject_taken = 1'b0;

    task finish_inject;
        begin
            inject_taken = 1'b1;
            inject_done  = ~inject_done;
        end
    endtask

    task new_hit;
        reg [7:0]  col;
        reg [7:0]  row;
        reg [11:0] tot;
        reg [3:0]  fine;
        reg [15:0] disorder;
        reg [15:0] toa;
        reg [47:0] now;
        begin
            col       = $random(seed);
            row       = $random(seed);
            tot       = $random(seed);
            fine      = $random(seed);
            disorder  = $random(seed) & 16'h003F;
            toa       = counter - disorder;
            now       = image_tick;
            word_tick = now[31:0] - {16'd0, now[15:0] - counter} - {16'd0, disorder};
            word      = {2'b01, col, row, toa, fine, tot, 6'd0, 8'd0};
            word_corrupt = 1'b0;
            word_dk      = 1'b0;
            word_chars   = 8;

            if (!inject_taken && inject == INJECT_KIND) begin
                word[63:62]  = 2'b00;
                word_corrupt = 1'b1;
                finish_inject;
            end else if (!inject_taken && inject == INJECT_D_TO_K) begin
                word[DK_BYTE*8 +: 8] = 8'hBC;
                word_dk = 1'b1;
            end else if (!inject_taken && inject == INJECT_TRUNCATE) begin
                word_chars   = 5;
                word_corrupt = 1'b1;
                finish_inject;
            end

            word[7:0] = crc8_word(word);
            if (!inject_taken && inject == INJECT_CRC) begin
                word[7:0]    = word[7:0] ^ 8'h01;
                word_corrupt = 1'b1;
                finish_inject;
            end

            word_is_hit  = 1'b1;
            word_byte    = 7;
            word_emitted = 0;
        end
    endtask

    task new_status;
        begin
            word = {2'b10, CHIP[2:0], PAIR[0], dropped, counter, 18'd0, 8'd0};
            word[7:0]      = crc8_word(word);
            status_dropped = dropped;
            dropped        = 16'd0;
            word_is_hit    = 1'b0;
            word_corrupt   = 1'b0;
            word_dk        = 1'b0;
            word_chars     = 8;
            word_byte      = 7;
            word_emitted   = 0;
        end
    endtask

    // Next character, and whether it ends a word
    task next_character;
        output [7:0] value;
        output       k;
        output       dk_here;
        output       last;
        integer      roll;
        begin
            dk_here = 1'b0;
            last    = 1'b0;

            if (word_byte == 8 && burst_left == 0) begin
                roll = $random(seed) & 32'h7FFF;
                if (status_pending) begin
                    status_pending = 1'b0;
                    new_status;
                end else if (relock_armed && $time >= relock_time) begin
                    relock_armed = 1'b0;
                    burst_left   = relock_length;
                    if (running && peak)
                        dropped = dropped + relock_length / 8;
                end else if (running && (peak || roll % 100 < hit_percent)) begin
                    new_hit;
                end
            end

            if (word_byte < 8) begin
                value        = word[word_byte*8 +: 8];
                k            = 1'b0;
                dk_here      = word_dk && word_byte == DK_BYTE;
                word_emitted = word_emitted + 1;
                word_byte    = word_byte - 1;
                if (word_emitted == word_chars) begin
                    last      = 1'b1;
                    word_byte = 8;
                end
            end else if (burst_left > 0) begin
                value      = 8'hBC;
                k          = 1'b1;
                burst_left = burst_left - 1;
                if (burst_left == 0)
                    status_pending = 1'b1;
            end else begin
                value = 8'hBC;
                k     = 1'b1;
            end
        end
    endtask

    // ---------------------------------------------------------------------
    // Serializer: 3125 ps bits with skew, slow drift and edge jitter
    // ---------------------------------------------------------------------
    reg        disparity;
    time       ideal;
    time       edge_time;
    integer    wander;
    integer    wander_step;
    integer    offset;
    integer    magnitude;
    integer    drift_count;
    integer    bit_index;
    integer    code_errors_left;
    integer    code_error_gap;
    reg [10:0] encoded;
    reg [9:0]  code;
    reg [7:0]  value;
    reg        k_flag;
    reg        dk_here;
    reg        last;
    reg        last_is_hit;

    initial begin
        line             = 1'b0;
        disparity        = 1'b0;
        wander           = 0;
        wander_step      = 1;
        drift_count      = 0;
        code_errors_left = 0;
        code_error_gap   = 0;
        ideal            = 2000000 + SKEW_PS;
        #(ideal);
        forever begin
            next_character(value, k_flag, dk_here, last);
            last_is_hit = word_is_hit;
            encoded     = encode_8b10b(value, k_flag, disparity);
            code        = encoded[9:0];

            // One bit turns D28.5 into K28.5, at negative disparity only
            if (dk_here) begin
                if (!disparity) begin
                    code         = 10'b0011111010;
                    word_corrupt = 1'b1;
                    finish_inject;
                end
                word_dk = 1'b0;
            end

            // Four invalid characters twenty characters apart. Each pattern
            // leaves the running disparity where the intended character
            // would, so that every error is one bad character.
            if (!inject_taken && inject == INJECT_CODE && code_errors_left == 0 && running) begin
                code_errors_left = 4;
                code_error_gap   = 0;
            end
            if (code_errors_left > 0) begin
                if (code_error_gap == 0) begin
                    code             = encoded[10] ? 10'b1111111010 : 10'b0000000101;
                    code_errors_left = code_errors_left - 1;
                    code_error_gap   = 20;
                    if (!k_flag)
                        word_corrupt = 1'b1;
                    if (code_errors_left == 0)
                        finish_inject;
                end else begin
                    code_error_gap = code_error_gap - 1;
                end
            end

            // One idle comma made invalid, with a comma after it
            if (!inject_taken && inject == INJECT_COMMA && k_flag && word_byte == 8 && burst_left == 0 &&
                !status_pending && !(running && (peak || hit_percent != 8'd0))) begin
                code = encoded[10] ? 10'b1111111010 : 10'b0000000101;
                finish_inject;
            end

            disparity = encoded[10];

            for (bit_index = 9; bit_index >= 0; bit_index = bit_index - 1) begin
                drift_count = drift_count + 1;
                if (drift_count == DRIFT_BITS) begin
                    drift_count = 0;
                    wander      = wander + wander_step;
                    if (wander >= DRIFT_PS || wander <= -DRIFT_PS)
                        wander_step = -wander_step;
                end
                ideal     = ideal + 3125;
                offset    = wander + extra_skew_ps + $random(seed) % (JITTER_PS + 1);
                magnitude = offset < 0 ? -offset : offset;
                if (offset < 0)
                    edge_time = ideal - magnitude;
                else
                    edge_time = ideal + magnitude;
                #(edge_time - $time);
                line = code[bit_index];
            end

            // Scoreboard entry once the last character of a word is out
            if (last) begin
                if (last_is_hit) begin
                    sent_word     = word;
                    sent_tick     = word_tick;
                    sent_corrupt  = word_corrupt;
                    sent_may_lose = lossy;
                    word_sent     = ~word_sent;
                end else begin
                    status_sent = ~status_sent;
                end
            end
        end
    end

endmodule
