// ===========================================================================
// trigger_search.v
// Pipelined search of the trigger table
// ===========================================================================

module trigger_search #(
    parameter TAG_W = 22
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             wr_en,
    input  wire [7:0]       wr_slot,
    input  wire [35:0]      wr_start,

    input  wire [35:0]      key_offset,

    input  wire             in_valid,
    input  wire [35:0]      in_key,
    input  wire [8:0]       in_tail,
    input  wire [8:0]       in_end,
    input  wire [TAG_W-1:0] in_tag,

    output wire             out_valid,
    output wire [8:0]       out_lo,
    output wire [8:0]       out_tail,
    output wire [8:0]       out_end,
    output reg  [35:0]      out_first,
    output wire [TAG_W-1:0] out_tag,
    output reg  [35:0]      out_start
);

    // -----------------------------------------------------------------------
    // Table layout
    // -----------------------------------------------------------------------
    // The table is searched as a 512-entry virtual array whose entries below
    // the tail read as minus infinity and those from the head on as plus
    // infinity. Step b of the binary search only ever reads slots with
    // exactly b trailing ones, so each step owns the slots of its class and
    // the whole table is stored once.
    localparam LAST = 19;

    function [3:0] trailing_ones;
        input [7:0] slot;
        integer bit_index;
        reg     run;
        begin
            trailing_ones = 4'd0;
            run           = 1'b1;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                run = run & slot[bit_index];
                if (run)
                    trailing_ones = trailing_ones + 4'd1;
            end
        end
    endfunction

    wire [3:0] wr_class = trailing_ones(wr_slot);

    // -----------------------------------------------------------------------
    // Stage registers
    // -----------------------------------------------------------------------
    reg             st_valid [0:LAST];
    reg [35:0]      st_key   [0:LAST];
    reg [8:0]       st_pos   [0:LAST];
    reg [8:0]       st_tail  [0:LAST];
    reg [8:0]       st_end   [0:LAST];
    reg [TAG_W-1:0] st_tag   [0:LAST];

    // -----------------------------------------------------------------------
    // Steps 8 to 4, small classes held in registers
    // -----------------------------------------------------------------------
    reg [35:0] class8;
    reg [35:0] class7;
    reg [35:0] class6 [0:1];
    reg [35:0] class5 [0:3];
    reg [35:0] class4 [0:7];

    always @(posedge clk) begin
        if (wr_en && wr_class == 4'd8)
            class8 <= wr_start;
        if (wr_en && wr_class == 4'd7)
            class7 <= wr_start;
        if (wr_en && wr_class == 4'd6)
            class6[wr_slot[7]] <= wr_start;
        if (wr_en && wr_class == 4'd5)
            class5[wr_slot[7:6]] <= wr_start;
        if (wr_en && wr_class == 4'd4)
            class4[wr_slot[7:5]] <= wr_start;
    end

    wire [35:0] probe_start [0:8];

    assign probe_start[8] = class8;
    assign probe_start[7] = class7;
    assign probe_start[6] = class6[st_pos[2][7]];
    assign probe_start[5] = class5[st_pos[3][7:6]];
    assign probe_start[4] = class4[st_pos[4][7:5]];

    // -----------------------------------------------------------------------
    // Steps 3 to 0, larger classes in RAM
    // -----------------------------------------------------------------------
    // Block RAM data leaves its output latch late, so every RAM read gets a
    // register in the fabric before the compare.

    genvar step;
    generate
        for (step = 0; step < 4; step = step + 1) begin : ram_class
            localparam READ = 14 - 3*step;
            wire [35:0] read;
            reg  [35:0] held;
            mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(7-step)) u_class (
                .wr_clk  (clk),
                .wr_en   (wr_en && wr_class == step),
                .wr_addr (wr_slot[7:step+1]),
                .wr_data (wr_start),
                .rd_clk  (clk),
                .rd_en   (1'b1),
                .rd_addr (st_pos[READ][7:step+1]),
                .rd_data (read)
            );

            always @(posedge clk)
                held <= read;

            assign probe_start[step] = held;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Probe decisions
    // -----------------------------------------------------------------------
    // A probe is true when the slot's window start lies after the key, so the
    // search ends on the first trigger whose window has not ended before the
    // cluster's first arrival.
    wire [8:0] next_pos [0:8];

    generate
        for (step = 0; step < 9; step = step + 1) begin : probe
            localparam STAGE = (step >= 4) ? (8 - step) : (16 - 3*step);
            wire [8:0]  point   = st_pos[STAGE] + ((9'd1 << step) - 9'd1);
            wire        above   = point >= st_end[STAGE];
            wire        below   = point < {1'b0, st_tail[STAGE][7:0]};
            wire        greater = $signed(probe_start[step] - st_key[STAGE]) >= 36'sd0;
            wire        taken   = above || (!below && greater);
            assign next_pos[step] = taken ? st_pos[STAGE] : st_pos[STAGE] + (9'd1 << step);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage advance
    // -----------------------------------------------------------------------
    integer valid_stage;
    integer stage;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (valid_stage = 0; valid_stage <= LAST; valid_stage = valid_stage + 1)
                st_valid[valid_stage] <= 1'b0;
        end else begin
            st_valid[0] <= in_valid;
            for (valid_stage = 1; valid_stage <= LAST; valid_stage = valid_stage + 1)
                st_valid[valid_stage] <= st_valid[valid_stage-1];
        end
    end

    always @(posedge clk) begin
        st_key[0]  <= in_key;
        st_pos[0]  <= 9'd0;
        st_tail[0] <= in_tail;
        st_end[0]  <= in_end;
        st_tag[0]  <= in_tag;
        for (stage = 1; stage <= LAST; stage = stage + 1) begin
            st_key[stage]  <= st_key[stage-1];
            st_pos[stage]  <= st_pos[stage-1];
            st_tail[stage] <= st_tail[stage-1];
            st_end[stage]  <= st_end[stage-1];
            st_tag[stage]  <= st_tag[stage-1];
        end
        st_pos[1]  <= next_pos[8];
        st_pos[2]  <= next_pos[7];
        st_pos[3]  <= next_pos[6];
        st_pos[4]  <= next_pos[5];
        st_pos[5]  <= next_pos[4];
        st_pos[8]  <= next_pos[3];
        st_pos[11] <= next_pos[2];
        st_pos[14] <= next_pos[1];
        st_pos[17] <= next_pos[0];
    end

    // -----------------------------------------------------------------------
    // Window start and first arrival of the result
    // -----------------------------------------------------------------------
    wire [35:0] result_read;

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(8)) u_result (
        .wr_clk  (clk),
        .wr_en   (wr_en),
        .wr_addr (wr_slot),
        .wr_data (wr_start),
        .rd_clk  (clk),
        .rd_en   (1'b1),
        .rd_addr (st_pos[LAST-2][7:0]),
        .rd_data (result_read)
    );

    always @(posedge clk) begin
        out_start <= result_read;
        out_first <= st_key[LAST-1] + key_offset;
    end

    assign out_valid = st_valid[LAST];
    assign out_lo    = st_pos[LAST];
    assign out_tail  = st_tail[LAST];
    assign out_end   = st_end[LAST];
    assign out_tag   = st_tag[LAST];

endmodule
