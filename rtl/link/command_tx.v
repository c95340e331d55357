// ===========================================================================
// command_tx.v
// Chip command line and forwarded 40 MHz clock
// ===========================================================================

`include "link/link_defs.vh"

module command_tx #(
    parameter SWEEP_BURST = 9216
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  phase,
    input  wire [15:0] tick,

    input  wire        run,
    input  wire [15:0] relock_burst,

    input  wire        hold,
    output wire        idle,

    input  wire        sync_request,
    input  wire [1:0]  relock_request,
    input  wire [1:0]  sweep_request,

    input  wire        write_valid,
    output wire        write_ready,
    input  wire [3:0]  write_address,
    input  wire [7:0]  write_data,

    output reg         cmd_d0,
    output reg         cmd_d1,
    output reg         clk40_d0,
    output reg         clk40_d1
);

    // ---------------------------------------------------------------------
    // RUN into clk_link
    // ---------------------------------------------------------------------
    wire run_link;

    mfx_sync u_run (.clk(clk), .rst(rst), .d(run), .q(run_link));

    // ---------------------------------------------------------------------
    // Pending commands
    // ---------------------------------------------------------------------
    reg relock_pending;
    reg sweep_pending;
    reg sync_pending;
    reg run_known;
    reg run_sent;

    wire run_pending = !run_known || run_sent != run_link;

    // ---------------------------------------------------------------------
    // Frame selection, in order of priority
    // ---------------------------------------------------------------------
    // A frame starts in phase 2, the cycle before the forwarded clock falls,
    // so the line changes with the falling edge and is sampled half a
    // period later. The chip loads a sync payload on the rising edge after
    // the one that samples the last bit, 33 ticks after the frame starts.
    reg  [5:0] bits_left;
    reg [31:0] shift;

    assign idle = bits_left == 6'd0;

    wire slot      = phase == 2'd2;
    wire take      = slot && idle && !hold;
    wire do_relock = take && relock_pending;
    wire do_sync   = take && !relock_pending && sync_pending;
    wire do_run    = take && !relock_pending && !sync_pending && run_pending;
    wire do_write  = take && !relock_pending && !sync_pending && !run_pending && write_valid;

    wire [15:0] burst_length = sweep_pending ? SWEEP_BURST[15:0] : relock_burst;
    wire [15:0] sync_time    = tick + 16'd33;

    reg [31:0] frame;

    always @(*) begin
        if (relock_pending)
            frame = {1'b1, `OPCODE_RELOCK, 4'd0, 8'd0, burst_length};
        else if (sync_pending)
            frame = {1'b1, `OPCODE_SYNC, 4'd0, 8'd0, sync_time};
        else if (run_pending)
            frame = {1'b1, run_link ? `OPCODE_START : `OPCODE_STOP, 28'd0};
        else
            frame = {1'b1, `OPCODE_WRITE, write_address, 16'd0, write_data};
    end

    assign write_ready = do_write;

    // ---------------------------------------------------------------------
    // Queue and shifter
    // ---------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            relock_pending <= 1'b0;
            sweep_pending  <= 1'b0;
            sync_pending   <= 1'b0;
            run_known      <= 1'b0;
            run_sent       <= 1'b0;
            bits_left      <= 6'd0;
            shift          <= 32'd0;
            cmd_d0         <= 1'b0;
            cmd_d1         <= 1'b0;
            clk40_d0       <= 1'b0;
            clk40_d1       <= 1'b0;
        end else begin
            clk40_d0 <= phase[1] == 1'b0;
            clk40_d1 <= phase[1] == 1'b0;

            // Requests
            if (do_relock) begin
                relock_pending <= 1'b0;
                sweep_pending  <= 1'b0;
            end
            if (|relock_request || |sweep_request)
                relock_pending <= 1'b1;
            if (|sweep_request)
                sweep_pending <= 1'b1;

            if (do_sync)
                sync_pending <= 1'b0;
            if (sync_request || do_relock)
                sync_pending <= 1'b1;

            if (do_run) begin
                run_known <= 1'b1;
                run_sent  <= run_link;
            end

            // Line, one bit per tick, a zero bit after every frame
            if (slot) begin
                if (!idle) begin
                    cmd_d0    <= shift[31];
                    cmd_d1    <= shift[31];
                    shift     <= {shift[30:0], 1'b0};
                    bits_left <= bits_left - 6'd1;
                end else if (take && (relock_pending || sync_pending || run_pending || write_valid)) begin
                    cmd_d0    <= frame[31];
                    cmd_d1    <= frame[31];
                    shift     <= {frame[30:0], 1'b0};
                    bits_left <= 6'd32;
                end else begin
                    cmd_d0 <= 1'b0;
                    cmd_d1 <= 1'b0;
                end
            end
        end
    end

endmodule
