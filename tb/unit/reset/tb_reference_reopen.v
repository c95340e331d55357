// ===========================================================================
// tb_reference_reopen.v
// Reference interval after clk_proc and soft resets
// ===========================================================================

`timescale 1ps/1ps

`include "mfx_defs.vh"

module tb_reference_reopen;

    // -----------------------------------------------------------------------
    // Clock sources
    // -----------------------------------------------------------------------
    reg local_osc = 1'b0;
    reg ref_clk   = 1'b0;
    reg clk_rx    = 1'b0;

    always #20000 local_osc = ~local_osc;
    always #12500 ref_clk   = ~ref_clk;
    always #4000  clk_rx    = ~clk_rx;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    wire clk_link, clk_proc, clk_sram, clk_tx, clk_txc;
    wire rst_link, rst_proc, rst_sram, rst_tx, rst_rx, rst_regs;
    wire on_link_pll, plls_locked, ref_flag, ref_loss, ref_open, ref_close, link_pll_relocked;

    reg       soft_reset_tx = 1'b0;
    reg [2:0] domain_reset  = 3'b000;
    reg       now_valid     = 1'b0;

    // REF_STABLE at its reset value of 10 ms keeps the flag set for the run
    clock_reset u_clocks (
        .ref_clk_in        (ref_clk),
        .local_osc_in      (local_osc),
        .clk_rx            (clk_rx),
        .clk_link          (clk_link),
        .clk_proc          (clk_proc),
        .clk_sram          (clk_sram),
        .clk_tx            (clk_tx),
        .clk_txc           (clk_txc),
        .soft_reset_tx     (soft_reset_tx),
        .domain_reset      (domain_reset),
        .ref_stable_us     (16'd10000),
        .links_ready       (1'b0),
        .now_valid         (now_valid),
        .rst_link          (rst_link),
        .rst_proc          (rst_proc),
        .rst_sram          (rst_sram),
        .rst_tx            (rst_tx),
        .rst_rx            (rst_rx),
        .rst_regs          (rst_regs),
        .on_link_pll       (on_link_pll),
        .plls_locked       (plls_locked),
        .ref_flag          (ref_flag),
        .ref_loss          (ref_loss),
        .ref_open          (ref_open),
        .ref_close         (ref_close),
        .link_pll_relocked (link_pll_relocked)
    );

    // -----------------------------------------------------------------------
    // Time copy stand-in
    // -----------------------------------------------------------------------
    // The tick advances by 4/9 a cycle through every reset. The copy becomes
    // valid in cycle hold + 1 after the end of a clk_proc reset, where the
    // real copy takes 4 to 16 cycles, depending on the tick count.
    reg  [31:0] now_tick    = 32'd1000;
    reg  [3:0]  accumulator = 4'd0;
    integer     hold        = 0;
    integer     held        = 0;

    wire [4:0] accumulated = {1'b0, accumulator} + 5'd4;

    always @(posedge clk_proc) begin
        accumulator <= accumulated >= 5'd9 ? accumulated[3:0] - 4'd9 : accumulated[3:0];
        if (accumulated >= 5'd9)
            now_tick <= now_tick + 32'd1;
    end

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            now_valid <= 1'b0;
            held      <= 0;
        end else if (!now_valid) begin
            if (held >= hold)
                now_valid <= 1'b1;
            else
                held <= held + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Ordering buffer, with its reset as the image makes it
    // -----------------------------------------------------------------------
    wire order_rst;

    mfx_reset_sync u_order_rst (.clk(clk_proc), .rst_in(rst_proc || !now_valid), .rst_out(order_rst));

    reg  [`HIT_W-1:0]  hit_data  = {`HIT_W{1'b0}};
    reg                hit_valid = 1'b0;
    wire               hit_ready;
    wire               item_valid;
    wire [`ITEM_W-1:0] item_data;
    wire [7:0]         item_flags = item_data[`ITEM_FLAGS];
    wire [11:0]        level;
    wire               pulse_hit, pulse_late, pulse_overflow, pulse_marker;
    wire               unused_ready;

    order_buffer u_order (
        .clk            (clk_proc),
        .rst            (order_rst),
        .now_tick       (now_tick),
        .release_delay  (16'd16),
        .join_time      (16'd128),
        .hit0_valid     (hit_valid),
        .hit0_ready     (hit_ready),
        .hit0_data      (hit_data),
        .hit1_valid     (1'b0),
        .hit1_ready     (unused_ready),
        .hit1_data      ({`HIT_W{1'b0}}),
        .loss_open      (2'b00),
        .loss_close     (2'b00),
        .data_loss      (2'b00),
        .ref_open       (ref_open),
        .ref_close      (ref_close),
        .item_valid     (item_valid),
        .item_ready     (1'b1),
        .item_data      (item_data),
        .level          (level),
        .pulse_hit      (pulse_hit),
        .pulse_late     (pulse_late),
        .pulse_overflow (pulse_overflow),
        .pulse_marker   (pulse_marker)
    );

    // -----------------------------------------------------------------------
    // One hit after the reset, judged at the buffer's output
    // -----------------------------------------------------------------------
    integer cases  = 0;
    integer misses = 0;
    integer column = 0;

    task judge_hit;
        input [8*24-1:0] label;
        input integer    case_hold;
        integer          waited;
        reg              seen;
        begin
            wait (order_rst === 1'b0);
            @(posedge clk_proc);
            hit_data  <= {column[7:0], 8'd20, now_tick, 4'd0, 12'd300};
            hit_valid <= 1'b1;
            @(posedge clk_proc);
            while (!hit_ready)
                @(posedge clk_proc);
            hit_valid <= 1'b0;
            column = (column + 1) % 256;

            seen   = 1'b0;
            waited = 0;
            while (!seen && waited < 2000) begin
                @(posedge clk_proc);
                #1;
                if (item_valid && !item_data[`ITEM_MARKER])
                    seen = 1'b1;
                waited = waited + 1;
            end
            cases = cases + 1;
            if (!seen) begin
                misses = misses + 1;
                $display("FAIL %0s, copy valid %0d cycles after the reset: no hit left the buffer", label,
                         case_hold + 1);
            end else if (!item_flags[1]) begin
                misses = misses + 1;
                $display("FAIL %0s, copy valid %0d cycles after the reset: hit without R, flags %b", label,
                         case_hold + 1, item_flags);
            end
        end
    endtask

    task reset_domain;
        begin
            @(posedge clk_proc);
            domain_reset <= 3'b010;
            @(posedge clk_proc);
            domain_reset <= 3'b000;
        end
    endtask

    task reset_soft;
        begin
            @(posedge clk_tx);
            soft_reset_tx <= 1'b1;
            @(posedge clk_tx);
            soft_reset_tx <= 1'b0;
        end
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    integer kind;
    integer step;

    initial begin
        // Power-up, with the copy held back as after a reset
        hold = 20;
        wait (plls_locked === 1'b1 && rst_regs === 1'b0);
        if (ref_flag !== 1'b1) begin
            misses = misses + 1;
            $display("FAIL the reference flag is not set from power-up");
        end
        judge_hit("power-up", hold);

        for (kind = 0; kind < 2; kind = kind + 1)
            for (step = 0; step <= 32; step = step + 1) begin
                hold = step;
                repeat (50) @(posedge clk_proc);
                if (kind == 0)
                    reset_domain;
                else
                    reset_soft;
                wait (rst_proc === 1'b1);
                wait (rst_proc === 1'b0);
                judge_hit(kind == 0 ? "RESET_DOMAINS clk_proc" : "soft reset", hold);
            end

        if (ref_flag !== 1'b1) begin
            misses = misses + 1;
            $display("FAIL the reference flag cleared during the run");
        end
        $display("tb_reference_reopen: %0d of %0d hits carry R", cases - misses, cases);
        if (misses == 0)
            $display("tb_reference_reopen: PASS");
        else
            $display("tb_reference_reopen: FAIL");
        $finish;
    end

    initial begin
        #(2000.0e6);
        $display("tb_reference_reopen: FAIL, time limit reached");
        $finish;
    end

endmodule
