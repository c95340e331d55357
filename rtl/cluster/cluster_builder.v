// ===========================================================================
// cluster_builder.v
// Per-chip cluster builder with moment sums
// ===========================================================================

`include "mfx_defs.vh"

module cluster_builder (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [15:0]          join_time,

    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [`CAL_W-1:0]    in_data,

    output wire                 out_valid,
    input  wire                 out_ready,
    output wire [`CLU_W-1:0]    out_data,

    output wire [35:0]          marker_time,

    output reg                  closed_pulse,
    output reg                  split_pulse,
    output reg                  merge_pulse,
    output reg                  loss_pulse
);

    // =======================================================================
    // Functions
    // =======================================================================
    // a unless b is later, modulo 2^36
    function [35:0] time_max;
        input [35:0] a;
        input [35:0] b;
        reg          later;
        reg   [34:0] unused_low;
        begin
            {later, unused_low} = a - b;
            time_max = later ? b : a;
        end
    endfunction

    // Way 3 is the one left when ways 0 to 2 are clear
    function [1:0] first_of;
        input [2:0] bits;
        first_of = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
    endfunction

    // Link word {row0, col0, atail, cprev}
    function [35:0] link_word;
        input [7:0] cprev;
        input [7:0] atail;
        input [7:0] col0;
        input [7:0] row0;
        link_word = {1'b0, row0, 1'b0, col0, 1'b0, atail, 1'b0, cprev};
    endfunction

    // =======================================================================
    // Items in order, and the hits between lookup and entry write
    // =======================================================================
    wire              item_full;
    wire              item_empty;
    wire [64:0]       item;
    reg               item_pop;

    wire              lookup_done;
    wire              hit_ready;
    reg               control_ready;
    reg  [1:0]        hits_pending;
    reg               hit_written;

    wire in_marker = in_data[`CAL_MARKER];

    assign in_ready = control_ready && lookup_done && !item_full
                   && (in_marker || (hit_ready && hits_pending != 2'd3));

    wire accept    = in_valid && in_ready;
    wire hit_start = accept && !in_marker;

    // The pixel of a hit travels with its own set from the lookup. Items
    // pass a chain of four registers, each loaded only from the one before,
    // so the queue needs no read select; it is full while its first two
    // registers are held. Only the head refills in the cycle it is taken,
    // since the control takes at most one item in two cycles.
    //
    // The head's data is loaded a cycle after its move, so the take decision
    // drives one flip-flop instead of the enable of 65. In that cycle the
    // control is idle and reads the marker bit only, from the register before.
    reg  [64:0] item_stage [0:3];
    reg  [3:0]  item_held;
    reg  [3:0]  item_move;
    reg         head_moved;
    integer     im;
    integer     ih;
    integer     is;

    assign item_full  = item_held[0] && item_held[1];
    assign item_empty = !item_held[3];
    assign item       = item_stage[3];

    always @(*) begin
        item_move[3] = item_held[2] && (!item_held[3] || item_pop);
        for (im = 2; im > 0; im = im - 1)
            item_move[im] = item_held[im - 1] && !item_held[im];
        item_move[0] = accept;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            item_held  <= 4'd0;
            head_moved <= 1'b0;
        end else begin
            head_moved   <= item_move[3];
            item_held[0] <= item_move[0] || (item_held[0] && !item_move[1]);
            for (ih = 1; ih < 3; ih = ih + 1)
                item_held[ih] <= item_move[ih] || (item_held[ih] && !item_move[ih + 1]);
            item_held[3] <= item_move[3] || (item_held[3] && !item_pop);
        end
    end

    // The first register takes the input whenever it has room, so its load
    // waits for no handshake; it counts as held only after a transfer.
    always @(posedge clk) begin
        if (!item_full)
            item_stage[0] <= {in_marker, in_data[`CAL_FLAGS], in_data[`CAL_TIME], in_data[`CAL_ENERGY]};
        for (is = 1; is < 3; is = is + 1)
            if (item_move[is])
                item_stage[is] <= item_stage[is - 1];
        if (head_moved)
            item_stage[3] <= item_stage[2];
    end

    // Earliest last time that the head item still joins, or that a marker
    // at the head keeps open. JOIN_TIME is read as the item reaches the
    // head, so a write of it takes effect from the next item. The floor is
    // formed with the head's data, from the copy of JOIN_TIME taken in the
    // cycle of the move.
    reg  [15:0] join_time_held;
    reg  [35:0] join_floor;

    always @(posedge clk) begin
        join_time_held <= join_time;
        if (head_moved)
            join_floor <= item_stage[2][55:20] - {20'd0, join_time_held};
    end

    // The lookup of a hit may start only once the hit two before it has
    // written its entry, so a lookup misses at most the last two writes.
    always @(posedge clk or posedge rst) begin
        if (rst)
            hits_pending <= 2'd0;
        else
            hits_pending <= hits_pending + {1'b0, hit_start} - {1'b0, hit_written};
    end

    reg  [7:0]  item_col;
    reg  [7:0]  item_row;
    wire        item_marker = head_moved ? item_stage[2][64] : item[64];
    wire [7:0]  item_flags  = item[63:56];
    wire [35:0] item_time   = item[55:20];
    wire [19:0] item_energy = item[19:0];
    wire        item_edge   = item_col == 8'd0 || item_col == 8'd255 || item_row == 8'd0 || item_row == 8'd255;
    wire [7:0]  hit_flags   = item_flags | (item_edge ? (8'd1 << `FLAG_E) : 8'd0);

    // =======================================================================
    // Lookup
    // =======================================================================
    wire        own_valid;
    reg         own_take;
    wire [3:0]  own_entry;
    wire [3:0]  own_same;
    wire [31:0] own_slot;
    wire [47:0] own_gen;
    wire [35:0] own_index;
    wire [7:0]  own_col;
    wire [7:0]  own_row;
    wire        match_valid;
    wire [26:0] match_data;
    reg         match_pop;
    reg         store_we;
    reg  [1:0]  store_way;
    reg  [8:0]  store_index;
    reg  [28:0] store_entry;

    cluster_lookup lookup (
        .clk         (clk),
        .rst         (rst),
        .sweep_done  (lookup_done),
        .hit_start   (hit_start),
        .hit_col     (in_data[`CAL_COL]),
        .hit_row     (in_data[`CAL_ROW]),
        .hit_ready   (hit_ready),
        .own_valid   (own_valid),
        .own_take    (own_take),
        .own_entry   (own_entry),
        .own_same    (own_same),
        .own_slot    (own_slot),
        .own_gen     (own_gen),
        .own_index   (own_index),
        .own_col     (own_col),
        .own_row     (own_row),
        .match_valid (match_valid),
        .match_data  (match_data),
        .match_pop   (match_pop),
        .store_we    (store_we),
        .store_way   (store_way),
        .store_index (store_index),
        .store_entry (store_entry)
    );

    wire        match_end  = match_data[26];
    wire [3:0]  match_pos  = match_data[25:22];
    wire [1:0]  match_way  = match_data[21:20];
    wire [7:0]  match_slot = match_data[19:12];
    wire [11:0] match_gen  = match_data[11:0];

    // =======================================================================
    // Sums
    // =======================================================================
    reg         op_push;
    reg  [92:0] op_data;
    wire        op_full;

    localparam [2:0] OP_INIT   = 3'd0,
                     OP_ADD    = 3'd1,
                     OP_MERGE  = 3'd2,
                     OP_CLOSE  = 3'd3,
                     OP_FLAG   = 3'd4,
                     OP_MARKER = 3'd5;

    cluster_sums sums (
        .clk         (clk),
        .rst         (rst),
        .op_push     (op_push),
        .op_data     (op_data),
        .op_full     (op_full),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .marker_time (marker_time)
    );

    // =======================================================================
    // Slot tables
    // =======================================================================
    // X: rows 0-255 slot words, rows 256-511 {row0, col0, atail, cprev}.
    // Y: rows 0-255 last times, rows 256-511 {free list entry, cnext}.
    reg         x_re;
    reg  [8:0]  x_ra;
    wire [35:0] x_rd;
    reg         x_we;
    reg  [3:0]  x_wb;
    reg  [8:0]  x_wa;
    reg  [35:0] x_wd;
    reg         y_re;
    reg  [8:0]  y_ra;
    wire [35:0] y_rd;
    reg         y_we;
    reg  [3:0]  y_wb;
    reg  [8:0]  y_wa;
    reg  [35:0] y_wd;

    cluster_ram #(.WIDTH(36), .DEPTH_LOG2(9), .BYTES(4)) table_x (
        .clk (clk), .wr_en (x_we), .wr_byte (x_wb), .wr_addr (x_wa), .wr_data (x_wd),
        .rd_en (x_re), .rd_addr (x_ra), .rd_data (x_rd)
    );

    cluster_ram #(.WIDTH(36), .DEPTH_LOG2(9), .BYTES(4)) table_y (
        .clk (clk), .wr_en (y_we), .wr_byte (y_wb), .wr_addr (y_wa), .wr_data (y_wd),
        .rd_en (y_re), .rd_addr (y_ra), .rd_data (y_rd)
    );

    wire        x_free  = x_rd[8];
    wire [7:0]  x_root  = x_rd[7:0];
    wire [7:0]  x_next  = x_rd[16:9];
    wire [11:0] x_gen   = {x_rd[29:27], x_rd[26:18]};
    wire [7:0]  x_cprev = x_rd[7:0];
    wire [7:0]  x_atail = x_rd[16:9];
    wire [7:0]  x_col0  = x_rd[25:18];
    wire [7:0]  x_row0  = x_rd[34:27];
    wire [1:0]  unused_x_rd = {x_rd[35], x_rd[17]};

    // =======================================================================
    // Control state
    // =======================================================================
    localparam [4:0] C_SWEEP  = 5'd0,
                     C_IDLE   = 5'd1,
                     C_R      = 5'd2,
                     C_U      = 5'd3,
                     C_MG0    = 5'd4,
                     C_MG1    = 5'd5,
                     C_MG2    = 5'd6,
                     C_MGWALK = 5'd7,
                     C_MG3    = 5'd8,
                     C_MG4    = 5'd9,
                     C_MG5    = 5'd10,
                     C_K0     = 5'd11,
                     C_K1     = 5'd12,
                     C_K2     = 5'd13,
                     C_KWALK  = 5'd14,
                     C_KEND   = 5'd15,
                     C_SL0    = 5'd16,
                     C_SL1    = 5'd17,
                     C_SL2    = 5'd18;

    reg [4:0] state;
    reg [8:0] sweep;

    // Close list and free list
    reg         list_any;
    reg  [7:0]  list_head;
    reg  [7:0]  list_tail;
    reg  [7:0]  free_read;
    reg  [7:0]  free_write;
    reg  [8:0]  free_count;
    reg         free_none;
    reg         free_ok;
    reg  [7:0]  free_slot;
    reg  [11:0] free_gen;
    reg         free_fetch;
    reg         free_arrive;

    // Freed slot written a cycle after its word was read
    reg         freed;
    reg  [7:0]  freed_slot;
    reg  [11:0] freed_gen;

    // Link writes left over from the last update
    reg         tail_x;
    reg  [8:0]  tail_x_addr;
    reg  [3:0]  tail_x_byte;
    reg  [35:0] tail_x_data;
    reg         tail_y0;
    reg  [8:0]  tail_y0_addr;
    reg  [7:0]  tail_y0_data;
    reg         tail_y1;
    reg  [8:0]  tail_y1_addr;
    reg  [7:0]  tail_y1_data;

    wire tail_empty = !tail_x && !tail_y0 && !tail_y1;

    // Last two entry writes, older (a) and newer (b), applied to a lookup
    reg         patch_a_valid, patch_b_valid;
    reg  [1:0]  patch_a_way,   patch_b_way;
    reg  [8:0]  patch_a_index, patch_b_index;
    reg  [7:0]  patch_a_col,   patch_b_col;
    reg  [7:0]  patch_a_row,   patch_b_row;
    reg  [7:0]  patch_a_slot,  patch_b_slot;
    reg  [11:0] patch_a_gen,   patch_b_gen;

    // Own set of the hit in control
    reg  [3:0]  own_v;
    reg  [3:0]  own_s;
    reg  [7:0]  own_sl [0:3];
    reg  [11:0] own_g  [0:3];
    reg  [3:0]  own_pa;
    reg  [3:0]  own_pb;
    reg  [8:0]  own_ix [0:3];
    reg  [3:0]  own_pend;
    reg  [3:0]  own_known;
    reg  [3:0]  own_live;

    // Resolve pipeline
    localparam [1:0] K_OWN = 2'd0, K_MATCH = 2'd1, K_SLOT = 2'd2, K_LINK = 2'd3;

    // Source of the generation a read is checked against
    localparam [1:0] G_MATCH = 2'd0, G_OWN = 2'd1, G_A = 2'd2, G_B = 2'd3;

    reg         fifo_done;
    reg         insert_a;
    reg         insert_b;
    reg         a_first;
    reg         drop_a;
    reg         drop_b;

    reg         r1_v;
    reg  [1:0]  r1_kind;
    reg  [7:0]  r1_slot;
    reg  [1:0]  r1_way;
    reg  [3:0]  r1_pos;
    reg         r1_elig;
    reg  [11:0] r1_gen;
    reg  [1:0]  r1_source;
    reg         r2_v;
    reg  [1:0]  r2_kind;
    reg  [7:0]  r2_slot;
    reg  [1:0]  r2_way;
    reg         r2_live;
    reg  [7:0]  r2_root;
    reg  [3:0]  r2_pos;
    reg         r2_elig;
    reg         r3_v;
    reg  [7:0]  r3_root;
    reg  [35:0] r3_last;
    reg         found_any;
    reg  [3:0]  found_pos;

    // Target of the hit, and the root whose links and origin are held: the
    // first live root found is fetched at once, and the last target stays
    // held, so a hit that joins the same root reads nothing more
    reg         target_valid;
    reg  [7:0]  target;
    reg  [35:0] target_last;
    reg  [7:0]  info_root;
    reg         info_known;
    reg  [11:0] info_gen;
    reg  [7:0]  info_cprev;
    reg  [7:0]  info_cnext;
    reg  [7:0]  info_atail;
    reg  [7:0]  info_col0;
    reg  [7:0]  info_row0;
    reg  [1:0]  fetch_step;
    reg         pushed_any;
    reg  [7:0]  pushed_root;

    reg         merge_push;
    reg         merge_pop;
    reg         merge_write;
    reg  [7:0]  merge_root;
    wire [7:0]  merge_head;
    wire        merge_empty;
    wire        unused_merge_full;
    wire [3:0]  unused_merge_level;

    mfx_fifo #(.WIDTH(8), .DEPTH_LOG2(3)) merge_list (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (merge_write),
        .wr_data (merge_root),
        .full    (unused_merge_full),
        .rd_en   (merge_pop),
        .rd_data (merge_head),
        .empty   (merge_empty),
        .level   (unused_merge_level)
    );

    // Merged root, closing root and walks
    reg  [7:0]  other;
    reg         other_root;
    reg  [7:0]  other_next;
    reg  [35:0] other_last;
    reg         close_minus;
    reg         close_below;
    reg  [7:0]  other_cprev;
    reg  [7:0]  other_cnext;
    reg  [7:0]  other_atail;
    reg         other_alone;
    reg         other_head;
    reg         other_tail;
    reg  [7:0]  walk;
    reg         walk_end;
    reg         close_early;
    reg         early_done;

    // Entry choice from fresh reads of the own ways
    reg  [2:0]  slow_count;
    reg  [1:0]  slow_class;
    reg  [1:0]  slow_way;
    reg  [7:0]  slow_root;
    reg         slow_loss;
    reg         slow_next;
    reg         slow_first;
    reg         slow_next_live;
    reg         slow_next_valid;
    reg         slow_next_same;
    reg         slow_next_owned;
    reg  [1:0]  slow_next_way;
    reg  [7:0]  slow_next_root;

    // =======================================================================
    // Own set at the start of a hit, with the last entry writes applied
    // =======================================================================
    // Each of the last two entry writes changed one word of one way. The
    // position of this hit that reads that word is found from the index
    // difference; its entries are dropped, and the written one is put in
    // their place when it holds that position's pixel. The newer write wins
    // where both changed the same word.
    wire        patch_a_hit, patch_a_same;
    wire        patch_b_hit, patch_b_same;
    wire [3:0]  patch_a_pos, patch_b_pos;
    reg         r_first;
    reg         r_order;
    reg  [8:0]  diff_a, dc_a, dr_a;
    reg  [8:0]  diff_b, dc_b, dr_b;
    reg  [5:0]  key_a, key_b;

    // Index and pixel differences are taken at the start of the hit, the
    // positions 1 to 8 they give are found in the first cycle of the resolve
    cluster_patch patch_a (
        .valid (patch_a_valid), .way (patch_a_way), .diff (diff_a), .dc (dc_a), .dr (dr_a),
        .hit (patch_a_hit), .pos (patch_a_pos), .same (patch_a_same)
    );

    cluster_patch patch_b (
        .valid (patch_b_valid), .way (patch_b_way), .diff (diff_b), .dc (dc_b), .dr (dr_b),
        .hit (patch_b_hit), .pos (patch_b_pos), .same (patch_b_same)
    );

    // Position 0 at the start, from the own set as it leaves its queue
    wire [8:0] own_at_a    = patch_a_way == 2'd0 ? own_index[8:0]   : patch_a_way == 2'd1 ? own_index[17:9]
                           : patch_a_way == 2'd2 ? own_index[26:18] : own_index[35:27];
    wire [8:0] own_at_b    = patch_b_way == 2'd0 ? own_index[8:0]   : patch_b_way == 2'd1 ? own_index[17:9]
                           : patch_b_way == 2'd2 ? own_index[26:18] : own_index[35:27];
    // Each index test is a kept tree of compares, so that synthesis neither
    // takes it from the carry chain of the index difference below nor
    // builds it as a chain of look-up tables
    (* keep *) wire [2:0] index_a_same;
    (* keep *) wire [2:0] index_b_same;
    genvar ib;

    generate
        for (ib = 0; ib < 3; ib = ib + 1) begin : index_triples
            assign index_a_same[ib] = ~|(patch_a_index[3*ib +: 3] ^ own_at_a[3*ib +: 3]);
            assign index_b_same[ib] = ~|(patch_b_index[3*ib +: 3] ^ own_at_b[3*ib +: 3]);
        end
    endgenerate

    wire       patch_a_own = patch_a_valid && &index_a_same;
    wire       patch_b_own = patch_b_valid && &index_b_same;
    wire       same_a_own  = patch_a_col == own_col && patch_a_row == own_row;
    wire       same_b_own  = patch_b_col == own_col && patch_b_row == own_row;

    wire [3:0] patch_a_bit = 4'd1 << patch_a_way;
    wire [3:0] patch_b_bit = 4'd1 << patch_b_way;
    wire [3:0] start_a_v   = patch_a_own ? own_entry | patch_a_bit : own_entry;
    wire [3:0] start_a_s   = patch_a_own ? (own_same & ~patch_a_bit) | (same_a_own ? patch_a_bit : 4'd0) : own_same;
    wire [3:0] start_v     = patch_b_own ? start_a_v | patch_b_bit : start_a_v;
    wire [3:0] start_s     = patch_b_own ? (start_a_s & ~patch_b_bit) | (same_b_own ? patch_b_bit : 4'd0) : start_a_s;

    // Ways to read: each up to the first that is not live, and the ways
    // holding the same pixel up to the first live one
    reg  [3:0] start_pend;
    reg        start_gap;
    integer    sw;

    always @(*) begin
        start_gap = 1'b0;
        for (sw = 0; sw < 4; sw = sw + 1) begin
            start_pend[sw] = start_v[sw] && (!start_gap || start_s[sw]);
            if (!start_v[sw])
                start_gap = 1'b1;
        end
    end

    // =======================================================================
    // Resolve: issue
    // =======================================================================
    // A way result at stage 2 clears the ways it makes needless.
    reg  [3:0] own_drop;
    integer    dw;

    always @(*) begin
        for (dw = 0; dw < 4; dw = dw + 1)
            own_drop[dw] = r2_v && r2_kind == K_OWN && dw > r2_way
                        && (r2_live ? own_s[r2_way] && own_s[dw] : !own_s[dw]);
    end

    // Ways of the same pixel may give candidates of position 0, so they go
    // first; the others only feed the entry choice and go one at a time.
    wire [3:0]  own_next   = own_pend & ~own_drop;
    wire [3:0]  own_first  = own_pend & own_s;
    wire [3:0]  own_later  = own_pend & ~own_s;
    wire        later_ok   = own_later != 4'd0 && !(r1_v && r1_kind == K_OWN) && !(r2_v && r2_kind == K_OWN);
    wire [1:0]  own_pick   = own_first != 4'd0 ? first_of(own_first[2:0]) : first_of(own_later[2:0]);
    wire [1:0]  gen_pick   = state == C_SL0 ? slow_count[1:0] : own_pick;

    // The generation of a way that one of the last two entry writes changed
    // is read from that write, the newer first
    wire [1:0]  pick_source = own_pb[gen_pick] ? G_B : own_pa[gen_pick] ? G_A : G_OWN;
    // Of two pending inserts the one earlier in lookup order goes first
    wire        insert_pend = insert_a || insert_b;
    wire        insert_on_a = insert_a && (!insert_b || a_first);
    wire [3:0]  insert_pos  = insert_on_a ? key_a[5:2] : key_b[5:2];
    wire [7:0]  insert_slot = insert_on_a ? patch_a_slot : patch_b_slot;

    // Matches pass a register stage, so the issue decides from registers
    reg         stage_v;
    reg         stage_last;
    reg         stage_end;
    reg  [3:0]  stage_pos;
    reg         stage_at_a,    stage_at_b;
    reg         stage_above_a, stage_above_b;
    reg  [7:0]  stage_slot;
    reg  [11:0] stage_gen;

    wire        stage_drop   = (drop_a && stage_at_a) || (drop_b && stage_at_b);
    wire        insert_after = stage_end || (insert_on_a ? stage_above_a : stage_above_b);
    wire        insert_same  = insert_on_a ? stage_at_a : stage_at_b;

    // Order of a match against the two written words, found as it enters
    // the stage: the keys are set in the first resolve cycle, which may
    // also load the stage
    wire [5:0]  match_key    = {match_pos, match_way};
    wire [5:0]  key_a_now    = r_first ? {patch_a_pos, patch_a_way} : key_a;
    wire [5:0]  key_b_now    = r_first ? {patch_b_pos, patch_b_way} : key_b;

    reg         stage_take;
    wire        fetch_due  = fetch_step != 2'd2 && tail_empty;

    reg         issue;
    reg         issue_patch;
    reg  [1:0]  issue_kind;
    reg  [3:0]  issue_pos;
    reg         issue_elig;
    reg  [7:0]  issue_slot;
    reg  [1:0]  issue_source;
    reg         port_busy;

    always @(*) begin
        issue       = 1'b0;
        issue_patch = 1'b0;
        issue_kind  = K_MATCH;
        issue_pos   = stage_pos;
        issue_elig  = 1'b1;
        issue_slot  = stage_slot;
        issue_source = G_MATCH;
        stage_take  = 1'b0;
        port_busy   = 1'b1;

        // The slow entry choice reads the own ways in order
        if (state == C_SL0)
            issue_source = pick_source;

        if (state == C_R) begin
            if (own_first != 4'd0 || (!fetch_due && later_ok)) begin
                issue      = 1'b1;
                issue_kind = K_OWN;
                issue_pos  = 4'd0;
                issue_elig = own_s[own_pick];
                issue_slot = own_sl[own_pick];
                issue_source = pick_source;
            end else if (fetch_due) begin
                issue      = 1'b1;
                issue_kind = fetch_step == 2'd0 ? K_LINK : K_SLOT;
                issue_slot = info_root;
            end else begin
                port_busy = 1'b0;
            end

            // The end of the hit's matches and dropped words need no read
            if (stage_v && !r_first && !(r_order && insert_a && insert_b)) begin
                if (insert_pend && insert_after) begin
                    issue_patch = !port_busy;
                end else if (stage_end) begin
                    stage_take = 1'b1;
                end else if (stage_drop) begin
                    stage_take  = !(insert_pend && insert_same) || !port_busy;
                    issue_patch = insert_pend && insert_same && !port_busy;
                end else if (!port_busy) begin
                    stage_take = 1'b1;
                    issue      = 1'b1;
                end
                if (issue_patch) begin
                    issue      = 1'b1;
                    issue_pos  = insert_pos;
                    issue_slot = insert_slot;
                    issue_source = insert_on_a ? G_A : G_B;
                end
            end
        end

        match_pop = state == C_R && !stage_last && match_valid && (!stage_v || stage_take);
    end

    // Stage 1 liveness, straight from the slot word. The generation is
    // chosen here from registers that hold still while the hit resolves,
    // which takes the choice off the issue path.
    reg  [11:0] r1_check;

    always @(*) begin
        case (r1_source)
            G_MATCH: r1_check = r1_gen;
            G_OWN:   r1_check = own_g[r1_way];
            G_A:     r1_check = patch_a_gen;
            default: r1_check = patch_b_gen;
        endcase
    end

    // The generation test is a tree of 2-bit compares, each kept as its own
    // net, so that synthesis does not chain it behind the slot table's
    // output, which arrives late in the cycle.
    (* keep *) wire [5:0] gen_same;
    (* keep *) wire [1:0] gen_half;
    genvar gb;

    generate
        for (gb = 0; gb < 6; gb = gb + 1) begin : gen_pairs
            assign gen_same[gb] = x_gen[2*gb +: 2] == r1_check[2*gb +: 2];
        end
    endgenerate

    assign gen_half = {&gen_same[5:3], &gen_same[2:0]};

    wire r1_live = !x_free && &gen_half;

    // =======================================================================
    // Decisions of the update
    // =======================================================================
    wire [3:0] same_live = own_s & own_known & own_live;
    wire [2:0] not_live  = ~own_v[2:0] | (own_known[2:0] & ~own_live[2:0]);
    wire [1:0] fast_way  = same_live != 4'd0 ? first_of(same_live[2:0]) : first_of(not_live);

    // The entry write is decided from two flags formed a cycle ahead. Both
    // are read in C_U only, and no cycle that takes a hit or decides an
    // update leads straight into C_U, so they follow only the own way
    // results, the early close and the free slot.
    reg        entry_ready;
    reg        new_ready;

    wire [3:0] known_step = r2_v && r2_kind == K_OWN ? 4'd1 << r2_way : 4'd0;
    wire [3:0] known_next = own_known | known_step;
    wire [3:0] live_next  = (own_live & ~known_step) | (r2_live ? known_step : 4'd0);
    wire [3:0] same_next  = own_s & known_next & live_next;
    wire [3:0] dead_next  = ~own_v | (known_next & ~live_next);
    wire       early_next = early_done || (state == C_K2 && close_early && other_alone)
                         || (state == C_KWALK && close_early && walk_end);

    // A new slot whose generation an own way still holds sends the entry to
    // the slow choice. The test is made a cycle ahead against the next free
    // slot, which may come straight from its read, so its compares are kept
    // trees of 2-bit pairs, registered in three groups per way.
    wire        free_refill = freed && free_none;
    wire        free_next   = (free_ok || free_arrive || free_refill) && (freed || !free_none);

    (* keep *) wire [7:0]  held_slot;
    (* keep *) wire [11:0] held_gen;
    (* keep *) wire [7:0]  slot_next;
    (* keep *) wire [11:0] gen_next;
    (* keep *) wire [15:0] free_slot_pairs;
    (* keep *) wire [23:0] free_gen_pairs;
    wire [11:0] way_gen [0:3];
    reg  [3:0]  wrap_slot;
    reg  [3:0]  wrap_low;
    reg  [3:0]  wrap_high;
    genvar      fw;
    genvar      fp;

    assign held_slot = free_refill ? freed_slot : free_slot;
    assign held_gen  = free_refill ? freed_gen + 12'd1 : free_gen;
    assign slot_next = free_arrive ? y_rd[28:21] : held_slot;
    assign gen_next  = free_arrive ? y_rd[20:9] : held_gen;

    generate
        for (fw = 0; fw < 4; fw = fw + 1) begin : wrap_ways
            assign way_gen[fw] = own_pb[fw] ? patch_b_gen : own_pa[fw] ? patch_a_gen : own_g[fw];
            for (fp = 0; fp < 4; fp = fp + 1) begin : slot_bits
                assign free_slot_pairs[4*fw + fp] = slot_next[2*fp +: 2] == own_sl[fw][2*fp +: 2];
            end
            for (fp = 0; fp < 6; fp = fp + 1) begin : gen_bits
                assign free_gen_pairs[6*fw + fp] = gen_next[2*fp +: 2] == way_gen[fw][2*fp +: 2];
            end
        end
    endgenerate

    integer ww;

    always @(posedge clk) begin
        entry_ready <= (same_next != 4'd0 || dead_next != 4'd0) && !early_next;
        new_ready   <= free_next;
        for (ww = 0; ww < 4; ww = ww + 1) begin
            wrap_slot[ww] <= &free_slot_pairs[4*ww +: 4];
            wrap_low[ww]  <= &free_gen_pairs[6*ww +: 3];
            wrap_high[ww] <= &free_gen_pairs[6*ww + 3 +: 3];
        end
    end

    wire new_clear = new_ready && (own_v & wrap_slot & wrap_low & wrap_high) == 4'd0;

    wire        move_target  = target != list_tail;
    wire        close_now    = close_early || (!close_minus && !close_below);

    // A root is near when the hit comes before its last time or at most J
    // after it. The two signs come from registers on carry chains of their
    // own: with d = t - last below 2^35, last - (t - J) is negative exactly
    // when d > J, since J < 2^16.
    wire        hit_before;
    wire        past_floor;
    wire [34:0] unused_before_low;
    wire [34:0] unused_floor_low;

    assign {hit_before, unused_before_low} = item_time - r3_last;
    assign {past_floor, unused_floor_low}  = r3_last - join_floor;

    wire        candidate    = state == C_R && r3_v && (hit_before || !past_floor);

    // Resolve ends in the cycle that takes its last result
    wire        r2_onward    = r2_v && r2_elig && r2_live && !(found_any && found_pos == r2_pos);
    wire        fetch_moving = (r1_v && (r1_kind == K_LINK || r1_kind == K_SLOT)) || fetch_step != 2'd2;
    wire        refetch      = candidate && !target_valid && r3_root != info_root;
    wire        prefetch     = r2_onward && !found_any && !(r2_root == info_root && (info_known || fetch_moving));
    wire        resolve_done = own_pend == 4'd0 && fifo_done && !r_first && !insert_pend && !issue
                            && !r1_v && !r2_onward && !fetch_moving && !refetch;

    wire        k1_wait    = freed && free_write == other;
    wire        update_ok  = state == C_U && !freed && tail_empty && !op_full;
    wire        join_clear = merge_empty && !merge_write && info_known;
    wire        join_go    = update_ok && target_valid && join_clear;

`ifndef SYNTHESIS
    // The join takes the target as the root of the hit's cluster without
    // comparing it with info_root, which the resolve stage keeps equal.
    reg join_checked;

    initial join_checked = 1'b0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            join_checked <= 1'b1;
        end else if (join_checked && join_go && info_root != target) begin
            $display("ERROR %0t: cluster_builder joins into target %0d while its root is %0d",
                     $realtime, target, info_root);
            $fatal(1);
        end
    end
`endif
    wire        new_go     = update_ok && !target_valid && !free_none && free_ok;

    // Ways are read in order, and each replaces the choice only with a
    // better class: live with the same pixel, not live, owned by the target
    wire [1:0] slow_back  = slow_count[1:0] - 2'd1;
    wire       slow_live  = slow_next_valid && slow_next_live;
    wire [1:0] slow_rank  = slow_next_same && slow_live ? 2'd3 : !slow_live ? 2'd2
                          : slow_next_owned ? 2'd1 : 2'd0;

    // Entry write, remembered for the next lookup
    reg         entry_write;
    reg  [1:0]  entry_way;
    reg  [7:0]  entry_slot;
    reg  [11:0] entry_gen;
    reg         free_issue;

    // =======================================================================
    // Operations for the sums
    // =======================================================================
    reg  [2:0]  op_type;

    // Hit offset, origin shift of a merge, or the origin of a new slot. The
    // fields are chosen by state rather than by the operation pushed, so
    // they settle from registers: a merge is pushed in C_MG2 only, a new
    // slot in C_U without a target, a close in C_K2 and a split flag in C_SL2.
    wire        op_merge = state == C_MG2;
    wire        op_new   = state == C_U && !target_valid;
    wire [7:0]  op_col   = op_merge ? x_col0 : item_col;
    wire [7:0]  op_row   = op_merge ? x_row0 : item_row;
    wire [7:0]  op_col0  = op_new ? 8'd0 : info_col0;
    wire [7:0]  op_row0  = op_new ? 8'd0 : info_row0;

    always @(*) begin
        op_data[92:90] = op_type;
        op_data[89:82] = op_new ? free_slot : state == C_K2 ? other : state == C_SL2 ? slow_root : target;
        op_data[81:70] = item_energy[19:8];
        op_data[69:62] = op_merge ? other : item_energy[7:0];
        op_data[61:53] = {1'b0, op_col} - {1'b0, op_col0};
        op_data[52:44] = {1'b0, op_row} - {1'b0, op_row0};
        op_data[43:8]  = item_time;
        op_data[7:0]   = state == C_K2 ? (close_early ? (8'd1 << `FLAG_S) : 8'd0) : hit_flags;
    end

    // =======================================================================
    // Memory ports
    // =======================================================================
    // Read addresses taken from read data pass one multiplexer only, since
    // block RAM outputs arrive late in the cycle.
    reg        x_next_from_x;
    reg        x_next_from_y;
    reg        x_row_high;
    reg  [8:0] x_ra_base;
    reg        y_next_from_x;
    reg        y_next_from_y;
    reg  [8:0] y_ra_base;

    always @(*) begin
        x_ra = x_next_from_x ? {1'b0, x_next} : x_next_from_y ? {x_row_high, y_rd[7:0]} : x_ra_base;
        y_ra = y_next_from_x ? {1'b0, x_root} : y_next_from_y ? {1'b0, y_rd[7:0]} : y_ra_base;
    end

    always @(*) begin
        x_we = 1'b0;  x_wb = 4'hF;  x_wa = 9'd0;
        y_we = 1'b0;  y_wb = 4'hF;  y_wa = 9'd0;
        op_push     = 1'b0;
        op_type     = OP_ADD;
        merge_push  = 1'b0;
        merge_pop   = 1'b0;
        item_pop    = 1'b0;
        own_take    = 1'b0;
        entry_write = 1'b0;
        entry_way   = state == C_SL2 ? slow_way : fast_way;
        entry_slot  = op_new ? free_slot : target;
        entry_gen   = op_new ? free_gen : info_gen;

        if (candidate && target_valid && r3_root != target && !(pushed_any && pushed_root == r3_root))
            merge_push = 1'b1;

        // Link writes of the last update, and a freed slot
        if (tail_x) begin
            x_we = 1'b1;
            x_wb = tail_x_byte;
            x_wa = tail_x_addr;
        end
        if (tail_y0 || tail_y1) begin
            y_we = 1'b1;
            y_wb = 4'b0001;
            y_wa = tail_y0 ? tail_y0_addr : tail_y1_addr;
        end
        if (freed) begin
            x_we = 1'b1;
            x_wa = {1'b0, freed_slot};
            y_we = 1'b1;
            y_wb = 4'b1110;
            y_wa = {1'b1, free_write};
        end

        case (state)
            C_IDLE: begin
                if (!item_empty && !item_marker && own_valid)
                    own_take = 1'b1;
            end

            // Hit joins the target, which moves to the back of the list
            C_U: begin
                if (join_go) begin
                    y_we = 1'b1;
                    y_wa = {1'b0, target};
                    if (move_target) begin
                        x_we = 1'b1;
                        x_wb = 4'b0001;
                        x_wa = {1'b1, info_cnext};
                    end
                    op_push     = 1'b1;
                end else if (new_go) begin
                    // New slot from the front of the free list
                    x_we = 1'b1;
                    x_wb = 4'b0011;
                    x_wa = {1'b0, free_slot};
                    y_we = 1'b1;
                    y_wa = {1'b0, free_slot};
                    op_push     = 1'b1;
                    op_type     = OP_INIT;
                end
            end

            // ---------------------------------------------------------------
            // Merge of one root into the target
            // ---------------------------------------------------------------
            C_MG0: begin
                if (!freed && tail_empty) begin
                    merge_pop = 1'b1;
                end
            end

            // The merged root and its aliases now resolve to the target
            C_MG2: begin
                if (other_root) begin
                    op_push = 1'b1;
                    op_type = OP_MERGE;
                    x_we = 1'b1;
                    x_wb = 4'b0001;
                    x_wa = {1'b0, other};
                end
            end

            C_MGWALK: begin
                x_we = 1'b1;
                x_wb = 4'b0001;
                x_wa = {1'b0, walk};
            end

            // Aliases appended to the target's list, merged root unlinked
            C_MG3: begin
                x_we = 1'b1;
                x_wb = 4'b0010;
                x_wa = {1'b0, info_atail};
                if (!other_head) begin
                    y_we = 1'b1;
                    y_wb = 4'b0001;
                    y_wa = {1'b1, other_cprev};
                end
            end

            C_MG4: begin
                x_we = 1'b1;
                x_wb = 4'b0010;
                x_wa = {1'b1, target};
            end

            C_MG5: begin
                if (!other_tail) begin
                    x_we = 1'b1;
                    x_wb = 4'b0001;
                    x_wa = {1'b1, other_cnext};
                end
            end

            // ---------------------------------------------------------------
            // Close of the front of the close list
            // ---------------------------------------------------------------
            // Root freed with its aliases, in the order of its alias list
            C_K2: begin
                op_push     = close_now;
                op_type     = OP_CLOSE;
            end

            C_KEND: begin
                if (!op_full) begin
                    op_push  = 1'b1;
                    op_type  = OP_MARKER;
                    item_pop = 1'b1;
                end
            end

            // ---------------------------------------------------------------
            // Entry choice after an early close or when all ways are live
            // ---------------------------------------------------------------
            C_SL2: begin
                if (!op_full && slow_loss) begin
                    op_push = 1'b1;
                    op_type = OP_FLAG;
                end
            end

            default: ;
        endcase

        entry_write = (update_ok && entry_ready && (target_valid ? join_clear : new_clear))
                   || (state == C_SL2 && !op_full);
        if (entry_write)
            item_pop = 1'b1;
    end

    // Write data by byte: a byte that no write of the cycle enables takes
    // whichever source is cheapest. Bits 35:30 of a slot word, 35:29 of a
    // free list entry and bit 8 of a link are never read.
    wire [11:0] freed_next = freed_gen + 12'd1;
    wire        join_later;
    wire [34:0] unused_join_low;
    wire [35:0] last_time  = target_valid && !join_later ? target_last : item_time;

    assign {join_later, unused_join_low} = target_last - item_time;

    always @(*) begin
        x_wd[35:30] = tail_x_data[35:30];
        x_wd[29:18] = tail_x ? tail_x_data[29:18] : freed_next;
        x_wd[17:9]  = tail_x ? tail_x_data[17:9] : state == C_MG3 ? {1'b0, other}
                    : state == C_MG4 ? {1'b0, other_atail} : 9'd0;
        x_wd[8:0]   = tail_x ? tail_x_data[8:0] : freed ? {1'b1, freed_slot}
                    : state == C_U ? {1'b0, target_valid ? info_cprev : free_slot}
                    : state == C_MG5 ? {1'b0, other_cprev} : {1'b0, target};

        y_wd[35:29] = last_time[35:29];
        y_wd[28:9]  = freed ? {freed_slot, freed_next} : last_time[28:9];
        y_wd[8]     = last_time[8];
        y_wd[7:0]   = tail_y0 ? tail_y0_data : tail_y1 ? tail_y1_data
                    : state == C_MG3 ? other_cnext : last_time[7:0];
    end

    // Read ports, one branch per state
    wire free_read_ok = free_fetch && !(r1_v && r1_kind != K_LINK) && !tail_y0 && !tail_y1 && !freed;

    always @(*) begin
        x_re = 1'b0;  x_ra_base = {issue_kind == K_LINK, issue_slot};
        x_next_from_x = 1'b0;  x_next_from_y = 1'b0;  x_row_high = 1'b1;
        y_re = 1'b0;  y_ra_base = {1'b1, r1_slot};
        y_next_from_x = 1'b0;  y_next_from_y = 1'b0;
        free_issue = 1'b0;

        case (state)
            C_R: begin
                x_re = issue;
                if (r1_v && r1_kind != K_LINK) begin
                    y_re          = 1'b1;
                    y_next_from_x = r1_kind != K_SLOT;
                end
            end

            // Room for the operation is made sure of before the merge and the
            // close, so these never wait and read from registers only
            C_MG0: begin
                x_re = !freed && tail_empty;  x_ra_base = {1'b0, merge_head};
                y_re = !freed && tail_empty;  y_ra_base = {1'b0, merge_head};
            end

            C_MG1: begin
                x_re = !op_full;  x_ra_base = {1'b1, other};
                y_re = !op_full;  y_ra_base = {1'b1, other};
            end

            C_MG2: begin
                x_re = 1'b1;  x_ra_base = {1'b0, other_next};
            end

            C_MGWALK: begin
                x_re = 1'b1;  x_next_from_x = 1'b1;
            end

            C_K0: begin
                x_re = tail_empty && list_any;  x_ra_base = {1'b1, list_head};
                y_re = tail_empty && list_any;  y_ra_base = {1'b0, list_head};
            end

            // The free list entry of a freed slot shares its row with a link,
            // so the read waits a cycle when the two meet
            C_K1: begin
                x_re = !k1_wait && !op_full;  x_ra_base = {1'b0, other};
                y_re = !k1_wait && !op_full;  y_ra_base = {1'b1, other};
            end

            C_K2: begin
                x_re = 1'b1;
                if (!other_alone) begin
                    x_next_from_x = 1'b1;
                end else begin
                    x_next_from_y = 1'b1;
                    y_re          = 1'b1;
                    y_next_from_y = 1'b1;
                end
            end

            C_KWALK: begin
                if (!walk_end) begin
                    x_re          = 1'b1;
                    x_next_from_x = 1'b1;
                end else begin
                    x_re = !close_early && list_any;  x_ra_base = {1'b1, list_head};
                    y_re = !close_early && list_any;  y_ra_base = {1'b0, list_head};
                end
            end

            C_SL0: begin
                x_re = slow_count != 3'd4;  x_ra_base = {1'b0, own_sl[slow_count[1:0]]};
            end

            default: ;
        endcase

        // Free list head, when the read port is not in use and no write can
        // meet it. Merges and closes keep their read data while they wait, so
        // the head waits for them. Of these states only C_R reads the port,
        // for a stage-1 slot word, which free_read_ok already excludes.
        if (free_read_ok && (state == C_IDLE || state == C_R || state == C_U
                             || state == C_SL0 || state == C_SL1 || state == C_SL2)) begin
            free_issue = 1'b1;
            y_re       = 1'b1;
            y_ra_base  = {1'b1, free_read};
        end
    end

    // Walk ends, each a kept tree of 2-bit compares behind the slot table's
    // output like the generation test
    (* keep *) wire [3:0] next_tail_pairs;
    (* keep *) wire [3:0] first_tail_pairs;
    (* keep *) wire [3:0] other_tail_pairs;
    (* keep *) wire       next_at_tail;
    (* keep *) wire       first_at_tail;
    (* keep *) wire       other_at_tail;
    genvar wb;

    generate
        for (wb = 0; wb < 4; wb = wb + 1) begin : walk_pairs
            assign next_tail_pairs[wb]  = x_next[2*wb +: 2] == other_atail[2*wb +: 2];
            assign first_tail_pairs[wb] = other_next[2*wb +: 2] == x_atail[2*wb +: 2];
            assign other_tail_pairs[wb] = other[2*wb +: 2] == x_atail[2*wb +: 2];
        end
    endgenerate

    assign next_at_tail  = &next_tail_pairs;
    assign first_at_tail = &first_tail_pairs;
    assign other_at_tail = &other_tail_pairs;

    // A root closes when the floor lies after its last time, which is when
    // neither floor - last nor floor - last - 1 is negative. The two signs
    // come from carry chains of their own, so no zero test of the
    // difference follows the read.
    wire        floor_minus;
    wire        floor_below;
    wire [34:0] unused_minus_low;
    wire [34:0] unused_below_low;

    assign {floor_minus, unused_minus_low} = join_floor - y_rd;
    assign {floor_below, unused_below_low} = join_floor + ~y_rd;

    // =======================================================================
    // Control
    // =======================================================================
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= C_SWEEP;
            sweep         <= 9'd0;
            control_ready <= 1'b0;
            list_any      <= 1'b0;
            list_head     <= 8'd0;
            list_tail     <= 8'd0;
            free_read     <= 8'd0;
            free_write    <= 8'd0;
            free_count    <= 9'd0;
            free_none     <= 1'b1;
            free_ok       <= 1'b0;
            free_fetch    <= 1'b0;
            free_arrive   <= 1'b0;
            free_slot     <= 8'd0;
            free_gen      <= 12'd0;
            freed         <= 1'b0;
            tail_x        <= 1'b0;
            tail_y0       <= 1'b0;
            tail_y1       <= 1'b0;
            patch_a_valid <= 1'b0;
            patch_b_valid <= 1'b0;
            r1_v          <= 1'b0;
            r2_v          <= 1'b0;
            r3_v          <= 1'b0;
            info_known    <= 1'b0;
            fetch_step    <= 2'd2;
            hit_written   <= 1'b0;
            merge_write   <= 1'b0;
            closed_pulse  <= 1'b0;
            split_pulse   <= 1'b0;
            merge_pulse   <= 1'b0;
            loss_pulse    <= 1'b0;
        end else begin
            closed_pulse <= 1'b0;
            split_pulse  <= 1'b0;
            merge_pulse  <= 1'b0;
            loss_pulse   <= 1'b0;
            hit_written  <= entry_write;

            // Merge list written a cycle after the candidate is known
            merge_write <= merge_push;
            merge_root  <= r3_root;

            // Link writes drain one per port and cycle
            if (tail_x)
                tail_x <= 1'b0;
            if (tail_y0)
                tail_y0 <= 1'b0;
            else if (tail_y1)
                tail_y1 <= 1'b0;

            // Free list: a freed slot goes to the back, the head is read
            // back when it was taken
            freed <= 1'b0;
            if (freed) begin
                free_write <= free_write + 8'd1;
                free_count <= free_count + 9'd1;
                free_none  <= 1'b0;
                if (free_none) begin
                    free_ok   <= 1'b1;
                    free_slot <= freed_slot;
                    free_gen  <= freed_gen + 12'd1;
                end
            end
            if (free_issue)
                free_fetch <= 1'b0;
            free_arrive <= free_issue;
            if (free_arrive) begin
                free_ok   <= 1'b1;
                free_slot <= y_rd[28:21];
                free_gen  <= y_rd[20:9];
            end
            if (entry_write) begin
                patch_a_valid <= patch_b_valid;
                patch_b_valid <= 1'b1;
            end

            // Resolve pipeline
            r1_v <= issue;
            r2_v <= r1_v;
            r3_v <= r2_v && r2_elig && r2_live && !(found_any && found_pos == r2_pos);

            // What is held of a root stays valid until its slot is freed
            if (r2_v && r2_kind == K_SLOT && r2_slot == info_root)
                info_known <= 1'b1;
            if (freed && freed_slot == info_root)
                info_known <= 1'b0;
            if (prefetch || refetch) begin
                info_known <= 1'b0;
                fetch_step <= 2'd0;
            end else if (issue && issue_kind == K_LINK) begin
                fetch_step <= 2'd1;
            end else if (issue && issue_kind == K_SLOT) begin
                fetch_step <= 2'd2;
            end
            if (new_go)
                info_known <= 1'b1;

            case (state)
                // Every slot freed in order, with generation zero
                C_SWEEP: begin
                    sweep      <= sweep + 9'd1;
                    freed      <= 1'b1;
                    freed_slot <= sweep[7:0];
                    freed_gen  <= 12'hFFF;
                    if (sweep == 9'd255) begin
                        state         <= C_IDLE;
                        control_ready <= 1'b1;
                    end
                end

                C_IDLE: begin
                    if (!item_empty) begin
                        if (item_marker) begin
                            state       <= C_K0;
                            close_early <= 1'b0;
                        end else if (own_valid) begin
                            state <= C_R;
                        end
                    end
                end

                C_R: begin
                    if (resolve_done)
                        state <= C_U;
                end

                C_U: begin
                    if (target_valid && (!merge_empty || merge_write)) begin
                        if (tail_empty && !freed)
                            state <= C_MG0;
                    end else if (join_go) begin
                        if (move_target) begin
                            if (target == list_head)
                                list_head <= info_cnext;
                            else
                                tail_y0 <= 1'b1;
                            tail_y1   <= 1'b1;
                            tail_x    <= 1'b1;
                            list_tail <= target;
                        end
                        state <= entry_write ? C_IDLE : C_SL0;
                    end else if (!target_valid && free_none) begin
                        if (tail_empty && !freed) begin
                            state       <= C_K0;
                            close_early <= 1'b1;
                        end
                    end else if (new_go) begin
                        if (list_any)
                            tail_y0 <= 1'b1;
                        else
                            list_head <= free_slot;
                        tail_x      <= 1'b1;
                        list_tail   <= free_slot;
                        list_any    <= 1'b1;
                        free_read   <= free_read + 8'd1;
                        free_count  <= free_count - 9'd1;
                        free_none   <= free_count == 9'd1;
                        free_ok     <= 1'b0;
                        free_fetch  <= free_count != 9'd1;
                        state       <= entry_write ? C_IDLE : C_SL0;
                    end
                end

                // -----------------------------------------------------------
                // Merges
                // -----------------------------------------------------------
                C_MG0: begin
                    other <= merge_head;
                    if (!freed && tail_empty)
                        state <= C_MG1;
                end

                C_MG1: begin
                    other_root <= !x_free && x_root == other;
                    other_next <= x_next;
                    other_last <= y_rd;
                    other_head <= other == list_head;
                    other_tail <= other == list_tail;
                    if (!op_full)
                        state <= C_MG2;
                end

                C_MG2: begin
                    other_cprev <= x_cprev;
                    other_atail <= x_atail;
                    other_cnext <= y_rd[7:0];
                    walk        <= other_next;
                    walk_end    <= first_at_tail;
                    if (!other_root) begin
                        state <= C_U;
                    end else begin
                        merge_pulse <= 1'b1;
                        state       <= other_at_tail ? C_MG3 : C_MGWALK;
                    end
                end

                C_MGWALK: begin
                    walk     <= x_next;
                    walk_end <= next_at_tail;
                    if (walk_end)
                        state <= C_MG3;
                end

                C_MG3: begin
                    if (other_head)
                        list_head <= other_cnext;
                    state <= C_MG4;
                end

                C_MG4: state <= C_MG5;

                C_MG5: begin
                    if (other_tail)
                        list_tail <= other_cprev;
                    state <= C_U;
                end

                // -----------------------------------------------------------
                // Closes, on a marker or for a slot
                // -----------------------------------------------------------
                C_K0: begin
                    other <= list_head;
                    if (tail_empty)
                        state <= list_any ? C_K1 : C_KEND;
                end

                // The close difference is registered from the read, so the
                // close decision starts from flip-flops
                C_K1: begin
                    other_atail <= x_atail;
                    other_alone <= other_at_tail;
                    close_minus <= floor_minus;
                    close_below <= floor_below;
                    other_tail  <= other == list_tail;
                    if (!k1_wait && !op_full)
                        state <= C_K2;
                end

                C_K2: begin
                    walk     <= x_next;
                    walk_end <= next_at_tail;
                    if (!close_now) begin
                        state <= C_KEND;
                    end else begin
                        closed_pulse <= 1'b1;
                        split_pulse  <= close_early;
                        freed        <= 1'b1;
                        freed_slot   <= other;
                        freed_gen    <= x_gen;
                        if (other_tail)
                            list_any <= 1'b0;
                        else
                            list_head <= y_rd[7:0];
                        if (!other_alone) begin
                            state <= C_KWALK;
                        end else if (close_early) begin
                            state <= C_U;
                        end else if (!other_tail) begin
                            other <= y_rd[7:0];
                            state <= C_K1;
                        end else begin
                            state <= C_KEND;
                        end
                    end
                end

                C_KWALK: begin
                    freed      <= 1'b1;
                    freed_slot <= walk;
                    freed_gen  <= x_gen;
                    walk       <= x_next;
                    walk_end   <= next_at_tail;
                    if (walk_end) begin
                        if (close_early) begin
                            state <= C_U;
                        end else if (list_any) begin
                            other <= list_head;
                            state <= C_K1;
                        end else begin
                            state <= C_KEND;
                        end
                    end
                end

                C_KEND: begin
                    if (!op_full)
                        state <= C_IDLE;
                end

                // -----------------------------------------------------------
                // Slow entry choice
                // -----------------------------------------------------------
                C_SL0: begin
                    if (slow_count == 3'd4)
                        state <= C_SL1;
                end

                C_SL1: state <= C_SL2;

                C_SL2: begin
                    if (!op_full) begin
                        loss_pulse <= slow_loss;
                        state      <= C_IDLE;
                    end
                end

                default: state <= C_IDLE;
            endcase
        end
    end

    // Link write data loads whenever its write is not pending, chosen by
    // whether the hit has a target, so the update decides the flags only
    always @(posedge clk) begin
        if (!tail_x) begin
            tail_x_addr <= {1'b1, target_valid ? target : free_slot};
            tail_x_byte <= target_valid ? 4'b0001 : 4'b1111;
            tail_x_data <= target_valid ? {28'd0, list_tail} : link_word(list_tail, free_slot, item_col, item_row);
        end
        if (!tail_y0) begin
            tail_y0_addr <= {1'b1, target_valid ? info_cprev : list_tail};
            tail_y0_data <= target_valid ? info_cnext : free_slot;
        end
        if (!tail_y1) begin
            tail_y1_addr <= {1'b1, list_tail};
            tail_y1_data <= target;
        end
    end

    // =======================================================================
    // Datapath
    // =======================================================================
    integer w;

    always @(posedge clk) begin
        // Start of a hit
        if (own_take) begin
            own_v     <= start_v;
            own_s     <= start_s;
            own_pend  <= start_pend;
            own_known <= 4'd0;
            for (w = 0; w < 4; w = w + 1) begin
                own_sl[w] <= own_slot[8*w +: 8];
                own_g[w]  <= own_gen[12*w +: 12];
                own_ix[w] <= own_index[9*w +: 9];
            end
            own_pa        <= patch_a_own ? patch_a_bit : 4'd0;
            own_pb        <= patch_b_own ? patch_b_bit : 4'd0;
            if (patch_a_own)
                own_sl[patch_a_way] <= patch_a_slot;
            if (patch_b_own)
                own_sl[patch_b_way] <= patch_b_slot;
            insert_a      <= 1'b0;
            insert_b      <= 1'b0;
            drop_a        <= 1'b0;
            drop_b        <= 1'b0;
            r_first       <= 1'b1;
            item_col      <= own_col;
            item_row      <= own_row;
            diff_a        <= patch_a_index - own_at_a;
            diff_b        <= patch_b_index - own_at_b;
            dc_a          <= {1'b0, patch_a_col} - {1'b0, own_col};
            dr_a          <= {1'b0, patch_a_row} - {1'b0, own_row};
            dc_b          <= {1'b0, patch_b_col} - {1'b0, own_col};
            dr_b          <= {1'b0, patch_b_row} - {1'b0, own_row};
            fifo_done    <= 1'b0;
            stage_v      <= 1'b0;
            stage_last   <= 1'b0;
            found_any    <= 1'b0;
            target_valid <= 1'b0;
            pushed_any   <= 1'b0;
            early_done   <= 1'b0;
        end

        // Writes of the last two hits, positions 1 to 8; the newer wins
        // where both changed the same word
        if (state == C_R && r_first) begin
            r_first  <= 1'b0;
            insert_a <= patch_a_hit && patch_a_same
                     && !(patch_b_hit && patch_b_pos == patch_a_pos && patch_b_way == patch_a_way);
            insert_b <= patch_b_hit && patch_b_same;
            drop_a   <= patch_a_hit;
            drop_b   <= patch_b_hit;
            key_a    <= {patch_a_pos, patch_a_way};
            key_b    <= {patch_b_pos, patch_b_way};
        end
        r_order <= state == C_R && r_first;
        if (r_order)
            a_first <= key_a < key_b;

        // Resolve stage 0, also the generation of a way the slow choice reads
        if (issue) begin
            r1_kind <= issue_kind;
            r1_slot <= issue_slot;
            r1_pos  <= issue_pos;
            r1_elig <= issue_elig;
            r1_gen  <= stage_gen;
        end
        if (issue || state == C_SL0) begin
            r1_way    <= gen_pick;
            r1_source <= issue_source;
        end
        if (state == C_R)
            own_pend <= own_next & ~(issue && issue_kind == K_OWN ? 4'd1 << own_pick : 4'd0);
        if (own_take)
            own_pend <= start_pend;
        if (stage_take && stage_end)
            fifo_done <= 1'b1;
        if (stage_take)
            stage_v <= 1'b0;
        if (match_pop) begin
            stage_v       <= 1'b1;
            stage_last    <= match_end;
            stage_end     <= match_end;
            stage_pos     <= match_pos;
            stage_at_a    <= match_key == key_a_now;
            stage_at_b    <= match_key == key_b_now;
            stage_above_a <= match_key > key_a_now;
            stage_above_b <= match_key > key_b_now;
            stage_slot    <= match_slot;
            stage_gen     <= match_gen;
        end
        if (issue_patch) begin
            if (insert_on_a)
                insert_a <= 1'b0;
            else
                insert_b <= 1'b0;
        end
        // Resolve stage 1: slot word
        if (r1_v) begin
            r2_kind <= r1_kind;
            r2_slot <= r1_slot;
            r2_way  <= r1_way;
            r2_live <= r1_live;
            r2_root <= x_root;
            r2_pos  <= r1_pos;
            r2_elig <= r1_elig && (r1_kind == K_OWN || r1_kind == K_MATCH);
            if (r1_kind == K_SLOT && r1_slot == info_root)
                info_gen <= x_gen;
            if (r1_kind == K_LINK && r1_slot == info_root) begin
                info_cprev <= x_cprev;
                info_atail <= x_atail;
                info_col0  <= x_col0;
                info_row0  <= x_row0;
            end
        end

        // Resolve stage 2: last time of the root, first live way of a position
        if (r2_v) begin
            r3_root <= r2_root;
            r3_last <= y_rd;
            if (r2_elig && r2_live && !(found_any && found_pos == r2_pos)) begin
                found_any <= 1'b1;
                found_pos <= r2_pos;
            end
            if (r2_kind == K_OWN) begin
                own_known[r2_way] <= 1'b1;
                own_live[r2_way]  <= r2_live;
            end
            if (r2_kind == K_SLOT && r2_slot == info_root)
                info_cnext <= y_rd[7:0];
        end

        // Resolve stage 3: candidate. Until the target is found, it follows
        // the stage, so its load waits for no candidate test.
        if (state == C_R && !target_valid) begin
            target      <= r3_root;
            target_last <= r3_last;
        end
        if (candidate) begin
            if (!target_valid) begin
                target_valid <= 1'b1;
            end else if (merge_push) begin
                pushed_any  <= 1'b1;
                pushed_root <= r3_root;
            end
        end

        // Links and origin: the first live root is fetched at once, the
        // target again if it is another
        if (refetch)
            info_root <= r3_root;
        else if (prefetch)
            info_root <= r2_root;

        // Update of the target
        if (new_go) begin
            target     <= free_slot;
            info_root  <= free_slot;
            info_gen   <= free_gen;
            info_col0  <= item_col;
            info_row0  <= item_row;
            info_atail <= free_slot;
        end
        if (state == C_MG2 && other_root)
            target_last <= time_max(target_last, other_last);
        if (state == C_MG4)
            info_atail <= other_atail;
        if (state == C_MG5) begin
            // The ends of the list carry no valid link outward
            if (!other_tail && other_cnext == target)
                info_cprev <= other_cprev;
            if (!other_head && other_cprev == target)
                info_cnext <= other_cnext;
        end
        if ((state == C_K2 && close_early && other_alone)
                || (state == C_KWALK && close_early && walk_end))
            early_done <= 1'b1;

        // Slow entry choice: every own way read again
        if (state == C_U)
            slow_count <= 3'd0;
        if (state == C_SL0 && slow_count != 3'd4)
            slow_count <= slow_count + 3'd1;
        // Each way is ranked from its read and taken a cycle later, off the
        // block RAM output
        slow_next       <= state == C_SL0 && slow_count != 3'd0;
        slow_first      <= slow_count == 3'd1;
        slow_next_live  <= r1_live;
        slow_next_valid <= own_v[slow_back];
        slow_next_same  <= own_s[slow_back];
        slow_next_owned <= x_root == target;
        slow_next_way   <= slow_back;
        slow_next_root  <= x_root;
        if (slow_next && (slow_first || slow_rank > slow_class)) begin
            slow_class <= slow_rank;
            slow_way   <= slow_next_way;
            slow_root  <= slow_next_root;
            slow_loss  <= slow_live && !slow_next_same;
        end

        if (entry_write) begin
            patch_a_way   <= patch_b_way;
            patch_a_index <= patch_b_index;
            patch_a_col   <= patch_b_col;
            patch_a_row   <= patch_b_row;
            patch_a_slot  <= patch_b_slot;
            patch_a_gen   <= patch_b_gen;
            patch_b_way   <= entry_way;
            patch_b_index <= own_ix[entry_way];
            patch_b_col   <= item_col;
            patch_b_row   <= item_row;
            patch_b_slot  <= entry_slot;
            patch_b_gen   <= entry_gen;
        end
    end

    // =======================================================================
    // Entry write
    // =======================================================================
    // Written a cycle late: a lookup that reads the word in between is
    // repaired like one that read it before
    always @(posedge clk or posedge rst) begin
        if (rst)
            store_we <= 1'b0;
        else
            store_we <= entry_write;
    end

    always @(posedge clk) begin
        store_way   <= entry_way;
        store_index <= own_ix[entry_way];
        store_entry <= {1'b1, item_row, entry_slot, entry_gen};
    end

endmodule
