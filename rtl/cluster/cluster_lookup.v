// ===========================================================================
// cluster_lookup.v
// Skewed pixel store and nine-position lookup
// ===========================================================================

module cluster_lookup (
    input  wire         clk,
    input  wire         rst,
    output reg          sweep_done,

    // Hit to look up
    input  wire         hit_start,
    input  wire [7:0]   hit_col,
    input  wire [7:0]   hit_row,
    output wire         hit_ready,

    // Own set: the four ways at the hit's own pixel
    output wire         own_valid,
    input  wire         own_take,
    output wire [3:0]   own_entry,
    output wire [3:0]   own_same,
    output wire [31:0]  own_slot,
    output wire [47:0]  own_gen,
    output wire [35:0]  own_index,
    output wire [7:0]   own_col,
    output wire [7:0]   own_row,

    // Matching entries of positions 1 to 8: {end, pos, way, slot, gen}
    output wire         match_valid,
    output wire [26:0]  match_data,
    input  wire         match_pop,

    // Entry writes
    input  wire         store_we,
    input  wire [1:0]   store_way,
    input  wire [8:0]   store_index,
    input  wire [28:0]  store_entry
);

    // -----------------------------------------------------------------------
    // Lookup order and skew
    // -----------------------------------------------------------------------
    function [1:0] delta_col;
        input [3:0] pos;
        case (pos)
            4'd1, 4'd4, 4'd6: delta_col = 2'b11;
            4'd3, 4'd5, 4'd8: delta_col = 2'b01;
            default:          delta_col = 2'b00;
        endcase
    endfunction

    function [1:0] delta_row;
        input [3:0] pos;
        case (pos)
            4'd1, 4'd2, 4'd3: delta_row = 2'b11;
            4'd6, 4'd7, 4'd8: delta_row = 2'b01;
            default:          delta_row = 2'b00;
        endcase
    endfunction

    function [8:0] multiplier;
        input integer way;
        case (way)
            0:       multiplier = 9'd45;
            1:       multiplier = 9'd83;
            2:       multiplier = 9'd197;
            default: multiplier = 9'd237;
        endcase
    endfunction


    // -----------------------------------------------------------------------
    // Reset sweep
    // -----------------------------------------------------------------------
    reg [8:0] sweep;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sweep      <= 9'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep <= sweep + 9'd1;
            if (sweep == 9'd511)
                sweep_done <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Issue stage, one position per cycle
    // -----------------------------------------------------------------------
    reg        running;
    reg [3:0]  pos;
    reg [7:0]  col;
    reg [7:0]  row;
    reg [35:0] index;

    wire       issue_ok;
    wire [1:0] dc       = delta_col(pos);
    wire [1:0] dr       = delta_row(pos);
    wire       col_off  = (dc == 2'b11 && col == 8'd0) || (dc == 2'b01 && col == 8'd255);
    wire [8:0] pix_row  = {1'b0, row} + {{7{dr[1]}}, dr};
    wire       on_chip  = !col_off && !pix_row[8];
    reg        last_pos;
    reg  [1:0] next_dc;
    reg  [1:0] next_dr;

    // Position 0 waits for room in the own set queue
    wire own_full;
    wire [1:0] unused_own_level;
    wire issue = running && issue_ok && !(pos == 4'd0 && own_full);

    assign hit_ready = sweep_done && (!running || (issue && last_pos));

    // Position, pixel and indexes follow the input while no hit runs, so
    // only the running flag waits for the start of a hit
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            running <= 1'b0;
            pos     <= 4'd0;
        end else begin
            if (hit_start)
                running <= 1'b1;
            else if (issue && last_pos)
                running <= 1'b0;
            if (!running || (issue && last_pos))
                pos <= 4'd0;
            else if (issue)
                pos <= pos + 4'd1;
        end
    end

    // Last position and step to the next pixel, kept with the position so
    // that they come from registers on the path into the multipliers
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            last_pos <= 1'b0;
            next_dc  <= 2'b11;
            next_dr  <= 2'b11;
        end else if (!running || (issue && last_pos)) begin
            last_pos <= 1'b0;
            next_dc  <= delta_col(4'd1);
            next_dr  <= delta_row(4'd1);
        end else if (issue) begin
            last_pos <= pos == 4'd7;
            next_dc  <= delta_col(pos + 4'd2);
            next_dr  <= delta_row(pos + 4'd2);
        end
    end

    // The next position's pixel, or the new hit's, gives the next indexes.
    // The choice is made from registers, since a hit may start in the cycle
    // of the last position.
    // Way w keeps pixel (col, row) at (col + M row) mod 512, which is bits
    // 17:9 of (512 col + row) (512 M + 1); a multiplier tile forms it.
    wire        next_hit  = !running || last_pos;
    wire [7:0]  pixel_col = next_hit ? hit_col : col + {{6{next_dc[1]}}, next_dc};
    wire [7:0]  pixel_row = next_hit ? hit_row : row + {{6{next_dr[1]}}, next_dr};
    wire [35:0] next_index;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : indexes
            wire [34:0] packed_product = {pixel_col, 1'b0, pixel_row} * {multiplier(w), 9'd1};
            wire [25:0] unused_product = {packed_product[34:18], packed_product[8:0]};

            assign next_index[9*w +: 9] = packed_product[17:9];
        end
    endgenerate

    always @(posedge clk) begin
        if (next_hit && (!running || issue)) begin
            col <= hit_col;
            row <= hit_row;
        end
        if (!running || issue)
            index <= next_index;
    end

    // -----------------------------------------------------------------------
    // Way RAMs, entry {valid, row, slot, gen}
    // -----------------------------------------------------------------------
    // A read may meet the entry write of the hit in control. The control
    // repairs that word from its own copy of the write. The reset sweep
    // clears the valid bit only, since no field of an entry is used unless
    // it is valid.
    wire [115:0] way_data;

    generate
        for (w = 0; w < 4; w = w + 1) begin : ways
            cluster_ram #(.WIDTH(29), .DEPTH_LOG2(9), .GARBLE(1)) ram (
                .clk     (clk),
                .wr_en   (!sweep_done || (store_we && store_way == w)),
                .wr_byte (1'b1),
                .wr_addr (sweep_done ? store_index : sweep),
                .wr_data ({sweep_done && store_entry[28], store_entry[27:0]}),
                .rd_en   (issue && on_chip),
                .rd_addr (index[9*w +: 9]),
                .rd_data (way_data[29*w +: 29])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Tag stage
    // -----------------------------------------------------------------------
    reg        d1_valid;
    reg        d1_read;
    reg [3:0]  d1_pos;
    reg [7:0]  d1_tag;
    reg [35:0] d1_index;

    reg [3:0]  d2_pos;
    reg [3:0]  d2_mask;
    reg        d2_end;
    reg [79:0] d2_word;

    wire       fifo_full;
    wire [4:0] unused_match_level;
    wire [3:0] d2_first   = d2_mask & (~d2_mask + 4'd1);
    wire [3:0] d2_left    = d2_mask & ~d2_first;
    wire [1:0] d2_way     = d2_first[1] ? 2'd1 : d2_first[2] ? 2'd2 : d2_first[3] ? 2'd3 : 2'd0;
    wire       d2_pending = d2_mask != 4'd0 || d2_end;
    wire       d2_push    = d2_pending && !fifo_full;
    wire       d2_free    = !d2_pending || (d2_push && (d2_mask == 4'd0 || (d2_left == 4'd0 && !d2_end)));
    wire       d1_move    = d1_valid && d2_free;

    assign issue_ok = !d1_valid || d1_move;

    always @(posedge clk or posedge rst) begin
        if (rst)
            d1_valid <= 1'b0;
        else if (issue)
            d1_valid <= 1'b1;
        else if (d1_move)
            d1_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (issue) begin
            d1_read <= on_chip;
            d1_pos  <= pos;
            d1_tag  <= pix_row[7:0];
            if (pos == 4'd0)
                d1_index <= index;
        end
    end

    wire [3:0] d1_entry;
    wire [3:0] d1_match;
    wire [79:0] d1_word;

    // The row test is a tree of 2-bit compares, each kept as its own net, so
    // that synthesis does not fold it into a chain of look-up tables behind
    // the block RAM output, which arrives late in the cycle.
    wire [3:0] d1_found;
    genvar b;

    generate
        for (w = 0; w < 4; w = w + 1) begin : tags
            (* keep *) wire [3:0] row_same;
            (* keep *) wire       row_all = &row_same;

            for (b = 0; b < 4; b = b + 1) begin : pairs
                assign row_same[b] = way_data[29*w + 20 + 2*b +: 2] == d1_tag[2*b +: 2];
            end

            assign d1_found[w]           = way_data[29*w + 28] && row_all;
            assign d1_entry[w]           = d1_read && way_data[29*w + 28];
            assign d1_match[w]           = d1_read && d1_found[w];
            assign d1_word[20*w +: 20]   = way_data[29*w +: 20];
        end
    endgenerate

    // Match mask: the matches of a position that reads, else what is left.
    // Both choices are settled from registers, so a match passes one
    // look-up table after its row test.
    (* keep *) wire       d2_load = d1_move && d1_pos != 4'd0 && d1_read;
    (* keep *) wire [3:0] d2_rest = d1_move ? 4'd0 : d2_push && d2_mask != 4'd0 ? d2_left : d2_mask;

    // Position 0 fills the own set, the others queue their matches
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            d2_mask <= 4'd0;
            d2_end  <= 1'b0;
        end else begin
            d2_mask <= d2_load ? d1_found : d2_rest;
            if (d1_move)
                d2_end <= d1_pos == 4'd8;
            else if (d2_push && d2_mask == 4'd0)
                d2_end <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (d1_move) begin
            d2_pos  <= d1_pos;
            d2_word <= d1_word;
        end
    end

    // Own sets of up to two hits in flip-flops: a set enters the spare and
    // moves on to the head, which the control reads when it starts a hit.
    // The head takes no other source, so neither register needs a select.
    wire [139:0] own_write = {col, row, d1_index, d1_word, d1_match, d1_entry};
    wire         own_put   = d1_move && d1_pos == 4'd0;
    reg          own_held;
    reg          spare_held;
    reg  [139:0] own_register;
    reg  [139:0] spare_register;
    wire         own_empty = !own_held;
    wire         own_move  = spare_held && (!own_held || own_take);
    wire [79:0]  own_word;

    assign own_full = spare_held && !own_move;
    assign unused_own_level = 2'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            own_held   <= 1'b0;
            spare_held <= 1'b0;
        end else begin
            if (own_move)
                own_held <= 1'b1;
            else if (own_take)
                own_held <= 1'b0;
            if (own_put)
                spare_held <= 1'b1;
            else if (own_move)
                spare_held <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (own_move)
            own_register <= spare_register;
        if (own_put)
            spare_register <= own_write;
    end

    assign {own_col, own_row, own_index, own_word, own_same, own_entry} = own_register;

    assign own_valid = !own_empty;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : own_fields
            assign own_slot[8*k +: 8]  = own_word[20*k + 12 +: 8];
            assign own_gen[12*k +: 12] = own_word[20*k +: 12];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Match queue
    // -----------------------------------------------------------------------
    wire [19:0] d2_pick = d2_word[20*d2_way +: 20];
    wire        fifo_empty;

    mfx_fifo #(.WIDTH(27), .DEPTH_LOG2(4)) match_queue (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (d2_push),
        .wr_data (d2_mask != 4'd0 ? {1'b0, d2_pos, d2_way, d2_pick} : {1'b1, 26'd0}),
        .full    (fifo_full),
        .rd_en   (match_pop),
        .rd_data (match_data),
        .empty   (fifo_empty),
        .level   (unused_match_level)
    );

    assign match_valid = !fifo_empty;

endmodule
