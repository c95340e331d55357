// ===========================================================================
// tb_code_table.v
// Emulator 8b/10b and CRC table for the model check
// ===========================================================================

`timescale 1ps / 1ps

module tb_code_table;

    reg  [1:0]  drop = 2'b00;
    reg  [1:0]  errors = 2'b00;
    reg         clock = 1'b0;
    wire [1:0]  link;
    wire [63:0] chip_tick;
    wire        playing;
    wire [31:0] bursts, hits_dropped, errors_sent, time_moves, relocks_ignored;
    wire [1:0]  status_sent;

    chip_emulator #(.CHIP(0), .MAX_SLOTS(16)) u_chip (
        .clk_in          (clock),
        .cmd_in          (1'b0),
        .line_drop       (drop),
        .error_request   (errors),
        .line_invalid    (2'b00),
        .relock_ignore   (1'b0),
        .close_logs      (1'b0),
        .play_on_start   (1'b0),
        .link_out        (link),
        .chip_tick       (chip_tick),
        .playing         (playing),
        .bursts          (bursts),
        .hits_dropped    (hits_dropped),
        .errors_sent     (errors_sent),
        .time_moves      (time_moves),
        .relocks_ignored (relocks_ignored),
        .status_sent     (status_sent)
    );

    integer    start;
    integer    k;
    integer    value;
    integer    index;
    reg [10:0] encoded;
    reg [63:0] word;
    reg        valid;

    initial begin
        // Every valid character from both disparities
        for (start = 0; start < 2; start = start + 1) begin
            for (k = 0; k < 2; k = k + 1) begin
                for (value = 0; value < 256; value = value + 1) begin
                    valid = k == 0 || value[4:0] == 5'd28 ||
                            (value[7:5] == 3'd7 && (value[4:0] == 5'd23 || value[4:0] == 5'd27 ||
                                                    value[4:0] == 5'd29 || value[4:0] == 5'd30));
                    if (valid) begin
                        encoded = u_chip.encode(k[0], value[7:0], start[0]);
                        $display("code %0d %0d %02x %03x %0d", start, k, value[7:0], encoded[9:0], encoded[10]);
                    end
                end
            end
        end

        // The two codes sent for a code error
        for (start = 0; start < 2; start = start + 1)
            $display("invalid %0d %03x code_error %0d", start, u_chip.invalid_code(start[0]), start);

        // Status and hit word CRC over bits 63:8
        word = 64'h9E3779B97F4A7C15;
        for (index = 0; index < 64; index = index + 1) begin
            word = word * 64'd6364136223846793005 + 64'd1442695040888963407;
            $display("crc %014x %02x", word[63:8], u_chip.crc8(word[63:8]));
        end
        $finish;
    end

endmodule
