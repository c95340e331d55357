// ===========================================================================
// event_builder.v
// Datagram packing and output buffer to clk_tx
// ===========================================================================

`include "mfx_defs.vh"

module event_builder (
    input  wire              clk_proc,
    input  wire              rst_proc,
    input  wire              clk_tx,
    input  wire              rst_tx,

    input  wire [15:0]       flush_time,
    input  wire              mode,
    input  wire              status_busy,
    input  wire              status_reference,
    input  wire [47:16]      tick_time,

    input  wire              evt_valid,
    input  wire [`REC_W-1:0] evt_data,
    output wire              evt_ready,
    input  wire              rec_a_valid,
    input  wire [`REC_W-1:0] rec_a_data,
    output wire              rec_a_ready,
    input  wire              rec_b_valid,
    input  wire [`REC_W-1:0] rec_b_data,
    output wire              rec_b_ready,

    output reg  [15:0]       buffer_level,
    output wire              delivered,
    output wire              datagram_count,
    output wire              record_count,

    output wire              dgram_valid,
    output reg  [10:0]       dgram_length,
    output wire [7:0]        dgram_data,
    output wire              dgram_last,
    input  wire              dgram_ready
);

    localparam RECORDS_MAX = 7'd72;

    // =======================================================================
    // Crossings
    // =======================================================================

    // -----------------------------------------------------------------------
    // Reset handshake
    // -----------------------------------------------------------------------
    // A reset of either side empties the buffer. The reader first finishes a
    // datagram it has begun, because the MAC was given its length, and the
    // writer stays flushed until the reader is done.
    reg  reader_flush;
    wire proc_reset_at_tx;
    wire reader_flush_at_proc;
    reg  [2:0] flush_tail;
    wire writer_flush = reader_flush_at_proc || flush_tail != 3'd0;

    mfx_sync #(.RESET_VALUE(1)) u_proc_reset (
        .clk (clk_tx),
        .rst (rst_proc),
        .d   (1'b0),
        .q   (proc_reset_at_tx)
    );

    mfx_sync #(.RESET_VALUE(1)) u_reader_flush (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (reader_flush),
        .q   (reader_flush_at_proc)
    );

    // The writer stays flushed three cycles longer, until the reset read
    // pointer has come through its synchronizer and conversion.
    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc)
            flush_tail <= 3'b111;
        else
            flush_tail <= {flush_tail[1:0], reader_flush_at_proc};
    end

    // -----------------------------------------------------------------------
    // clk_tx time for the flush
    // -----------------------------------------------------------------------
    // A toggle every four clk_tx cycles is counted in clk_proc. Each level
    // lasts 32 ns, about three clk_proc cycles, so no toggle is missed, and
    // the flush time is measured to within four clk_tx cycles.
    reg  [1:0] tx_phase;
    reg        tx_toggle;
    wire       tx_toggle_at_proc;
    reg        tx_toggle_seen;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            tx_phase  <= 2'd0;
            tx_toggle <= 1'b0;
        end else begin
            tx_phase <= tx_phase + 2'd1;
            if (tx_phase == 2'd3)
                tx_toggle <= !tx_toggle;
        end
    end

    mfx_sync u_tx_toggle (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (tx_toggle),
        .q   (tx_toggle_at_proc)
    );

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc)
            tx_toggle_seen <= 1'b0;
        else
            tx_toggle_seen <= tx_toggle_at_proc;
    end

    wire tx_quarter = tx_toggle_at_proc != tx_toggle_seen;

    // -----------------------------------------------------------------------
    // Read pointer back to the writer
    // -----------------------------------------------------------------------
    reg  [13:0] read_ptr;
    reg  [13:0] read_gray;
    wire [13:0] read_gray_at_proc;

    mfx_sync #(.WIDTH(14)) u_read_ptr (
        .clk (clk_proc),
        .rst (rst_proc),
        .d   (read_gray),
        .q   (read_gray_at_proc)
    );

    // The conversion is registered, the lag only makes the writer see a
    // little less free space.
    reg [13:0] read_ptr_binary;
    reg [13:0] read_ptr_at_proc;
    integer    bit_index;

    always @(*) begin
        read_ptr_binary[13] = read_gray_at_proc[13];
        for (bit_index = 12; bit_index >= 0; bit_index = bit_index - 1)
            read_ptr_binary[bit_index] = read_ptr_binary[bit_index+1] ^ read_gray_at_proc[bit_index];
    end

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc)
            read_ptr_at_proc <= 14'd0;
        else
            read_ptr_at_proc <= read_ptr_binary;
    end

    // =======================================================================
    // Writer, clk_proc
    // =======================================================================

    reg               writing;
    reg  [14:0]       select;
    reg               turn;
    reg               open;
    reg               closing;
    reg  [1:0]        header_index;
    reg  [13:0]       write_ptr;
    reg  [12:0]       start_ptr;
    reg  [6:0]        record_total;
    reg  [31:0]       time_high;
    reg  [14:0]       waited;
    reg  [10:0]       length;
    reg  [31:0]       datagram_number;
    reg               expired;

    wire              desc_full;

    // -----------------------------------------------------------------------
    // Input
    // -----------------------------------------------------------------------
    // A record is written straight from its source, which holds it until
    // the ready at its last word. Event records go first, and cluster
    // records are taken from the two solvers in turn, the order in which
    // their jobs were given out. select is one-hot over the five words of
    // solver A, solver B and the event source, in that order.
    localparam [14:0] FIRST_A     = 15'b000000000000001;
    localparam [14:0] FIRST_B     = 15'b000000000100000;
    localparam [14:0] FIRST_EVENT = 15'b000010000000000;

    wire last_word    = writing && (select[4] || select[9] || select[14]);
    wire source_valid = evt_valid || (turn ? rec_b_valid : rec_a_valid);

    assign evt_ready   = last_word && select[14];
    assign rec_a_ready = last_word && select[4];
    assign rec_b_ready = last_word && select[9];
    assign delivered   = last_word && !select[14];

    // -----------------------------------------------------------------------
    // Space and closing
    // -----------------------------------------------------------------------
    // The space flags are registered and keep four words in hand for the
    // words written while they settle: a record needs 5 words and a record
    // that opens a datagram 9, of the 8,192. So a record may start while
    // at most 8,183 or 8,179 words are in use.
    wire [13:0] used = write_ptr - read_ptr_at_proc;
    reg         room_record;
    reg         room_open;

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            room_record <= 1'b0;
            room_open   <= 1'b0;
        end else begin
            room_record <= !(used[13] || &used[12:3]);
            room_open   <= !(used[13] || (&used[12:4] && (used[3] || used[2])));
        end
    end

    wire close_now = open && !writing && !closing && !desc_full && record_total != 7'd0
                     && (record_total == RECORDS_MAX || expired);
    wire start_record = source_valid && !writing && !closing && !close_now
                        && record_total != RECORDS_MAX && (open ? room_record : room_open);
    wire header_done  = closing && header_index == 2'd3;

    // -----------------------------------------------------------------------
    // Packing
    // -----------------------------------------------------------------------
    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            writing         <= 1'b0;
            select          <= 15'd0;
            turn            <= 1'b0;
            open            <= 1'b0;
            closing         <= 1'b0;
            header_index    <= 2'd0;
            write_ptr       <= 14'd0;
            start_ptr       <= 13'd0;
            record_total    <= 7'd0;
            datagram_number <= 32'd0;
            expired         <= 1'b0;
        end else if (writer_flush) begin
            writing      <= 1'b0;
            select       <= 15'd0;
            open         <= 1'b0;
            closing      <= 1'b0;
            header_index <= 2'd0;
            write_ptr    <= 14'd0;
            record_total <= 7'd0;
            expired      <= 1'b0;
        end else begin
            if (start_record) begin
                writing <= 1'b1;
                select  <= evt_valid ? FIRST_EVENT : (turn ? FIRST_B : FIRST_A);
                if (!open) begin
                    open      <= 1'b1;
                    start_ptr <= write_ptr[12:0];
                    write_ptr <= write_ptr + 14'd4;
                end
            end else if (writing) begin
                write_ptr <= write_ptr + 14'd1;
                select    <= {select[13:0], 1'b0};
                if (last_word) begin
                    writing      <= 1'b0;
                    select       <= 15'd0;
                    record_total <= record_total + 7'd1;
                end
            end

            if (last_word && !select[14])
                turn <= !turn;

            if (close_now) begin
                closing      <= 1'b1;
                header_index <= 2'd0;
            end else if (closing) begin
                header_index <= header_index + 2'd1;
                if (header_done) begin
                    closing      <= 1'b0;
                    open         <= 1'b0;
                    record_total <= 7'd0;
                    datagram_number <= datagram_number + 32'd1;
                end
            end

            expired <= open && {waited, 2'b00} >= {1'b0, flush_time};
        end
    end

    // Time and size of the open datagram
    always @(posedge clk_proc) begin
        if (start_record && !open) begin
            time_high <= tick_time[47:16];
            waited    <= 15'd0;
            length    <= 11'd16;
        end else begin
            if (tx_quarter && !(&waited))
                waited <= waited + 15'd1;
            if (last_word)
                length <= length + 11'd20;
        end
    end

    assign record_count   = last_word;
    assign datagram_count = header_done;

    // -----------------------------------------------------------------------
    // Buffer writes
    // -----------------------------------------------------------------------
    reg  [31:0] write_word;
    reg  [31:0] header_word;
    wire [15:0] header_status = {13'd0, mode, status_reference, status_busy};
    integer     word;

    always @(*) begin
        case (header_index)
            2'd0:    header_word = {16'h4D46, 8'h01, 8'h01};
            2'd1:    header_word = datagram_number;
            2'd2:    header_word = {9'd0, record_total, header_status};
            default: header_word = time_high;
        endcase
        write_word = closing ? header_word : 32'd0;
        for (word = 0; word < 5; word = word + 1)
            write_word = write_word
                | (rec_a_data[`REC_W-1 - 32*word -: 32] & {32{select[word]}})
                | (rec_b_data[`REC_W-1 - 32*word -: 32] & {32{select[5+word]}})
                | (evt_data[`REC_W-1 - 32*word -: 32]   & {32{select[10+word]}});
    end

    wire [12:0] header_addr = start_ptr + {11'd0, header_index};
    wire [12:0] write_addr  = closing ? header_addr : write_ptr[12:0];
    wire        write_en   = !rst_proc && !writer_flush && (closing || writing);
    wire [31:0] read_word;
    wire        read_en;

    // The buffer is read in every clk_tx cycle and a word is kept only in
    // the cycle after read_en, to keep the read enable, which follows the
    // MAC's ready, off the block RAM enables.
    mfx_sdp_ram #(.WIDTH(32), .DEPTH_LOG2(13)) u_buffer (
        .wr_clk  (clk_proc),
        .wr_en   (write_en),
        .wr_addr (write_addr),
        .wr_data (write_word),
        .rd_clk  (clk_tx),
        .rd_en   (1'b1),
        .rd_addr (read_ptr[12:0]),
        .rd_data (read_word)
    );

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc)
            buffer_level <= 16'd0;
        else if (writer_flush)
            buffer_level <= 16'd0;
        else
            buffer_level <= {used, 2'b00};
    end

    // -----------------------------------------------------------------------
    // Datagram lengths
    // -----------------------------------------------------------------------
    wire        desc_empty;
    wire [10:0] desc_length;
    wire        desc_pop;

    mfx_async_fifo #(.WIDTH(11), .DEPTH_LOG2(5)) u_lengths (
        .wr_clk   (clk_proc),
        .wr_rst   (rst_proc),
        .wr_en    (header_done && !writer_flush),
        .wr_data  (length),
        .wr_full  (desc_full),
        // verilator lint_off PINCONNECTEMPTY
        .wr_level (),
        // verilator lint_on PINCONNECTEMPTY
        .rd_clk   (clk_tx),
        .rd_rst   (rst_tx),
        .rd_en    (desc_pop),
        .rd_data  (desc_length),
        .rd_empty (desc_empty)
    );

    // =======================================================================
    // Reader, clk_tx
    // =======================================================================

    reg         streaming;
    reg  [10:0] bytes_left;
    reg         last_byte;
    reg  [8:0]  fetch_left;
    reg         latch_valid;
    reg         next_held;
    reg  [31:0] next_word;
    reg  [31:0] shift;
    reg  [2:0]  shift_count;

    // The length FIFO's empty flag is registered. A datagram lasts longer
    // than the flag's lag, and a reset of clk_proc, which flushes the FIFO,
    // blocks the pop in the same cycle.
    reg desc_ready;

    assign desc_pop = !streaming && !reader_flush && !proc_reset_at_tx && desc_ready;

    always @(posedge clk_tx) begin
        if (latch_valid)
            next_word <= read_word;
    end

    // A word read from block RAM passes a fabric register before the shift
    // register, because the RAM output latch is slow.
    wire take_byte  = dgram_valid && dgram_ready;
    wire load_shift = streaming && next_held
                      && (shift_count == 3'd0 || (shift_count == 3'd1 && take_byte));

    assign read_en     = streaming && fetch_left != 9'd0 && !latch_valid && (!next_held || load_shift);
    assign dgram_valid = streaming && shift_count != 3'd0;
    assign dgram_data  = shift[31:24];
    assign dgram_last  = last_byte;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            reader_flush  <= 1'b1;
            streaming     <= 1'b0;
            bytes_left    <= 11'd0;
            fetch_left    <= 9'd0;
            desc_ready    <= 1'b0;
            latch_valid   <= 1'b0;
            next_held     <= 1'b0;
            shift_count   <= 3'd0;
            read_ptr      <= 14'd0;
            read_gray     <= 14'd0;
            dgram_length  <= 11'd0;
            last_byte     <= 1'b0;
        end else begin
            if (proc_reset_at_tx)
                reader_flush <= 1'b1;
            else if (!streaming && read_ptr == 14'd0 && read_gray == 14'd0)
                reader_flush <= 1'b0;

            if (desc_pop) begin
                streaming    <= 1'b1;
                dgram_length <= desc_length;
                bytes_left   <= desc_length;
                last_byte    <= desc_length == 11'd1;
                fetch_left   <= desc_length[10:2];
                shift_count  <= 3'd0;
            end

            desc_ready    <= !desc_empty && !desc_pop;
            latch_valid   <= read_en;
            next_held     <= (next_held && !load_shift) || latch_valid;

            if (read_en) begin
                read_ptr   <= read_ptr + 14'd1;
                fetch_left <= fetch_left - 9'd1;
            end else if (reader_flush && !streaming) begin
                read_ptr <= 14'd0;
            end
            read_gray <= read_ptr ^ (read_ptr >> 1);

            if (load_shift) begin
                shift       <= next_word;
                shift_count <= 3'd4;
            end else if (take_byte) begin
                shift       <= {shift[23:0], 8'd0};
                shift_count <= shift_count - 3'd1;
            end

            if (take_byte) begin
                bytes_left <= bytes_left - 11'd1;
                last_byte  <= bytes_left == 11'd2;
                if (dgram_last)
                    streaming <= 1'b0;
            end
        end
    end

endmodule
