// ===========================================================================
// trigger_cursor.v
// Walking cursor over the sorted trigger table
// ===========================================================================

module trigger_cursor (
    input  wire        clk,
    input  wire        rst,

    input  wire [8:0]  head,
    input  wire [8:0]  tail,
    input  wire        clear,

    output wire        load_request,
    output wire [1:0]  load_offset,
    output wire [1:0]  load_index,
    input  wire        load_grant,
    input  wire        load_write,
    input  wire [1:0]  write_index,
    input  wire [35:0] write_value,

    input  wire [35:0] key_inverted,
    input  wire        key_keep,
    input  wire        key_held,
    input  wire        decide,
    input  wire        accept,
    output wire        moving,
    output wire        ready,
    output wire        next,
    output reg  [8:0]  base,
    output reg  [10:0] base_number
);

    // -----------------------------------------------------------------------
    // Brackets
    // -----------------------------------------------------------------------
    // The cursor keeps the boundaries of the triggers at base - 1, base and
    // base + 1 in three registers used as a ring, so a step reloads only one
    // of them. A boundary lies after the key k when boundary - k - 1 >= 0,
    // computed as boundary + ~k. The answer is the first held position whose
    // boundary lies after the key, base or base + 1, and the head when there
    // is none. base_number is the low part of the event number of the
    // trigger at base. Numbers follow positions, and T0 puts the base on
    // the head, where the next trigger is numbered zero.
    reg  [2:0]  ring;
    reg  [2:0]  known;
    reg         busy;
    reg  [35:0] value [0:2];
    reg  [2:0]  after;
    integer     index;

    always @(*) begin
        for (index = 0; index < 3; index = index + 1)
            after[index] = $signed(value[index] + key_inverted) >= 36'sd0;
    end

    // -----------------------------------------------------------------------
    // Positions in the table
    // -----------------------------------------------------------------------
    // A retirement can leave the base one place behind the tail, and it is
    // then stepped up without a key.
    wire [8:0] to_head   = head - base;
    wire [8:0] from_tail = base - tail;
    wire       behind    = &from_tail;
    wire [2:0] exists    = {|to_head[8:1], |to_head, |from_tail} & {3{!behind}};

    // -----------------------------------------------------------------------
    // Outcome of the compare
    // -----------------------------------------------------------------------
    // ring marks the register holding base - 1, the next one holds base and
    // the one after it base + 1. The compares are registered in that order,
    // and so are the flags of which brackets are loaded, so the outcome is a
    // few gates after the registers. Each outcome needs only the two
    // brackets that decide it, so a bracket still loading after a step does
    // not hold up the others. A change of the table, the ring or a bracket
    // makes the key be compared again, which also covers the lag of the
    // flags.
    wire [2:0] ring_at  = {ring[1:0], ring[2]};
    wire [2:0] ring_top = {ring[0], ring[2:1]};

    wire need_below = exists[0] && !(|(ring & known));
    wire need_at    = exists[1] && !(|(ring_at & known));
    wire need_top   = exists[2] && !(|(ring_top & known));
    wire complete   = !need_below && !need_at && !need_top;

    reg  below_after;
    reg  at_after;
    reg  top_after;
    reg  lower_known;
    reg  upper_known;
    reg  usable;

    always @(posedge clk) begin
        if (!key_keep) begin
            below_after <= exists[0] && |(ring & after);
            at_after    <= !exists[1] || |(ring_at & after);
            top_after   <= !exists[2] || |(ring_top & after);
        end
        lower_known <= !need_below && !need_at;
        upper_known <= !need_at && !need_top;
        usable      <= !behind;
    end

    wire here      = lower_known && !below_after && at_after;
    wire next_in   = upper_known && !at_after && top_after;
    wire step_up   = upper_known && !at_after && !top_after;
    wire step_down = lower_known && below_after && at_after;

    assign ready = usable && (here || next_in);
    assign next  = !at_after;

    // -----------------------------------------------------------------------
    // Steps
    // -----------------------------------------------------------------------
    // Clusters come in time order to within a release bucket, so once
    // sixteen clusters in a row have fallen in the upper interval the
    // cursor steps up before a key passes the top bracket, and the next
    // bracket loads in the background. A shorter run would step up inside
    // a bucket that straddles a boundary and then have to step back.
    // The conditions that come from the table positions are registered for
    // the steps. They lag one cycle, which only delays a step, because a
    // stale early step waits for its bracket like any other.
    reg  [3:0] ahead;
    reg        early;
    reg        behind_seen;
    wire       decided = !busy && decide && key_held;
    wire       go_up   = !busy && (behind_seen || early || (decided && step_up));
    wire       go_down = decided && step_down && !early && !behind_seen;

    assign moving = go_up || go_down;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ahead       <= 4'd0;
            early       <= 1'b0;
            behind_seen <= 1'b0;
        end else begin
            if (clear || go_up || go_down || (accept && !next_in))
                ahead <= 4'd0;
            else if (accept && next_in && !(&ahead))
                ahead <= ahead + 4'd1;
            early       <= &ahead && !need_at && !need_top && !clear && !go_up && !go_down;
            behind_seen <= behind && !clear && !go_up;
        end
    end

    // -----------------------------------------------------------------------
    // Loads
    // -----------------------------------------------------------------------
    // A step reassigns a register, so no load starts in the cycle of a
    // step. The position is base less one, base or base plus one, given as
    // an offset of -1, 0 or +1. A one-hot ring position gives its register
    // number in its upper bits.
    wire load_top = !need_below && !need_at;

    assign load_request = !busy && !complete && !go_up && !go_down;
    assign load_offset  = {need_below, need_below || load_top};
    assign load_index   = need_below ? ring[2:1] : (need_at ? ring_at[2:1] : ring_top[2:1]);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            base        <= 9'd0;
            base_number <= 11'd0;
            ring        <= 3'b001;
            known       <= 3'b000;
            busy        <= 1'b0;
        end else if (clear) begin
            base        <= head;
            base_number <= 11'd0;
            ring        <= 3'b001;
            known       <= 3'b000;
            busy        <= 1'b0;
        end else begin
            if (load_grant)
                busy <= 1'b1;
            if (load_write) begin
                busy <= 1'b0;
                known[write_index] <= 1'b1;
            end
            if (go_up || go_down) begin
                base        <= base + {{8{go_down}}, 1'b1};
                base_number <= base_number + {{10{go_down}}, 1'b1};
            end
            if (go_up) begin
                ring  <= ring_at;
                known <= known & ~ring;
            end else if (go_down) begin
                ring  <= ring_top;
                known <= known & ~ring_top;
            end
        end
    end

    always @(posedge clk) begin
        if (load_write)
            value[write_index] <= write_value;
    end

endmodule
