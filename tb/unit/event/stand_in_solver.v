// ===========================================================================
// stand_in_solver.v
// Fixed-latency solver model for unit testbenches
// ===========================================================================

`include "mfx_defs.vh"

module stand_in_solver #(
    parameter LATENCY  = 40,
    parameter INTERVAL = 24,
    parameter DEPTH    = 64
) (
    input  wire              clk,
    input  wire              rst,

    input  wire              job_valid,
    input  wire [`JOB_W-1:0] job_data,
    output wire              job_ready,

    output wire              rec_valid,
    output wire [`REC_W-1:0] rec_data,
    input  wire              rec_ready
);

    // -----------------------------------------------------------------------
    // Record made from a job
    // -----------------------------------------------------------------------
    // The cluster number that testbenches put in S0 comes back in the energy
    // field, so every record can be traced to its cluster and copy.
    function [`REC_W-1:0] record_of;
        input [`JOB_W-1:0] job;
        reg   [30:0]       sum;
        begin
            sum = job[`CLU_S0];
            record_of = {1'b0,
                         job[`JOB_CHIP],
                         job[`CLU_FLAGS],
                         job[`CLU_COUNT],
                         job[`CLU_COL0], 8'h80,
                         job[`CLU_ROW0], 8'h80,
                         sum[23:0],
                         job[`CLU_FIRST],
                         12'd0, 12'd0, 10'd0,
                         job[`JOB_EVENT]};
        end
    endfunction

    // -----------------------------------------------------------------------
    // Pipeline as a timed FIFO
    // -----------------------------------------------------------------------
    reg [`REC_W-1:0] records [0:DEPTH-1];
    reg [31:0]       due     [0:DEPTH-1];
    reg [31:0]       now;
    reg [31:0]       wait_left;
    integer          head;
    integer          tail;
    integer          stored;

    assign job_ready = !rst && wait_left == 0 && stored < DEPTH;
    assign rec_valid = stored > 0 && due[head] <= now;
    assign rec_data  = records[head];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            now       <= 0;
            wait_left <= 0;
            head      <= 0;
            tail      <= 0;
            stored    <= 0;
        end else begin
            now <= now + 1;
            if (job_valid && job_ready) begin
                records[tail] <= record_of(job_data);
                due[tail]     <= now + LATENCY;
                tail          <= (tail + 1) % DEPTH;
                wait_left     <= INTERVAL - 1;
            end else if (wait_left != 0) begin
                wait_left <= wait_left - 1;
            end
            if (rec_valid && rec_ready)
                head <= (head + 1) % DEPTH;
            stored <= stored + (job_valid && job_ready) - (rec_valid && rec_ready);
        end
    end

endmodule
