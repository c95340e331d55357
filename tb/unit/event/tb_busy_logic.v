// ===========================================================================
// tb_busy_logic.v
// Busy marks on ordering and output levels
// ===========================================================================

`timescale 1ps/1ps

module tb_busy_logic;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg  [95:0] order_level  = 96'd0;
    reg  [15:0] buffer_level = 16'd0;
    reg         trigger_in   = 1'b0;
    wire        busy;
    wire        trigger_busy_count;

    always #5556 clk = !clk;

    busy_logic dut (
        .clk                (clk),
        .rst                (rst),
        .order_level        (order_level),
        .buffer_level       (buffer_level),
        .order_high         (12'd1280),
        .order_low          (12'd1152),
        .buffer_high        (16'd24576),
        .buffer_low         (16'd16384),
        .trigger_in         (trigger_in),
        .busy               (busy),
        .trigger_busy_count (trigger_busy_count)
    );

    // -----------------------------------------------------------------------
    // Tasks
    // -----------------------------------------------------------------------
    integer pulses = 0;

    always @(posedge clk)
        if (!rst)
            pulses = pulses + trigger_busy_count;

    task order;
        input integer chip;
        input integer level;
        begin
            @(negedge clk);
            order_level[chip*12 +: 12] = level;
        end
    endtask

    // Busy follows a level within eleven cycles: one compare pair scans the
    // eight ordering levels in turn.
    task expect_busy;
        input        value;
        input [8*40-1:0] step;
        begin
            repeat (12) @(negedge clk);
            if (busy !== value) begin
                $display("FAIL %0s: busy %b, expected %b", step, busy, value);
                $fatal(1);
            end
        end
    endtask

    task trigger;
        begin
            @(negedge clk);
            trigger_in = 1'b1;
            @(negedge clk);
            trigger_in = 1'b0;
        end
    endtask

    // -----------------------------------------------------------------------
    // Marks
    // -----------------------------------------------------------------------
    integer chip;

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        if (^{busy, trigger_busy_count} === 1'bx) begin
            $display("FAIL unknown control output after reset");
            $fatal(1);
        end
        expect_busy(1'b0, "after reset");

        for (chip = 0; chip < 8; chip = chip + 1) begin
            order(chip, 1280);
            expect_busy(1'b0, "order level at the high mark");
            order(chip, 1281);
            expect_busy(1'b1, "order level above the high mark");
            trigger;
            order(chip, 1152);
            expect_busy(1'b1, "order level at the low mark");
            order((chip + 3) % 8, 1200);
            repeat (12) @(negedge clk);
            order(chip, 1151);
            expect_busy(1'b1, "another chip between the marks");
            order((chip + 3) % 8, 0);
            expect_busy(1'b0, "every order level below the low mark");
            trigger;
            order(chip, 0);
        end

        buffer_level = 16'd24576;
        expect_busy(1'b0, "output level at the high mark");
        buffer_level = 16'd24577;
        expect_busy(1'b1, "output level above the high mark");
        buffer_level = 16'd16384;
        expect_busy(1'b1, "output level at the low mark");
        order(2, 1281);
        buffer_level = 16'd16383;
        expect_busy(1'b1, "output low, order level high");
        order(2, 1151);
        expect_busy(1'b0, "output and order levels low");

        if (pulses != 8) begin
            $display("FAIL %0d trigger-while-busy pulses, expected 8", pulses);
            $fatal(1);
        end
        $display("PASS tb_busy_logic");
        $finish;
    end

endmodule
