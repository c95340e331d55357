// ===========================================================================
// tb_cluster_builder.v
// Self-checking bench for one cluster builder
// ===========================================================================

`timescale 1ns / 1ps
`include "mfx_defs.vh"

module tb_cluster_builder;

    localparam MAX_ITEMS  = 262144;
    localparam MAX_EXPECT = 65536;

    // -----------------------------------------------------------------------
    // Case files and settings
    // -----------------------------------------------------------------------
    reg [8*512-1:0] items_file;
    reg [8*512-1:0] expect_file;
    integer item_count;
    integer expect_count;
    integer hit_count;
    integer in_mode;
    integer out_mode;
    integer seed;
    integer join_value;
    integer expect_closed;
    integer expect_split;
    integer expect_merge;
    integer expect_loss;
    reg [35:0] expect_marker;
    reg [8*512-1:0] after_file;
    integer reset_at;
    integer after_count;

    reg [`CAL_W-1:0] items   [0:MAX_ITEMS-1];
    reg [`CLU_W-1:0] expects [0:MAX_EXPECT-1];
    reg [`CLU_W-1:0] afters  [0:MAX_EXPECT-1];

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    reg                 clk;
    reg                 rst;
    reg                 mid_reset;
    reg                 in_valid;
    wire                in_ready;
    reg  [`CAL_W-1:0]   in_data;
    wire                out_valid;
    reg                 out_ready;
    wire [`CLU_W-1:0]   out_data;
    wire [35:0]         marker_time;
    wire                closed_pulse;
    wire                split_pulse;
    wire                merge_pulse;
    wire                loss_pulse;

    cluster_builder dut (
        .clk          (clk),
        .rst          (rst || mid_reset),
        .join_time    (join_value[15:0]),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_data      (in_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .marker_time  (marker_time),
        .closed_pulse (closed_pulse),
        .split_pulse  (split_pulse),
        .merge_pulse  (merge_pulse),
        .loss_pulse   (loss_pulse)
    );

    initial clk = 1'b0;
    always #5.555 clk = ~clk;

    // -----------------------------------------------------------------------
    // Stall patterns
    // -----------------------------------------------------------------------
    function pattern;
        input integer mode;
        input integer cycle;
        integer draw;
        begin
            draw = $random(seed);
            case (mode)
                0:       pattern = 1'b1;
                1:       pattern = draw[0];
                2:       pattern = (cycle % 97) < 40;
                3:       pattern = (cycle % 7) == 0;
                4:       pattern = draw[3:0] != 4'd0;
                default: pattern = 1'b1;
            endcase
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    integer cycle;
    integer sent;
    integer received;
    integer first_accept;
    integer last_accept;
    integer received_after;
    integer reset_count;
    integer closed_seen;
    integer split_seen;
    integer merge_seen;
    integer loss_seen;
    integer errors;
    integer dump;
    reg [8*512-1:0] dump_file;

    always @(posedge clk) begin
        if (mid_reset) begin
            closed_seen <= 0;
            split_seen  <= 0;
            merge_seen  <= 0;
            loss_seen   <= 0;
        end else if (!rst) begin
            closed_seen <= closed_seen + closed_pulse;
            split_seen  <= split_seen + split_pulse;
            merge_seen  <= merge_seen + merge_pulse;
            loss_seen   <= loss_seen + loss_pulse;
        end
    end

    // A reset in the run is held for six cycles while items are in flight;
    // the next item is offered in the first cycle after it ends.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            // Output side: no record while the builder is held in reset
            if (mid_reset && out_valid) begin
                $display("ERROR: record offered during a reset");
                errors = errors + 1;
            end
            if (out_valid && out_ready && !mid_reset) begin
                if (dump != 0)
                    $fwrite(dump, "%h\n", out_data);
                if (received_after >= 0) begin
                    if (received_after >= after_count) begin
                        $display("ERROR: cluster %0d after the reset not expected: %h", received_after, out_data);
                        errors = errors + 1;
                    end else if (out_data !== afters[received_after]) begin
                        $display("ERROR: cluster %0d after the reset differs", received_after);
                        $display("  got      %h", out_data);
                        $display("  expected %h", afters[received_after]);
                        errors = errors + 1;
                    end
                    received_after = received_after + 1;
                end else begin
                    if (received >= expect_count) begin
                        $display("ERROR: cluster %0d not expected: %h", received, out_data);
                        errors = errors + 1;
                    end else if (out_data !== expects[received]) begin
                        $display("ERROR: cluster %0d differs", received);
                        $display("  got      %h", out_data);
                        $display("  expected %h", expects[received]);
                        errors = errors + 1;
                    end
                    received = received + 1;
                end
                if (errors > 5 && dump == 0) begin
                    $display("FAIL: too many differences");
                    $fatal(1);
                end
            end

            // Input side
            if (in_valid && in_ready && !mid_reset) begin
                if (sent == 0)
                    first_accept <= cycle;
                last_accept <= cycle;
                sent = sent + 1;
            end
            if (reset_count > 0) begin
                reset_count = reset_count - 1;
                mid_reset <= reset_count != 0;
                in_valid  <= reset_count == 0;
                in_data   <= items[sent];
            end else if (reset_at >= 0 && sent == reset_at && reset_count == 0 && !mid_reset
                         && received_after < 0) begin
                in_valid       <= 1'b0;
                mid_reset      <= 1'b1;
                reset_count    = 6;
                received_after = 0;
            end else if (!(in_valid && !in_ready)) begin
                if (sent < item_count && pattern(in_mode, cycle)) begin
                    in_valid <= 1'b1;
                    in_data  <= items[sent];
                end else begin
                    in_valid <= 1'b0;
                end
            end
            out_ready <= pattern(out_mode, cycle + 12345);
        end
    end

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    integer idle;
    integer trace;
    integer histogram;
    integer state_cycles [0:31];
    integer k;

    always @(posedge clk) begin
        if (!rst && histogram != 0)
            state_cycles[dut.state] = state_cycles[dut.state] + 1;
    end

    always @(posedge clk) begin
        if (trace > 0 && !rst && cycle < trace)
            $display("T %0d state %0d pos %0d run %0d match %0d in %0d/%0d target %0d/%0d head %0d tail %0d free %0d",
                     cycle, dut.state, dut.lookup.pos, dut.lookup.running, dut.match_valid,
                     in_valid, in_ready, dut.target_valid, dut.target, dut.list_head, dut.list_tail,
                     dut.free_count);
    end

    initial begin
        if (!$value$plusargs("items=%s", items_file) || !$value$plusargs("expect=%s", expect_file)
                || !$value$plusargs("item_count=%d", item_count)
                || !$value$plusargs("expect_count=%d", expect_count)
                || !$value$plusargs("hit_count=%d", hit_count)) begin
            $display("FAIL: missing case arguments");
            $fatal(1);
        end
        if (!$value$plusargs("in_mode=%d", in_mode))           in_mode = 0;
        if (!$value$plusargs("out_mode=%d", out_mode))         out_mode = 0;
        if (!$value$plusargs("seed=%d", seed))                 seed = 1;
        if (!$value$plusargs("trace=%d", trace))               trace = 0;
        dump = 0;
        if ($value$plusargs("dump=%s", dump_file))
            dump = $fopen(dump_file, "w");
        if (!$value$plusargs("histogram=%d", histogram))       histogram = 0;
        for (k = 0; k < 32; k = k + 1)
            state_cycles[k] = 0;
        if (!$value$plusargs("join=%d", join_value))           join_value = 320;
        if (!$value$plusargs("closed=%d", expect_closed))      expect_closed = -1;
        if (!$value$plusargs("split=%d", expect_split))        expect_split = -1;
        if (!$value$plusargs("merge=%d", expect_merge))        expect_merge = -1;
        if (!$value$plusargs("loss=%d", expect_loss))          expect_loss = -1;
        if (!$value$plusargs("marker=%h", expect_marker))      expect_marker = 36'd0;
        if (!$value$plusargs("reset_at=%d", reset_at))         reset_at = -1;
        if (!$value$plusargs("after_count=%d", after_count))   after_count = 0;
        if (reset_at >= 0 && !$value$plusargs("after=%s", after_file)) begin
            $display("FAIL: reset case without the records after the reset");
            $fatal(1);
        end
        if (item_count > MAX_ITEMS || expect_count > MAX_EXPECT) begin
            $display("FAIL: case larger than the bench");
            $fatal(1);
        end
        $readmemh(items_file, items, 0, item_count - 1);
        if (expect_count > 0)
            $readmemh(expect_file, expects, 0, expect_count - 1);
        if (reset_at >= 0 && after_count > 0)
            $readmemh(after_file, afters, 0, after_count - 1);

        cycle        = 0;
        sent         = 0;
        received     = 0;
        received_after = -1;
        reset_count  = 0;
        mid_reset    = 1'b0;
        errors       = 0;
        first_accept = 0;
        last_accept  = 0;
        closed_seen  = 0;
        split_seen   = 0;
        merge_seen   = 0;
        loss_seen    = 0;
        in_valid     = 1'b0;
        in_data      = {`CAL_W{1'b0}};
        out_ready    = 1'b0;
        rst          = 1'b1;
        repeat (4) @(posedge clk);
        rst = 1'b0;

        // Wait for the last item, then for the builder to go quiet
        idle = 0;
        while (idle < 2000) begin
            @(posedge clk);
            if (sent < item_count || out_valid || mid_reset)
                idle = 0;
            else
                idle = idle + 1;
            if (cycle > 400 * item_count + 100000) begin
                $display("FAIL: time-out with %0d of %0d items sent, %0d clusters", sent, item_count, received);
                $fatal(1);
            end
        end

        // Checks: before a reset in the run the records are a prefix of the
        // expected ones, after it they are all of them
        if (reset_at >= 0) begin
            if (received_after != after_count) begin
                $display("ERROR: %0d clusters after the reset, expected %0d", received_after, after_count);
                errors = errors + 1;
            end
            $display("RESET: %0d clusters before the reset, %0d after", received, received_after);
        end else if (received != expect_count) begin
            $display("ERROR: %0d clusters, expected %0d", received, expect_count);
            errors = errors + 1;
        end
        if (expect_closed >= 0 && closed_seen != expect_closed) begin
            $display("ERROR: %0d closed pulses, expected %0d", closed_seen, expect_closed);
            errors = errors + 1;
        end
        if (expect_split >= 0 && split_seen != expect_split) begin
            $display("ERROR: %0d split pulses, expected %0d", split_seen, expect_split);
            errors = errors + 1;
        end
        if (expect_merge >= 0 && merge_seen != expect_merge) begin
            $display("ERROR: %0d merge pulses, expected %0d", merge_seen, expect_merge);
            errors = errors + 1;
        end
        if (expect_loss >= 0 && loss_seen != expect_loss) begin
            $display("ERROR: %0d loss pulses, expected %0d", loss_seen, expect_loss);
            errors = errors + 1;
        end
        if (marker_time !== expect_marker) begin
            $display("ERROR: marker time %h, expected %h", marker_time, expect_marker);
            errors = errors + 1;
        end

        if (hit_count > 0)
            $display("RATE: %0d items, %0d hits, %0d cycles, %0d.%02d cycles per hit",
                     item_count, hit_count, last_accept - first_accept + 1,
                     (last_accept - first_accept + 1) / hit_count,
                     ((last_accept - first_accept + 1) * 100 / hit_count) % 100);
        if (histogram != 0)
            for (k = 0; k < 32; k = k + 1)
                if (state_cycles[k] != 0)
                    $display("STATE %0d %0d", k, state_cycles[k]);
        if (errors != 0) begin
            $display("FAIL: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: %0d clusters", received);
        $finish;
    end

endmodule
