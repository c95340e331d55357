// ===========================================================================
// trigger_search.v
// Trigger table and the window search of one cluster
// ===========================================================================

module trigger_search (
    input  wire        clk,
    input  wire        rst,

    input  wire        take,
    input  wire [35:0] take_start,
    input  wire        retire,
    input  wire        clear,
    output wire [8:0]  held,
    output wire        empty,

    input  wire [35:0] end_offset,
    input  wire [35:0] retire_offset,
    output reg         limit_known,
    output reg  [35:0] limit,

    input  wire [35:0] next_first,
    input  wire        next_valid,
    input  wire [35:0] held_first,
    input  wire        held_valid,
    input  wire        decide,
    input  wire        accept,
    output wire        found,
    output wire [10:0] first_number,
    output wire        in_window,
    output wire [7:0]  extra,
    output wire        before_tail
);

    // -----------------------------------------------------------------------
    // Table positions
    // -----------------------------------------------------------------------
    // Positions count modulo 512 over 256 slots. T0 moves the tail to the
    // head, and a trigger taken in the same cycle stays in the table.
    reg [8:0] head;
    reg [8:0] tail;

    assign held  = head - tail;
    assign empty = head == tail;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head <= 9'd0;
            tail <= 9'd0;
        end else begin
            if (take)
                head <= head + 9'd1;
            if (clear)
                tail <= head;
            else if (retire)
                tail <= tail + 9'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Window starts
    // -----------------------------------------------------------------------
    wire        read_en;
    wire [7:0]  read_slot;
    wire [35:0] read_start;

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(8)) u_starts (
        .wr_clk  (clk),
        .wr_en   (take),
        .wr_addr (head[7:0]),
        .wr_data (take_start),
        .rd_clk  (clk),
        .rd_en   (read_en),
        .rd_addr (read_slot),
        .rd_data (read_start)
    );

    // -----------------------------------------------------------------------
    // Key of the compares
    // -----------------------------------------------------------------------
    // The compares are registered. They take the first arrival of the
    // cluster that enters the held register at this edge, or, when the held
    // cluster has to be compared again, its own. The choice is a register,
    // so the long path from the merge grant through the compare does not
    // pass the decision. While a held cluster with valid compares waits,
    // the compares are kept. Any change of the table, of a cursor or of a
    // bracket has the held cluster compared again.
    reg  key_held;
    reg  recheck;
    wire load_write;
    wire [1:0] moving;

    wire [35:0] key_inverted = ~(recheck ? held_first : next_first);
    wire        held_stays   = held_valid && !accept;
    wire        transfer     = next_valid && !held_stays;
    wire        changed      = take || retire || clear || load_write || |moving;
    wire        key_keep     = key_held && held_stays;
    wire        key_next     = !changed && (recheck ? held_stays : transfer || key_keep);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            key_held <= 1'b0;
            recheck  <= 1'b0;
        end else begin
            key_held <= key_next;
            recheck  <= (transfer || held_stays) && !key_next;
        end
    end

    // -----------------------------------------------------------------------
    // Cursors
    // -----------------------------------------------------------------------
    // The first cursor finds the first trigger whose window has not ended
    // at the key, and its brackets are window ends. The second finds the
    // first trigger whose window has not begun, and its brackets are window
    // starts. The triggers from the first answer up to the second hold the
    // key.
    wire [1:0]  request;
    wire [1:0]  request_offset [0:1];
    wire [1:0]  request_index  [0:1];
    wire [1:0]  grant;
    wire [1:0]  write_target;
    wire [1:0]  write_index;
    wire [35:0] write_value;
    wire [1:0]  ready;
    wire [8:0]  base [0:1];
    wire [1:0]  next;
    // The event number is needed from the first cursor only.
    // verilator lint_off UNUSEDSIGNAL
    wire [10:0] base_number [0:1];
    // verilator lint_on UNUSEDSIGNAL

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : cursor
            trigger_cursor u_cursor (
                .clk           (clk),
                .rst           (rst),
                .head          (head),
                .tail          (tail),
                .clear         (clear),
                .load_request  (request[side]),
                .load_offset   (request_offset[side]),
                .load_index    (request_index[side]),
                .load_grant    (grant[side]),
                .load_write    (write_target[side]),
                .write_index   (write_index),
                .write_value   (write_value),
                .key_inverted  (key_inverted),
                .key_keep      (key_keep),
                .key_held      (key_held),
                .decide        (decide),
                .accept        (accept && decide),
                .moving        (moving[side]),
                .ready         (ready[side]),
                .next          (next[side]),
                .base          (base[side]),
                .base_number   (base_number[side])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Copies
    // -----------------------------------------------------------------------
    // The distance of the two bases is registered with flags for the three
    // values that can cancel the answer offsets, so the window test is a few
    // gates after the compares. A move of either base has the key compared
    // again, which covers the lag. The copies beyond the first are the
    // distance plus the second answer offset less the first and less one.
    reg  [7:0] distance;
    reg        distance_zero;
    reg        distance_one;
    reg        distance_minus;
    reg        second_at_tail;

    wire [8:0] distance_now = base[1] - base[0];

    always @(posedge clk) begin
        distance       <= distance_now[7:0];
        distance_zero  <= distance_now == 9'd0;
        distance_one   <= distance_now == 9'd1;
        distance_minus <= distance_now == 9'h1FF;
        second_at_tail <= base[1] == tail;
    end

    assign found        = key_held && &ready;
    assign first_number = base_number[0] + {10'd0, next[0]};
    assign in_window    = !(next[0] == next[1] ? distance_zero
                            : (next[0] ? distance_one : distance_minus));
    assign extra        = distance + {{7{!(next[1] && !next[0])}}, !(next[0] ^ next[1])};
    assign before_tail  = second_at_tail && !next[1];

    // -----------------------------------------------------------------------
    // Start reads
    // -----------------------------------------------------------------------
    // One read a cycle, for a cursor bracket or for the retirement limit of
    // the tail trigger. The request is registered before the block RAM, and
    // the start passes a fabric register after it. It then gets its offset:
    // the width for window ends, none for window starts, and the retain
    // span for the limit.
    reg  limit_busy;
    wire limit_request = !empty && !limit_known && !limit_busy;

    assign grant[0] = request[0];
    assign grant[1] = request[1] && !request[0];
    wire   grant_limit = limit_request && request == 2'b00;

    reg  [2:0]  issue_target;
    reg  [7:0]  issue_base;
    reg  [1:0]  issue_offset;
    reg  [1:0]  issue_index;

    assign read_en   = |issue_target;
    assign read_slot = issue_base + {{7{issue_offset[1]}}, issue_offset[0]};

    always @(posedge clk) begin
        issue_base   <= request[0] ? base[0][7:0] : (request[1] ? base[1][7:0] : tail[7:0]);
        issue_offset <= request[0] ? request_offset[0] : (request[1] ? request_offset[1] : 2'b00);
        issue_index  <= request[0] ? request_index[0] : request_index[1];
    end

    reg  [2:0]  read_target;
    reg  [1:0]  read_index;
    reg  [2:0]  hold_target;
    reg  [1:0]  hold_index;
    reg  [35:0] hold_start;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            issue_target <= 3'b000;
            read_target  <= 3'b000;
            hold_target  <= 3'b000;
            limit_known  <= 1'b0;
            limit_busy   <= 1'b0;
        end else if (clear) begin
            issue_target <= 3'b000;
            read_target  <= 3'b000;
            hold_target  <= 3'b000;
            limit_known  <= 1'b0;
            limit_busy   <= 1'b0;
        end else begin
            issue_target <= {grant_limit, grant};
            read_target  <= issue_target;
            hold_target  <= read_target;
            if (grant_limit)
                limit_busy <= 1'b1;
            if (retire) begin
                limit_known <= 1'b0;
            end else if (hold_target[2]) begin
                limit_known <= 1'b1;
                limit_busy  <= 1'b0;
            end
        end
    end

    wire [35:0] offset = hold_target[0] ? end_offset
                       : (hold_target[2] ? retire_offset : 36'd0);

    always @(posedge clk) begin
        read_index <= issue_index;
        hold_index <= read_index;
        hold_start <= read_start;
        if (hold_target[2])
            limit <= write_value;
    end

    assign write_value  = hold_start + offset;
    assign write_target = hold_target[1:0];
    assign write_index  = hold_index;
    assign load_write   = |write_target;

endmodule
