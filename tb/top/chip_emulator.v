// ===========================================================================
// chip_emulator.v
// Pixel chip emulator with two serial pairs
// ===========================================================================

`timescale 1ps / 1ps

module chip_emulator #(
    parameter      CHIP            = 0,
    parameter      MAX_SLOTS       = 131072,
    parameter      RESPONSE_TICKS  = 40,
    parameter real SKEW0_PS        = 400.0,
    parameter real SKEW1_PS        = 1400.0,
    parameter real JITTER_PS       = 40.0,
    parameter real DRIFT_PS        = 150.0,
    parameter real DRIFT_PERIOD_NS = 170000.0
) (
    input  wire        clk_in,
    input  wire        cmd_in,
    input  wire [1:0]  line_drop,
    input  wire [1:0]  error_request,
    input  wire [1:0]  line_invalid,
    input  wire        relock_ignore,
    input  wire        close_logs,
    input  wire        play_on_start,

    output wire [1:0]  link_out,
    output reg  [63:0] chip_tick,
    output reg         playing,
    output reg  [31:0] bursts,
    output reg  [31:0] hits_dropped,
    output reg  [31:0] errors_sent,
    output reg  [31:0] time_moves,
    output reg  [31:0] relocks_ignored,
    output reg  [1:0]  status_sent
);

    localparam [9:0] K28_5 = 10'h1BC;

    // =======================================================================
    // 8b/10b encoder
    // =======================================================================
    // The code is {abcdei, fghj} with bit a in bit 9, which goes out first.
    function [5:0] six_negative;
        input [4:0] x;
        begin
            case (x)
                5'd0:  six_negative = 6'b100111;
                5'd1:  six_negative = 6'b011101;
                5'd2:  six_negative = 6'b101101;
                5'd3:  six_negative = 6'b110001;
                5'd4:  six_negative = 6'b110101;
                5'd5:  six_negative = 6'b101001;
                5'd6:  six_negative = 6'b011001;
                5'd7:  six_negative = 6'b111000;
                5'd8:  six_negative = 6'b111001;
                5'd9:  six_negative = 6'b100101;
                5'd10: six_negative = 6'b010101;
                5'd11: six_negative = 6'b110100;
                5'd12: six_negative = 6'b001101;
                5'd13: six_negative = 6'b101100;
                5'd14: six_negative = 6'b011100;
                5'd15: six_negative = 6'b010111;
                5'd16: six_negative = 6'b011011;
                5'd17: six_negative = 6'b100011;
                5'd18: six_negative = 6'b010011;
                5'd19: six_negative = 6'b110010;
                5'd20: six_negative = 6'b001011;
                5'd21: six_negative = 6'b101010;
                5'd22: six_negative = 6'b011010;
                5'd23: six_negative = 6'b111010;
                5'd24: six_negative = 6'b110011;
                5'd25: six_negative = 6'b100110;
                5'd26: six_negative = 6'b010110;
                5'd27: six_negative = 6'b110110;
                5'd28: six_negative = 6'b001110;
                5'd29: six_negative = 6'b101110;
                5'd30: six_negative = 6'b011110;
                default: six_negative = 6'b101011;
            endcase
        end
    endfunction

    function [3:0] four_negative;
        input [2:0] y;
        begin
            case (y)
                3'd0:    four_negative = 4'b1011;
                3'd1:    four_negative = 4'b1001;
                3'd2:    four_negative = 4'b0101;
                3'd3:    four_negative = 4'b1100;
                3'd4:    four_negative = 4'b1101;
                3'd5:    four_negative = 4'b1010;
                3'd6:    four_negative = 4'b0110;
                default: four_negative = 4'b1110;
            endcase
        end
    endfunction

    function integer ones;
        input [9:0] value;
        integer     i;
        begin
            ones = 0;
            for (i = 0; i < 10; i = i + 1)
                ones = ones + value[i];
        end
    endfunction

    // Returns {running disparity after, code}, disparity 1 for positive
    function [10:0] encode;
        input       k;
        input [7:0] value;
        input       positive;
        reg   [4:0] x;
        reg   [2:0] y;
        reg   [5:0] six;
        reg   [3:0] four;
        reg   [9:0] code;
        reg         rd;
        reg         alternate;
        begin
            x  = value[4:0];
            y  = value[7:5];
            rd = positive;
            if (!k) begin
                six = six_negative(x);
                if (rd && (ones({4'd0, six}) != 3 || x == 5'd7))
                    six = ~six;
                if (ones({4'd0, six}) != 3)
                    rd = !rd;
                alternate = y == 3'd7 && ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                                          (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
                four = alternate ? 4'b0111 : four_negative(y);
                if (rd && (ones({6'd0, four}) != 2 || y == 3'd3))
                    four = ~four;
                if (ones({6'd0, four}) != 2)
                    rd = !rd;
                code = {six, four};
            end else begin
                if (x == 5'd28) begin
                    four = y == 3'd7 ? 4'b0111 : four_negative(y);
                    if (ones({6'd0, four}) != 2 || y == 3'd3)
                        four = ~four;
                    code = {6'b001111, four};
                end else begin
                    code = {six_negative(x), 4'b1000};
                end
                if (rd)
                    code = ~code;
                if (ones(code) > 5)
                    rd = 1'b1;
                else if (ones(code) < 5)
                    rd = 1'b0;
            end
            encode = {rd, code};
        end
    endfunction

    // A code outside the table at either disparity whose sub-blocks keep
    // the running disparity, so the decoder after it stays in step.
    function [9:0] invalid_code;
        input positive;
        begin
            invalid_code = positive ? 10'b000011_1110 : 10'b111100_0001;
        end
    endfunction

    // =======================================================================
    // CRC-8 and status word
    // =======================================================================
    function [7:0] crc8;
        input [55:0] bits;
        integer      i;
        reg   [7:0]  crc;
        begin
            crc = 8'h00;
            for (i = 55; i >= 0; i = i - 1)
                crc = (crc[7] ^ bits[i]) ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
            crc8 = crc;
        end
    endfunction

    function [63:0] status_word;
        input        pair;
        input [15:0] dropped;
        input [15:0] time_now;
        reg   [55:0] upper;
        begin
            upper       = {2'b10, CHIP[2:0], pair, dropped, time_now, 18'd0};
            status_word = {upper, crc8(upper)};
        end
    endfunction

    // =======================================================================
    // Pair streams
    // =======================================================================
    reg [9:0]     characters [0:2*MAX_SLOTS-1];
    integer       slot_count [0:1];
    reg [8*512-1:0] scenario;
    reg [8*512-1:0] outdir;
    integer       sent_file  [0:1];

    function [8*7-1:0] pair_name;
        input [7:0]   pair;
        reg   [7:0]   number;
        reg   [7:0]   tens;
        reg   [7:0]   units;
        begin
            number    = 8'd2 * CHIP[7:0] + pair;
            tens      = 8'd48 + number / 8'd10;
            units     = 8'd48 + number % 8'd10;
            pair_name = {"_", tens, units, ".txt"};
        end
    endfunction

    integer index;
    integer pair_index;
    integer stream;
    reg [9:0] read_value;

    initial begin
        scenario = "";
        outdir   = ".";
        if (!$value$plusargs("scenario=%s", scenario))
            $display("chip_emulator %0d: no +scenario given, pairs stay idle", CHIP);
        if (!$value$plusargs("outdir=%s", outdir))
            outdir = ".";
        for (pair_index = 0; pair_index < 2; pair_index = pair_index + 1) begin
            slot_count[pair_index] = 0;
            if (scenario != "") begin
                stream = $fopen({scenario, "/pair", pair_name(pair_index[7:0])}, "r");
                if (stream == 0)
                    $display("chip_emulator %0d: pair stream %0d missing", CHIP, 2 * CHIP + pair_index);
                else begin
                    while (slot_count[pair_index] < MAX_SLOTS &&
                           $fscanf(stream, "%h\n", read_value) == 1) begin
                        characters[pair_index * MAX_SLOTS + slot_count[pair_index]] = read_value;
                        slot_count[pair_index] = slot_count[pair_index] + 1;
                    end
                    $fclose(stream);
                end
            end
            sent_file[pair_index] = $fopen({outdir, "/sent", pair_name(pair_index[7:0])}, "w");
        end
    end

    always @(posedge close_logs) begin
        $fclose(sent_file[0]);
        $fclose(sent_file[1]);
    end

    // =======================================================================
    // Clock, time counter and command line
    // =======================================================================
    // The forwarded clock is the chip's only time base. Its period is
    // measured edge to edge, and a gap (a stopped clock) keeps the last
    // good period.
    localparam real NOMINAL_PS = 25000.0;

    realtime last_edge;
    real     period_ps;
    reg      started;
    reg      sync_load;
    reg      synced;
    reg [15:0] sync_value;
    reg [30:0] frame;
    integer  frame_bits;
    reg [7:0] registers [0:15];
    reg      relock_pending [0:1];
    reg [63:0] relock_at;
    reg [15:0] relock_length;
    reg      align_pending [0:1];

    // Nearest value to the next count whose low 16 bits are the payload
    function [63:0] extend_sync;
        input [63:0] next_count;
        input [15:0] low;
        reg   [15:0] difference;
        begin
            difference  = low - next_count[15:0];
            extend_sync = next_count + {{48{difference[15]}}, difference};
        end
    endfunction

    initial begin
        last_edge       = 0.0;
        period_ps       = NOMINAL_PS;
        chip_tick       = 64'd0;
        started         = 1'b0;
        playing         = 1'b0;
        sync_load       = 1'b0;
        synced          = 1'b0;
        sync_value      = 16'd0;
        frame           = 31'd0;
        frame_bits      = 0;
        relock_at       = 64'd0;
        relock_length   = 16'd1024;
        bursts          = 0;
        hits_dropped    = 0;
        errors_sent     = 0;
        time_moves      = 0;
        relocks_ignored = 0;
        status_sent     = 2'b00;
        for (index = 0; index < 2; index = index + 1) begin
            relock_pending[index] = 1'b0;
            align_pending[index]  = 1'b0;
        end
    end

    always @(posedge clk_in) begin : clock_edge
        reg [63:0] loaded;
        real       interval;

        // Period
        interval = $realtime - last_edge;
        if (last_edge > 0.0 && interval > 0.9 * period_ps && interval < 1.1 * period_ps)
            period_ps = interval;
        else if (last_edge > 0.0 && interval > 0.99 * NOMINAL_PS && interval < 1.01 * NOMINAL_PS)
            period_ps = interval;
        last_edge = $realtime;

        // Time counter
        if (sync_load) begin
            loaded    = extend_sync(chip_tick + 64'd1, sync_value);
            sync_load = 1'b0;
            if (playing && loaded != chip_tick + 64'd1) begin
                time_moves = time_moves + 1;
                $display("chip_emulator %0d: sync moved the time by %0d ticks at %0t", CHIP,
                         $signed(loaded - chip_tick - 64'd1), $realtime);
            end
            chip_tick = loaded;
            synced    = play_on_start;
            if (started && !playing) begin
                playing          = 1'b1;
                align_pending[0] = 1'b1;
                align_pending[1] = 1'b1;
            end
        end else begin
            chip_tick = chip_tick + 64'd1;
        end

        // A chip started after its sync plays from the start, when the
        // bench writes RUN after T0.
        if (play_on_start && synced && started && !playing) begin
            playing          = 1'b1;
            align_pending[0] = 1'b1;
            align_pending[1] = 1'b1;
        end

        // Command frames, most significant bit first
        if (frame_bits == 0) begin
            if (cmd_in === 1'b1) begin
                frame      = 31'd0;
                frame_bits = 1;
            end
        end else begin
            frame      = {frame[29:0], cmd_in === 1'b1};
            frame_bits = frame_bits + 1;
            if (frame_bits == 32) begin
                frame_bits = 0;
                case (frame[30:28])
                    3'd1: begin
                        sync_load  = 1'b1;
                        sync_value = frame[15:0];
                    end
                    3'd2: begin
                        if (relock_ignore) begin
                            relocks_ignored = relocks_ignored + 1;
                        end else begin
                            relock_pending[0] = 1'b1;
                            relock_pending[1] = 1'b1;
                            relock_at         = chip_tick + RESPONSE_TICKS;
                            relock_length     = frame[15:0];
                        end
                    end
                    3'd3: registers[frame[27:24]] = frame[7:0];
                    3'd4: started = 1'b1;
                    3'd5: started = 1'b0;
                    default: ;
                endcase
            end
        end
    end

    // =======================================================================
    // Serializers
    // =======================================================================
    reg [1:0] serial_bit;

    assign link_out = serial_bit & ~line_drop;

    // Each pair sends eight bits per forwarded-clock period, the first one
    // skew plus drift after the rising edge. The character boundaries run
    // free, and each boundary takes the next slot of the pair stream once
    // the chip plays it.
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pair
            real    skew_ps;
            integer seed;

            reg  [9:0]  code;
            reg         disparity;
            integer     bit_index;
            reg         damaged;
            reg  [9:0]  sent_value;
            reg         log_slot;
            reg  [63:0] next_slot;
            integer     file_position;
            integer     burst_left;
            integer     status_left;
            reg  [63:0] status;
            reg         skipping;
            reg  [15:0] dropped;
            reg         error_pending;
            reg         error_seen;
            realtime    edge_time;
            real        offset_ps;
            real        phase;
            real        target;
            integer     j;

            function [9:0] file_char;
                input [63:0] slot;
                begin
                    if (slot < {32'd0, slot_count[p]})
                        file_char = characters[p * MAX_SLOTS + slot[31:0]];
                    else
                        file_char = K28_5;
                end
            endfunction

            initial begin
                skew_ps       = p == 0 ? SKEW0_PS : SKEW1_PS;
                seed          = 17 + 31 * CHIP + 7 * p;
                code          = 10'b0011111010;
                disparity     = 1'b0;
                bit_index     = 0;
                damaged       = 1'b0;
                sent_value    = K28_5;
                log_slot      = 1'b0;
                next_slot     = 64'd0;
                file_position = 0;
                burst_left    = 0;
                status_left   = 0;
                status        = 64'd0;
                skipping      = 1'b0;
                dropped       = 16'd0;
                error_pending = 1'b0;
                error_seen    = 1'b0;
                serial_bit[p] = 1'b0;
            end

            always @(error_request[p]) begin
                if (error_request[p] !== error_seen) begin
                    error_seen    = error_request[p];
                    error_pending = 1'b1;
                end
            end

            // Hits that do not go out
            task count_drop;
                begin
                    hits_dropped = hits_dropped + 1;
                    if (dropped != 16'hFFFF)
                        dropped = dropped + 16'd1;
                end
            endtask

            // Next character at a boundary
            task next_character;
                input integer bit_in_tick;
                reg   [9:0]   value;
                reg           hit_start;
                reg           in_hit;
                reg           from_file;
                reg   [10:0]  encoded;
                reg   [63:0]  fine_now;
                begin
                    log_slot  = 1'b0;
                    value     = K28_5;
                    hit_start = 1'b0;
                    in_hit    = 1'b0;
                    from_file = 1'b0;

                    if (playing && align_pending[p]) begin
                        fine_now         = 16 * chip_tick + 2 * bit_in_tick;
                        next_slot        = (fine_now + 10) / 20;
                        align_pending[p] = 1'b0;
                    end

                    // Framing of the stream as the file holds it
                    if (playing) begin
                        value = file_char(next_slot);
                        if (value[8]) begin
                            file_position = 0;
                        end else begin
                            hit_start     = file_position == 0 || file_position == 8;
                            in_hit        = !hit_start;
                            file_position = hit_start ? 1 : file_position + 1;
                        end
                    end

                    // Relock burst, started between hits and restarted by a
                    // request that comes during one
                    if (relock_pending[p] && chip_tick >= relock_at) begin
                        if (burst_left > 0) begin
                            relock_pending[p] = 1'b0;
                            burst_left        = {16'd0, relock_length};
                        end else if (status_left == 0 && (!in_hit || skipping || !started)) begin
                            relock_pending[p] = 1'b0;
                            burst_left        = {16'd0, relock_length};
                            bursts            = bursts + 1;
                        end
                    end

                    if (burst_left > 0) begin
                        if (hit_start)
                            count_drop;
                        value      = K28_5;
                        burst_left = burst_left - 1;
                        if (burst_left == 0) begin
                            status      = status_word(p[0], dropped, chip_tick[15:0]);
                            status_left = 8;
                            dropped     = 16'd0;
                        end
                    end else if (status_left > 0) begin
                        if (hit_start)
                            count_drop;
                        value       = {2'b00, status[8*status_left-1 -: 8]};
                        status_left = status_left - 1;
                        skipping    = 1'b1;
                        if (status_left == 0)
                            status_sent[p] = !status_sent[p];
                    end else if (skipping && in_hit) begin
                        value = K28_5;
                    end else if (!started) begin
                        if (hit_start)
                            count_drop;
                        skipping = 1'b0;
                        value    = K28_5;
                    end else begin
                        skipping  = 1'b0;
                        from_file = playing;
                    end

                    if (playing) begin
                        log_slot  = next_slot < {32'd0, slot_count[p]};
                        next_slot = next_slot + 64'd1;
                    end

                    // Code error on the next data character of a hit, or on
                    // every character while the line is damaged
                    if (line_invalid[p]) begin
                        code       = invalid_code(disparity);
                        sent_value = 10'h200 | value;
                    end else if (error_pending && from_file && !value[8]) begin
                        error_pending = 1'b0;
                        errors_sent   = errors_sent + 1;
                        code          = invalid_code(disparity);
                        sent_value    = 10'h200 | value;
                    end else begin
                        encoded    = encode(value[8], value[7:0], disparity);
                        disparity  = encoded[10];
                        code       = encoded[9:0];
                        sent_value = value;
                    end
                end
            endtask

            // A character is logged once its last bit has had its full
            // time on a live line, so the check waits for the next boundary.
            initial begin
                forever begin
                    @(posedge clk_in);
                    edge_time = $realtime;
                    phase     = $realtime / (DRIFT_PERIOD_NS * 1000.0) + 0.37 * (2 * CHIP + p);
                    phase     = phase - $rtoi(phase);
                    offset_ps = skew_ps + DRIFT_PS * (4.0 * (phase < 0.5 ? phase : 1.0 - phase) - 1.0);
                    if (offset_ps < 1.0)
                        offset_ps = 1.0;

                    for (j = 0; j < 8; j = j + 1) begin
                        target = edge_time + offset_ps + j * period_ps / 8.0
                                 + JITTER_PS * (($random(seed) % 1000) / 1000.0);
                        if (target > $realtime)
                            #(target - $realtime);

                        if (line_drop[p])
                            damaged = 1'b1;
                        if (bit_index == 0) begin
                            if (log_slot && !damaged)
                                $fdisplay(sent_file[p], "%0d %03x", next_slot - 64'd1, sent_value);
                            damaged = line_drop[p];
                            next_character(j);
                        end
                        serial_bit[p] = code[9 - bit_index];
                        bit_index     = bit_index == 9 ? 0 : bit_index + 1;
                    end
                end
            end
        end
    endgenerate

endmodule
