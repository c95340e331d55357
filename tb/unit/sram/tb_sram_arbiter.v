// ===========================================================================
// tb_sram_arbiter.v
// Arbiter, controller and SRAM model under eight hit streams
// ===========================================================================

`timescale 1ns / 1ps
`include "mfx_defs.vh"

module tb_sram_arbiter;

    parameter IMAGE = "sram_image.hex";

    localparam CHIPS = 8;
    localparam OUT_W = `ITEM_W + 72;
    localparam real PROC_PERIOD = 1000.0 / 90.0;
    localparam real SRAM_PERIOD = 8.0;
    localparam real T_OUT   = 3.0;
    localparam real T_IN    = 0.9;
    localparam real T_TRACE = 0.5;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------
    reg clk_proc = 1'b0;
    reg clk_sram = 1'b0;
    always #(PROC_PERIOD / 2) clk_proc = ~clk_proc;
    always #(SRAM_PERIOD / 2) clk_sram = ~clk_sram;

    reg  proc_reset_in = 1'b1;
    reg  sram_reset_in = 1'b1;
    wire rst_proc;
    wire rst_sram;

    mfx_reset_sync u_proc_reset (.clk(clk_proc), .rst_in(proc_reset_in), .rst_out(rst_proc));
    mfx_reset_sync u_sram_reset (.clk(clk_sram), .rst_in(sram_reset_in), .rst_out(rst_sram));

    // -----------------------------------------------------------------------
    // Arbiter and controller
    // -----------------------------------------------------------------------
    reg  [CHIPS-1:0]         in_valid;
    wire [CHIPS-1:0]         in_ready;
    reg  [CHIPS*`ITEM_W-1:0] in_item;
    wire [CHIPS-1:0]         out_valid;
    reg  [CHIPS-1:0]         out_ready;
    wire [CHIPS*OUT_W-1:0]   out_data;

    reg  [18:0] coef_addr;
    reg  [71:0] coef_wdata;
    reg         coef_write;
    reg         coef_read;
    wire [71:0] coef_rdata;
    wire        coef_done;
    wire        tag_mismatch;
    wire        read_issued;

    wire        cmd_valid;
    wire        cmd_ready;
    wire        cmd_write;
    wire [18:0] cmd_addr;
    wire [71:0] cmd_wdata;
    wire [14:0] cmd_tag;
    wire        ret_room;
    wire        ret_valid;
    wire [71:0] ret_data;
    wire [14:0] ret_tag;
    wire        train_done;
    wire        train_fail;
    wire [6:0]  train_tap;

    sram_arbiter dut (
        .clk_proc       (clk_proc),
        .rst_proc       (rst_proc),
        .clk_sram       (clk_sram),
        .rst_sram       (rst_sram),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_item        (in_item),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .coef_addr      (coef_addr),
        .coef_wdata     (coef_wdata),
        .coef_write     (coef_write),
        .coef_read      (coef_read),
        .coef_rdata     (coef_rdata),
        .coef_done      (coef_done),
        .tag_mismatch   (tag_mismatch),
        .read_issued    (read_issued),
        .sram_cmd_valid (cmd_valid),
        .sram_cmd_ready (cmd_ready),
        .sram_cmd_write (cmd_write),
        .sram_cmd_addr  (cmd_addr),
        .sram_cmd_wdata (cmd_wdata),
        .sram_cmd_tag   (cmd_tag),
        .sram_ret_room  (ret_room),
        .sram_ret_valid (ret_valid),
        .sram_ret_data  (ret_data),
        .sram_ret_tag   (ret_tag)
    );

    wire        pin_clk;
    wire [18:0] pin_addr;
    wire        pin_ce_n;
    wire        pin_we_n;
    wire        pin_adv_n;
    wire        pin_oe_n;
    wire [71:0] pin_dq_out;
    wire [71:0] pin_dq_t;
    wire [71:0] pin_dq_in;

    sram_ctrl u_ctrl (
        .clk         (clk_sram),
        .rst         (rst_sram),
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
    wire [71:0] late_dq_out;
    wire [71:0] late_dq_t;
    wire [31:0] timing_errors;

    assign #(T_OUT + T_TRACE) board_clk   = pin_clk;
    assign #(T_OUT + T_TRACE) board_addr  = pin_addr;
    assign #(T_OUT + T_TRACE) board_ce_n  = pin_ce_n;
    assign #(T_OUT + T_TRACE) board_we_n  = pin_we_n;
    assign #(T_OUT + T_TRACE) board_adv_n = pin_adv_n;
    assign #(T_OUT + T_TRACE) board_oe_n  = pin_oe_n;
    assign #(T_OUT + T_TRACE) late_dq_out = pin_dq_out;
    assign #(T_OUT + T_TRACE) late_dq_t   = pin_dq_t;

    genvar line;
    generate
        for (line = 0; line < 72; line = line + 1) begin : g_line
            assign board_dq[line] = late_dq_t[line] ? 1'bz : late_dq_out[line];
        end
    endgenerate

    assign #(T_TRACE + T_IN) pin_dq_in = board_dq;

    sram_model #(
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
    // Expected SRAM contents
    // -----------------------------------------------------------------------
    // The image word of an address, unless a register write issued earlier
    // replaced it. The words at 0 and 1 hold the training patterns.
    function [71:0] image_word;
        input [18:0] address;
        begin
            image_word = {address[7:0], ~address, address, 7'h5A, address ^ 19'h2AAAA};
        end
    endfunction

    reg [18:0] override_addr [0:63];
    reg [71:0] override_data [0:63];
    integer    override_count;
    integer    search;

    function [71:0] current_word;
        input [18:0] address;
        begin
            if (address == 19'd0)
                current_word = {18{4'h5}};
            else if (address == 19'd1)
                current_word = {18{4'hA}};
            else
                current_word = image_word(address);
            for (search = 0; search < override_count; search = search + 1)
                if (override_addr[search] == address)
                    current_word = override_data[search];
        end
    endfunction

    reg found;

    task note_write;
        input [18:0] address;
        input [71:0] data;
        begin
            found = 1'b0;
            for (search = 0; search < override_count; search = search + 1)
                if (override_addr[search] == address) begin
                    override_data[search] = data;
                    found = 1'b1;
                end
            if (!found) begin
                override_addr[override_count] = address;
                override_data[override_count] = data;
                override_count = override_count + 1;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Register writes take effect in issue order
    // -----------------------------------------------------------------------
    // The order of issue is the order in which requests enter the log, seen
    // here at its stage register.
    reg [71:0] read_expect;

    always @(posedge clk_proc) begin
        if (!rst_proc && dut.coef_take && dut.coef_is_write)
            note_write(dut.coef_hold_addr, dut.coef_hold_data);
        if (!rst_proc && dut.coef_take && !dut.coef_is_write)
            read_expect = current_word(dut.coef_hold_addr);
    end

    // -----------------------------------------------------------------------
    // Sources
    // -----------------------------------------------------------------------
    integer errors;
    integer seed;
    integer offer_gap;        // 0: offer every cycle, else mean gap in cycles
    integer ready_percent;
    integer marker_every;
    integer hot_percent;      // share of hits on the hot pixel of chip 0
    reg     sources_on;

    reg [35:0] chip_time [0:CHIPS-1];
    integer    chip_items [0:CHIPS-1];
    integer    chip_out [0:CHIPS-1];
    reg [CHIPS-1:0] ready_block;
    integer    wait_left [0:CHIPS-1];

    localparam [7:0] HOT_COL = 8'd77;
    localparam [7:0] HOT_ROW = 8'd33;

    reg [`ITEM_W-1:0] fresh;
    integer           source;

    task make_item;
        input integer for_chip;
        begin
            chip_time[for_chip] = chip_time[for_chip] + 1 + ($unsigned($random(seed)) % 7);
            fresh = {`ITEM_W{1'b0}};
            fresh[`ITEM_TIME]  = chip_time[for_chip];
            fresh[`ITEM_FLAGS] = $random(seed);
            fresh[`ITEM_TOT]   = $random(seed);
            if (marker_every != 0 && ($unsigned($random(seed)) % marker_every) == 0) begin
                fresh[`ITEM_MARKER] = 1'b1;
                fresh[`ITEM_COL]    = 8'd0;
                fresh[`ITEM_ROW]    = 8'd0;
            end else if (for_chip == 0 && ($unsigned($random(seed)) % 100) < hot_percent) begin
                fresh[`ITEM_COL] = HOT_COL;
                fresh[`ITEM_ROW] = HOT_ROW;
            end else begin
                fresh[`ITEM_COL] = $random(seed);
                fresh[`ITEM_ROW] = $random(seed);
                if (for_chip == 0 && fresh[`ITEM_ROW] == 8'd0 && fresh[`ITEM_COL] < 8'd2)
                    fresh[`ITEM_COL] = 8'd2;
            end
        end
    endtask

    // The sources keep offering through a reset of clk_proc, so the first
    // cycle after it ends carries an access on every stream.
    always @(posedge clk_proc) begin
        if (rst_proc) begin
            if (|(in_valid & in_ready)) begin
                $display("ERROR %0t: an item was taken in reset", $realtime);
                errors = errors + 1;
            end
        end else begin
            for (source = 0; source < CHIPS; source = source + 1) begin
                if (in_valid[source] && in_ready[source])
                    chip_items[source] = chip_items[source] + 1;
                if (!in_valid[source] || in_ready[source]) begin
                    if (wait_left[source] > 0)
                        wait_left[source] = wait_left[source] - 1;
                    if (sources_on && wait_left[source] == 0) begin
                        make_item(source);
                        in_item[`ITEM_W*source +: `ITEM_W] <= fresh;
                        in_valid[source] <= 1'b1;
                        wait_left[source] = (offer_gap == 0) ? 0 : ($unsigned($random(seed)) % (2 * offer_gap + 1));
                    end else begin
                        in_valid[source] <= 1'b0;
                    end
                end
                out_ready[source] <= (($unsigned($random(seed)) % 100) < ready_percent) & ~ready_block[source];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------
    // An item is expected with the word its pixel held when its read was
    // issued, in the order its chip sent it.
    reg [`ITEM_W-1:0] want_item [0:CHIPS-1][0:1023];
    reg [71:0]        want_word [0:CHIPS-1][0:1023];
    integer           want_head [0:CHIPS-1];
    integer           want_tail [0:CHIPS-1];

    integer hits_out;
    integer reads_sent;
    integer hits_taken;
    integer reads_before;
    integer markers_out;
    integer mismatches_seen;
    integer hot_new;
    integer hot_old;
    integer board;
    reg [`ITEM_W-1:0] got_item;
    reg [71:0]        got_word;
    reg [`ITEM_W-1:0] taken;

    always @(posedge clk_proc) begin
        if (!rst_proc) begin
            for (board = 0; board < CHIPS; board = board + 1) begin
                if (in_valid[board] && in_ready[board]) begin
                    taken = in_item[`ITEM_W*board +: `ITEM_W];
                    want_item[board][want_tail[board] % 1024] = taken;
                    want_word[board][want_tail[board] % 1024] =
                        current_word({board[2:0], taken[`ITEM_ROW], taken[`ITEM_COL]});
                    want_tail[board] = want_tail[board] + 1;
                    if (!taken[`ITEM_MARKER])
                        hits_taken = hits_taken + 1;
                end
                if (out_valid[board] && out_ready[board]) begin
                    {got_item, got_word} = out_data[OUT_W*board +: OUT_W];
                    if (want_head[board] == want_tail[board]) begin
                        $display("ERROR %0t chip %0d: output with nothing expected", $realtime, board);
                        errors = errors + 1;
                    end else begin
                        if (got_item !== want_item[board][want_head[board] % 1024] ||
                            (!got_item[`ITEM_MARKER] && got_word !== want_word[board][want_head[board] % 1024])) begin
                            if (errors < 20)
                                $display("ERROR %0t chip %0d item %0d: got %h %h want %h %h", $realtime, board,
                                         want_head[board], got_item, got_word,
                                         want_item[board][want_head[board] % 1024],
                                         want_word[board][want_head[board] % 1024]);
                            errors = errors + 1;
                        end
                        if (board == 0 && !got_item[`ITEM_MARKER] && got_item[`ITEM_COL] == HOT_COL &&
                            got_item[`ITEM_ROW] == HOT_ROW) begin
                            if (got_word === image_word({3'd0, HOT_ROW, HOT_COL}))
                                hot_old = hot_old + 1;
                            else
                                hot_new = hot_new + 1;
                        end
                        want_head[board] = want_head[board] + 1;
                    end
                    if (got_item[`ITEM_MARKER])
                        markers_out = markers_out + 1;
                    else
                        hits_out = hits_out + 1;
                    chip_out[board] = chip_out[board] + 1;
                end
            end
            if (tag_mismatch)
                mismatches_seen = mismatches_seen + 1;
            if (read_issued)
                reads_sent = reads_sent + 1;
        end
    end

    // Items accepted before a reset of clk_proc are lost with it
    always @(posedge rst_proc) begin
        for (board = 0; board < CHIPS; board = board + 1)
            want_head[board] = want_tail[board];
    end

    // -----------------------------------------------------------------------
    // Register accesses
    // -----------------------------------------------------------------------
    integer    access_cycles;

    task register_access;
        input        is_write;
        input [18:0] address;
        input [71:0] data;
        begin
            @(negedge clk_proc);
            coef_addr   = address;
            coef_wdata  = data;
            coef_write  = is_write;
            coef_read   = !is_write;
            @(negedge clk_proc);
            coef_write  = 1'b0;
            coef_read   = 1'b0;
            access_cycles = 0;
            while (!coef_done && access_cycles < 2000) begin
                @(posedge clk_proc);
                access_cycles = access_cycles + 1;
            end
            if (!coef_done) begin
                $display("ERROR %0t: register access to %h never finished", $realtime, address);
                errors = errors + 1;
            end else if (!is_write && coef_rdata !== read_expect) begin
                $display("ERROR %0t: register read of %h gave %h, want %h", $realtime, address, coef_rdata,
                         read_expect);
                errors = errors + 1;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Throughput window
    // -----------------------------------------------------------------------
    integer window_hits;
    integer window_markers;
    real    window_start;
    real    rate;

    task measure;
        input integer cycles;
        input [8*40-1:0] label;
        begin
            window_hits    = hits_out;
            window_markers = markers_out;
            window_start   = $realtime;
            repeat (cycles) @(posedge clk_proc);
            rate = (hits_out - window_hits) * 1000.0 / ($realtime - window_start);
            $display("sram_arbiter: %0s: %0d hits and %0d markers in %0.1f us, %0.1f Mhits/s", label,
                     hits_out - window_hits, markers_out - window_markers, ($realtime - window_start) / 1000.0,
                     rate);
        end
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer cycles;
    integer drained;
    integer blocked_before;
    integer partner_before;

    task drain;
        begin
            sources_on = 1'b0;
            ready_percent = 100;
            drained = 0;
            cycles = 0;
            while (!drained && cycles < 5000) begin
                @(posedge clk_proc);
                cycles = cycles + 1;
                drained = 1;
                for (board = 0; board < CHIPS; board = board + 1)
                    if (want_head[board] != want_tail[board] || in_valid[board])
                        drained = 0;
            end
            if (!drained) begin
                $display("ERROR %0t: items still pending after the drain", $realtime);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 11;
        errors          = 0;
        hits_out        = 0;
        markers_out     = 0;
        mismatches_seen = 0;
        reads_sent      = 0;
        hits_taken      = 0;
        hot_new         = 0;
        hot_old         = 0;
        override_count  = 0;
        sources_on      = 1'b0;
        offer_gap       = 0;
        ready_percent   = 100;
        marker_every    = 20;
        hot_percent     = 0;
        coef_addr       = 19'd0;
        coef_wdata      = 72'd0;
        coef_write      = 1'b0;
        coef_read       = 1'b0;
        in_item         = {CHIPS*`ITEM_W{1'b0}};
        in_valid        = {CHIPS{1'b0}};
        ready_block     = {CHIPS{1'b0}};
        out_ready       = {CHIPS{1'b0}};
        for (board = 0; board < CHIPS; board = board + 1) begin
            chip_time[board]  = 36'd1000 * board;
            chip_items[board] = 0;
            wait_left[board]  = 0;
            want_head[board]  = 0;
            want_tail[board]  = 0;
            chip_out[board]   = 0;
        end

        #100;
        sram_reset_in = 1'b0;
        #50;
        proc_reset_in = 1'b0;

        cycles = 0;
        while (!train_done && cycles < 20000) begin
            @(posedge clk_proc);
            cycles = cycles + 1;
        end
        $display("sram_arbiter: training done, tap %0d, fail %0d", train_tap, train_fail);
        if (!train_done || train_fail) begin
            $display("ERROR: training did not finish cleanly");
            errors = errors + 1;
        end

        // Every chip offering a hit every cycle, random downstream stalls
        sources_on    = 1'b1;
        offer_gap     = 0;
        ready_percent = 50;
        repeat (200) @(posedge clk_proc);
        measure(9000, "saturated, 50 % stalls");
        if (rate < 64.0) begin
            $display("ERROR: sustained rate below 64 Mhits/s");
            errors = errors + 1;
        end

        // Every chip a little above its peak of 8 Mhits/s, random gaps and
        // stalls: one item in 11 cycles on average, one in a hundred a marker
        offer_gap     = 10;
        ready_percent = 70;
        marker_every  = 100;
        repeat (500) @(posedge clk_proc);
        measure(18000, "eight chips at peak, 30 % stalls");
        marker_every  = 20;
        if (rate < 64.0) begin
            $display("ERROR: the peak input rate was not carried");
            errors = errors + 1;
        end
        drain;

        // Chips 0 and 1 share an output register. Chip 0 is held off
        // downstream for a long window, and chip 1 must keep its peak rate
        // through it while chip 0 passes nothing.
        sources_on    = 1'b1;
        offer_gap     = 10;
        ready_percent = 70;
        ready_block   = 8'b0000_0001;
        repeat (500) @(posedge clk_proc);
        blocked_before = chip_out[0];
        partner_before = chip_out[1];
        repeat (9000) @(posedge clk_proc);
        $display("sram_arbiter: chip 0 held off for 9000 cycles: chip 0 passed %0d items, chip 1 passed %0d",
                 chip_out[0] - blocked_before, chip_out[1] - partner_before);
        if (chip_out[0] != blocked_before) begin
            $display("ERROR: chip 0 passed items while held off");
            errors = errors + 1;
        end
        if (chip_out[1] - partner_before < 650) begin
            $display("ERROR: chip 1 was held up by chip 0 (650 items wanted)");
            errors = errors + 1;
        end
        ready_block   = 8'b0000_0000;
        drain;

        // Register writes racing hit reads of the same pixel
        sources_on    = 1'b1;
        offer_gap     = 0;
        ready_percent = 80;
        hot_percent   = 60;
        repeat (50) @(posedge clk_proc);
        register_access(1'b1, {3'd0, HOT_ROW, HOT_COL}, 72'hC0_FFEE_0000_1111_2222);
        repeat (40) @(posedge clk_proc);
        register_access(1'b0, {3'd0, HOT_ROW, HOT_COL}, 72'd0);
        register_access(1'b1, {3'd0, HOT_ROW, HOT_COL}, 72'hC1_3333_4444_5555_6666);
        register_access(1'b0, 19'h12345, 72'd0);
        repeat (100) @(posedge clk_proc);
        hot_percent = 0;
        drain;
        $display("sram_arbiter: hot pixel hits with the old word %0d, with a new word %0d", hot_old, hot_new);
        if (hot_new == 0 || hot_old == 0) begin
            $display("ERROR: the race did not put hits on both sides of a write");
            errors = errors + 1;
        end

        // Reset of clk_sram alone in mid-traffic, with an access in the
        // first cycle after it ends
        sources_on    = 1'b1;
        ready_percent = 60;
        repeat (300) @(posedge clk_proc);
        reads_before = reads_sent - hits_taken;
        sram_reset_in = 1'b1;
        #(3 * SRAM_PERIOD);
        sram_reset_in = 1'b0;
        @(negedge rst_sram);
        @(posedge clk_proc);
        register_access(1'b0, 19'h54321, 72'd0);
        repeat (500) @(posedge clk_proc);
        measure(2000, "after a reset of clk_sram");
        drain;
        $display("sram_arbiter: %0d reads sent again after the clk_sram reset", reads_sent - hits_taken - reads_before);
        if (reads_sent - hits_taken - reads_before <= 0) begin
            $display("ERROR: no read was sent again after the clk_sram reset");
            errors = errors + 1;
        end

        // Reset of clk_proc alone in mid-traffic, with accesses in the first
        // cycle after it ends
        sources_on    = 1'b1;
        ready_percent = 60;
        repeat (300) @(posedge clk_proc);
        mismatches_seen = 0;
        // A short pulse keeps the reset shorter than the SRAM path, so words
        // requested before it can still arrive after it. The pulse starts
        // just after the controller takes a command, whose word then returns
        // after the return FIFO has left its flush, whatever the traffic.
        @(posedge clk_sram);
        cycles = 0;
        while (!(cmd_valid && cmd_ready) && cycles < 2000) begin
            @(posedge clk_sram);
            cycles = cycles + 1;
        end
        if (!(cmd_valid && cmd_ready)) begin
            $display("ERROR %0t: the controller took no command before the clk_proc reset", $realtime);
            errors = errors + 1;
        end
        #1;
        proc_reset_in = 1'b1;
        #1;
        proc_reset_in = 1'b0;
        // Register requests change on the falling edge, half a cycle from
        // the edge that takes them
        @(negedge rst_proc);
        @(negedge clk_proc);
        coef_addr  = 19'h23456;
        coef_read  = 1'b1;
        @(negedge clk_proc);
        coef_read  = 1'b0;
        cycles = 0;
        while (!coef_done && cycles < 2000) begin
            @(posedge clk_proc);
            cycles = cycles + 1;
        end
        if (!coef_done || coef_rdata !== current_word(19'h23456)) begin
            $display("ERROR: the register read in the first cycle after the clk_proc reset failed: done %0d data %h want %h", coef_done, coef_rdata, current_word(19'h23456));
            errors = errors + 1;
        end
        repeat (500) @(posedge clk_proc);
        measure(2000, "after a reset of clk_proc");
        $display("sram_arbiter: %0d stale words discarded after the clk_proc reset", mismatches_seen);
        if (mismatches_seen == 0) begin
            $display("ERROR: no stale word reached the tag check, so the check went untested");
            errors = errors + 1;
        end
        drain;

        if (timing_errors != 0) begin
            $display("ERROR: %0d setup or hold violations at the SRAM", timing_errors);
            errors = errors + 1;
        end
        $display("sram_arbiter: %0d hits and %0d markers checked", hits_out, markers_out);
        if (errors != 0) begin
            $display("sram_arbiter: 0 passed, 1 failed (%0d errors)", errors);
            $fatal(1);
        end
        $display("sram_arbiter: 1 passed, 0 failed");
        $finish;
    end

endmodule
