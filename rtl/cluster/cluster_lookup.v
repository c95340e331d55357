// ===========================================================================
// cluster_lookup.v
// Pixel store and nine-position neighbour lookup
// ===========================================================================

`include "mfx_defs.vh"

module cluster_lookup (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 enable,

    // Calibrated items
    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [`CAL_W-1:0]    in_data,

    // Item descriptor with the hit's own set
    output wire                 desc_valid,
    input  wire                 desc_take,
    output reg  [`CAL_W-1:0]    desc_item,
    output reg  [3:0]           desc_own_valid,
    output reg  [3:0]           desc_own_same,
    output reg  [31:0]          desc_own_slot,
    output reg  [47:0]          desc_own_gen,
    output reg  [35:0]          desc_own_index,

    // Matching entries in lookup order, and their number per hit
    output wire                 rec_valid,
    input  wire                 rec_pop,
    output wire [34:0]          rec_data,
    output wire                 count_valid,
    input  wire                 count_pop,
    output wire [5:0]           count_data,

    // Entry writes
    input  wire [3:0]           store_we,
    input  wire [8:0]           store_index,
    input  wire [28:0]          store_entry
);

    // -----------------------------------------------------------------------
    // Lookup order
    // -----------------------------------------------------------------------
    function [1:0] offset_col;
        input [3:0] pos;
        case (pos)
            4'd1, 4'd4, 4'd6: offset_col = 2'b11;
            4'd3, 4'd5, 4'd8: offset_col = 2'b01;
            default:          offset_col = 2'b00;
        endcase
    endfunction

    // Skewed ways: way w keeps pixel (col, row) at (col + M row) mod 512,
    // M = 45, 83, 197 and 237, written as shifts and adds
    function [8:0] skew;
        input [1:0] way;
        input [8:0] value;
        case (way)
            2'd0:    skew = (value << 5) + (value << 3) + (value << 2) + value;
            2'd1:    skew = (value << 6) + (value << 4) + (value << 1) + value;
            2'd2:    skew = (value << 7) + (value << 6) + (value << 2) + value;
            default: skew = (value << 7) + (value << 6) + (value << 5) + (value << 3)
                          + (value << 2) + value;
        endcase
    endfunction

    function [1:0] offset_row;
        input [3:0] pos;
        case (pos)
            4'd1, 4'd2, 4'd3: offset_row = 2'b11;
            4'd6, 4'd7, 4'd8: offset_row = 2'b01;
            default:          offset_row = 2'b00;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Item acceptance
    // -----------------------------------------------------------------------
    reg        running;
    reg [3:0]  pos;
    reg [7:0]  hit_col;
    reg [7:0]  hit_row;
    reg [35:0] hit_index;

    // Two descriptors, so that the lookup runs up to two items ahead
    reg [1:0]        held;
    reg [1:0]        own_ready;
    reg              write_slot;
    reg              read_slot;
    reg [`CAL_W-1:0] item_q  [0:1];
    reg [3:0]        valid_q [0:1];
    reg [3:0]        same_q  [0:1];
    reg [31:0]       slot_q  [0:1];
    reg [47:0]       gen_q   [0:1];
    reg [35:0]       index_q [0:1];

    wire issue_ok;

    assign desc_valid = held[read_slot] && own_ready[read_slot];


    // -----------------------------------------------------------------------
    // Issue stage
    // -----------------------------------------------------------------------
    wire [1:0] dc = offset_col(pos);
    wire [1:0] dr = offset_row(pos);
    wire [8:0] pix_col = {1'b0, hit_col} + {{7{dc[1]}}, dc};
    wire [8:0] pix_row = {1'b0, hit_row} + {{7{dr[1]}}, dr};
    wire       on_chip  = !pix_col[8] && !pix_row[8];
    wire       is_last  = pos == 4'd8;

    wire issue      = running && issue_ok;
    wire issue_read = issue && on_chip;

    // A new item is taken while the last position of the previous one issues
    assign in_ready = enable && !held[write_slot] && (!running || (issue && is_last));

    wire accept = in_valid && in_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            running <= 1'b0;
            pos     <= 4'd0;
        end else if (accept) begin
            running <= !in_data[`CAL_MARKER];
            pos     <= 4'd0;
        end else if (issue) begin
            pos <= pos + 4'd1;
            if (is_last)
                running <= 1'b0;
        end
    end

    // Index of the hit's own pixel in each way
    wire [35:0] in_index;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : bases
            assign in_index[9*way +: 9] = {1'b0, in_data[`CAL_COL]} + skew(way, {1'b0, in_data[`CAL_ROW]});
        end
    endgenerate

    always @(posedge clk) begin
        if (accept) begin
            hit_col   <= in_data[`CAL_COL];
            hit_row   <= in_data[`CAL_ROW];
            hit_index <= in_index;
        end
    end

    // -----------------------------------------------------------------------
    // Way RAMs
    // -----------------------------------------------------------------------
    // Entry: {valid, row, slot, gen}. The index and the row give the column.
    wire [35:0]  read_index;
    wire [115:0] way_data;

    generate
        for (way = 0; way < 4; way = way + 1) begin : ways
            assign read_index[9*way +: 9] = hit_index[9*way +: 9]
                                          + {{7{dc[1]}}, dc} + skew(way, {{7{dr[1]}}, dr});

            mfx_sdp_ram #(.WIDTH(29), .DEPTH_LOG2(9)) ram (
                .wr_clk  (clk),
                .wr_en   (store_we[way]),
                .wr_addr (store_index),
                .wr_data (store_entry),
                .rd_clk  (clk),
                .rd_en   (issue_read),
                .rd_addr (read_index[9*way +: 9]),
                .rd_data (way_data[29*way +: 29])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Data stage
    // -----------------------------------------------------------------------
    reg       d_valid;
    reg       d_read;
    reg       d_last;
    reg [3:0] d_pos;
    reg [7:0]  d_tag;
    reg [35:0] d_index;

    reg       m_valid;
    reg [5:0] hit_records;
    reg [3:0] m_mask;
    reg [3:0] m_pos;
    reg [79:0] m_payload;
    reg [35:0] m_index;

    wire fifo_full;
    wire rec_empty;
    wire count_full;
    wire count_empty;
    wire m_single = (m_mask & (m_mask - 4'd1)) == 4'd0;
    wire m_free   = !m_valid || (m_single && (m_mask == 4'd0 || !fifo_full));
    wire d_move   = d_valid && m_free && (!d_last || !count_full);

    assign issue_ok = !d_valid || d_move;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            d_valid <= 1'b0;
        end else if (issue) begin
            d_valid <= 1'b1;
        end else if (d_move) begin
            d_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            d_read  <= issue_read;
            d_last  <= is_last;
            d_pos   <= pos;
            d_tag   <= pix_row[7:0];
            d_index <= read_index;
        end
    end

    // Tag match of the four ways
    wire [3:0] d_match;
    wire [3:0] d_entry_valid;
    wire [3:0] d_entry_same;

    generate
        for (way = 0; way < 4; way = way + 1) begin : match
            assign d_entry_valid[way] = way_data[29*way + 28];
            assign d_entry_same[way]  = way_data[29*way + 20 +: 8] == d_tag;
            assign d_match[way]       = d_read && d_entry_valid[way] && d_entry_same[way];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Match stage and record push
    // -----------------------------------------------------------------------
    wire [3:0] m_first = m_mask & (~m_mask + 4'd1);
    wire [1:0] m_way   = m_first[1] ? 2'd1 : m_first[2] ? 2'd2 : m_first[3] ? 2'd3 : 2'd0;
    wire       push    = m_valid && !fifo_full && m_mask != 4'd0;
    wire       done    = d_move && d_last;
    wire [2:0] d_found = {2'd0, d_match[0]} + {2'd0, d_match[1]} + {2'd0, d_match[2]} + {2'd0, d_match[3]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            m_valid <= 1'b0;
        end else if (d_move) begin
            m_valid <= 1'b1;
        end else if (m_free) begin
            m_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (d_move) begin
            m_mask    <= d_match;
            m_pos     <= d_pos;
            m_payload <= {way_data[106:87], way_data[77:58], way_data[48:29], way_data[19:0]};
            m_index   <= d_index;
        end else if (push) begin
            m_mask <= m_mask & ~m_first;
        end
    end

    // Records of each hit, counted as the sets are read
    always @(posedge clk or posedge rst) begin
        if (rst)
            hit_records <= 6'd0;
        else if (done)
            hit_records <= 6'd0;
        else if (d_move)
            hit_records <= hit_records + {3'd0, d_found};
    end

    mfx_fifo #(.WIDTH(6), .DEPTH_LOG2(2)) counts (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (done),
        .wr_data (hit_records + {3'd0, d_found}),
        .full    (count_full),
        .rd_en   (count_pop),
        .rd_data (count_data),
        .empty   (count_empty),
        .level   ()
    );


    wire [19:0] m_entry = m_payload[20*m_way +: 20];

    mfx_fifo #(.WIDTH(35), .DEPTH_LOG2(4)) records (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (push),
        .wr_data ({m_pos, m_way, m_index[9*m_way +: 9], m_entry[19:12], m_entry[11:0]}),
        .full    (fifo_full),
        .rd_en   (rec_pop),
        .rd_data (rec_data),
        .empty   (rec_empty),
        .level   ()
    );

    assign rec_valid   = !rec_empty;
    assign count_valid = !count_empty;

    // -----------------------------------------------------------------------
    // Descriptor
    // -----------------------------------------------------------------------
    // The set of position 0 always belongs to the item accepted last.
    reg fill_slot;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held       <= 2'b00;
            own_ready  <= 2'b00;
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
            fill_slot  <= 1'b0;
        end else begin
            if (desc_take) begin
                held[read_slot]      <= 1'b0;
                own_ready[read_slot] <= 1'b0;
                read_slot            <= !read_slot;
            end
            if (accept) begin
                held[write_slot]      <= 1'b1;
                own_ready[write_slot] <= in_data[`CAL_MARKER];
                fill_slot             <= write_slot;
                write_slot            <= !write_slot;
            end
            if (d_move && d_pos == 4'd0)
                own_ready[fill_slot] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (accept)
            item_q[write_slot] <= in_data;
        if (d_move && d_pos == 4'd0) begin
            valid_q[fill_slot] <= d_entry_valid;
            same_q[fill_slot]  <= d_entry_same;
            slot_q[fill_slot]  <= {way_data[106:99], way_data[77:70], way_data[48:41], way_data[19:12]};
            gen_q[fill_slot]   <= {way_data[98:87],  way_data[69:58], way_data[40:29], way_data[11:0]};
            index_q[fill_slot] <= d_index;
        end
    end

    always @(*) begin
        desc_item      = item_q[read_slot];
        desc_own_valid = valid_q[read_slot];
        desc_own_same  = same_q[read_slot];
        desc_own_slot  = slot_q[read_slot];
        desc_own_gen   = gen_q[read_slot];
        desc_own_index = index_q[read_slot];
    end

endmodule
