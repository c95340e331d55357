// ===========================================================================
// tb_sram_ctrl.v
// SRAM controller with pad and board delays against the SRAM model
// ===========================================================================

`timescale 1ns / 1ps

module tb_sram_ctrl;

    // -----------------------------------------------------------------------
    // Board and pad delays
    // -----------------------------------------------------------------------
    // T_OUT is the FPGA output register to pad delay, T_IN the pad to input
    // register delay, T_TRACE the trace each way and T_EXTRA an added delay
    // on the return path that moves the read window.
    parameter real T_OUT   = 3.0;
    parameter real T_IN    = 0.9;
    parameter real T_TRACE = 0.5;
    parameter real T_EXTRA = 0.0;
    parameter real T_CO    = 3.2;
    parameter real T_OH    = 1.0;
    parameter      IMAGE   = "sram_image.hex";
    parameter      EXPECT_TRAIN_FAIL = 0;

    localparam real PERIOD = 8.0;
    localparam TAG_W = 15;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #(PERIOD / 2) clk = ~clk;

    // -----------------------------------------------------------------------
    // Controller
    // -----------------------------------------------------------------------
    reg              cmd_valid;
    wire             cmd_ready;
    reg              cmd_write;
    reg  [18:0]      cmd_addr;
    reg  [71:0]      cmd_wdata;
    reg  [TAG_W-1:0] cmd_tag;
    reg              ret_room;
    wire             ret_valid;
    wire [71:0]      ret_data;
    wire [TAG_W-1:0] ret_tag;
    wire             train_done;
    wire             train_fail;
    wire [6:0]       train_tap;

    wire        pin_clk;
    wire [18:0] pin_addr;
    wire        pin_ce_n;
    wire        pin_we_n;
    wire        pin_adv_n;
    wire        pin_oe_n;
    wire [71:0] pin_dq_out;
    wire [71:0] pin_dq_t;
    wire [71:0] pin_dq_in;

    sram_ctrl dut (
        .clk         (clk),
        .rst         (rst),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_write   (cmd_write),
        .cmd_addr    (cmd_addr),
        .cmd_wdata   (cmd_wdata),
        .cmd_tag     (cmd_tag),
        .ret_room    (ret_room),
        .ret_valid   (ret_valid),
        .ret_data    (ret_data),
        .ret_tag     (ret_tag),
        .train_done  (train_done),
        .train_fail  (train_fail),
        .train_tap   (train_tap),
        .sram_clk    (pin_clk),
        .sram_addr   (pin_addr),
        .sram_ce_n   (pin_ce_n),
        .sram_we_n   (pin_we_n),
        .sram_adv_n  (pin_adv_n),
        .sram_oe_n   (pin_oe_n),
        .sram_dq_out (pin_dq_out),
        .sram_dq_t   (pin_dq_t),
        .sram_dq_in  (pin_dq_in)
    );

    // -----------------------------------------------------------------------
    // Pads, board and SRAM
    // -----------------------------------------------------------------------
    wire        board_clk;
    wire [18:0] board_addr;
    wire        board_ce_n;
    wire        board_we_n;
    wire        board_adv_n;
    wire        board_oe_n;
    wire [71:0] board_dq;
    wire [31:0] timing_errors;

    assign #(T_OUT + T_TRACE) board_clk   = pin_clk;
    assign #(T_OUT + T_TRACE) board_addr  = pin_addr;
    assign #(T_OUT + T_TRACE) board_ce_n  = pin_ce_n;
    assign #(T_OUT + T_TRACE) board_we_n  = pin_we_n;
    assign #(T_OUT + T_TRACE) board_adv_n = pin_adv_n;
    assign #(T_OUT + T_TRACE) board_oe_n  = pin_oe_n;

    wire [71:0] late_dq_out;
    wire [71:0] late_dq_t;

    assign #(T_OUT + T_TRACE) late_dq_out = pin_dq_out;
    assign #(T_OUT + T_TRACE) late_dq_t   = pin_dq_t;

    genvar line;
    generate
        for (line = 0; line < 72; line = line + 1) begin : g_line
            assign board_dq[line] = late_dq_t[line] ? 1'bz : late_dq_out[line];
        end
    endgenerate

    assign #(T_TRACE + T_EXTRA + T_IN) pin_dq_in = board_dq;

    sram_model #(
        .T_CO  (T_CO),
        .T_OH  (T_OH),
        .IMAGE (IMAGE)
    ) u_sram (
        .clk           (board_clk),
        .addr          (board_addr),
        .ce_n          (board_ce_n),
        .we_n          (board_we_n),
        .adv_n         (board_adv_n),
        .oe_n          (board_oe_n),
        .dq            (board_dq),
        .judge         (1'b1),
        .timing_errors (timing_errors)
    );

    // -----------------------------------------------------------------------
    // Image contents
    // -----------------------------------------------------------------------
    function [71:0] image_word;
        input [18:0] address;
        begin
            image_word = {address[7:0], ~address, address, 7'h5A, address ^ 19'h2AAAA};
        end
    endfunction

    // Words written by the test, in a small window of addresses
    localparam WRITE_BASE = 19'h40000;
    reg [71:0] written [0:15];
    reg [15:0] written_valid;

    function [71:0] expected_word;
        input [18:0] address;
        begin
            if (address[18:4] == WRITE_BASE[18:4] && written_valid[address[3:0]])
                expected_word = written[address[3:0]];
            else
                expected_word = image_word(address);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Expected returns, in order
    // -----------------------------------------------------------------------
    reg [TAG_W-1:0] queue_tag   [0:255];
    reg [71:0]      queue_data  [0:255];
    reg             queue_write [0:255];
    integer queue_head;
    integer queue_tail;
    integer errors;
    integer returned;
    integer accepted;

    always @(posedge clk) begin
        if (ret_valid) begin
            if (queue_head == queue_tail) begin
                $display("ERROR %0t: return with tag %h and nothing pending", $realtime, ret_tag);
                errors = errors + 1;
            end else begin
                if (ret_tag !== queue_tag[queue_head[7:0]] ||
                    (!queue_write[queue_head[7:0]] && ret_data !== queue_data[queue_head[7:0]])) begin
                    if (errors < 20)
                        $display("ERROR %0t: return tag %h data %h, want tag %h data %h", $realtime, ret_tag,
                                 ret_data, queue_tag[queue_head[7:0]], queue_data[queue_head[7:0]]);
                    errors = errors + 1;
                end
                queue_head = queue_head + 1;
            end
            returned = returned + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Command source
    // -----------------------------------------------------------------------
    integer seed;
    integer write_percent;
    integer offer_percent;
    integer room_percent;
    reg     source_on;
    reg [TAG_W-1:0] next_tag;
    reg [3:0]       slot;

    reg        new_write;
    reg [18:0] new_addr;

    // Commands change by non-blocking assignment so that the controller and
    // the scoreboard both see the value from before the edge.
    task next_command;
        begin
            new_write = ($unsigned($random(seed)) % 100) < write_percent;
            if (new_write || ($unsigned($random(seed)) % 4) == 0) begin
                slot     = $random(seed);
                new_addr = WRITE_BASE | {15'd0, slot};
            end else begin
                new_addr = 19'd2 + ($unsigned($random(seed)) % 19'h7FFFD);
            end
            cmd_tag   <= next_tag;
            cmd_write <= new_write;
            cmd_addr  <= new_addr;
            cmd_wdata <= {$random(seed), $random(seed), $random(seed)};
            next_tag  = next_tag + 1'b1;
        end
    endtask

    always @(posedge clk) begin
        if (cmd_valid && cmd_ready) begin
            accepted = accepted + 1;
            queue_tag[queue_tail[7:0]]   = cmd_tag;
            queue_write[queue_tail[7:0]] = cmd_write;
            queue_data[queue_tail[7:0]]  = expected_word(cmd_addr);
            queue_tail = queue_tail + 1;
            if (cmd_write) begin
                written[cmd_addr[3:0]]       = cmd_wdata;
                written_valid[cmd_addr[3:0]] = 1'b1;
            end
        end
        if (!cmd_valid || cmd_ready) begin
            if (source_on && ($unsigned($random(seed)) % 100) < offer_percent) begin
                next_command;
                cmd_valid <= 1'b1;
            end else begin
                cmd_valid <= 1'b0;
            end
        end
        ret_room <= ($unsigned($random(seed)) % 100) < room_percent;
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    real    window_low;
    real    window_high;
    integer low_tap;
    integer high_tap;
    integer predicted;
    integer cycles;
    integer start_accepted;
    integer run_cycles;
    integer tap_after_training;
    integer reset_to_accept;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 3;
        errors        = 0;
        returned      = 0;
        accepted      = 0;
        queue_head    = 0;
        queue_tail    = 0;
        written_valid = 16'd0;
        next_tag      = 0;
        source_on     = 1'b0;
        cmd_valid     = 1'b0;
        cmd_write     = 1'b0;
        cmd_addr      = 19'd0;
        cmd_wdata     = 72'd0;
        cmd_tag       = 0;
        ret_room      = 1'b1;
        write_percent = 5;
        offer_percent = 80;
        room_percent  = 100;

        // Passing delays: the word must be at the capture register by the
        // fourth rising edge after its address and stay past it.
        window_high = 1.5 * PERIOD - (T_OUT + T_TRACE + T_CO + T_TRACE + T_EXTRA + T_IN);
        window_low  = 0.5 * PERIOD - (T_OUT + T_TRACE + T_OH + T_TRACE + T_EXTRA + T_IN);
        low_tap  = (window_low < 0.0) ? 0 : $rtoi(window_low / 0.025) + 1;
        high_tap = (window_high >= 3.175) ? 127 : $rtoi(window_high / 0.025);
        predicted = low_tap + (high_tap - low_tap + 1) / 2;
        $display("sram_ctrl: predicted passing taps %0d to %0d, middle %0d", low_tap, high_tap, predicted);

        repeat (10) @(posedge clk);
        rst <= 1'b0;

        // Training
        cycles = 0;
        while (!train_done && cycles < 20000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        tap_after_training = train_tap;
        $display("sram_ctrl: training took %0d cycles, tap %0d, fail %0d", cycles, train_tap, train_fail);
        if (EXPECT_TRAIN_FAIL != 0) begin
            if (train_done && train_fail && train_tap == 20) begin
                $display("sram_ctrl: training failed as expected and kept tap 20");
                $display("sram_ctrl: 1 passed, 0 failed");
                $finish;
            end
            $display("sram_ctrl: 0 passed, 1 failed (training did not report the missing window)");
            $fatal(1);
        end
        if (!train_done || train_fail) begin
            $display("ERROR: training did not finish cleanly");
            errors = errors + 1;
        end
        if (train_tap < predicted - 2 || train_tap > predicted + 2) begin
            $display("ERROR: training chose tap %0d, the window predicts %0d", train_tap, predicted);
            errors = errors + 1;
        end

        // Mixed reads and writes with return stalls
        source_on    = 1'b1;
        room_percent = 70;
        repeat (3000) @(posedge clk);

        // Reads back to back, one per cycle
        write_percent  = 0;
        offer_percent  = 100;
        room_percent   = 100;
        repeat (50) @(posedge clk);
        start_accepted = accepted;
        run_cycles     = 2000;
        repeat (run_cycles) @(posedge clk);
        $display("sram_ctrl: %0d reads in %0d cycles", accepted - start_accepted, run_cycles);
        if (accepted - start_accepted < run_cycles - 2) begin
            $display("ERROR: reads do not issue one per cycle");
            errors = errors + 1;
        end

        // Reset of clk_sram in mid-traffic; the returns in flight are lost.
        // Writes stop first so that every written word is known.
        offer_percent = 90;
        repeat (20) @(posedge clk);
        @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        queue_head = queue_tail;
        rst = 1'b0;
        reset_to_accept = 0;
        while (!(cmd_valid && cmd_ready) && reset_to_accept < 100) begin
            @(negedge clk);
            reset_to_accept = reset_to_accept + 1;
        end
        $display("sram_ctrl: first command taken %0d cycles after the reset", reset_to_accept);
        if (reset_to_accept > 3 || train_tap != tap_after_training) begin
            $display("ERROR: the reset started training again or held commands back");
            errors = errors + 1;
        end
        write_percent = 5;
        repeat (2000) @(posedge clk);

        source_on = 1'b0;
        repeat (100) @(posedge clk);

        if (queue_head != queue_tail) begin
            $display("ERROR: %0d commands without return", queue_tail - queue_head);
            errors = errors + 1;
        end
        if (timing_errors != 0) begin
            $display("ERROR: %0d setup or hold violations at the SRAM", timing_errors);
            errors = errors + 1;
        end
        $display("sram_ctrl: %0d commands, %0d returns", accepted, returned);
        if (errors != 0) begin
            $display("sram_ctrl: 0 passed, 1 failed (%0d errors)", errors);
            $fatal(1);
        end
        $display("sram_ctrl: 1 passed, 0 failed");
        $finish;
    end

endmodule
