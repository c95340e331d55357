// ===========================================================================
// datagram_sink.v
// MAC model that checks datagram framing
// ===========================================================================

module datagram_sink (
    input  wire         clk,
    input  wire         rst,
    input  wire         allow,
    input  wire [7:0]   ready_percent,
    input  wire         sequence_free,

    input  wire         dgram_valid,
    input  wire [10:0]  dgram_length,
    input  wire [7:0]   dgram_data,
    input  wire         dgram_last,
    output reg          dgram_ready,

    output reg          record_strobe,
    output reg  [159:0] record,
    output reg          datagram_strobe,
    output reg  [31:0]  datagram_total,
    output reg  [31:0]  header_sequence,
    output reg  [15:0]  header_count,
    output reg  [15:0]  header_status,
    output reg  [31:0]  header_time,
    output reg  [10:0]  largest_length
);

    // -----------------------------------------------------------------------
    // Limits
    // -----------------------------------------------------------------------
    // Ethernet header 14, IPv4 header 20, UDP header 8 and FCS 4 bytes.
    localparam FRAME_MAX  = 1518;
    localparam IP_MAX     = 1500;
    localparam RECORD_MAX = 72;

    reg [7:0]   bytes   [0:2047];
    reg [159:0] pending [0:4095];
    integer     pending_head;
    integer     pending_tail;
    integer     received;
    integer     index;
    integer     offset;
    reg [10:0]  length_seen;
    reg         in_datagram;
    reg [31:0]  expected_sequence;
    reg [159:0] value;

    // -----------------------------------------------------------------------
    // Ready pattern
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst)
            dgram_ready <= 1'b0;
        else
            dgram_ready <= allow && (($random & 127) < ready_percent);
    end

    // -----------------------------------------------------------------------
    // Byte capture
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            received          = 0;
            in_datagram            = 1'b0;
            pending_tail      = 0;
            datagram_strobe   = 1'b0;
            datagram_total    = 0;
            expected_sequence = 0;
            largest_length    = 0;
            length_seen       = 0;
        end else begin
            datagram_strobe = 1'b0;
            if (in_datagram && !dgram_valid) begin
                $display("FAIL sink: dgram_valid fell in_datagram a datagram");
                $fatal(1);
            end
            if (dgram_valid && dgram_ready) begin
                if (!in_datagram)
                    length_seen = dgram_length;
                else if (dgram_length != length_seen) begin
                    $display("FAIL sink: dgram_length changed in_datagram a datagram");
                    $fatal(1);
                end
                bytes[received] = dgram_data;
                received        = received + 1;
                in_datagram          = 1'b1;
                if (dgram_last != (received == length_seen)) begin
                    $display("FAIL sink: dgram_last at byte %0d of %0d", received, length_seen);
                    $fatal(1);
                end
                if (dgram_last) begin
                    check_datagram;
                    received = 0;
                    in_datagram   = 1'b0;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Datagram checks
    // -----------------------------------------------------------------------
    task check_datagram;
        begin
            if (length_seen + 14 + 20 + 8 + 4 > FRAME_MAX) begin
                $display("FAIL sink: frame of %0d bytes", length_seen + 46);
                $fatal(1);
            end
            if (length_seen + 20 + 8 > IP_MAX) begin
                $display("FAIL sink: IP datagram of %0d bytes", length_seen + 28);
                $fatal(1);
            end
            if (length_seen > largest_length)
                largest_length = length_seen;
            if ({bytes[0], bytes[1]} != 16'h4D46 || bytes[2] != 8'd1 || bytes[3] != 8'd1) begin
                $display("FAIL sink: header %h %h %h %h", bytes[0], bytes[1], bytes[2], bytes[3]);
                $fatal(1);
            end
            header_sequence = {bytes[4], bytes[5], bytes[6], bytes[7]};
            header_count    = {bytes[8], bytes[9]};
            header_status   = {bytes[10], bytes[11]};
            header_time     = {bytes[12], bytes[13], bytes[14], bytes[15]};
            if (header_sequence != expected_sequence
                    && !(sequence_free && (header_sequence == 0 || datagram_total == 0))) begin
                $display("FAIL sink: sequence %0d, expected %0d", header_sequence, expected_sequence);
                $fatal(1);
            end
            expected_sequence = header_sequence + 1;
            if (header_count == 0 || header_count > RECORD_MAX
                    || 16 + 20 * header_count != length_seen) begin
                $display("FAIL sink: count %0d in %0d bytes", header_count, length_seen);
                $fatal(1);
            end
            datagram_total  = datagram_total + 1;
            datagram_strobe = 1'b1;
            for (index = 0; index < header_count; index = index + 1) begin
                for (offset = 0; offset < 20; offset = offset + 1)
                    value[159 - 8*offset -: 8] = bytes[16 + 20*index + offset];
                pending[pending_tail % 4096] = value;
                pending_tail = pending_tail + 1;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Records out, one a cycle
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending_head  = 0;
            record_strobe = 1'b0;
        end else begin
            record_strobe = pending_head != pending_tail;
            if (record_strobe) begin
                record       = pending[pending_head % 4096];
                pending_head = pending_head + 1;
            end
        end
    end

endmodule
