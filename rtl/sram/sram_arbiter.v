// ===========================================================================
// sram_arbiter.v
// Coefficient reads for eight hit streams, with replay
// ===========================================================================

`include "mfx_defs.vh"

module sram_arbiter #(
    parameter CHIPS          = 8,
    parameter LOG_LOG2       = 4,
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
    localparam PAIRS      = CHIPS / 2;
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
    wire [CHIPS-1:0]           room;
    wire [CHIPS-1:0]           head_ready;
    wire [CHIPS-1:0]           head_marker;
    wire [CHIPS*8-1:0]         chip_in_seq;
    wire [CHIPS*SLOT_LOG2-1:0] chip_out_seq;
    wire [CHIPS-1:0]           chip_marker;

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
    wire             intake_take  = ~rst_proc & ~coef_take & (|intake_request);

    // The marker bit goes to the chip's own marker memory, so the staged
    // item is the 72 bits below it.
    reg [71:0] intake_item;
    reg [7:0]  intake_seq;
    reg        intake_marker;
    integer    pick;

    always @(*) begin
        intake_item   = 72'd0;
        intake_seq    = 8'd0;
        intake_marker = 1'b0;
        for (pick = 0; pick < CHIPS; pick = pick + 1) begin
            intake_item   = intake_item | (in_item[`ITEM_W*pick +: 72] & {72{intake_grant[pick]}});
            intake_seq    = intake_seq | (chip_in_seq[8*pick +: 8] & {8{intake_grant[pick]}});
            intake_marker = intake_marker | (chip_marker[pick] & intake_grant[pick]);
        end
    end

    assign in_ready = intake_grant;

    reg [2:0]  stage_chip;
    reg [7:0]  stage_seq;
    reg [71:0] stage_item;
    reg [1:0]  stage_kind;
    reg [18:0] stage_addr;

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            stage_valid  <= 1'b0;
            stage_logged <= 1'b0;
            log_room     <= 1'b0;
            intake_last  <= {1'b1, {CHIPS-1{1'b0}}};
        end else begin
            stage_valid  <= intake_take | coef_take;
            stage_logged <= coef_take | (intake_take & ~intake_marker);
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
    // Only tags cross back to clk_proc. The words themselves are written in
    // clk_sram, straight into the word memory or the read-back register, see
    // below.
    wire        return_empty;
    wire [14:0] return_tag;
    reg         check_valid;
    reg [14:0]  check_tag;

    wire [12:0] head_tag  = log_tag[log_head[LOG_LOG2-1:0]];
    wire [1:0]  head_kind = head_tag[12:11];
    wire [2:0]  head_chip = head_tag[10:8];

    wire check_match = check_valid & (log_head != log_send) & (check_tag == {head_tag, epoch});

    reg        land_valid;
    reg [1:0]  land_kind;
    reg [2:0]  land_chip;

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc)
            land_valid <= 1'b0;
        else
            land_valid <= check_match;
    end

    always @(posedge clk_proc) begin
        land_kind <= head_kind;
        land_chip <= head_chip;
    end

    wire return_hit = land_valid & (land_kind == KIND_HIT);

    // Send follows head through a freeze, which lasts long after the last
    // match that can still happen in its first cycle.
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
                log_send <= log_head;
            else if (send)
                log_send <= log_send + 1'b1;
            check_valid  <= ~return_empty & ~freeze;
            tag_mismatch <= check_valid & ~check_match;
            read_issued  <= send & (send_tag[12:11] == KIND_HIT);
        end
    end

    always @(posedge clk_proc)
        check_tag <= return_tag;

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
    end

    // -----------------------------------------------------------------------
    // Words in clk_sram
    // -----------------------------------------------------------------------
    // A returned hit word is written to its chip's place at once and a
    // read-back word to coef_rdata; only its tag goes through the return
    // FIFO. The tag leaves the FIFO at least two clk_proc cycles after the
    // write, and the word is read only after its tag has matched, so the
    // word memory and coef_rdata are stable when clk_proc uses them.
    //
    // A word whose tag will not match is written all the same. The
    // controller returns words in command order, so a stale word from
    // before a reset of clk_proc lands before any word requested after it,
    // and its place is written again by the word that is used. A reset of
    // clk_sram ends every read in flight, and a read is in flight only while
    // its item waits unmatched, so no word reaches a place whose word has
    // already matched.
    wire [1:0] return_kind = sram_ret_tag[14:13];
    wire [2:0] return_chip = sram_ret_tag[12:10];
    wire [SLOT_LOG2-1:0] return_slot = sram_ret_tag[2 +: SLOT_LOG2];

    always @(posedge clk_sram) begin
        if (sram_ret_valid && return_kind == KIND_READ)
            coef_rdata <= sram_ret_data;
    end

    // -----------------------------------------------------------------------
    // Item and word memories
    // -----------------------------------------------------------------------
    wire [71:0] word_read;

    reg                 pick_valid;
    reg [2:0]           pick_chip;
    reg [SLOT_LOG2-1:0] pick_slot;
    reg                 pick_marker;

    // A place is read two cycles after its item was staged at the earliest,
    // never in the same cycle, so the collision bypass that synthesis would
    // add to the item memory is left out. Simulation returns unknown data if
    // a read ever meets a write.
    wire                     item_write = stage_valid & (stage_kind == KIND_HIT);
    wire [SLOT_LOG2+2:0]     item_place = {stage_chip, stage_seq[SLOT_LOG2-1:0]};
    wire [SLOT_LOG2+2:0]     read_place = {pick_chip, pick_slot};
    reg  [71:0]              item_read;

    (* no_rw_check *)
    reg [71:0] items [0:CHIPS*SLOTS-1];

    always @(posedge clk_proc) begin
        if (item_write)
            items[item_place] <= stage_item;
    end

    always @(posedge clk_proc) begin
        if (pick_valid) begin
`ifdef SYNTHESIS
            item_read <= items[read_place];
`else
            if (item_write && item_place == read_place)
                item_read <= {72{1'bx}};
            else
                item_read <= items[read_place];
`endif
        end
    end

    mfx_sdp_ram #(
        .WIDTH      (72),
        .DEPTH_LOG2 (3 + SLOT_LOG2)
    ) u_words (
        .wr_clk  (clk_sram),
        .wr_en   (sram_ret_valid & (return_kind == KIND_HIT)),
        .wr_addr ({return_chip, return_slot}),
        .wr_data (sram_ret_data),
        .rd_clk  (clk_proc),
        .rd_en   (pick_valid),
        .rd_addr ({pick_chip, pick_slot}),
        .rd_data (word_read)
    );

    // -----------------------------------------------------------------------
    // Output registers, one per pair of chips
    // -----------------------------------------------------------------------
    // Chips 2p and 2p+1 feed one inversion unit, which takes one item per
    // cycle, so they share one output register. The register shows the head
    // item of one of the two chips, with out_valid raised for that chip
    // alone. An item stays in its place until it is taken: when the shown
    // chip was not taken in the cycle before, the head of the other chip may
    // be loaded over it, and out_valid of the first chip then falls without
    // a transfer. One chip's back-pressure therefore never holds up the
    // other, and the inversion unit, which decides on the item it sees in
    // the same cycle, needs nothing more.
    //
    // A chip is picked from registered state, its place is read in the next
    // cycle and the register loaded in the one after. A chip is never picked
    // while its item is shown or while its pair has a load under way, so a
    // chip's head cannot move between its pick and its load.
    wire [CHIPS-1:0] refill_request;
    wire [CHIPS-1:0] refill_grant;
    wire             refill_take = ~rst_proc & (|refill_request);
    (* fsm_encoding = "none" *) reg [CHIPS-1:0] refill_last;
    reg              fetch_valid;
    reg [2:0]        fetch_chip;
    reg              fetch_marker;

    assign refill_grant = rst_proc ? {CHIPS{1'b0}} : round_robin(refill_request, refill_last);

    reg [SLOT_LOG2-1:0] refill_slot;
    reg                 refill_marker;
    integer             choice;

    always @(*) begin
        refill_slot   = {SLOT_LOG2{1'b0}};
        refill_marker = 1'b0;
        for (choice = 0; choice < CHIPS; choice = choice + 1) begin
            refill_slot   = refill_slot | (chip_out_seq[SLOT_LOG2*choice +: SLOT_LOG2] & {SLOT_LOG2{refill_grant[choice]}});
            refill_marker = refill_marker | (head_marker[choice] & refill_grant[choice]);
        end
    end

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

    always @(posedge clk_proc) begin
        pick_chip    <= chip_of(refill_grant);
        pick_slot    <= refill_slot;
        pick_marker  <= refill_marker;
        fetch_chip   <= pick_chip;
        fetch_marker <= pick_marker;
    end

    wire [CHIPS-1:0] taken = out_valid & out_ready;
    wire [CHIPS-1:0] shown_marker;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            reg             shown;
            reg             shown_chip;
            reg             refused;
            reg             loading;
            reg [OUT_W-1:0] shown_data;

            wire load_here = fetch_valid & (fetch_chip[2:1] == pair);
            wire pick_here = |refill_grant[2*pair +: 2];
            wire leaves    = |taken[2*pair +: 2];

            always @(posedge clk_proc or posedge rst_proc) begin
                if (rst_proc) begin
                    shown      <= 1'b0;
                    shown_chip <= 1'b0;
                    refused    <= 1'b0;
                    loading    <= 1'b0;
                end else begin
                    if (load_here) begin
                        shown      <= 1'b1;
                        shown_chip <= fetch_chip[0];
                    end else if (leaves) begin
                        shown      <= 1'b0;
                    end
                    refused <= shown & ~leaves & ~load_here;
                    if (pick_here)
                        loading <= 1'b1;
                    else if (load_here)
                        loading <= 1'b0;
                end
            end

            always @(posedge clk_proc) begin
                if (load_here)
                    shown_data <= {fetch_marker, item_read, word_read};
            end

            assign out_valid[2*pair]                = shown & ~shown_chip;
            assign out_valid[2*pair+1]              = shown & shown_chip;
            assign out_data[OUT_W*2*pair +: OUT_W]     = shown_data;
            assign out_data[OUT_W*(2*pair+1) +: OUT_W] = shown_data;
            assign shown_marker[2*pair +: 2]        = {2{shown_data[OUT_W-1]}};

            // The pair takes a new item when it is empty, or when its shown
            // item was refused, and then only from the chip not shown.
            assign refill_request[2*pair]   = head_ready[2*pair] & ~loading &
                                              (~shown | (refused & shown_chip));
            assign refill_request[2*pair+1] = head_ready[2*pair+1] & ~loading &
                                              (~shown | (refused & ~shown_chip));
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Per-chip state
    // -----------------------------------------------------------------------
    // Words of one chip land in the order of its hits, so a count of landed
    // words not yet passed on tells whether a hit at the head has its word.
    // Marker bits sit in a small memory per chip, written when the item is
    // taken and read at the head.
    generate
        for (chip = 0; chip < CHIPS; chip = chip + 1) begin : g_chip
            reg [7:0]           in_seq;
            reg [SLOT_LOG2-1:0] out_seq;
            reg [4:0]           queued;
            reg [4:0]           landed;
            reg                 room_q;
            reg                 ready_q;
            reg                 left_q;
            reg                 marker_bits [0:SLOTS-1];

            wire take_here  = intake_grant[chip];
            wire land_here  = return_hit & (land_chip == chip);
            wire leave_here = taken[chip];
            wire leave_hit  = leave_here & ~shown_marker[chip];

            always @(posedge clk_proc) begin
                if (take_here)
                    marker_bits[in_seq[SLOT_LOG2-1:0]] <= chip_marker[chip];
            end

            assign room[chip]                = room_q;
            assign head_marker[chip]         = marker_bits[out_seq];
            assign head_ready[chip]          = ready_q & ~left_q;
            assign chip_in_seq[8*chip +: 8]  = in_seq;
            assign chip_out_seq[SLOT_LOG2*chip +: SLOT_LOG2] = out_seq;

            // Room keeps one place spare for the item taken while it is a
            // cycle old. Readiness is registered too; it can only fall when
            // the chip's item leaves, so it is masked in the cycle after.
            always @(posedge clk_proc or posedge rst_proc) begin
                if (rst_proc) begin
                    in_seq  <= 8'd0;
                    out_seq <= {SLOT_LOG2{1'b0}};
                    queued  <= 5'd0;
                    landed  <= 5'd0;
                    room_q  <= 1'b0;
                    ready_q <= 1'b0;
                    left_q  <= 1'b0;
                end else begin
                    room_q  <= queued < SLOTS - 1;
                    ready_q <= (queued != 5'd0) & (head_marker[chip] | (landed != 5'd0));
                    left_q  <= leave_here;
                    if (take_here)
                        in_seq <= in_seq + 8'd1;
                    if (leave_here)
                        out_seq <= out_seq + 1'b1;
                    if (take_here & ~leave_here)
                        queued <= queued + 5'd1;
                    else if (leave_here & ~take_here)
                        queued <= queued - 5'd1;
                    if (land_here & ~leave_hit)
                        landed <= landed + 5'd1;
                    else if (leave_hit & ~land_here)
                        landed <= landed - 5'd1;
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Clock crossings
    // -----------------------------------------------------------------------
    // The write data is not carried in the request FIFO. coef_hold_data is
    // loaded before the write is logged and holds until its tag returns,
    // so the controller reads it stable whenever it takes the write.
    wire [33:0] request_word;
    wire        request_empty;

    mfx_async_fifo #(
        .WIDTH      (34),
        .DEPTH_LOG2 (REQUEST_LOG2)
    ) u_request (
        .wr_clk   (clk_proc),
        .wr_rst   (rst_proc),
        .wr_en    (send),
        .wr_data  ({send_addr, send_tag, epoch}),
        .wr_full  (request_full),
        .wr_level (request_level),
        .rd_clk   (clk_sram),
        .rd_rst   (rst_sram),
        .rd_en    (sram_cmd_ready),
        .rd_data  (request_word),
        .rd_empty (request_empty)
    );

    assign sram_cmd_valid = ~request_empty;
    assign sram_cmd_write = request_word[14:13] == KIND_WRITE;
    assign sram_cmd_addr  = request_word[33:15];
    assign sram_cmd_wdata = coef_hold_data;
    assign sram_cmd_tag   = request_word[14:0];

    wire [RETURN_LOG2:0] return_level;
    // The controller takes a command only while the return has room for
    // everything it holds, so the return never fills.
    /* verilator lint_off UNUSEDSIGNAL */
    wire                 return_full;
    /* verilator lint_on UNUSEDSIGNAL */

    mfx_async_fifo #(
        .WIDTH      (15),
        .DEPTH_LOG2 (RETURN_LOG2)
    ) u_return (
        .wr_clk   (clk_sram),
        .wr_rst   (rst_sram),
        .wr_en    (sram_ret_valid),
        .wr_data  (sram_ret_tag),
        .wr_full  (return_full),
        .wr_level (return_level),
        .rd_clk   (clk_proc),
        .rd_rst   (rst_proc),
        .rd_en    (~return_empty & ~freeze),
        .rd_data  (return_tag),
        .rd_empty (return_empty)
    );

    // A command taken in cycle k returns CTRL_IN_FLIGHT - 1 cycles later.
    // The controller registers this flag, so a command taken in cycle k was
    // judged on the level of cycle k - 1, which misses the commands taken
    // in cycles k - CTRL_IN_FLIGHT to k - 1 and the one taken in k. Room
    // therefore means CTRL_IN_FLIGHT + 1 free entries.
    assign sram_ret_room = return_level <= (1 << RETURN_LOG2) - CTRL_IN_FLIGHT - 1;

`ifndef SYNTHESIS
    // Return room check, from the first reset of clk_sram on
    reg  [RETURN_LOG2+1:0] commands_out;
    reg                    room_checked;
    wire [RETURN_LOG2+1:0] committed = {1'b0, return_level} + commands_out;

    initial room_checked = 1'b0;

    always @(posedge clk_sram or posedge rst_sram) begin
        if (rst_sram) begin
            commands_out <= 0;
            room_checked <= 1'b1;
        end else begin
            commands_out <= commands_out + {{RETURN_LOG2+1{1'b0}}, sram_cmd_valid & sram_cmd_ready}
                                         - {{RETURN_LOG2+1{1'b0}}, sram_ret_valid};
            if (room_checked && committed > (1 << RETURN_LOG2)) begin
                $display("ERROR %0t: sram_arbiter has %0d returns committed to a %0d-entry return FIFO",
                         $realtime, committed, 1 << RETURN_LOG2);
                $fatal(1);
            end
        end
    end
`endif

endmodule
