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

    output reg                  out_valid,
    input  wire                 out_ready,
    output reg  [`CLU_W-1:0]    out_data,

    output reg  [35:0]          marker_time,

    output reg                  closed_pulse,
    output reg                  split_pulse,
    output reg                  merge_pulse,
    output reg                  loss_pulse
);

    // -----------------------------------------------------------------------
    // States
    // -----------------------------------------------------------------------
    localparam [4:0] ST_SWEEP    = 5'd0,
                     ST_IDLE     = 5'd1,
                     ST_RESOLVE  = 5'd2,
                     ST_NEW_0    = 5'd3,
                     ST_NEW_1    = 5'd4,
                     ST_MERGE_0  = 5'd5,
                     ST_MERGE_1  = 5'd6,
                     ST_MERGE_2  = 5'd7,
                     ST_MERGE_3  = 5'd8,
                     ST_MERGE_4  = 5'd9,
                     ST_ENTRY    = 5'd10,
                     ST_FINISH   = 5'd11,
                     ST_CLOSE_0  = 5'd13,
                     ST_CLOSE_1  = 5'd14,
                     ST_CLOSE_2  = 5'd15,
                     ST_CLOSE_3  = 5'd16,
                     ST_CLOSE_4  = 5'd17,
                     ST_MARKER_0 = 5'd18,
                     ST_MARKER_1 = 5'd19,
                     ST_MARKER_2 = 5'd20;

    reg [4:0] state;
    reg [4:0] close_return;
    reg [9:0] sweep;

    // -----------------------------------------------------------------------
    // Time helpers, modulo 2^36 on the difference
    // -----------------------------------------------------------------------
    function [35:0] time_min;
        input [35:0] a;
        input [35:0] b;
        reg   [35:0] d;
        begin
            d = a - b;
            time_min = d[35] ? a : b;
        end
    endfunction

    function [35:0] time_max;
        input [35:0] a;
        input [35:0] b;
        reg   [35:0] d;
        begin
            d = a - b;
            time_max = (d != 36'd0 && !d[35]) ? a : b;
        end
    endfunction

    function [11:0] gen_of;
        input [47:0] gens;
        input [1:0]  way;
        case (way)
            2'd0:    gen_of = gens[11:0];
            2'd1:    gen_of = gens[23:12];
            2'd2:    gen_of = gens[35:24];
            default: gen_of = gens[47:36];
        endcase
    endfunction

    function [1:0] first_of;
        input [3:0] bits;
        first_of = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
    endfunction

    function [3:0] position_of;
        input [1:0] dx;
        input [1:0] dy;
        case ({dy, dx})
            4'b11_11: position_of = 4'd1;
            4'b11_00: position_of = 4'd2;
            4'b11_01: position_of = 4'd3;
            4'b00_11: position_of = 4'd4;
            4'b00_01: position_of = 4'd5;
            4'b01_11: position_of = 4'd6;
            4'b01_00: position_of = 4'd7;
            4'b01_01: position_of = 4'd8;
            default:  position_of = 4'd0;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Lookup stage
    // -----------------------------------------------------------------------
    wire                desc_valid;
    wire                desc_take;
    wire [`CAL_W-1:0]   desc_item;
    wire [3:0]          desc_own_valid;
    wire [3:0]          desc_own_same;
    wire [31:0]         desc_own_slot;
    wire [47:0]         desc_own_gen;
    wire [35:0]         desc_own_index;
    wire                rec_valid;
    reg                 rec_pop;
    wire [34:0]         rec_data;
    wire                count_valid;
    reg                 count_pop;
    wire [5:0]          count_data;
    reg  [3:0]          store_we;
    reg  [8:0]          store_index;
    reg  [28:0]         store_entry;

    cluster_lookup lookup (
        .clk            (clk),
        .rst            (rst),
        .enable         (state != ST_SWEEP),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .desc_valid     (desc_valid),
        .desc_take      (desc_take),
        .desc_item      (desc_item),
        .desc_own_valid (desc_own_valid),
        .desc_own_same  (desc_own_same),
        .desc_own_slot  (desc_own_slot),
        .desc_own_gen   (desc_own_gen),
        .desc_own_index (desc_own_index),
        .rec_valid      (rec_valid),
        .rec_pop        (rec_pop),
        .rec_data       (rec_data),
        .count_valid    (count_valid),
        .count_pop      (count_pop),
        .count_data     (count_data),
        .store_we       (store_we),
        .store_index    (store_index),
        .store_entry    (store_entry)
    );

    // -----------------------------------------------------------------------
    // Slot table, two read copies
    // -----------------------------------------------------------------------
    // Rows 0 to 255 hold {gen, next, free, root} per slot, rows 256 to 511
    // hold the last time of each root.
    reg         slot_we;
    reg  [8:0]  slot_wa;
    reg  [35:0] slot_wd;
    reg         slot_re_a;
    reg  [8:0]  slot_ra_a;
    reg         slot_re_b;
    reg  [8:0]  slot_ra_b;
    wire [35:0] slot_a;
    wire [35:0] slot_b;

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(9)) slot_copy_a (
        .wr_clk (clk), .wr_en (slot_we), .wr_addr (slot_wa), .wr_data (slot_wd),
        .rd_clk (clk), .rd_en (slot_re_a), .rd_addr (slot_ra_a), .rd_data (slot_a)
    );

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(9)) slot_copy_b (
        .wr_clk (clk), .wr_en (slot_we), .wr_addr (slot_wa), .wr_data (slot_wd),
        .rd_clk (clk), .rd_en (slot_re_b), .rd_addr (slot_ra_b), .rd_data (slot_b)
    );

    wire [7:0]  a_root = slot_a[7:0];
    wire        a_free = slot_a[8];
    wire [7:0]  a_next = slot_a[16:9];
    wire [11:0] a_gen  = slot_a[28:17];
    wire        a_split = slot_a[29];
    wire [7:0]  b_root = slot_b[7:0];
    wire        b_free = slot_b[8];
    wire [11:0] b_gen  = slot_b[28:17];

    // Bit 29 marks a slot whose entry was overwritten while live
    function [35:0] slot_word;
        input        split;
        input [11:0] gen;
        input [7:0]  next;
        input        free;
        input [7:0]  root;
        slot_word = {6'd0, split, gen, next, free, root};
    endfunction

    // -----------------------------------------------------------------------
    // Root records, two rows per root
    // -----------------------------------------------------------------------
    // Sums are kept about pixel (0, 0), modulo 2^48, and moved to the first
    // pixel only when the cluster closes. Merges then add sums directly.
    reg          rec_we;
    reg  [8:0]   rec_wa;
    reg  [179:0] rec_wd;
    reg          rec_re;
    reg  [8:0]   rec_ra;
    wire [179:0] rec_rd;

    mfx_sdp_ram #(.WIDTH(180), .DEPTH_LOG2(9)) root_records (
        .wr_clk (clk), .wr_en (rec_we), .wr_addr (rec_wa), .wr_data (rec_wd),
        .rd_clk (clk), .rd_en (rec_re), .rd_addr (rec_ra), .rd_data (rec_rd)
    );

    wire [47:0] row0_s0    = rec_rd[47:0];
    wire [47:0] row0_sx    = rec_rd[95:48];
    wire [47:0] row0_sy    = rec_rd[143:96];
    wire [7:0]  row0_col0  = rec_rd[151:144];
    wire [7:0]  row0_row0  = rec_rd[159:152];
    wire [10:0] row0_count = rec_rd[170:160];
    wire [7:0]  row0_flags = rec_rd[178:171];
    wire [47:0] row1_sxx   = rec_rd[47:0];
    wire [47:0] row1_syy   = rec_rd[95:48];
    wire [47:0] row1_sxy   = rec_rd[143:96];
    wire [35:0] row1_first = rec_rd[179:144];

    function [179:0] row_0;
        input [47:0] s0;
        input [47:0] sx;
        input [47:0] sy;
        input [7:0]  col0;
        input [7:0]  row0;
        input [10:0] count;
        input [7:0]  flags;
        row_0 = {1'b0, flags, count, row0, col0, sy, sx, s0};
    endfunction

    // -----------------------------------------------------------------------
    // Working root, written through to its record
    // -----------------------------------------------------------------------
    reg         work_valid;
    reg  [7:0]  work_root;
    reg  [11:0] work_gen;
    reg  [7:0]  work_col0;
    reg  [7:0]  work_row0;
    reg  [35:0] work_first;
    reg  [10:0] work_count;
    reg  [7:0]  work_flags;
    reg  [47:0] work_s0;
    reg  [47:0] work_sx;
    reg  [47:0] work_sy;
    reg  [47:0] work_sxx;
    reg  [47:0] work_syy;
    reg  [47:0] work_sxy;

    wire [179:0] work_word_1 = {work_first, work_sxy, work_syy, work_sxx};

    // Other root: a merged root, or a closing root
    reg  [7:0]  target_tail;
    reg  [7:0]  other_tail;
    reg  [12:0] tail_word;
    reg  [7:0]  other_root;
    reg  [35:0] other_last;
    reg  [7:0]  other_col0;
    reg  [7:0]  other_row0;
    reg  [35:0] other_first;
    reg  [10:0] other_count;
    reg  [7:0]  other_flags;
    reg  [47:0] other_s0;
    reg  [47:0] other_sx;
    reg  [47:0] other_sy;
    reg  [47:0] other_sxx;
    reg  [47:0] other_syy;
    reg  [47:0] other_sxy;

    // -----------------------------------------------------------------------
    // Free list, close list, merge queue
    // -----------------------------------------------------------------------
    // Free slots in the order they were freed, 0 to 255 after reset
    reg         free_take;
    reg         free_release;
    reg  [7:0]  free_release_slot;
    wire [7:0]  free_slot;
    wire        free_empty;

    mfx_fifo #(.WIDTH(8), .DEPTH_LOG2(8)) free_list (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (free_release),
        .wr_data (free_release_slot),
        .full    (),
        .rd_en   (free_take),
        .rd_data (free_slot),
        .empty   (free_empty),
        .level   ()
    );

    wire free_any = !free_empty;

    // Last alias of each root, where merged roots are appended
    (* ram_style = "distributed" *)
    reg  [7:0]  tail_of [0:255];
    reg         tail_we;
    reg  [7:0]  tail_wa;
    reg  [7:0]  tail_wd;

    always @(posedge clk) begin
        if (tail_we)
            tail_of[tail_wa] <= tail_wd;
    end

    reg         list_append;
    reg  [7:0]  list_append_slot;
    reg         list_unlink;
    wire [7:0]  list_unlink_slot;
    wire [7:0]  list_next;
    wire [7:0]  list_head;
    wire [7:0]  list_tail;
    wire        list_any;

    cluster_close_list close_list (
        .clk         (clk),
        .rst         (rst),
        .append_en   (list_append),
        .append_slot (list_append_slot),
        .unlink_en   (list_unlink),
        .unlink_slot (list_unlink_slot),
        .unlink_next (list_next),
        .head        (list_head),
        .tail        (list_tail),
        .any         (list_any)
    );

    reg         merge_push;
    reg  [7:0]  merge_push_root;
    reg         merge_pop;
    wire [7:0]  merge_head;
    wire        merge_empty;

    mfx_fifo #(.WIDTH(8), .DEPTH_LOG2(6)) merge_queue (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (merge_push),
        .wr_data (merge_push_root),
        .full    (),
        .rd_en   (merge_pop),
        .rd_data (merge_head),
        .empty   (merge_empty),
        .level   ()
    );

    // -----------------------------------------------------------------------
    // Current item
    // -----------------------------------------------------------------------
    reg  [7:0]  hit_col;
    reg  [7:0]  hit_row;
    reg  [35:0] hit_time;
    reg  [19:0] hit_energy;
    reg  [7:0]  hit_flags;

    wire hit_edge = hit_col == 8'd0 || hit_col == 8'd255 || hit_row == 8'd0 || hit_row == 8'd255;

    wire [7:0]  desc_col = desc_item[`CAL_COL];
    wire [7:0]  desc_row = desc_item[`CAL_ROW];

    // Target root and the choice of its entry
    reg         have_target;
    reg  [7:0]  target;
    reg  [35:0] target_last;
    reg         target_new;
    reg         target_moved;
    reg  [1:0]  entry_way;
    reg         entry_write;
    reg         entry_lost;
    reg  [35:0] own_index;

    wire [8:0]  entry_index = own_index[9*entry_way +: 9];

    // Own set, with the liveness and root of each way
    reg  [3:0]  own_valid;
    reg  [3:0]  own_same;
    reg  [31:0] own_slot;
    reg  [47:0] own_gen;
    reg  [3:0]  own_live;
    reg  [31:0] own_root;
    reg  [3:0]  own_pending;

    // -----------------------------------------------------------------------
    // Products
    // -----------------------------------------------------------------------
    reg                hit_start;
    reg                hit_waiting;
    reg                shift_start;
    reg                shift_waiting;
    reg                output_pending;
    reg  [19:0]        start_energy;
    reg  [7:0]         start_col;
    reg  [7:0]         start_row;
    wire [47:0]        hit_ex, hit_ey, hit_exx, hit_eyy, hit_exy;
    wire [47:0]        shift_px, shift_py, shift_xx, shift_yy, shift_xy;
    wire               shift_done;
    wire               product_busy;

    cluster_product product (
        .clk         (clk),
        .rst         (rst),
        .hit_start   (hit_start),
        .hit_x       ({2'b00, start_col}),
        .hit_y       ({2'b00, start_row}),
        .hit_energy  (start_energy),
        .hit_ex      (hit_ex),
        .hit_ey      (hit_ey),
        .hit_exx     (hit_exx),
        .hit_eyy     (hit_eyy),
        .hit_exy     (hit_exy),
        .shift_start (shift_start),
        .shift_dx    (-$signed({2'b00, other_col0})),
        .shift_dy    (-$signed({2'b00, other_row0})),
        .shift_s0    (other_s0),
        .shift_sx    (other_sx),
        .shift_sy    (other_sy),
        .shift_px    (shift_px),
        .shift_py    (shift_py),
        .shift_xx    (shift_xx),
        .shift_yy    (shift_yy),
        .shift_xy    (shift_xy),
        .shift_done  (shift_done),
        .busy        (product_busy)
    );

    // -----------------------------------------------------------------------
    // Correction for the latest two entry writes
    // -----------------------------------------------------------------------
    // The lookup runs up to two items ahead, so the two latest entry writes
    // are applied again to its records and own set. Applying a write to data
    // that already held it changes nothing.
    reg  [1:0]  written;
    reg  [7:0]  prior_col,   latest_col;
    reg  [7:0]  prior_row,   latest_row;
    reg  [1:0]  prior_way,   latest_way;
    reg  [8:0]  prior_index, latest_index;
    reg  [7:0]  prior_slot,  latest_slot;
    reg  [11:0] prior_gen,   latest_gen;

    // An item taken in the finish cycle also sees the write of that cycle
    wire        in_flight   = state == ST_FINISH && entry_write;
    wire [1:0]  eff_written = in_flight ? {1'b1, written[1]} : written;
    wire [7:0]  eff_p_col   = in_flight ? latest_col   : prior_col;
    wire [7:0]  eff_p_row   = in_flight ? latest_row   : prior_row;
    wire [1:0]  eff_p_way   = in_flight ? latest_way   : prior_way;
    wire [8:0]  eff_p_index = in_flight ? latest_index : prior_index;
    wire [7:0]  eff_p_slot  = in_flight ? latest_slot  : prior_slot;
    wire [11:0] eff_p_gen   = in_flight ? latest_gen   : prior_gen;
    wire [7:0]  eff_l_col   = in_flight ? hit_col      : latest_col;
    wire [7:0]  eff_l_row   = in_flight ? hit_row      : latest_row;
    wire [1:0]  eff_l_way   = in_flight ? entry_way    : latest_way;
    wire [8:0]  eff_l_index = in_flight ? entry_index  : latest_index;
    wire [7:0]  eff_l_slot  = in_flight ? target       : latest_slot;
    wire [11:0] eff_l_gen   = in_flight ? work_gen     : latest_gen;

    wire [8:0] prior_dc  = {1'b0, eff_p_col} - {1'b0, desc_col};
    wire [8:0] prior_dr  = {1'b0, eff_p_row} - {1'b0, desc_row};
    wire [8:0] latest_dc = {1'b0, eff_l_col} - {1'b0, desc_col};
    wire [8:0] latest_dr = {1'b0, eff_l_row} - {1'b0, desc_row};

    function near_9;
        input [8:0] d;
        near_9 = d == 9'h000 || d == 9'h001 || d == 9'h1FF;
    endfunction

    function [8:0] index_of;
        input [35:0] indexes;
        input [1:0]  way;
        index_of = indexes[9*way +: 9];
    endfunction

    wire prior_near     = eff_written[0] && near_9(prior_dc) && near_9(prior_dr);
    wire latest_near    = eff_written[1] && near_9(latest_dc) && near_9(latest_dr);
    wire prior_own      = eff_written[0] && index_of(desc_own_index, eff_p_way) == eff_p_index;
    wire latest_own     = eff_written[1] && index_of(desc_own_index, eff_l_way) == eff_l_index;
    wire prior_replaced = eff_written[1] && eff_l_way == eff_p_way && eff_l_index == eff_p_index;

    reg  [1:0]  patch_pending;
    reg  [5:0]  patch_key_0;
    reg  [5:0]  patch_key_1;
    reg  [19:0] patch_entry_0;
    reg  [19:0] patch_entry_1;
    reg  [1:0]  drop_valid;
    reg  [10:0] drop_key_0;
    reg  [10:0] drop_key_1;

    wire        patch_late   = patch_pending[1] && (!patch_pending[0] || patch_key_1 < patch_key_0);
    wire [5:0]  patch_key    = patch_late ? patch_key_1 : patch_key_0;
    wire [19:0] patch_entry  = patch_late ? patch_entry_1 : patch_entry_0;

    // -----------------------------------------------------------------------
    // Resolve pipeline
    // -----------------------------------------------------------------------
    reg         records_done;
    reg  [5:0]  records_seen;
    reg         stage_b_valid;
    reg  [3:0]  stage_b_pos;
    reg  [3:0]  stage_c_pos;
    reg  [3:0]  stage_d_pos;
    reg         found_valid;
    reg  [3:0]  found_pos;
    reg  [19:0] stage_b_entry;
    reg         stage_c_valid;
    reg         stage_c_live;
    reg  [7:0]  stage_c_root;
    reg  [19:0] stage_c_entry;
    reg         stage_d_valid;
    reg         stage_d_live;
    reg  [7:0]  stage_d_root;
    reg  [19:0] stage_d_entry;
    reg  [35:0] stage_d_last;
    reg         own_a_busy;
    reg  [1:0]  own_a_way;
    reg         own_b_busy;
    reg  [1:0]  own_b_way;
    reg         gen_pending;
    reg         gen_busy;
    reg  [1:0]  load_phase;

    reg         pushed_any;
    reg  [7:0]  pushed_root;

    wire [5:0]  head_key  = rec_data[34:29];
    wire [10:0] head_spot = rec_data[30:20];
    wire        head_drop = (drop_valid[0] && head_spot == drop_key_0)
                         || (drop_valid[1] && head_spot == drop_key_1);
    wire        at_end    = count_valid && records_seen == count_data;

    wire [35:0] stage_d_diff = hit_time - stage_d_last;
    wire        stage_d_near = stage_d_diff[35] || (stage_d_diff[34:16] == 19'd0 && stage_d_diff[15:0] <= join_time);
    wire        stage_d_first = stage_d_valid && stage_d_live && !(found_valid && found_pos == stage_d_pos);
    wire        stage_d_cand  = stage_d_first && stage_d_near;

    wire load_start   = state == ST_RESOLVE && stage_d_cand && !have_target
                     && !(work_valid && work_root == stage_d_root);
    wire resolve_done = records_done && !stage_b_valid && !stage_c_valid && !stage_d_valid
                     && own_pending == 4'd0 && !own_a_busy && !own_b_busy
                     && !gen_pending && load_phase != 2'd1;

    reg         emit;
    reg         emit_patch;
    reg  [19:0] emit_entry;
    reg  [3:0]  emit_pos;
    reg         own_a_fire;
    reg  [1:0]  own_a_pick;
    reg         own_b_fire;
    reg  [1:0]  own_b_pick;
    reg         gen_fire;

    // -----------------------------------------------------------------------
    // Entry choice, step 6
    // -----------------------------------------------------------------------

    wire [3:0] own_alive  = own_valid & own_live;
    wire [3:0] same_alive = own_alive & own_same;
    wire [3:0] not_alive  = ~own_alive;
    wire [3:0] foreign;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : ways
            assign foreign[way] = own_alive[way] && own_root[8*way +: 8] != target;
        end
    endgenerate

    wire [3:0] owned        = own_alive & ~foreign;
    wire [1:0] choice_way   = same_alive != 4'd0 ? first_of(same_alive)
                            : not_alive != 4'd0  ? first_of(not_alive)
                            : owned != 4'd0      ? first_of(owned)
                            : 2'd0;
    wire       choice_lost  = same_alive == 4'd0 && not_alive == 4'd0;
    wire       choice_own   = choice_lost && owned != 4'd0;
    wire       choice_other = choice_lost && owned == 4'd0;

    // Slot word of way 0, flagged when its live entry of another root is lost
    reg  [28:0] own_word_0;

    wire       common_path  = have_target && merge_empty;
    wire       choose       = (state == ST_RESOLVE && resolve_done && common_path) || state == ST_ENTRY;

    // -----------------------------------------------------------------------
    // Hit added to the working root
    // -----------------------------------------------------------------------
    wire        finish_ready = !product_busy && !hit_waiting && !shift_waiting;
    wire        count_full   = work_count == 11'd2047;
    wire [47:0] next_s0    = work_s0  + {28'd0, hit_energy};
    wire [47:0] next_sx    = work_sx  + hit_ex;
    wire [47:0] next_sy    = work_sy  + hit_ey;
    wire [47:0] next_sxx   = work_sxx + hit_exx;
    wire [47:0] next_syy   = work_syy + hit_eyy;
    wire [47:0] next_sxy   = work_sxy + hit_exy;
    wire [10:0] next_count = count_full ? work_count : work_count + 11'd1;
    wire [7:0]  next_flags = work_flags | hit_flags | (hit_edge ? 8'h80 : 8'h00)
                           | (count_full ? 8'h40 : 8'h00) | (entry_lost ? 8'h04 : 8'h00);
    wire [35:0] next_first = time_min(work_first, hit_time);
    wire [35:0] next_last  = time_max(target_last, hit_time);

    // Merged counts
    wire [11:0] merged_count = {1'b0, work_count} + {1'b0, other_count};
    wire        merged_full  = merged_count > 12'd2047;

    // -----------------------------------------------------------------------
    // Close
    // -----------------------------------------------------------------------
    reg         close_split;
    reg         close_prefetch;
    reg         close_from_work;
    reg  [7:0]  close_root;
    reg  [7:0]  walk_slot;
    reg         walk_active;
    reg         walk_split;
    reg  [35:0] marker_last;
    reg         prefetch_valid;
    reg  [7:0]  prefetch_root;
    reg  [35:0] prefetch_last;

    wire [35:0] marker_diff    = hit_time - marker_last - {20'd0, join_time};
    wire        marker_close   = marker_diff != 36'd0 && !marker_diff[35];
    wire [35:0] prefetch_diff  = hit_time - prefetch_last - {20'd0, join_time};
    wire        prefetch_hit   = prefetch_valid && prefetch_root == list_head;
    wire        prefetch_close = prefetch_diff != 36'd0 && !prefetch_diff[35];
    wire        walk_step      = walk_active && (state == ST_CLOSE_1 || state == ST_CLOSE_2 || state == ST_CLOSE_3);
    wire        close_from_c   = !(work_valid && work_root == close_root);

    // A marker's time is shown once the clusters it closed are out
    reg         marker_waiting;
    reg  [35:0] marker_next;

    // The unlink port also reads the successor of a closing root
    assign list_unlink_slot = state == ST_MERGE_4 ? other_root
                            : state == ST_CLOSE_0 || state == ST_CLOSE_4 ? close_root
                            : target;

    // Items are taken in the last write cycle of a hit as well
    wire take = desc_valid && (state == ST_IDLE || (state == ST_FINISH && finish_ready));

    // Second record row and list append of a finished hit, behind the next item
    reg write_pending;
    assign desc_take = take;

    // -----------------------------------------------------------------------
    // Memory, list and unit control
    // -----------------------------------------------------------------------
    always @(*) begin
        rec_pop           = 1'b0;
        count_pop         = 1'b0;
        store_we          = 4'd0;
        store_index       = entry_index;
        store_entry       = {1'b1, hit_row, target, work_gen};
        slot_we           = 1'b0;
        slot_wa           = 9'd0;
        slot_wd           = 36'd0;
        slot_re_a         = 1'b0;
        slot_ra_a         = 9'd0;
        slot_re_b         = 1'b0;
        slot_ra_b         = 9'd0;
        rec_we            = 1'b0;
        rec_wa            = {target, 1'b0};
        rec_wd            = row_0(next_s0, next_sx, next_sy, work_col0, work_row0, next_count, next_flags);
        rec_re            = 1'b0;
        rec_ra            = 9'd0;
        free_take         = 1'b0;
        free_release      = walk_step || (state == ST_SWEEP && !sweep[8]);
        free_release_slot = state == ST_SWEEP ? sweep[7:0] : walk_slot;
        tail_we           = 1'b0;
        tail_wa           = target;
        tail_wd           = target;
        list_append       = 1'b0;
        list_append_slot  = target;
        list_unlink       = 1'b0;
        merge_push        = 1'b0;
        merge_push_root   = stage_d_root;
        merge_pop         = 1'b0;
        emit              = 1'b0;
        emit_patch        = 1'b0;
        emit_entry        = rec_data[19:0];
        emit_pos          = rec_data[34:31];
        own_a_fire        = 1'b0;
        own_a_pick        = first_of(own_pending);
        own_b_fire        = 1'b0;
        own_b_pick        = 2'd0;
        gen_fire          = 1'b0;

        // Product unit, shift jobs first
        shift_start  = shift_waiting && !product_busy && !out_valid && !output_pending && !walk_active;
        hit_start    = !shift_start && !product_busy
                    && (hit_waiting || (take && !desc_item[`CAL_MARKER] && !shift_waiting));
        start_col    = hit_waiting ? hit_col    : desc_col;
        start_row    = hit_waiting ? hit_row    : desc_row;
        start_energy = hit_waiting ? hit_energy : desc_item[`CAL_ENERGY];

        if (write_pending) begin
            rec_we      = 1'b1;
            rec_wa      = {target, 1'b1};
            rec_wd      = work_word_1;
            list_append = target_moved;
        end

        // Lost entry of another root, its slot carries the split flag
        if (choose && choice_other) begin
            slot_we = 1'b1;
            slot_wa = {1'b0, own_slot[7:0]};
            slot_wd = {6'd0, 1'b1, own_word_0};
        end

        // Member walk of a closing root
        if (walk_step) begin
            slot_we = 1'b1;
            slot_wa = {1'b0, walk_slot};
            slot_wd = slot_word(1'b0, a_gen + 12'd1, walk_slot, 1'b1, walk_slot);
            if (a_next != walk_slot) begin
                slot_re_a = 1'b1;
                slot_ra_a = {1'b0, a_next};
            end
        end

        case (state)
            ST_SWEEP: begin
                store_we    = 4'hF;
                store_index = sweep[8:0];
                store_entry = 29'd0;
                slot_we     = 1'b1;
                slot_wa     = sweep[8:0];
                slot_wd     = sweep[8] ? 36'd0 : slot_word(1'b0, 12'd0, sweep[7:0], 1'b1, sweep[7:0]);
            end

            ST_RESOLVE: begin
                // Records in lookup order, with the latest writes merged in
                if (!records_done) begin
                    if (at_end) begin
                        if (patch_pending != 2'b00) begin
                            emit       = 1'b1;
                            emit_patch = 1'b1;
                            emit_entry = patch_entry;
                            emit_pos   = patch_key[5:2];
                        end else begin
                            count_pop = 1'b1;
                        end
                    end else if (rec_valid) begin
                        if (patch_pending != 2'b00 && patch_key <= head_key) begin
                            emit       = 1'b1;
                            emit_patch = 1'b1;
                            emit_entry = patch_entry;
                            emit_pos   = patch_key[5:2];
                            rec_pop    = patch_key == head_key;
                        end else begin
                            rec_pop = 1'b1;
                            emit    = !head_drop;
                        end
                    end
                end

                // Port A: records, then the target's generation, then own ways
                if (emit) begin
                    slot_re_a = 1'b1;
                    slot_ra_a = {1'b0, emit_entry[19:12]};
                end else if (gen_pending) begin
                    gen_fire  = 1'b1;
                    slot_re_a = 1'b1;
                    slot_ra_a = {1'b0, target};
                end else if (own_pending != 4'd0) begin
                    own_a_fire = 1'b1;
                    slot_re_a  = 1'b1;
                    slot_ra_a  = {1'b0, own_slot[8*own_a_pick +: 8]};
                end

                // Port B: last times of record roots, then own ways
                own_b_pick = first_of(own_pending & ~({3'd0, own_a_fire} << own_a_pick));
                if (stage_b_valid) begin
                    slot_re_b = 1'b1;
                    slot_ra_b = {1'b1, a_root};
                end else if ((own_pending & ~({3'd0, own_a_fire} << own_a_pick)) != 4'd0) begin
                    own_b_fire = 1'b1;
                    slot_re_b  = 1'b1;
                    slot_ra_b  = {1'b0, own_slot[8*own_b_pick +: 8]};
                end

                if (stage_d_cand && have_target && stage_d_root != target
                        && !(pushed_any && pushed_root == stage_d_root))
                    merge_push = 1'b1;

                // Record of a new target, read while the lookup goes on
                if (load_start) begin
                    rec_re = 1'b1;
                    rec_ra = {stage_d_root, 1'b0};
                end else if (load_phase == 2'd1) begin
                    rec_re = 1'b1;
                    rec_ra = {target, 1'b1};
                end
            end

            ST_NEW_0: begin
                if (free_any) begin
                    free_take = 1'b1;
                    slot_re_a = 1'b1;
                    slot_ra_a = {1'b0, free_slot};
                end
            end

            ST_NEW_1: begin
                tail_we     = 1'b1;
                slot_we     = 1'b1;
                slot_wa     = {1'b0, target};
                slot_wd     = slot_word(1'b0, a_gen, target, 1'b0, target);
                list_append = 1'b1;
            end

            ST_MERGE_0: begin
                merge_pop = 1'b1;
                slot_re_a = 1'b1;
                slot_ra_a = {1'b0, merge_head};
                slot_re_b = 1'b1;
                slot_ra_b = {1'b1, merge_head};
                rec_re    = 1'b1;
                rec_ra    = {merge_head, 1'b0};
            end

            ST_MERGE_1: begin
                rec_re    = 1'b1;
                rec_ra    = {other_root, 1'b1};
                slot_re_a = 1'b1;
                slot_ra_a = {1'b0, tail_of[target]};
            end

            ST_MERGE_2: begin
                slot_re_a = 1'b1;
                slot_ra_a = {1'b0, other_root};
            end

            ST_MERGE_3: begin
                slot_we = 1'b1;
                slot_wa = {1'b0, walk_slot};
                slot_wd = slot_word(a_split, a_gen, a_next, 1'b0, target);
                if (a_next != walk_slot) begin
                    slot_re_a = 1'b1;
                    slot_ra_a = {1'b0, a_next};
                end
            end

            // The merged root and its aliases follow the target's last alias
            ST_MERGE_4: begin
                slot_we     = 1'b1;
                slot_wa     = {1'b0, target_tail};
                slot_wd     = slot_word(tail_word[12], tail_word[11:0], other_root, 1'b0, target);
                list_unlink = 1'b1;
                tail_we     = 1'b1;
                tail_wd     = other_tail;
            end

            ST_FINISH: begin
                if (finish_ready) begin
                    rec_we      = 1'b1;
                    rec_wa      = {target, 1'b0};
                    slot_we     = 1'b1;
                    slot_wa     = {1'b1, target};
                    slot_wd     = next_last;
                    store_we    = entry_write ? 4'd1 << entry_way : 4'd0;
                    list_unlink = !target_new && list_tail != target;
                end
            end

            ST_CLOSE_0: begin
                if (!shift_waiting) begin
                    if (close_from_c) begin
                        rec_re = 1'b1;
                        rec_ra = {close_root, 1'b0};
                    end
                    slot_re_a = 1'b1;
                    slot_ra_a = {1'b0, close_root};
                    if (close_prefetch) begin
                        slot_re_b = 1'b1;
                        slot_ra_b = {1'b1, list_next};
                    end
                end
            end

            ST_CLOSE_1: begin
                rec_re = 1'b1;
                rec_ra = {close_root, 1'b1};
            end

            ST_CLOSE_4: list_unlink = 1'b1;

            ST_MARKER_0: begin
                if (list_any && !prefetch_hit) begin
                    slot_re_b = 1'b1;
                    slot_ra_b = {1'b1, list_head};
                end
            end

            default: ;
        endcase
    end

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= ST_SWEEP;
            close_return   <= ST_IDLE;
            sweep          <= 10'd0;
            work_valid     <= 1'b0;
            written        <= 2'b00;
            out_valid      <= 1'b0;
            marker_time    <= 36'd0;
            closed_pulse   <= 1'b0;
            split_pulse    <= 1'b0;
            merge_pulse    <= 1'b0;
            loss_pulse     <= 1'b0;
            hit_waiting    <= 1'b0;
            shift_waiting  <= 1'b0;
            output_pending <= 1'b0;
            write_pending  <= 1'b0;
            walk_active    <= 1'b0;
            load_phase     <= 2'd0;
            marker_waiting <= 1'b0;
            marker_next    <= 36'd0;
        end else begin
            closed_pulse <= 1'b0;
            split_pulse  <= 1'b0;
            merge_pulse  <= 1'b0;
            loss_pulse   <= 1'b0;

            write_pending <= state == ST_FINISH && finish_ready;

            // Output register and product jobs
            if (out_valid && out_ready)
                out_valid <= 1'b0;
            if (shift_start) begin
                shift_waiting  <= 1'b0;
                output_pending <= 1'b1;
            end
            if (shift_done) begin
                output_pending <= 1'b0;
                out_valid      <= 1'b1;
            end
            if (hit_start)
                hit_waiting <= 1'b0;
            else if (take && !desc_item[`CAL_MARKER])
                hit_waiting <= 1'b1;

            if (walk_step && a_next == walk_slot)
                walk_active <= 1'b0;
            if (marker_waiting && !shift_waiting && !output_pending && !shift_start) begin
                marker_waiting <= 1'b0;
                marker_time    <= marker_next;
            end

            // Early record load
            if (load_start) begin
                load_phase <= 2'd1;
            end else if (load_phase == 2'd1) begin
                load_phase <= 2'd2;
            end else if (load_phase == 2'd2) begin
                load_phase <= 2'd0;
                work_valid <= 1'b1;
            end

            if (take)
                state <= desc_item[`CAL_MARKER] ? ST_MARKER_0 : ST_RESOLVE;

            case (state)
                ST_SWEEP: begin
                    sweep <= sweep + 10'd1;
                    if (sweep == 10'd511)
                        state <= ST_IDLE;
                end

                ST_RESOLVE: begin
                    if (resolve_done) begin
                        if (!have_target) begin
                            state <= ST_NEW_0;
                        end else if (!merge_empty) begin
                            state <= ST_MERGE_0;
                        end else begin
                            loss_pulse <= choice_lost;
                            state      <= ST_FINISH;
                        end
                    end
                end

                ST_NEW_0: begin
                    if (free_any) begin
                        state <= ST_NEW_1;
                    end else begin
                        close_split    <= 1'b1;
                        close_prefetch <= 1'b0;
                        close_root     <= list_head;
                        close_return   <= ST_NEW_0;
                        state          <= ST_CLOSE_0;
                    end
                end

                ST_NEW_1: begin
                    work_valid <= 1'b1;
                    state      <= ST_ENTRY;
                end

                ST_MERGE_0: state <= ST_MERGE_1;

                ST_MERGE_1: begin
                    if (a_free || a_root != other_root || other_root == target)
                        state <= merge_empty ? ST_ENTRY : ST_MERGE_0;
                    else
                        state <= ST_MERGE_2;
                end

                ST_MERGE_2: state <= ST_MERGE_3;

                ST_MERGE_3: begin
                    if (a_next == walk_slot)
                        state <= ST_MERGE_4;
                end

                ST_MERGE_4: begin
                    merge_pulse <= 1'b1;
                    state       <= merge_empty ? ST_ENTRY : ST_MERGE_0;
                end

                ST_ENTRY: begin
                    loss_pulse <= choice_lost;
                    state      <= ST_FINISH;
                end

                ST_FINISH: begin
                    if (finish_ready) begin
                        if (entry_write)
                            written <= {1'b1, written[1]};
                        if (!take)
                            state <= ST_IDLE;
                    end
                end

                ST_CLOSE_0: begin
                    if (!shift_waiting) begin
                        walk_active <= 1'b1;
                        if (!close_from_c) begin
                            work_valid    <= 1'b0;
                            shift_waiting <= 1'b1;
                        end
                        state <= ST_CLOSE_1;
                    end
                end

                ST_CLOSE_1: state <= ST_CLOSE_2;

                ST_CLOSE_2: begin
                    if (close_from_work == 1'b0)
                        shift_waiting <= 1'b1;
                    state <= walk_active && a_next != walk_slot ? ST_CLOSE_3 : ST_CLOSE_4;
                end

                ST_CLOSE_3: begin
                    if (a_next == walk_slot)
                        state <= ST_CLOSE_4;
                end

                ST_CLOSE_4: begin
                    closed_pulse <= 1'b1;
                    split_pulse  <= close_split;
                    state        <= close_return;
                end

                ST_MARKER_0: begin
                    if (!list_any) begin
                        marker_waiting <= 1'b1;
                        marker_next    <= hit_time;
                        state          <= ST_IDLE;
                    end else if (prefetch_hit) begin
                        if (prefetch_close) begin
                            close_split    <= 1'b0;
                            close_prefetch <= 1'b1;
                            close_root     <= list_head;
                            close_return   <= ST_MARKER_0;
                            state          <= ST_CLOSE_0;
                        end else begin
                            marker_waiting <= 1'b1;
                            marker_next    <= hit_time;
                            state          <= ST_IDLE;
                        end
                    end else begin
                        state <= ST_MARKER_1;
                    end
                end

                ST_MARKER_1: state <= ST_MARKER_2;

                ST_MARKER_2: begin
                    if (marker_close) begin
                        close_split    <= 1'b0;
                        close_prefetch <= 1'b1;
                        close_root     <= list_head;
                        close_return   <= ST_MARKER_0;
                        state          <= ST_CLOSE_0;
                    end else begin
                        marker_waiting <= 1'b1;
                        marker_next    <= hit_time;
                        state          <= ST_IDLE;
                    end
                end

                default: ;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Datapath
    // -----------------------------------------------------------------------
    integer w;

    always @(posedge clk) begin
        if (take) begin
            hit_col    <= desc_col;
            hit_row    <= desc_row;
            hit_time   <= desc_item[`CAL_TIME];
            hit_energy <= desc_item[`CAL_ENERGY];
            hit_flags  <= desc_item[`CAL_FLAGS];

            // Own set with the two latest writes applied, older first
            own_valid   <= desc_own_valid;
            own_same    <= desc_own_same;
            own_slot    <= desc_own_slot;
            own_gen     <= desc_own_gen;
            own_pending <= desc_own_valid;
            for (w = 0; w < 4; w = w + 1) begin
                if (prior_own && eff_p_way == w[1:0]) begin
                    own_valid[w]        <= 1'b1;
                    own_same[w]         <= prior_dc == 9'd0 && prior_dr == 9'd0;
                    own_slot[8*w +: 8]  <= eff_p_slot;
                    own_gen[12*w +: 12] <= eff_p_gen;
                    own_pending[w]      <= 1'b1;
                end
                if (latest_own && eff_l_way == w[1:0]) begin
                    own_valid[w]        <= 1'b1;
                    own_same[w]         <= latest_dc == 9'd0 && latest_dr == 9'd0;
                    own_slot[8*w +: 8]  <= eff_l_slot;
                    own_gen[12*w +: 12] <= eff_l_gen;
                    own_pending[w]      <= 1'b1;
                end
            end
            own_live <= 4'd0;

            patch_pending <= {latest_near, prior_near && !prior_replaced};
            patch_key_0   <= {position_of(prior_dc[1:0], prior_dr[1:0]), eff_p_way};
            patch_key_1   <= {position_of(latest_dc[1:0], latest_dr[1:0]), eff_l_way};
            patch_entry_0 <= {eff_p_slot, eff_p_gen};
            patch_entry_1 <= {eff_l_slot, eff_l_gen};
            drop_valid    <= eff_written;
            drop_key_0    <= {eff_p_way, eff_p_index};
            drop_key_1    <= {eff_l_way, eff_l_index};
            own_index     <= desc_own_index;

            records_done   <= 1'b0;
            records_seen   <= 6'd0;
            stage_b_valid  <= 1'b0;
            stage_c_valid  <= 1'b0;
            stage_d_valid  <= 1'b0;
            own_a_busy     <= 1'b0;
            own_b_busy     <= 1'b0;
            gen_pending    <= 1'b0;
            gen_busy       <= 1'b0;
            have_target    <= 1'b0;
            found_valid    <= 1'b0;
            pushed_any     <= 1'b0;
            target_new     <= 1'b0;
            target_moved   <= 1'b0;
            entry_write    <= 1'b0;
            entry_lost     <= 1'b0;
            prefetch_valid <= 1'b0;
        end

        // Step 6 choice
        if (choose) begin
            entry_way   <= choice_way;
            entry_write <= 1'b1;
            entry_lost  <= choice_own;
        end

        // Member walk of a closing root, collecting lost-entry flags
        if (walk_step && a_next != walk_slot)
            walk_slot <= a_next;
        if (walk_step)
            walk_split <= walk_split | a_split;

        // Early record load of a new target
        if (load_phase == 2'd1) begin
            work_root  <= target;
            work_s0    <= row0_s0;
            work_sx    <= row0_sx;
            work_sy    <= row0_sy;
            work_col0  <= row0_col0;
            work_row0  <= row0_row0;
            work_count <= row0_count;
            work_flags <= row0_flags;
        end
        if (load_phase == 2'd2) begin
            work_sxx   <= row1_sxx;
            work_syy   <= row1_syy;
            work_sxy   <= row1_sxy;
            work_first <= row1_first;
        end

        // Output record, moved to the first pixel by the shift job
        if (shift_start)
            out_data <= {other_flags | (close_split || walk_split ? 8'h04 : 8'h00), other_count,
                         other_col0, other_row0, other_first, other_s0[30:0],
                         other_sx[39:0], other_sy[39:0], other_sxx, other_syy, other_sxy};
        if (shift_done) begin
            out_data[`CLU_SX]  <= out_data[`CLU_SX]  + shift_px[39:0];
            out_data[`CLU_SY]  <= out_data[`CLU_SY]  + shift_py[39:0];
            out_data[`CLU_SXX] <= out_data[`CLU_SXX] + shift_xx;
            out_data[`CLU_SYY] <= out_data[`CLU_SYY] + shift_yy;
            out_data[`CLU_SXY] <= out_data[`CLU_SXY] + shift_xy;
        end

        case (state)
            ST_RESOLVE: begin
                if (count_pop)
                    records_done <= 1'b1;
                if (rec_pop)
                    records_seen <= records_seen + 6'd1;
                if (emit_patch) begin
                    if (patch_late)
                        patch_pending[1] <= 1'b0;
                    else
                        patch_pending[0] <= 1'b0;
                end

                // Stage B, slot word
                stage_b_valid <= emit;
                stage_b_entry <= emit_entry;
                stage_b_pos   <= emit_pos;
                stage_c_pos   <= stage_b_pos;
                stage_d_pos   <= stage_c_pos;
                if (stage_d_first) begin
                    found_valid <= 1'b1;
                    found_pos   <= stage_d_pos;
                end
                stage_c_valid <= stage_b_valid;
                stage_c_live  <= !a_free && a_gen == stage_b_entry[11:0];
                stage_c_root  <= a_root;
                stage_c_entry <= stage_b_entry;

                // Stage C, last time of the root
                stage_d_valid <= stage_c_valid;
                stage_d_live  <= stage_c_live;
                stage_d_root  <= stage_c_root;
                stage_d_entry <= stage_c_entry;
                stage_d_last  <= slot_b;

                // Stage D, candidate
                if (stage_d_cand) begin
                    if (!have_target) begin
                        have_target <= 1'b1;
                        target      <= stage_d_root;
                        target_last <= stage_d_last;
                        if (load_start) begin
                            if (stage_d_entry[19:12] == stage_d_root)
                                work_gen <= stage_d_entry[11:0];
                            else
                                gen_pending <= 1'b1;
                        end
                    end else if (merge_push) begin
                        pushed_any  <= 1'b1;
                        pushed_root <= stage_d_root;
                    end
                end

                // Generation of a target reached through an alias
                gen_busy <= gen_fire;
                if (gen_fire)
                    gen_pending <= 1'b0;
                if (gen_busy)
                    work_gen <= a_gen;

                // Own ways
                own_a_busy <= own_a_fire;
                own_a_way  <= own_a_pick;
                own_b_busy <= own_b_fire;
                own_b_way  <= own_b_pick;
                if (own_a_fire)
                    own_pending[own_a_pick] <= 1'b0;
                if (own_b_fire)
                    own_pending[own_b_pick] <= 1'b0;
                if (own_a_busy) begin
                    own_live[own_a_way]        <= !a_free && a_gen == gen_of(own_gen, own_a_way);
                    own_root[8*own_a_way +: 8] <= a_root;
                    if (own_a_way == 2'd0)
                        own_word_0 <= slot_a[28:0];
                end
                if (own_b_busy) begin
                    own_live[own_b_way]        <= !b_free && b_gen == gen_of(own_gen, own_b_way);
                    own_root[8*own_b_way +: 8] <= b_root;
                    if (own_b_way == 2'd0)
                        own_word_0 <= slot_b[28:0];
                end
            end

            ST_NEW_0: begin
                if (free_any)
                    target <= free_slot;
            end

            ST_NEW_1: begin
                target_new  <= 1'b1;
                target_last <= hit_time;
                work_root   <= target;
                work_gen    <= a_gen;
                work_col0   <= hit_col;
                work_row0   <= hit_row;
                work_first  <= hit_time;
                work_count  <= 11'd0;
                work_flags  <= 8'd0;
                work_s0     <= 48'd0;
                work_sx     <= 48'd0;
                work_sy     <= 48'd0;
                work_sxx    <= 48'd0;
                work_syy    <= 48'd0;
                work_sxy    <= 48'd0;
                for (w = 0; w < 4; w = w + 1) begin
                    if (own_valid[w] && own_slot[8*w +: 8] == target) begin
                        own_live[w]        <= own_gen[12*w +: 12] == a_gen;
                        own_root[8*w +: 8] <= target;
                    end
                end
            end

            ST_MERGE_0: other_root <= merge_head;

            ST_MERGE_1: begin
                target_tail <= tail_of[target];
                other_last  <= slot_b;
                other_s0    <= row0_s0;
                other_sx    <= row0_sx;
                other_sy    <= row0_sy;
                other_count <= row0_count;
                other_flags <= row0_flags;
            end

            ST_MERGE_2: begin
                other_sxx   <= row1_sxx;
                other_syy   <= row1_syy;
                other_sxy   <= row1_sxy;
                other_first <= row1_first;
                tail_word   <= {a_split, a_gen};
                walk_slot   <= other_root;
                work_s0     <= work_s0 + other_s0;
                work_sx     <= work_sx + other_sx;
                work_sy     <= work_sy + other_sy;
                work_count  <= merged_full ? 11'd2047 : merged_count[10:0];
                work_flags  <= work_flags | other_flags | (merged_full ? 8'h40 : 8'h00);
            end

            ST_MERGE_3: begin
                if (a_next != walk_slot)
                    walk_slot <= a_next;
                else
                    other_tail <= walk_slot;
            end

            ST_MERGE_4: begin
                work_sxx    <= work_sxx + other_sxx;
                work_syy    <= work_syy + other_syy;
                work_sxy    <= work_sxy + other_sxy;
                work_first  <= time_min(work_first, other_first);
                target_last <= time_max(target_last, other_last);
                for (w = 0; w < 4; w = w + 1)
                    if (own_root[8*w +: 8] == other_root)
                        own_root[8*w +: 8] <= target;
            end

            ST_FINISH: begin
                if (finish_ready) begin
                    work_s0      <= next_s0;
                    work_sx      <= next_sx;
                    work_sy      <= next_sy;
                    work_sxx     <= next_sxx;
                    work_syy     <= next_syy;
                    work_sxy     <= next_sxy;
                    work_count   <= next_count;
                    work_flags   <= next_flags;
                    work_first   <= next_first;
                    target_last  <= next_last;
                    target_moved <= !target_new && list_tail != target;
                    if (entry_write) begin
                        prior_col   <= latest_col;
                        prior_row   <= latest_row;
                        prior_way   <= latest_way;
                        prior_slot  <= latest_slot;
                        prior_gen   <= latest_gen;
                        latest_col  <= hit_col;
                        latest_row  <= hit_row;
                        latest_way  <= entry_way;
                        latest_index <= entry_index;
                        prior_index  <= latest_index;
                        latest_slot <= target;
                        latest_gen  <= work_gen;
                    end
                end
            end

            ST_CLOSE_0: begin
                if (!shift_waiting) begin
                    close_from_work <= !close_from_c;
                    walk_slot       <= close_root;
                    walk_split      <= 1'b0;
                    prefetch_valid  <= close_prefetch && close_root != list_tail;
                    prefetch_root   <= list_next;
                    if (!close_from_c) begin
                        other_col0  <= work_col0;
                        other_row0  <= work_row0;
                        other_first <= work_first;
                        other_count <= work_count;
                        other_flags <= work_flags;
                        other_s0    <= work_s0;
                        other_sx    <= work_sx;
                        other_sy    <= work_sy;
                        other_sxx   <= work_sxx;
                        other_syy   <= work_syy;
                        other_sxy   <= work_sxy;
                    end
                end
            end

            ST_CLOSE_1: begin
                prefetch_last <= slot_b;
                if (!close_from_work) begin
                    other_s0    <= row0_s0;
                    other_sx    <= row0_sx;
                    other_sy    <= row0_sy;
                    other_col0  <= row0_col0;
                    other_row0  <= row0_row0;
                    other_count <= row0_count;
                    other_flags <= row0_flags;
                end
            end

            ST_CLOSE_2: begin
                if (!close_from_work) begin
                    other_sxx   <= row1_sxx;
                    other_syy   <= row1_syy;
                    other_sxy   <= row1_sxy;
                    other_first <= row1_first;
                end
            end

            ST_CLOSE_4: begin
                for (w = 0; w < 4; w = w + 1)
                    if (own_root[8*w +: 8] == close_root)
                        own_live[w] <= 1'b0;
            end

            ST_MARKER_0: begin
                if (list_any && prefetch_hit)
                    prefetch_valid <= 1'b0;
            end

            ST_MARKER_1: marker_last <= slot_b;

            default: ;
        endcase
    end

endmodule
