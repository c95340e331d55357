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
    localparam [4:0] ST_SWEEP     = 5'd0,
                     ST_IDLE      = 5'd1,
                     ST_RESOLVE   = 5'd2,
                     ST_NEW_0     = 5'd7,
                     ST_NEW_1     = 5'd8,
                     ST_MERGE_0   = 5'd9,
                     ST_MERGE_1   = 5'd10,
                     ST_MERGE_2   = 5'd11,
                     ST_MERGE_3   = 5'd12,
                     ST_MERGE_4   = 5'd13,
                     ST_ENTRY     = 5'd16,
                     ST_FINISH    = 5'd17,
                     ST_WRITE     = 5'd18,
                     ST_CLOSE_0   = 5'd19,
                     ST_CLOSE_1   = 5'd20,
                     ST_CLOSE_2   = 5'd21,
                     ST_CLOSE_3   = 5'd22,
                     ST_CLOSE_4   = 5'd23,
                     ST_MARKER_0  = 5'd24,
                     ST_MARKER_1  = 5'd25,
                     ST_MARKER_2  = 5'd26;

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
    reg                 desc_take;
    wire [`CAL_W-1:0]   desc_item;
    wire [3:0]          desc_own_valid;
    wire [3:0]          desc_own_same;
    wire [31:0]         desc_own_slot;
    wire [47:0]         desc_own_gen;
    wire                rec_valid;
    reg                 rec_pop;
    wire [25:0]         rec_data;
    wire                count_valid;
    reg                 count_pop;
    wire [5:0]          count_data;
    reg  [3:0]          store_we;
    reg  [8:0]          store_set;
    reg  [27:0]         store_entry;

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
        .rec_valid      (rec_valid),
        .rec_pop        (rec_pop),
        .rec_data       (rec_data),
        .count_valid    (count_valid),
        .count_pop      (count_pop),
        .count_data     (count_data),
        .store_we       (store_we),
        .store_set      (store_set),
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
    wire [7:0]  b_root = slot_b[7:0];
    wire        b_free = slot_b[8];
    wire [11:0] b_gen  = slot_b[28:17];

    function [35:0] slot_word;
        input [11:0] gen;
        input [7:0]  next;
        input        free;
        input [7:0]  root;
        slot_word = {7'd0, gen, next, free, root};
    endfunction

    // -----------------------------------------------------------------------
    // Root records, two rows per root
    // -----------------------------------------------------------------------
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

    wire [7:0]  row0_col0 = rec_rd[7:0];
    wire [7:0]  row0_row0 = rec_rd[15:8];
    wire [30:0] row0_s0   = rec_rd[46:16];
    wire [39:0] row0_sx   = rec_rd[86:47];
    wire [39:0] row0_sy   = rec_rd[126:87];
    wire [47:0] row0_sxx  = rec_rd[174:127];
    wire [7:0]  row1_flags = rec_rd[7:0];
    wire [10:0] row1_count = rec_rd[18:8];
    wire [35:0] row1_first = rec_rd[54:19];
    wire [47:0] row1_syy   = rec_rd[102:55];
    wire [47:0] row1_sxy   = rec_rd[150:103];
    wire [11:0] row1_gen   = rec_rd[162:151];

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
    reg  [30:0] work_s0;
    reg  [39:0] work_sx;
    reg  [39:0] work_sy;
    reg  [47:0] work_sxx;
    reg  [47:0] work_syy;
    reg  [47:0] work_sxy;

    wire [179:0] work_word_0 = {5'd0, work_sxx, work_sy, work_sx, work_s0, work_row0, work_col0};
    wire [179:0] work_word_1 = {17'd0, work_gen, work_sxy, work_syy, work_first, work_count, work_flags};

    // -----------------------------------------------------------------------
    // Free list, close list, merge queue
    // -----------------------------------------------------------------------
    reg         free_take;
    reg         free_release;
    reg  [7:0]  free_release_slot;
    wire [7:0]  free_slot;
    wire        free_any;
    wire        free_ready;

    cluster_free_list free_list (
        .clk          (clk),
        .rst          (rst),
        .fill_en      (state == ST_SWEEP && sweep[9:4] == 6'd0),
        .fill_group   (sweep[3:0]),
        .take_en      (free_take),
        .release_en   (free_release),
        .release_slot (free_release_slot),
        .slot         (free_slot),
        .any          (free_any),
        .ready        (free_ready)
    );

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

    // -----------------------------------------------------------------------
    // Products
    // -----------------------------------------------------------------------
    reg                hit_start;
    reg  [19:0]        hit_start_energy;
    reg  signed [9:0]  hit_x;
    reg  signed [9:0]  hit_y;
    reg                merge_start;
    wire [47:0]        hit_ex, hit_ey, hit_exx, hit_eyy, hit_exy;
    wire [47:0]        merge_px, merge_py, merge_xx, merge_yy, merge_xy;
    wire               merge_done;
    wire               product_busy;

    reg  [7:0]  other_root;
    reg  [35:0] other_last;
    reg  [7:0]  other_col0;
    reg  [7:0]  other_row0;
    reg  [30:0] other_s0;
    reg  [39:0] other_sx;
    reg  [39:0] other_sy;
    reg  [47:0] other_sxx;
    reg  [7:0]  target_next;
    reg         merge_waiting;

    cluster_product product (
        .clk         (clk),
        .rst         (rst),
        .hit_start   (hit_start),
        .hit_x       (hit_x),
        .hit_y       (hit_y),
        .hit_energy  (hit_start_energy),
        .hit_ex      (hit_ex),
        .hit_ey      (hit_ey),
        .hit_exx     (hit_exx),
        .hit_eyy     (hit_eyy),
        .hit_exy     (hit_exy),
        .merge_start (merge_start),
        .merge_dx    ($signed({2'b00, other_col0}) - $signed({2'b00, work_col0})),
        .merge_dy    ($signed({2'b00, other_row0}) - $signed({2'b00, work_row0})),
        .merge_s0    (other_s0),
        .merge_sx    (other_sx),
        .merge_sy    (other_sy),
        .merge_px    (merge_px),
        .merge_py    (merge_py),
        .merge_xx    (merge_xx),
        .merge_yy    (merge_yy),
        .merge_xy    (merge_xy),
        .merge_done  (merge_done),
        .busy        (product_busy)
    );

    wire [7:0]  desc_col  = desc_item[`CAL_COL];
    wire [7:0]  desc_row  = desc_item[`CAL_ROW];

    // Own set, with the liveness and root of each way
    reg  [3:0]  own_valid;
    reg  [3:0]  own_same;
    reg  [31:0] own_slot;
    reg  [47:0] own_gen;
    reg  [3:0]  own_live;
    reg  [31:0] own_root;
    reg  [3:0]  own_pending;

    // -----------------------------------------------------------------------
    // Correction for the latest entry write
    // -----------------------------------------------------------------------
    // The lookup of an item may run while the previous hit is still being
    // processed, so the latest entry write is applied again to the records and
    // the own set. Applying it to data that already held it changes nothing.
    reg         written;
    reg  [7:0]  written_col;
    reg  [7:0]  written_row;
    reg  [1:0]  written_way;
    reg  [7:0]  written_slot;
    reg  [11:0] written_gen;

    wire [8:0] near_col = {1'b0, written_col} - {1'b0, desc_col};
    wire [8:0] near_row = {1'b0, written_row} - {1'b0, desc_row};
    wire       near     = written
                       && (near_col == 9'h000 || near_col == 9'h001 || near_col == 9'h1FF)
                       && (near_row == 9'h000 || near_row == 9'h001 || near_row == 9'h1FF);
    wire [3:0] set_col  = written_col[3:0] - desc_col[3:0];
    wire [4:0] set_row  = written_row[4:0] - desc_row[4:0];
    wire       set_near = written
                       && (set_col == 4'h0 || set_col == 4'h1 || set_col == 4'hF)
                       && (set_row == 5'h00 || set_row == 5'h01 || set_row == 5'h1F);
    wire       own_hit  = set_near && set_col == 4'h0 && set_row == 5'h00;

    reg         patch_pending;
    reg  [5:0]  patch_key;
    reg  [19:0] patch_entry;
    reg         drop_valid;
    reg  [5:0]  drop_key;

    // -----------------------------------------------------------------------
    // Resolve pipeline
    // -----------------------------------------------------------------------
    reg         records_done;
    reg  [5:0]  records_seen;
    reg         stage_b_valid;
    reg  [11:0] stage_b_gen;
    reg         stage_c_valid;
    reg         stage_c_live;
    reg  [7:0]  stage_c_root;
    reg         stage_d_valid;
    reg         stage_d_live;
    reg  [7:0]  stage_d_root;
    reg  [35:0] stage_d_last;
    reg         own_a_busy;
    reg  [1:0]  own_a_way;
    reg         own_b_busy;
    reg  [1:0]  own_b_way;

    reg         have_target;
    reg  [7:0]  target;
    reg  [35:0] target_last;
    reg         pushed_any;
    reg  [7:0]  pushed_root;
    reg         target_new;

    wire [5:0]  head_key  = rec_data[25:20];
    wire        head_drop = drop_valid && head_key == drop_key;
    wire        at_end    = count_valid && records_seen == count_data;

    wire [35:0] stage_d_diff = hit_time - stage_d_last;
    wire        stage_d_near = stage_d_diff[35] || (stage_d_diff[34:16] == 19'd0 && stage_d_diff[15:0] <= join_time);
    wire        stage_d_cand = stage_d_valid && stage_d_live && stage_d_near;

    reg         emit;
    reg         emit_patch;
    reg  [19:0] emit_entry;
    reg         own_a_fire;
    reg  [1:0]  own_a_pick;
    reg         own_b_fire;
    reg  [1:0]  own_b_pick;

    reg  [1:0]  load_phase;

    wire load_start   = state == ST_RESOLVE && stage_d_cand && !have_target
                     && !(work_valid && work_root == stage_d_root);
    wire resolve_done = records_done && !stage_b_valid && !stage_c_valid && !stage_d_valid
                     && own_pending == 4'd0 && !own_a_busy && !own_b_busy && load_phase == 2'd0;

    // -----------------------------------------------------------------------
    // Entry choice, step 6
    // -----------------------------------------------------------------------
    reg  [1:0]  entry_way;
    reg         entry_write;
    reg         entry_lost;
    reg         target_moved;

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

    wire [1:0] choice_way   = same_alive != 4'd0 ? first_of(same_alive)
                            : not_alive != 4'd0  ? first_of(not_alive)
                            : first_of(foreign);
    wire       choice_evict = same_alive == 4'd0 && not_alive == 4'd0 && foreign != 4'd0;
    wire       choice_lost  = same_alive == 4'd0 && not_alive == 4'd0 && foreign == 4'd0;
    wire       common_path  = have_target && work_valid && work_root == target && merge_empty;

    // -----------------------------------------------------------------------
    // Hit added to the working root
    // -----------------------------------------------------------------------
    wire        finish_ready = (target_new || !product_busy) && !merge_waiting && !merge_done;
    wire        count_full   = work_count == 11'd2047;
    wire [30:0] next_s0    = target_new ? work_s0  : work_s0  + {11'd0, hit_energy};
    wire [39:0] next_sx    = target_new ? work_sx  : work_sx  + hit_ex[39:0];
    wire [39:0] next_sy    = target_new ? work_sy  : work_sy  + hit_ey[39:0];
    wire [47:0] next_sxx   = target_new ? work_sxx : work_sxx + hit_exx;
    wire [47:0] next_syy   = target_new ? work_syy : work_syy + hit_eyy;
    wire [47:0] next_sxy   = target_new ? work_sxy : work_sxy + hit_exy;
    wire [10:0] next_count = target_new || count_full ? work_count : work_count + 11'd1;
    wire [7:0]  next_flags = work_flags | (entry_lost ? 8'h04 : 8'h00)
                           | (target_new ? 8'h00 : hit_flags | (hit_edge ? 8'h80 : 8'h00)
                                                   | (count_full ? 8'h40 : 8'h00));
    wire [35:0] next_first = target_new ? work_first : time_min(work_first, hit_time);
    wire [35:0] next_last  = target_new ? target_last : time_max(target_last, hit_time);
    wire [179:0] next_word_0 = {5'd0, next_sxx, next_sy, next_sx, next_s0, work_row0, work_col0};

    // -----------------------------------------------------------------------
    // Close
    // -----------------------------------------------------------------------
    reg         close_split;
    reg         close_prefetch;
    reg         close_from_work;
    reg  [7:0]  close_root;
    reg  [7:0]  walk_slot;
    reg         walk_active;
    reg  [35:0] marker_last;
    reg         prefetch_valid;
    reg  [7:0]  prefetch_root;
    reg  [35:0] prefetch_last;

    wire [35:0] marker_diff   = hit_time - marker_last - {20'd0, join_time};
    wire        marker_close  = marker_diff != 36'd0 && !marker_diff[35];
    wire [35:0] prefetch_diff = hit_time - prefetch_last - {20'd0, join_time};
    wire        prefetch_hit  = prefetch_valid && prefetch_root == list_head;
    wire        prefetch_close = prefetch_diff != 36'd0 && !prefetch_diff[35];
    wire        walk_step     = walk_active && (state == ST_CLOSE_1 || state == ST_CLOSE_2 || state == ST_CLOSE_3);

    // Merged sums, the direct part in the row cycle and the shift products later
    wire        merge_direct  = state == ST_MERGE_2;
    wire [30:0] merge_add_s0  = merge_direct ? other_s0 : 31'd0;
    wire [39:0] merge_add_sx  = (merge_direct ? other_sx : 40'd0) + (merge_done ? merge_px[39:0] : 40'd0);
    wire [39:0] merge_add_sy  = (merge_direct ? other_sy : 40'd0) + (merge_done ? merge_py[39:0] : 40'd0);
    wire [47:0] merge_add_sxx = (merge_direct ? other_sxx : 48'd0) + (merge_done ? merge_xx : 48'd0);
    wire [47:0] merge_add_syy = (merge_direct ? row1_syy : 48'd0) + (merge_done ? merge_yy : 48'd0);
    wire [47:0] merge_add_sxy = (merge_direct ? row1_sxy : 48'd0) + (merge_done ? merge_xy : 48'd0);
    wire [11:0] merged_count = {1'b0, work_count} + {1'b0, row1_count};
    wire        merged_full  = merged_count > 12'd2047;

    // The unlink port also reads the successor of a closing root
    assign list_unlink_slot = state == ST_MERGE_4 ? other_root
                            : state == ST_CLOSE_0 || state == ST_CLOSE_4 ? close_root
                            : target;

    // Items are taken in the last write cycle of a hit as well
    wire take = desc_valid && (state == ST_IDLE || state == ST_WRITE);

    // -----------------------------------------------------------------------
    // Memory and list control
    // -----------------------------------------------------------------------
    always @(*) begin
        desc_take         = take;
        rec_pop           = 1'b0;
        count_pop         = 1'b0;
        store_we          = 4'd0;
        store_set         = {hit_row[4:0], hit_col[3:0]};
        store_entry       = {1'b1, hit_col[7:4], hit_row[7:5], target, work_gen};
        slot_we           = 1'b0;
        slot_wa           = 9'd0;
        slot_wd           = 36'd0;
        slot_re_a         = 1'b0;
        slot_ra_a         = 9'd0;
        slot_re_b         = 1'b0;
        slot_ra_b         = 9'd0;
        rec_we            = 1'b0;
        rec_wa            = {target, 1'b0};
        rec_wd            = next_word_0;
        rec_re            = 1'b0;
        rec_ra            = 9'd0;
        free_take         = 1'b0;
        free_release      = walk_step;
        free_release_slot = walk_slot;
        list_append       = 1'b0;
        list_append_slot  = target;
        list_unlink       = 1'b0;
        merge_push        = 1'b0;
        merge_push_root   = stage_d_root;
        merge_pop         = 1'b0;
        hit_start         = take && work_valid && !desc_item[`CAL_MARKER];
        hit_start_energy  = desc_item[`CAL_ENERGY];
        hit_x             = $signed({2'b00, desc_col}) - $signed({2'b00, work_col0});
        hit_y             = $signed({2'b00, desc_row}) - $signed({2'b00, work_row0});
        merge_start       = merge_waiting && !product_busy;
        emit              = 1'b0;
        emit_patch        = 1'b0;
        emit_entry        = rec_data[19:0];
        own_a_fire        = 1'b0;
        own_a_pick        = first_of(own_pending);
        own_b_fire        = 1'b0;
        own_b_pick        = 2'd0;

        // Member walk of a closing root
        if (walk_step) begin
            slot_we = 1'b1;
            slot_wa = {1'b0, walk_slot};
            slot_wd = slot_word(a_gen + 12'd1, walk_slot, 1'b1, walk_slot);
            if (a_next != walk_slot) begin
                slot_re_a = 1'b1;
                slot_ra_a = {1'b0, a_next};
            end
        end

        case (state)
            ST_SWEEP: begin
                store_we    = 4'hF;
                store_set   = sweep[8:0];
                store_entry = 28'd0;
                slot_we     = 1'b1;
                slot_wa     = sweep[8:0];
                slot_wd     = sweep[8] ? 36'd0 : slot_word(12'd0, sweep[7:0], 1'b1, sweep[7:0]);
            end

            ST_RESOLVE: begin
                // Records in lookup order, with the latest write merged in
                if (!records_done) begin
                    if (at_end) begin
                        if (patch_pending) begin
                            emit       = 1'b1;
                            emit_patch = 1'b1;
                            emit_entry = patch_entry;
                        end else begin
                            count_pop = 1'b1;
                        end
                    end else if (rec_valid) begin
                        if (patch_pending && patch_key <= head_key) begin
                            emit       = 1'b1;
                            emit_patch = 1'b1;
                            emit_entry = patch_entry;
                            rec_pop    = patch_key == head_key;
                        end else begin
                            rec_pop = 1'b1;
                            emit    = !head_drop;
                        end
                    end
                end

                if (emit) begin
                    slot_re_a = 1'b1;
                    slot_ra_a = {1'b0, emit_entry[19:12]};
                end else if (own_pending != 4'd0) begin
                    own_a_fire = 1'b1;
                    slot_re_a  = 1'b1;
                    slot_ra_a  = {1'b0, own_slot[8*own_a_pick +: 8]};
                end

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
                end
                if (load_phase == 2'd1) begin
                    rec_re = 1'b1;
                    rec_ra = {target, 1'b1};
                end
                if (load_phase == 2'd2) begin
                    hit_start        = 1'b1;
                    hit_start_energy = hit_energy;
                    hit_x            = $signed({2'b00, hit_col}) - $signed({2'b00, work_col0});
                    hit_y            = $signed({2'b00, hit_row}) - $signed({2'b00, work_row0});
                end
            end

            ST_NEW_0: begin
                if (free_ready && free_any) begin
                    free_take = 1'b1;
                    slot_re_a = 1'b1;
                    slot_ra_a = {1'b0, free_slot};
                end
            end

            ST_NEW_1: begin
                slot_we     = 1'b1;
                slot_wa     = {1'b0, target};
                slot_wd     = slot_word(a_gen, target, 1'b0, target);
                list_append = 1'b1;
            end

            ST_MERGE_0: begin
                merge_pop = !merge_waiting;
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
                slot_ra_a = {1'b0, target};
            end

            ST_MERGE_2: begin
                slot_re_a = 1'b1;
                slot_ra_a = {1'b0, other_root};
            end

            ST_MERGE_3: begin
                slot_we = 1'b1;
                slot_wa = {1'b0, walk_slot};
                slot_wd = slot_word(a_gen,
                                    a_next != walk_slot ? a_next :
                                    target_next == target ? walk_slot : target_next,
                                    1'b0, target);
                if (a_next != walk_slot) begin
                    slot_re_a = 1'b1;
                    slot_ra_a = {1'b0, a_next};
                end
            end

            ST_MERGE_4: begin
                slot_we          = 1'b1;
                slot_wa          = {1'b0, target};
                slot_wd          = slot_word(work_gen, other_root, 1'b0, target);
                list_unlink      = 1'b1;
            end

            ST_FINISH: begin
                if (finish_ready) begin
                    rec_we      = 1'b1;
                    rec_wa      = {target, 1'b0};
                    rec_wd      = next_word_0;
                    slot_we     = 1'b1;
                    slot_wa     = {1'b1, target};
                    slot_wd     = next_last;
                    store_we    = entry_write ? 4'd1 << entry_way : 4'd0;
                    list_unlink = !target_new && list_tail != target;
                end
            end

            ST_WRITE: begin
                rec_we      = 1'b1;
                rec_wa      = {target, 1'b1};
                rec_wd      = work_word_1;
                list_append = target_moved;
            end

            ST_CLOSE_0: begin
                if (!out_valid) begin
                    if (!(work_valid && work_root == close_root)) begin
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
            state         <= ST_SWEEP;
            close_return  <= ST_IDLE;
            sweep         <= 10'd0;
            work_valid    <= 1'b0;
            written       <= 1'b0;
            out_valid     <= 1'b0;
            marker_time   <= 36'd0;
            closed_pulse  <= 1'b0;
            split_pulse   <= 1'b0;
            merge_pulse   <= 1'b0;
            loss_pulse    <= 1'b0;
            merge_waiting <= 1'b0;
            walk_active   <= 1'b0;
            load_phase    <= 2'd0;
        end else begin
            closed_pulse <= 1'b0;
            split_pulse  <= 1'b0;
            merge_pulse  <= 1'b0;
            loss_pulse   <= 1'b0;

            if (out_valid && out_ready)
                out_valid <= 1'b0;
            if (merge_start)
                merge_waiting <= 1'b0;
            if (walk_step && a_next == walk_slot)
                walk_active <= 1'b0;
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
                    if (!resolve_done) begin
                        state <= ST_RESOLVE;
                    end else if (!have_target) begin
                        state <= ST_NEW_0;
                    end else if (!merge_empty) begin
                        state <= ST_MERGE_0;
                    end else if (choice_evict) begin
                        close_split    <= 1'b1;
                        close_prefetch <= 1'b0;
                        close_root     <= own_root[8*choice_way +: 8];
                        close_return   <= ST_FINISH;
                        state          <= ST_CLOSE_0;
                    end else begin
                        loss_pulse <= choice_lost;
                        state      <= ST_FINISH;
                    end
                end

                ST_NEW_0: begin
                    if (free_ready && free_any) begin
                        state <= ST_NEW_1;
                    end else if (free_ready) begin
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

                ST_MERGE_0: begin
                    if (!merge_waiting)
                        state <= ST_MERGE_1;
                end

                ST_MERGE_1: begin
                    if (a_free || a_root != other_root || other_root == target) begin
                        state <= merge_empty ? ST_ENTRY : ST_MERGE_0;
                    end else begin
                        merge_waiting <= 1'b1;
                        state         <= ST_MERGE_2;
                    end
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
                    if (choice_evict) begin
                        close_split    <= 1'b1;
                        close_prefetch <= 1'b0;
                        close_root     <= own_root[8*choice_way +: 8];
                        close_return   <= ST_FINISH;
                        state          <= ST_CLOSE_0;
                    end else begin
                        loss_pulse <= choice_lost;
                        state      <= ST_FINISH;
                    end
                end

                ST_FINISH: begin
                    if (finish_ready) begin
                        if (entry_write)
                            written <= 1'b1;
                        state <= ST_WRITE;
                    end
                end

                ST_WRITE: begin
                    if (!take)
                        state <= ST_IDLE;
                end

                ST_CLOSE_0: begin
                    if (!out_valid) begin
                        walk_active <= 1'b1;
                        if (work_valid && work_root == close_root) begin
                            work_valid <= 1'b0;
                            out_valid  <= 1'b1;
                        end
                        state <= ST_CLOSE_1;
                    end
                end

                ST_CLOSE_1: state <= ST_CLOSE_2;

                ST_CLOSE_2: begin
                    if (!close_from_work)
                        out_valid <= 1'b1;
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
                        marker_time <= hit_time;
                        state       <= ST_IDLE;
                    end else if (prefetch_hit) begin
                        if (prefetch_close) begin
                            close_split    <= 1'b0;
                            close_prefetch <= 1'b1;
                            close_root     <= list_head;
                            close_return   <= ST_MARKER_0;
                            state          <= ST_CLOSE_0;
                        end else begin
                            marker_time <= hit_time;
                            state       <= ST_IDLE;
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
                        marker_time <= hit_time;
                        state       <= ST_IDLE;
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

            // Own set with the latest write applied
            own_valid   <= desc_own_valid;
            own_same    <= desc_own_same;
            own_slot    <= desc_own_slot;
            own_gen     <= desc_own_gen;
            own_pending <= desc_own_valid;
            if (own_hit) begin
                own_valid[written_way]        <= 1'b1;
                own_same[written_way]         <= near_col == 9'd0 && near_row == 9'd0;
                own_slot[8*written_way +: 8]  <= written_slot;
                own_gen[12*written_way +: 12] <= written_gen;
                own_pending[written_way]      <= 1'b1;
            end
            own_live <= 4'd0;

            patch_pending <= near;
            patch_key     <= {position_of(near_col[1:0], near_row[1:0]), written_way};
            patch_entry   <= {written_slot, written_gen};
            drop_valid    <= set_near;
            drop_key      <= {position_of(set_col[1:0], set_row[1:0]), written_way};

            records_done   <= 1'b0;
            records_seen   <= 6'd0;
            stage_b_valid  <= 1'b0;
            stage_c_valid  <= 1'b0;
            stage_d_valid  <= 1'b0;
            own_a_busy     <= 1'b0;
            own_b_busy     <= 1'b0;
            have_target    <= 1'b0;
            pushed_any     <= 1'b0;
            target_new     <= 1'b0;
            target_moved   <= 1'b0;
            entry_write    <= 1'b0;
            entry_lost     <= 1'b0;
            prefetch_valid <= 1'b0;
        end

        // Step 6 choice
        if ((state == ST_RESOLVE && resolve_done && common_path) || state == ST_ENTRY) begin
            entry_way   <= choice_way;
            entry_write <= !choice_lost;
            entry_lost  <= choice_lost;
        end

        // Early record load of a new target
        if (load_phase == 2'd1) begin
            work_root <= target;
            work_col0 <= row0_col0;
            work_row0 <= row0_row0;
            work_s0   <= row0_s0;
            work_sx   <= row0_sx;
            work_sy   <= row0_sy;
            work_sxx  <= row0_sxx;
        end
        if (load_phase == 2'd2) begin
            work_flags <= row1_flags;
            work_count <= row1_count;
            work_first <= row1_first;
            work_syy   <= row1_syy;
            work_sxy   <= row1_sxy;
            work_gen   <= row1_gen;
        end

        // Merged sums, direct part and shift products
        if (merge_direct || merge_done) begin
            work_s0  <= work_s0  + merge_add_s0;
            work_sx  <= work_sx  + merge_add_sx;
            work_sy  <= work_sy  + merge_add_sy;
            work_sxx <= work_sxx + merge_add_sxx;
            work_syy <= work_syy + merge_add_syy;
            work_sxy <= work_sxy + merge_add_sxy;
        end
        if (merge_direct) begin
            work_count  <= merged_full ? 11'd2047 : merged_count[10:0];
            work_flags  <= work_flags | row1_flags | (merged_full ? 8'h40 : 8'h00);
            work_first  <= time_min(work_first, row1_first);
            target_last <= time_max(target_last, other_last);
        end

        // Member walk of a closing root
        if (walk_step && a_next != walk_slot)
            walk_slot <= a_next;

        case (state)
            ST_RESOLVE: begin
                if (count_pop)
                    records_done <= 1'b1;
                if (rec_pop)
                    records_seen <= records_seen + 6'd1;
                if (emit_patch)
                    patch_pending <= 1'b0;

                // Stage B, slot word
                stage_b_valid <= emit;
                stage_b_gen   <= emit_entry[11:0];
                stage_c_valid <= stage_b_valid;
                stage_c_live  <= !a_free && a_gen == stage_b_gen;
                stage_c_root  <= a_root;

                // Stage C, last time of the root
                stage_d_valid <= stage_c_valid;
                stage_d_live  <= stage_c_live;
                stage_d_root  <= stage_c_root;
                stage_d_last  <= slot_b;

                // Stage D, candidate
                if (stage_d_cand) begin
                    if (!have_target) begin
                        have_target <= 1'b1;
                        target      <= stage_d_root;
                        target_last <= stage_d_last;
                    end else if (merge_push) begin
                        pushed_any  <= 1'b1;
                        pushed_root <= stage_d_root;
                    end
                end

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
                    own_live[own_a_way]        <= !a_free && a_gen == own_gen[12*own_a_way +: 12];
                    own_root[8*own_a_way +: 8] <= a_root;
                end
                if (own_b_busy) begin
                    own_live[own_b_way]        <= !b_free && b_gen == own_gen[12*own_b_way +: 12];
                    own_root[8*own_b_way +: 8] <= b_root;
                end
            end

            ST_NEW_0: begin
                if (free_ready && free_any)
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
                work_count  <= 11'd1;
                work_flags  <= hit_flags | (hit_edge ? 8'h80 : 8'h00);
                work_s0     <= {11'd0, hit_energy};
                work_sx     <= 40'd0;
                work_sy     <= 40'd0;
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
                other_last <= slot_b;
                other_col0 <= row0_col0;
                other_row0 <= row0_row0;
                other_s0   <= row0_s0;
                other_sx   <= row0_sx;
                other_sy   <= row0_sy;
                other_sxx  <= row0_sxx;
            end

            ST_MERGE_2: begin
                target_next <= a_next;
                walk_slot   <= other_root;
            end

            ST_MERGE_3: begin
                if (a_next != walk_slot)
                    walk_slot <= a_next;
            end

            ST_MERGE_4: begin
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
                        written_col  <= hit_col;
                        written_row  <= hit_row;
                        written_way  <= entry_way;
                        written_slot <= target;
                        written_gen  <= work_gen;
                    end
                end
            end

            ST_CLOSE_0: begin
                if (!out_valid) begin
                    close_from_work <= work_valid && work_root == close_root;
                    walk_slot       <= close_root;
                    prefetch_valid  <= close_prefetch && close_root != list_tail;
                    prefetch_root   <= list_next;
                    if (work_valid && work_root == close_root)
                        out_data <= {work_flags | (close_split ? 8'h04 : 8'h00), work_count,
                                     work_col0, work_row0, work_first, work_s0, work_sx,
                                     work_sy, work_sxx, work_syy, work_sxy};
                end
            end

            ST_CLOSE_1: begin
                prefetch_last <= slot_b;
                if (!close_from_work) begin
                    out_data[`CLU_COL0] <= row0_col0;
                    out_data[`CLU_ROW0] <= row0_row0;
                    out_data[`CLU_S0]   <= row0_s0;
                    out_data[`CLU_SX]   <= row0_sx;
                    out_data[`CLU_SY]   <= row0_sy;
                    out_data[`CLU_SXX]  <= row0_sxx;
                end
            end

            ST_CLOSE_2: begin
                if (!close_from_work) begin
                    out_data[`CLU_FLAGS] <= row1_flags | (close_split ? 8'h04 : 8'h00);
                    out_data[`CLU_COUNT] <= row1_count;
                    out_data[`CLU_FIRST] <= row1_first;
                    out_data[`CLU_SYY]   <= row1_syy;
                    out_data[`CLU_SXY]   <= row1_sxy;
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
