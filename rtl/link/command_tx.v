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
    // No frame is chosen until the synchronizer holds RUN itself rather
    // than its reset value, so that a reset never sends a stray stop.
    wire      run_link;
    reg [1:0] run_filled;

    mfx_sync u_run (.clk(clk), .rst(rst), .d(run), .q(run_link));

    always @(posedge clk or posedge rst) begin
        if (rst)
            run_filled <= 2'b00;
        else
            run_filled <= {run_filled[0], 1'b1};
    end

    // ---------------------------------------------------------------------
    // Pending commands, as they will stand in the slot
    // ---------------------------------------------------------------------
    reg relock_pending;
    reg sweep_pending;
    reg sync_pending;
    reg run_known;
    reg run_sent;

    // A request counts from the cycle after it arrives, because the pairs
    // and the time base lie across the die from the command pins.
    wire relock_next = relock_pending;
    wire sweep_next  = sweep_pending;
    wire sync_next   = sync_pending;
    wire run_next    = !run_known || run_sent != run_link;

    // ---------------------------------------------------------------------
    // Frame chosen in phase 3 for the slot in phase 0
    // ---------------------------------------------------------------------
    // The line register and the ODDRX1F each add a cycle, so a frame that
    // starts in the slot in phase 0 reaches the pin in phase 2, with the
    // falling edge of the forwarded clock, and is sampled half a period
    // later. The chip loads a sync payload on the rising edge after the one
    // that samples the last bit, 33 ticks after the slot, which is the tick
    // of phase 3 plus 34. A reload or T0 between the choice and the slot
    // leaves that payload stale, but each of them requests a sync of its
    // own. The choice and the frame are registered in phase 3, which is
    // legal because pending flags and the bit count only move in the slot.
    // The write stays combinational in the slot, since its data may arrive
    // with its valid.
    reg  [5:0]  bits_left;
    reg  [31:0] shift;
    reg  [30:0] frame;
    reg         slot;
    reg         send_relock;
    reg         send_sync;
    reg         send_run;
    reg         send_write;
    reg         run_value;

    assign idle = bits_left[5];

    wire        prepare      = phase == 2'd3;
    wire        free         = prepare && idle && !hold && run_filled[1];
    wire [15:0] burst_length = sweep_next ? SWEEP_BURST[15:0] : relock_burst;
    wire [15:0] sync_time    = tick + 16'd34;
    wire        start        = send_relock || send_sync || send_run;
    wire        write_take   = send_write && write_valid;

    assign write_ready = write_take;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            slot        <= 1'b0;
            send_relock <= 1'b0;
            send_sync   <= 1'b0;
            send_run    <= 1'b0;
            send_write  <= 1'b0;
            run_value   <= 1'b0;
            frame       <= 31'd0;
        end else begin
            slot        <= prepare;
            send_relock <= free && relock_next;
            send_sync   <= free && !relock_next && sync_next;
            send_run    <= free && !relock_next && !sync_next && run_next;
            send_write  <= free && !relock_next && !sync_next && !run_next;
            run_value   <= run_link;

            if (relock_next)
                frame <= {`OPCODE_RELOCK, 4'd0, 8'd0, burst_length};
            else if (sync_next)
                frame <= {`OPCODE_SYNC, 4'd0, 8'd0, sync_time};
            else
                frame <= {run_link ? `OPCODE_START : `OPCODE_STOP, 28'd0};
        end
    end

    // ---------------------------------------------------------------------
    // Forwarded clock
    // ---------------------------------------------------------------------
    // High at the pin in phases 0 and 1. This register and the ODDRX1F
    // delay it by two cycles, so it is taken from the phase two ahead,
    // which is the current phase plus two except across a phase step. A
    // step therefore still gives one short or one long period.
    wire forward_next = phase[1];

    // ---------------------------------------------------------------------
    // Queue and shifter
    // ---------------------------------------------------------------------
    // The bit count runs from 31 down through zero, and its borrow is the
    // idle flag: 32 slots for the bits after the start bit and the zero
    // bit that follows every frame.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            relock_pending <= 1'b0;
            sweep_pending  <= 1'b0;
            sync_pending   <= 1'b0;
            run_known      <= 1'b0;
            run_sent       <= 1'b0;
            bits_left      <= 6'h3F;
            shift          <= 32'd0;
            cmd_d0         <= 1'b0;
            cmd_d1         <= 1'b0;
            clk40_d0       <= 1'b0;
            clk40_d1       <= 1'b0;
        end else begin
            clk40_d0 <= forward_next;
            clk40_d1 <= forward_next;

            // Requests
            if (send_relock) begin
                relock_pending <= 1'b0;
                sweep_pending  <= 1'b0;
            end
            if (|relock_request || |sweep_request)
                relock_pending <= 1'b1;
            if (|sweep_request)
                sweep_pending <= 1'b1;

            if (send_sync)
                sync_pending <= 1'b0;
            if (sync_request || send_relock)
                sync_pending <= 1'b1;

            if (send_run) begin
                run_known <= 1'b1;
                run_sent  <= run_value;
            end

            // Line, one bit per tick
            if (start || write_take) begin
                cmd_d0    <= 1'b1;
                cmd_d1    <= 1'b1;
                shift     <= start ? {frame, 1'b0} : {`OPCODE_WRITE, write_address, 16'd0, write_data, 1'b0};
                bits_left <= 6'd31;
            end else if (slot && !idle) begin
                cmd_d0    <= shift[31];
                cmd_d1    <= shift[31];
                shift     <= {shift[30:0], 1'b0};
                bits_left <= bits_left - 6'd1;
            end
        end
    end

endmodule
