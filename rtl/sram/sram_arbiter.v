// ===========================================================================
// sram_arbiter.v
// Coefficient reads for eight hit streams, with replay
// ===========================================================================

`include "mfx_defs.vh"

module sram_arbiter #(
    parameter CHIPS          = 8,
    parameter LOG_LOG2       = 5,
    parameter REQUEST_LOG2   = 4,
    parameter RETURN_LOG2    = 4,
    parameter CTRL_IN_FLIGHT = 8
) (
    input  wire                           clk_proc,
    input  wire                           rst_proc,
    input  wire                           clk_sram,
    input  wire                           rst_sram,

    input  wire [CHIPS-1:0]               in_valid,
    output wire [CHIPS-1:0]               in_ready,
    input  wire [CHIPS*`ITEM_W-1:0]       in_item,

    output wire [CHIPS-1:0]               out_valid,
    input  wire [CHIPS-1:0]               out_ready,
    output wire [CHIPS*(`ITEM_W+72)-1:0]  out_data,

    input  wire [18:0]                    coef_addr,
    input  wire [71:0]                    coef_wdata,
    input  wire                           coef_write,
    input  wire                           coef_read,
    output reg  [71:0]                    coef_rdata,
    output reg                            coef_done,

    output reg                            tag_mismatch,
    output reg                            read_issued,

    output wire                           sram_cmd_valid,
    input  wire                           sram_cmd_ready,
    output wire                           sram_cmd_write,
    output wire [18:0]                    sram_cmd_addr,
    output wire [71:0]                    sram_cmd_wdata,
    output wire [14:0]                    sram_cmd_tag,
    output wire                           sram_ret_room,
    input  wire                           sram_ret_valid,
    input  wire [71:0]                    sram_ret_data,
    input  wire [14:0]                    sram_ret_tag
);

    localparam SLOT_LOG2  = 4;
    localparam SLOTS      = 1 << SLOT_LOG2;
    localparam LOG_DEPTH  = 1 << LOG_LOG2;
    localparam OUT_W      = `ITEM_W + 72;

    localparam [1:0] KIND_HIT   = 2'd0,
                     KIND_READ  = 2'd1,
                     KIND_WRITE = 2'd2;

    // -----------------------------------------------------------------------
    // Round robin
    // -----------------------------------------------------------------------
    // The first request above the last grant, else the lowest request. Both
    // searches are prefix ORs, which stay in LUTs.
    function [CHIPS-1:0] lowest;
        input [CHIPS-1:0] request;
        integer           index;
        reg               seen;
        begin
            seen = 1'b0;
            for (index = 0; index < CHIPS; index = index + 1) begin
                lowest[index] = request[index] & ~seen;
                seen          = seen | request[index];
            end
        end
    endfunction

    function [CHIPS-1:0] round_robin;
        input [CHIPS-1:0] request;
        input [CHIPS-1:0] last;
        integer           index;
        reg   [CHIPS-1:0] above;
        reg               seen;
        begin
            seen = 1'b0;
            for (index = 0; index < CHIPS; index = index + 1) begin
                above[index] = seen;
                seen         = seen | last[index];
            end
            if (|(request & above))
                round_robin = lowest(request & above);
            else
                round_robin = lowest(request);
        end
    endfunction

    // Loop indices are integers, of which only the low bits are used.
    /* verilator lint_off UNUSEDSIGNAL */
    function [2:0] chip_of;
        input [CHIPS-1:0] grant;
        integer           index;
        begin
            chip_of = 3'd0;
            for (index = 0; index < CHIPS; index = index + 1)
                if (grant[index])
                    chip_of = chip_of | index[2:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // -----------------------------------------------------------------------
    // Reset epoch
    // -----------------------------------------------------------------------
    // The epoch has no reset: it counts the resets of clk_proc, so a word
    // requested before one is told apart from every word requested after it.
    reg [1:0] epoch;
    reg       proc_reset_seen;

    // The reset is sampled here on purpose, to see its end.
    /* verilator lint_off SYNCASYNCNET */
    initial begin
        epoch           = 2'd0;
        proc_reset_seen = 1'b0;
    end

    always @(posedge clk_proc) begin
        proc_reset_seen <= rst_proc;
        if (proc_reset_seen && !rst_proc)
            epoch <= epoch + 2'd1;
    end
    /* verilator lint_on SYNCASYNCNET */

    // -----------------------------------------------------------------------
    // Reset of clk_sram seen from clk_proc
    // -----------------------------------------------------------------------
    // Sending and returning stop while clk_sram is in reset and for a few
    // cycles after, which covers the one-cycle spread between this
    // synchronizer and those inside the two FIFOs, so no request is written
    // into a FIFO that is still being flushed.
    wire sram_reset_seen;
    reg  [2:0] freeze_count;

    mfx_sync #(.RESET_VALUE(1)) u_sram_reset (
        .clk (clk_proc),
        .rst (rst_sram),
        .d   (1'b0),
        .q   (sram_reset_seen)
    );

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc)
            freeze_count <= 3'd7;
        else if (sram_reset_seen)
            freeze_count <= 3'd7;
        else if (freeze_count != 3'd0)
            freeze_count <= freeze_count - 3'd1;
    end

    wire freeze = sram_reset_seen | (freeze_count != 3'd0);

    // -----------------------------------------------------------------------
    // Request log
    // -----------------------------------------------------------------------
    // Every request goes into the log in issue order. The log is sent from
    // send to tail and retired from head as words return in order; after a
    // reset of clk_sram, send goes back to head and the requests are sent
    // again in their first order.
    reg [LOG_LOG2:0] log_head;
    reg [LOG_LOG2:0] log_send;
    reg [LOG_LOG2:0] log_tail;

    reg [12:0] log_tag  [0:LOG_DEPTH-1];
    reg [18:0] log_addr [0:LOG_DEPTH-1];

    // -----------------------------------------------------------------------
    // Coefficient access
    // -----------------------------------------------------------------------
    reg        coef_busy;
    reg        coef_logged;
    reg        coef_is_write;
    reg [18:0] coef_hold_addr;
    reg [71:0] coef_hold_data;
    reg [7:0]  coef_seq;

    // -----------------------------------------------------------------------
    // Per-chip queues
    // -----------------------------------------------------------------------
    // Each chip owns SLOTS places in the item and word memories. An item is
    // taken only into a free place of its chip, so its word always has a
    // place to land and the in-order return never waits on one chip.
    wire [CHIPS-1:0]   room;
    wire [CHIPS-1:0]   head_ready;
    wire [CHIPS-1:0]   head_marker;
    wire [CHIPS*8-1:0] chip_in_seq;
    wire [CHIPS*8-1:0] chip_out_seq;
    wire [CHIPS-1:0]   chip_marker;

    // -----------------------------------------------------------------------
    // Intake
    // -----------------------------------------------------------------------
    // Room in the log is judged a cycle late, which three spare entries
    // cover: the staged request, the one taken in the cycle before and the
    // one taken now.
    wire [LOG_LOG2:0] log_used = log_tail - log_head;
    reg               log_room;
    reg               stage_valid;
    reg               stage_logged;

    wire coef_take = coef_busy & ~coef_logged & log_room;

    wire [CHIPS-1:0] intake_request;
    genvar chip;
    generate
        for (chip = 0; chip < CHIPS; chip = chip + 1) begin : g_request
            assign chip_marker[chip]    = in_item[`ITEM_W*chip + `ITEM_MARKER];
            assign intake_request[chip] = in_valid[chip] & room[chip] & (chip_marker[chip] | log_room);
        end
    endgenerate

    // Both round-robin pointers are kept out of FSM extraction, which ends
    // yosys 0.69 with a segmentation fault on this design.
    (* fsm_encoding = "none" *) reg [CHIPS-1:0] intake_last;
    wire [CHIPS-1:0] intake_grant = (rst_proc | coef_take) ? {CHIPS{1'b0}} : round_robin(intake_request, intake_last);
    wire [2:0]       intake_chip  = chip_of(intake_grant);
    wire             intake_take  = |intake_grant;

    reg [`ITEM_W-1:0] intake_item;
    reg [7:0]         intake_seq;
    integer           pick;

    always @(*) begin
        intake_item = {`ITEM_W{1'b0}};
        intake_seq  = 8'd0;
        for (pick = 0; pick < CHIPS; pick = pick + 1) begin
            intake_item = intake_item | (in_item[`ITEM_W*pick +: `ITEM_W] & {`ITEM_W{intake_grant[pick]}});
            intake_seq  = intake_seq | (chip_in_seq[8*pick +: 8] & {8{intake_grant[pick]}});
        end
    end

    assign in_ready = intake_grant;

    reg [2:0]         stage_chip;
    reg [7:0]         stage_seq;
    reg [`ITEM_W-1:0] stage_item;
    reg [1:0]         stage_kind;
    reg [18:0]        stage_addr;

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            stage_valid  <= 1'b0;
            stage_logged <= 1'b0;
            log_room     <= 1'b0;
            intake_last  <= {1'b1, {CHIPS-1{1'b0}}};
        end else begin
            stage_valid  <= intake_take | coef_take;
            stage_logged <= coef_take | (intake_take & ~intake_item[`ITEM_MARKER]);
            log_room     <= log_used < LOG_DEPTH - 3;
            if (intake_take)
                intake_last <= intake_grant;
        end
    end

    always @(posedge clk_proc) begin
        stage_chip <= coef_take ? coef_hold_addr[18:16] : intake_chip;
        stage_seq  <= coef_take ? coef_seq : intake_seq;
        stage_item <= intake_item;
        stage_kind <= coef_take ? (coef_is_write ? KIND_WRITE : KIND_READ) : KIND_HIT;
        stage_addr <= coef_take ? coef_hold_addr
                                : {intake_chip, intake_item[`ITEM_ROW], intake_item[`ITEM_COL]};
    end

    // -----------------------------------------------------------------------
    // Log write and send
    // -----------------------------------------------------------------------
    wire             request_full;
    // The log limits what is in flight, so the request level goes unread.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [REQUEST_LOG2:0] request_level;
    /* verilator lint_on UNUSEDSIGNAL */
    wire             send = (log_send != log_tail) & ~request_full & ~freeze;
    wire [12:0]      send_tag  = log_tag[log_send[LOG_LOG2-1:0]];
    wire [18:0]      send_addr = log_addr[log_send[LOG_LOG2-1:0]];

    always @(posedge clk_proc) begin
        if (stage_valid & stage_logged) begin
            log_tag[log_tail[LOG_LOG2-1:0]]  <= {stage_kind, stage_chip, stage_seq};
            log_addr[log_tail[LOG_LOG2-1:0]] <= stage_addr;
        end
    end

    // -----------------------------------------------------------------------
    // Return check
    // -----------------------------------------------------------------------
    wire        return_empty;
    wire [86:0] return_word;
    reg         check_valid;
    reg [14:0]  check_tag;
    reg [71:0]  check_data;

    wire [12:0] head_tag  = log_tag[log_head[LOG_LOG2-1:0]];
    wire [1:0]  head_kind = head_tag[12:11];
    wire [2:0]  head_chip = head_tag[10:8];
    wire [7:0]  head_seq  = head_tag[7:0];

    wire check_match = check_valid & (log_head != log_send) &
                       (check_tag == {head_kind, head_chip, head_seq, epoch});

    // A matched word lands a cycle later, off the path of the head check
    reg        land_valid;
    reg [1:0]  land_kind;
    reg [2:0]  land_chip;
    reg [SLOT_LOG2-1:0] land_slot;
    reg [71:0] land_data;

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc)
            land_valid <= 1'b0;
        else
            land_valid <= check_match;
    end

    always @(posedge clk_proc) begin
        land_kind <= head_kind;
        land_chip <= head_chip;
        land_slot <= head_seq[SLOT_LOG2-1:0];
        land_data <= check_data;
    end

    wire return_hit = land_valid & (land_kind == KIND_HIT);

    wire [LOG_LOG2:0] head_next = log_head + {{LOG_LOG2{1'b0}}, check_match};

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            log_head     <= 0;
            log_send     <= 0;
            log_tail     <= 0;
            check_valid  <= 1'b0;
            tag_mismatch <= 1'b0;
            read_issued  <= 1'b0;
        end else begin
            if (stage_valid & stage_logged)
                log_tail <= log_tail + 1'b1;
            log_head     <= head_next;
            if (freeze)
                log_send <= head_next;
            else if (send)
                log_send <= log_send + 1'b1;
            check_valid  <= ~return_empty & ~freeze;
            tag_mismatch <= check_valid & ~check_match;
            read_issued  <= send & (send_tag[12:11] == KIND_HIT);
        end
    end

    always @(posedge clk_proc) begin
        check_tag  <= return_word[86:72];
        check_data <= return_word[71:0];
    end

    // -----------------------------------------------------------------------
    // Coefficient port
    // -----------------------------------------------------------------------
    // One access at a time; a request while one is open is not taken.
    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            coef_busy   <= 1'b0;
            coef_logged <= 1'b0;
            coef_done   <= 1'b0;
            coef_seq    <= 8'd0;
        end else begin
            coef_done <= 1'b0;
            if (!coef_busy && (coef_write || coef_read)) begin
                coef_busy   <= 1'b1;
                coef_logged <= 1'b0;
            end
            if (coef_take) begin
                coef_logged <= 1'b1;
                coef_seq    <= coef_seq + 8'd1;
            end
            if (land_valid && land_kind != KIND_HIT) begin
                coef_busy <= 1'b0;
                coef_done <= 1'b1;
            end
        end
    end

    always @(posedge clk_proc) begin
        if (!coef_busy && (coef_write || coef_read)) begin
            coef_is_write  <= coef_write;
            coef_hold_addr <= coef_addr;
            coef_hold_data <= coef_wdata;
        end
        if (land_valid && land_kind == KIND_READ)
            coef_rdata <= land_data;
    end

    // -----------------------------------------------------------------------
    // Item and word memories
    // -----------------------------------------------------------------------
    wire [CHIPS-1:0] refill_grant;
    wire [2:0]       refill_chip;
    wire             refill_take = |refill_grant;
    wire [71:0]      item_read;
    wire [71:0]      word_read;

    reg              pick_valid;
    reg [2:0]        pick_chip;
    reg [SLOT_LOG2-1:0] pick_slot;
    reg              pick_marker;

    mfx_sdp_ram #(
        .WIDTH      (72),
        .DEPTH_LOG2 (3 + SLOT_LOG2)
    ) u_items (
        .wr_clk  (clk_proc),
        .wr_en   (stage_valid & (stage_kind == KIND_HIT)),
        .wr_addr ({stage_chip, stage_seq[SLOT_LOG2-1:0]}),
        .wr_data (stage_item[71:0]),
        .rd_clk  (clk_proc),
        .rd_en   (pick_valid),
        .rd_addr ({pick_chip, pick_slot}),
        .rd_data (item_read)
    );

    mfx_sdp_ram #(
        .WIDTH      (72),
        .DEPTH_LOG2 (3 + SLOT_LOG2)
    ) u_words (
        .wr_clk  (clk_proc),
        .wr_en   (return_hit),
        .wr_addr ({land_chip, land_slot}),
        .wr_data (land_data),
        .rd_clk  (clk_proc),
        .rd_en   (pick_valid),
        .rd_addr ({pick_chip, pick_slot}),
        .rd_data (word_read)
    );

    // -----------------------------------------------------------------------
    // Refill of the output registers
    // -----------------------------------------------------------------------
    // A chip is picked from registered requests, its place is read in the
    // next cycle and its output register loaded in the one after.
    wire [CHIPS-1:0] refill_request;
    (* fsm_encoding = "none" *) reg [CHIPS-1:0] refill_last;
    reg              fetch_valid;
    reg  [2:0]       fetch_chip;
    reg              fetch_marker;

    assign refill_grant = rst_proc ? {CHIPS{1'b0}} : round_robin(refill_request, refill_last);
    assign refill_chip  = chip_of(refill_grant);

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            refill_last <= {1'b1, {CHIPS-1{1'b0}}};
            pick_valid  <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            pick_valid  <= refill_take;
            fetch_valid <= pick_valid;
            if (refill_take)
                refill_last <= refill_grant;
        end
    end

    reg [SLOT_LOG2-1:0] refill_slot;
    reg                 refill_marker;
    integer             choice;

    always @(*) begin
        refill_slot   = {SLOT_LOG2{1'b0}};
        refill_marker = 1'b0;
        for (choice = 0; choice < CHIPS; choice = choice + 1) begin
            refill_slot   = refill_slot | (chip_out_seq[8*choice +: SLOT_LOG2] & {SLOT_LOG2{refill_grant[choice]}});
            refill_marker = refill_marker | (head_marker[choice] & refill_grant[choice]);
        end
    end

    always @(posedge clk_proc) begin
        pick_chip    <= refill_chip;
        pick_slot    <= refill_slot;
        pick_marker  <= refill_marker;
        fetch_chip   <= pick_chip;
        fetch_marker <= pick_marker;
    end

    // -----------------------------------------------------------------------
    // Per-chip state
    // -----------------------------------------------------------------------
    generate
        for (chip = 0; chip < CHIPS; chip = chip + 1) begin : g_chip
            reg [7:0]       in_seq;
            reg [7:0]       filled_seq;
            reg [7:0]       out_seq;
            reg [SLOTS-1:0] marker;
            reg [SLOTS-1:0] word_ready;
            reg             fetching;
            reg             held;
            reg [OUT_W-1:0] held_data;
            reg             room_q;
            reg             request_q;

            wire [SLOT_LOG2-1:0] head_slot = out_seq[SLOT_LOG2-1:0];
            wire [7:0]           in_use    = in_seq - out_seq;
            wire                 stage_here = stage_valid & (stage_kind == KIND_HIT) & (stage_chip == chip);
            wire                 take_here  = intake_grant[chip];
            wire                 fill_here  = refill_grant[chip];
            wire                 land_here  = return_hit & (land_chip == chip);
            wire                 load_here  = fetch_valid & (fetch_chip == chip);

            // Room and refill requests are registered. Room keeps one place
            // spare for the item taken while it is a cycle old, and a request
            // is masked while its chip is fetching, which covers its age.
            assign room[chip]                 = room_q;
            assign head_marker[chip]          = marker[head_slot];
            assign head_ready[chip]           = (out_seq != filled_seq) & (marker[head_slot] | word_ready[head_slot]);
            assign refill_request[chip]       = request_q & ~fetching;
            assign chip_in_seq[8*chip +: 8]   = in_seq;
            assign chip_out_seq[8*chip +: 8]  = out_seq;
            assign out_valid[chip]            = held;
            assign out_data[OUT_W*chip +: OUT_W] = held_data;

            always @(posedge clk_proc or posedge rst_proc) begin
                if (rst_proc) begin
                    in_seq     <= 8'd0;
                    filled_seq <= 8'd0;
                    out_seq    <= 8'd0;
                    word_ready <= {SLOTS{1'b0}};
                    fetching   <= 1'b0;
                    held       <= 1'b0;
                    room_q     <= 1'b0;
                    request_q  <= 1'b0;
                end else begin
                    room_q     <= in_use < SLOTS - 1;
                    request_q  <= head_ready[chip] & ~held & ~fetching;
                    if (take_here)
                        in_seq <= in_seq + 8'd1;
                    if (stage_here)
                        filled_seq <= filled_seq + 8'd1;
                    if (fill_here) begin
                        out_seq                <= out_seq + 8'd1;
                        word_ready[head_slot]  <= 1'b0;
                        fetching               <= 1'b1;
                    end
                    if (land_here)
                        word_ready[land_slot] <= 1'b1;
                    if (load_here) begin
                        fetching <= 1'b0;
                        held     <= 1'b1;
                    end else if (out_ready[chip]) begin
                        held     <= 1'b0;
                    end
                end
            end

            always @(posedge clk_proc) begin
                if (stage_here)
                    marker[stage_seq[SLOT_LOG2-1:0]] <= stage_item[`ITEM_MARKER];
                if (load_here)
                    held_data <= {fetch_marker, item_read, word_read};
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Clock crossings
    // -----------------------------------------------------------------------
    wire [106:0] request_word;
    wire         request_empty;

    mfx_async_fifo #(
        .WIDTH      (107),
        .DEPTH_LOG2 (REQUEST_LOG2)
    ) u_request (
        .wr_clk   (clk_proc),
        .wr_rst   (rst_proc),
        .wr_en    (send),
        .wr_data  ({send_tag[12:11] == KIND_WRITE, send_addr, coef_hold_data, send_tag, epoch}),
        .wr_full  (request_full),
        .wr_level (request_level),
        .rd_clk   (clk_sram),
        .rd_rst   (rst_sram),
        .rd_en    (sram_cmd_ready),
        .rd_data  (request_word),
        .rd_empty (request_empty)
    );

    assign sram_cmd_valid = ~request_empty;
    assign sram_cmd_write = request_word[106];
    assign sram_cmd_addr  = request_word[105:87];
    assign sram_cmd_wdata = request_word[86:15];
    assign sram_cmd_tag   = request_word[14:0];

    wire [RETURN_LOG2:0] return_level;
    // The controller takes a command only while the return has room for
    // everything it holds, so the return never fills.
    /* verilator lint_off UNUSEDSIGNAL */
    wire                 return_full;
    /* verilator lint_on UNUSEDSIGNAL */

    mfx_async_fifo #(
        .WIDTH      (87),
        .DEPTH_LOG2 (RETURN_LOG2)
    ) u_return (
        .wr_clk   (clk_sram),
        .wr_rst   (rst_sram),
        .wr_en    (sram_ret_valid),
        .wr_data  ({sram_ret_tag, sram_ret_data}),
        .wr_full  (return_full),
        .wr_level (return_level),
        .rd_clk   (clk_proc),
        .rd_rst   (rst_proc),
        .rd_en    (~return_empty & ~freeze),
        .rd_data  (return_word),
        .rd_empty (return_empty)
    );

    assign sram_ret_room = return_level <= (1 << RETURN_LOG2) - CTRL_IN_FLIGHT;

endmodule
