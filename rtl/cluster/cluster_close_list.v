// ===========================================================================
// cluster_close_list.v
// Roots in order of their last update
// ===========================================================================

module cluster_close_list (
    input  wire       clk,
    input  wire       rst,

    input  wire       append_en,
    input  wire [7:0] append_slot,
    input  wire       unlink_en,
    input  wire [7:0] unlink_slot,

    output wire [7:0] unlink_next,
    output reg  [7:0] head,
    output reg  [7:0] tail,
    output reg        any
);

    // Doubly linked through LUT RAM, one change per cycle
    reg [7:0] next_of [0:255];
    reg [7:0] prev_of [0:255];

    wire [7:0] link_prev = prev_of[unlink_slot];
    wire [7:0] link_next = next_of[unlink_slot];
    wire       at_head   = unlink_slot == head;
    wire       at_tail   = unlink_slot == tail;

    assign unlink_next = link_next;

    // -----------------------------------------------------------------------
    // Pointer tables
    // -----------------------------------------------------------------------
    always @(posedge clk) begin
        if (append_en && any)
            next_of[tail] <= append_slot;
        else if (unlink_en && !at_head && !at_tail)
            next_of[link_prev] <= link_next;
    end

    always @(posedge clk) begin
        if (append_en && any)
            prev_of[append_slot] <= tail;
        else if (unlink_en && !at_head && !at_tail)
            prev_of[link_next] <= link_prev;
    end

    // -----------------------------------------------------------------------
    // Ends
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head <= 8'd0;
            tail <= 8'd0;
            any  <= 1'b0;
        end else if (append_en) begin
            tail <= append_slot;
            any  <= 1'b1;
            if (!any)
                head <= append_slot;
        end else if (unlink_en) begin
            if (at_head && at_tail)
                any <= 1'b0;
            else if (at_head)
                head <= link_next;
            else if (at_tail)
                tail <= link_prev;
        end
    end

endmodule
