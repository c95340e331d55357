// ===========================================================================
// cluster_free_list.v
// Free slots, lowest number first
// ===========================================================================

module cluster_free_list (
    input  wire       clk,
    input  wire       rst,

    input  wire       fill_en,
    input  wire [3:0] fill_group,

    input  wire       take_en,
    input  wire       release_en,
    input  wire [7:0] release_slot,

    output reg  [7:0] slot,
    output reg        any,
    output wire       ready
);

    // Sixteen groups of sixteen slots with a summary of non-empty groups
    reg [15:0] groups [0:15];
    reg [15:0] summary;
    reg        changed;

    function [3:0] lowest;
        input [15:0] bits;
        integer i;
        begin
            lowest = 4'd0;
            for (i = 15; i >= 0; i = i - 1)
                if (bits[i])
                    lowest = i[3:0];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Lowest free slot
    // -----------------------------------------------------------------------
    wire [3:0]  low_group = lowest(summary);
    wire [15:0] low_bits  = groups[low_group];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            slot <= 8'd0;
            any  <= 1'b0;
        end else begin
            slot <= {low_group, lowest(low_bits)};
            any  <= summary != 16'd0;
        end
    end

    // One change per cycle, and the lowest slot follows one cycle later
    assign ready = !changed;

    // -----------------------------------------------------------------------
    // Take and release
    // -----------------------------------------------------------------------
    wire [3:0]  op_group = fill_en ? fill_group : take_en ? slot[7:4] : release_slot[7:4];
    wire [15:0] op_bits  = groups[op_group];
    wire [15:0] op_mask  = 16'd1 << (take_en ? slot[3:0] : release_slot[3:0]);
    wire [15:0] op_new   = fill_en ? 16'hFFFF : take_en ? op_bits & ~op_mask : op_bits | op_mask;
    wire        op_en    = fill_en || take_en || release_en;

    always @(posedge clk) begin
        if (op_en)
            groups[op_group] <= op_new;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            summary <= 16'd0;
            changed <= 1'b0;
        end else begin
            changed <= op_en;
            if (op_en)
                summary[op_group] <= op_new != 16'd0;
        end
    end

endmodule
