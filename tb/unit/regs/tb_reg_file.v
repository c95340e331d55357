// ===========================================================================
// tb_reg_file.v
// Register file testbench, cases in sequence
// ===========================================================================

module tb_reg_file;

    // -----------------------------------------------------------------------
    // Counters built
    // -----------------------------------------------------------------------
    // Pairs 14 and 15 are left out, as in a reduced image, so that the pair,
    // chip and image-wide pre-counts all have dead rows.
    localparam PAIRS = 14;

    function [319:0] live_map;
        input integer pairs;
        integer       n;
        begin
            live_map = {297'd0, 23'h7FFFFF} << 256;
            for (n = 0; n < pairs; n = n + 1)
                live_map[8*n +: 8] = 8'hFF;
            for (n = 0; n < 8; n = n + 1)
                live_map[128 + 16*n +: 16] = 16'h1F7F;
        end
    endfunction

    localparam [319:0] LIVE = live_map(PAIRS);

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------
    reg          clk = 1'b0;
    reg          rst = 1'b1;
    integer      cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    reg  [15:0]  reg_addr    = 16'd0;
    reg          reg_wr      = 1'b0;
    reg          reg_rd      = 1'b0;
    reg  [31:0]  reg_wdata   = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_err;
    wire         reg_ack;

    wire         run;
    wire         t0_soft;
    wire         mode_triggered;
    wire [15:0]  release_delay;
    wire [15:0]  join_time;
    wire [15:0]  window_pre;
    wire [15:0]  window_width;
    wire [23:0]  trigger_retain;
    wire [15:0]  flush_time;
    wire [15:0]  relock_burst;
    wire [15:0]  ref_stable_us;
    wire [11:0]  busy_order_high;
    wire [11:0]  busy_order_low;
    wire [15:0]  busy_out_high;
    wire [15:0]  busy_out_low;
    wire [159:0] thresholds;
    wire [47:0]  board_mac;
    wire [31:0]  board_ip;
    wire [47:0]  dest_mac;
    wire [31:0]  dest_ip;
    wire [15:0]  dest_port;
    wire [15:0]  data_port;
    wire [2:0]   domain_reset;

    wire         phy_mdc;
    wire         phy_mdio_out;
    wire         phy_mdio_oe;
    reg          phy_mdio_in = 1'b0;
    wire         phy_reset_n;

    reg  [31:0]  status   = 32'd0;
    reg  [47:0]  time_now = 48'd0;

    wire [18:0]  coef_addr;
    wire [71:0]  coef_wdata;
    wire         coef_write;
    wire         coef_read;
    reg  [71:0]  coef_rdata = 72'd0;
    reg          coef_done  = 1'b0;
    reg          coef_blocked = 1'b0;

    wire [9:0]   flash_addr;
    wire         flash_wr;
    wire         flash_rd;
    wire [31:0]  flash_wdata;
    reg  [31:0]  flash_rdata = 32'd0;
    reg          flash_ack   = 1'b0;

    reg  [319:0] count_pulse = 320'd0;

    reg_file #(
        .LIVE (LIVE)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .reg_addr        (reg_addr),
        .reg_wr          (reg_wr),
        .reg_rd          (reg_rd),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_err         (reg_err),
        .reg_ack         (reg_ack),
        .run             (run),
        .t0_soft         (t0_soft),
        .mode_triggered  (mode_triggered),
        .release_delay   (release_delay),
        .join_time       (join_time),
        .window_pre      (window_pre),
        .window_width    (window_width),
        .trigger_retain  (trigger_retain),
        .flush_time      (flush_time),
        .relock_burst    (relock_burst),
        .ref_stable_us   (ref_stable_us),
        .busy_order_high (busy_order_high),
        .busy_order_low  (busy_order_low),
        .busy_out_high   (busy_out_high),
        .busy_out_low    (busy_out_low),
        .thresholds      (thresholds),
        .board_mac       (board_mac),
        .board_ip        (board_ip),
        .dest_mac        (dest_mac),
        .dest_ip         (dest_ip),
        .dest_port       (dest_port),
        .data_port       (data_port),
        .domain_reset    (domain_reset),
        .phy_mdc         (phy_mdc),
        .phy_mdio_out    (phy_mdio_out),
        .phy_mdio_oe     (phy_mdio_oe),
        .phy_mdio_in     (phy_mdio_in),
        .phy_reset_n     (phy_reset_n),
        .status          (status),
        .time_now        (time_now),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .coef_write      (coef_write),
        .coef_read       (coef_read),
        .coef_rdata      (coef_rdata),
        .coef_done       (coef_done),
        .coef_blocked    (coef_blocked),
        .flash_addr      (flash_addr),
        .flash_wr        (flash_wr),
        .flash_rd        (flash_rd),
        .flash_wdata     (flash_wdata),
        .flash_rdata     (flash_rdata),
        .flash_ack       (flash_ack),
        .count_pulse     (count_pulse)
    );

    // -----------------------------------------------------------------------
    // Case bookkeeping
    // -----------------------------------------------------------------------
    string  case_name;
    integer case_errors  = 0;
    integer cases_passed = 0;
    integer cases_failed = 0;
    integer seed         = 32'h5EED0001;

    task note_error;
        input string text;
        begin
            case_errors = case_errors + 1;
            if (case_errors <= 12)
                $display("  %s: %s (cycle %0d)", case_name, text, cycle);
        end
    endtask

    task check_value;
        input [31:0] got;
        input [31:0] want;
        input string what;
        begin
            if (got !== want)
                note_error($sformatf("%s read 0x%08h, expected 0x%08h", what, got, want));
        end
    endtask

    task check_true;
        input        condition;
        input string what;
        begin
            if (condition !== 1'b1)
                note_error(what);
        end
    endtask

    // -----------------------------------------------------------------------
    // Counter event sources
    // -----------------------------------------------------------------------
    // Each source pulses one counter, either once every gap cycles plus a
    // random extra of up to extra cycles, or in bursts of one pulse per
    // cycle. Pulses are driven on the falling edge and tallied on the rising
    // edge the design samples them on.
    localparam SOURCES = 8;
    localparam HISTORY = 512;

    integer source_index [0:SOURCES-1];
    integer source_gap   [0:SOURCES-1];
    integer source_extra [0:SOURCES-1];
    integer source_on    [0:SOURCES-1];
    integer source_off   [0:SOURCES-1];
    integer source_wait  [0:SOURCES-1];
    integer source_left  [0:SOURCES-1];
    integer fired        [0:SOURCES-1];
    integer expected     [0:319];
    integer history      [0:SOURCES*HISTORY-1];
    integer k;
    integer g;
    reg [319:0] next_pulse;

    always @(negedge clk) begin
        next_pulse = 320'd0;
        for (g = 0; g < SOURCES; g = g + 1) begin
            fired[g] = -1;
            if (source_index[g] >= 0) begin
                if (source_on[g] > 0) begin
                    if (source_left[g] > 0) begin
                        fired[g]       = source_index[g];
                        source_left[g] = source_left[g] - 1;
                        if (source_left[g] == 0)
                            source_left[g] = -(1 + {$random(seed)} % source_off[g]);
                    end else begin
                        source_left[g] = source_left[g] + 1;
                        if (source_left[g] == 0)
                            source_left[g] = 1 + {$random(seed)} % source_on[g];
                    end
                end else if (source_wait[g] == 0) begin
                    fired[g]       = source_index[g];
                    source_wait[g] = source_gap[g] - 1;
                    if (source_extra[g] > 0)
                        source_wait[g] = source_wait[g] + {$random(seed)} % (source_extra[g] + 1);
                end else begin
                    source_wait[g] = source_wait[g] - 1;
                end
            end
            if (fired[g] >= 0)
                next_pulse[fired[g]] = 1'b1;
        end
        count_pulse = next_pulse;
    end

    // History holds each source's count through the edge of its slot
    always @(posedge clk) begin
        for (k = 0; k < SOURCES; k = k + 1) begin
            if (fired[k] >= 0)
                expected[fired[k]] <= expected[fired[k]] + 1;
            if (source_index[k] >= 0)
                history[k*HISTORY + cycle % HISTORY] <= expected[source_index[k]] + (fired[k] >= 0 ? 1 : 0);
        end
    end

    task stop_sources;
        integer s;
        begin
            for (s = 0; s < SOURCES; s = s + 1)
                source_index[s] = -1;
        end
    endtask

    task clear_expected;
        integer n;
        begin
            for (n = 0; n < 320; n = n + 1)
                expected[n] = 0;
        end
    endtask

    task start_periodic;
        input integer s;
        input integer index;
        input integer gap;
        input integer extra;
        begin
            source_gap[s]   = gap;
            source_extra[s] = extra;
            source_on[s]    = 0;
            source_wait[s]  = {$random(seed)} % gap;
            source_index[s] = index;
        end
    endtask

    task start_bursts;
        input integer s;
        input integer index;
        input integer on_max;
        input integer off_max;
        begin
            source_on[s]    = on_max;
            source_off[s]   = off_max;
            source_left[s]  = -(1 + {$random(seed)} % off_max);
            source_index[s] = index;
        end
    endtask

    function integer count_through;
        input integer s;
        input integer edge_index;
        begin
            count_through = history[s*HISTORY + edge_index % HISTORY];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Bus master
    // -----------------------------------------------------------------------
    // Every task starts and ends on a falling edge, where it samples the
    // outputs and drives the inputs. A request follows the acknowledgement
    // of the one before in the next cycle. Edges are numbered by the value
    // of cycle while they are sampled, so a request driven now is taken on
    // edge cycle, and an acknowledgement seen now counts as sampled on edge
    // cycle too.
    reg  [31:0] bus_rdata;
    reg         bus_err;
    reg         bus_acked;
    integer     bus_request_edge;
    integer     bus_ack_edge;
    integer     ack_limit = 100;
    integer     bus_acks;
    integer     acks_seen;
    integer     flash_requests;
    integer     coef_commands;

    task bus_access;
        input        write;
        input [31:0] address;
        input [31:0] data;
        integer      waited;
        begin
            if (address >= 32'h3000 && address < 32'h4000)
                flash_requests = flash_requests + 1;
            if (write && address == 32'h2010 && data[1:0] != 2'b00)
                coef_commands = coef_commands + 1;
            reg_addr         = address[17:2];
            reg_wdata        = data;
            reg_wr           = write;
            reg_rd           = !write;
            bus_request_edge = cycle;
            @(negedge clk);
            reg_wr = 1'b0;
            reg_rd = 1'b0;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < ack_limit) begin
                waited = waited + 1;
                @(negedge clk);
            end
            bus_acked = reg_ack === 1'b1;
            if (bus_acked) begin
                bus_acks     = bus_acks + 1;
                bus_ack_edge = cycle;
                bus_rdata    = reg_rdata;
                bus_err      = reg_err;
                @(negedge clk);
            end else begin
                bus_ack_edge = -1;
                bus_rdata    = 32'hDEADBEEF;
                bus_err      = 1'bx;
                note_error($sformatf("no acknowledgement of the %s at 0x%05h", write ? "write" : "read",
                                     address[19:0]));
            end
        end
    endtask

    task bus_read;
        input [31:0] address;
        begin
            bus_access(1'b0, address, 32'd0);
        end
    endtask

    task bus_write;
        input [31:0] address;
        input [31:0] data;
        begin
            bus_access(1'b1, address, data);
        end
    endtask

    task expect_read;
        input [31:0] address;
        input [31:0] want;
        begin
            bus_read(address);
            if (bus_acked) begin
                check_value(bus_rdata, want, $sformatf("0x%05h", address[19:0]));
                if (bus_err !== 1'b0)
                    note_error($sformatf("read of 0x%05h gave the error bit", address[19:0]));
            end
        end
    endtask

    task expect_write;
        input [31:0] address;
        input [31:0] data;
        begin
            bus_write(address, data);
            if (bus_acked && bus_err !== 1'b0)
                note_error($sformatf("write of 0x%05h gave the error bit", address[19:0]));
        end
    endtask

    task expect_refused;
        input        write;
        input [31:0] address;
        begin
            bus_access(write, address, 32'h5A5A5A5A);
            if (bus_acked) begin
                if (bus_err !== 1'b1)
                    note_error($sformatf("%s of 0x%05h gave no error bit", write ? "write" : "read", address[19:0]));
            end
        end
    endtask

    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    // Acknowledgements, to be matched against those the bus master took
    always @(negedge clk)
        if (reg_ack === 1'b1)
            acks_seen = acks_seen + 1;

    // -----------------------------------------------------------------------
    // Coefficient and flash stand-ins
    // -----------------------------------------------------------------------
    // A coefficient access completes coef_delay cycles after its strobe, or
    // never when coef_delay is negative. A write completes with the inverse
    // of its data on coef_rdata, which nothing may take as a read result.
    integer      coef_delay = 5;
    integer      coef_left  = 0;
    reg          coef_open  = 1'b0;
    integer      coef_strobes;
    integer      coef_done_edge;
    reg          coef_kind_read;
    reg  [18:0]  coef_seen_addr;
    reg  [71:0]  coef_seen_data;

    function [71:0] coef_word;
        input [18:0] address;
        begin
            coef_word = {address[7:0], address, 13'h1ABC, ~address, 13'h0DEF};
        end
    endfunction

    reg          coef_late  = 1'b0;
    integer      block_cycles = 0;
    reg          blocked_sampled = 1'b0;
    integer      coef_strobe_edge;
    integer      release_edge;

    // The arbiter is held in reset for block_cycles cycles from its start
    always @(posedge clk) begin
        blocked_sampled <= coef_blocked;
        if (block_cycles > 0) begin
            block_cycles = block_cycles - 1;
            if (block_cycles == 0)
                release_edge <= cycle + 1;
        end
        coef_blocked <= block_cycles > 0;
    end

    always @(posedge clk) begin
        coef_done <= 1'b0;
        if (rst) begin
            coef_open <= 1'b0;
        end else if (coef_late) begin
            coef_done  <= 1'b1;
            coef_rdata <= coef_word(coef_seen_addr);
        end else if (coef_write === 1'b1 || coef_read === 1'b1) begin
            coef_strobes = coef_strobes + 1;
            if (coef_write === 1'b1 && coef_read === 1'b1)
                note_error("coefficient write and read strobed together");
            if (coef_open)
                note_error("coefficient strobe while an access is open");
            if (blocked_sampled)
                note_error("coefficient strobe while the arbiter is in reset");
            coef_strobe_edge <= cycle;
            coef_kind_read <= coef_read;
            coef_seen_addr <= coef_addr;
            coef_seen_data <= coef_wdata;
            coef_left      <= coef_delay;
            coef_open      <= coef_delay >= 0;
        end else if (coef_open) begin
            if (coef_left <= 1) begin
                coef_open      <= 1'b0;
                coef_done      <= 1'b1;
                coef_done_edge <= cycle + 1;
                coef_rdata     <= coef_kind_read ? coef_word(coef_seen_addr) : ~coef_seen_data;
            end else begin
                coef_left <= coef_left - 1;
            end
        end
    end

    // A flash access is answered flash_delay cycles after its strobe
    integer      flash_delay = 3;
    integer      flash_left  = 0;
    reg          flash_open  = 1'b0;
    integer      flash_strobes;
    integer      flash_ack_edge;
    reg          flash_seen_write;
    reg  [9:0]   flash_seen_addr;
    reg  [31:0]  flash_seen_data;

    always @(posedge clk) begin
        flash_ack <= 1'b0;
        if (rst) begin
            flash_open <= 1'b0;
        end else if (flash_wr === 1'b1 || flash_rd === 1'b1) begin
            flash_strobes = flash_strobes + 1;
            if (flash_wr === 1'b1 && flash_rd === 1'b1)
                note_error("flash read and write strobed together");
            if (flash_open)
                note_error("flash strobe while an access is open");
            flash_seen_write <= flash_wr;
            flash_seen_addr  <= flash_addr;
            flash_seen_data  <= flash_wdata;
            flash_left       <= flash_delay;
            flash_open       <= 1'b1;
        end else if (flash_open) begin
            if (flash_left <= 1) begin
                flash_open     <= 1'b0;
                flash_ack      <= 1'b1;
                flash_ack_edge <= cycle + 1;
                flash_rdata    <= {16'hF1A5, 6'd0, flash_seen_addr};
            end else begin
                flash_left <= flash_left - 1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Case frame
    // -----------------------------------------------------------------------
    // Each case starts from a reset and then waits 100 cycles, longer than
    // one counter sweep, except the cases on the first cycle after reset.
    task reset_design;
        begin
            stop_sources;
            rst    = 1'b1;
            reg_rd = 1'b0;
            reg_wr = 1'b0;
            wait_cycles(4);
            clear_expected;
            coef_strobes   = 0;
            flash_strobes  = 0;
            coef_commands  = 0;
            flash_requests = 0;
            bus_acks       = 0;
            acks_seen      = 0;
            rst            = 1'b0;
        end
    endtask

    task begin_case;
        input string name;
        input integer settle;
        begin
            case_name   = name;
            case_errors = 0;
            ack_limit   = 100;
            coef_delay  = 5;
            flash_delay = 3;
            status      = 32'd0;
            phy_mdio_in = 1'b0;
            reset_design;
            wait_cycles(settle);
        end
    endtask

    task end_case;
        begin
            stop_sources;
            wait_cycles(4);
            if (coef_strobes != coef_commands)
                note_error($sformatf("%0d coefficient strobes for %0d commands", coef_strobes, coef_commands));
            if (acks_seen != bus_acks)
                note_error($sformatf("%0d acknowledgements for %0d requests", acks_seen, bus_acks));
            if (flash_strobes != flash_requests)
                note_error($sformatf("%0d flash strobes for %0d flash requests", flash_strobes, flash_requests));
            if (case_errors == 0) begin
                cases_passed = cases_passed + 1;
                $display("PASS %s", case_name);
            end else begin
                cases_failed = cases_failed + 1;
                $display("FAIL %s (%0d errors)", case_name, case_errors);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Configuration table
    // -----------------------------------------------------------------------
    // Read-write registers with their reset values and the bits that hold
    // values. The datasheet gives no field widths, so each mask holds the
    // bits the register's meaning needs: 12 bits for hit counts of a
    // 2,048-hit buffer, 20 for u12.8 thresholds, 16 elsewhere.
    localparam CONFIGS = 31;

    reg [31:0] config_address [0:CONFIGS-1];
    reg [31:0] config_reset   [0:CONFIGS-1];
    reg [31:0] config_mask    [0:CONFIGS-1];
    integer    entry;

    task config_entry;
        input integer index;
        input [31:0]  address;
        input [31:0]  reset_value;
        input [31:0]  mask;
        begin
            config_address[index] = address;
            config_reset[index]   = reset_value;
            config_mask[index]    = mask;
        end
    endtask

    initial begin
        config_entry( 0, 32'h0008, 32'h00000000, 32'h00000001);
        config_entry( 1, 32'h0010, 32'h00000000, 32'h00000001);
        config_entry( 2, 32'h0014, 32'd5440,     32'h0000FFFF);
        config_entry( 3, 32'h0018, 32'd128,      32'h0000FFFF);
        config_entry( 4, 32'h001C, 32'd320,      32'h0000FFFF);
        config_entry( 5, 32'h0020, 32'd640,      32'h0000FFFF);
        config_entry( 6, 32'h0024, 32'd16384,    32'h0000FFFF);
        config_entry( 7, 32'h0028, 32'd1250,     32'h0000FFFF);
        config_entry( 8, 32'h002C, 32'd1024,     32'h0000FFFF);
        config_entry( 9, 32'h0030, 32'd10000,    32'h0000FFFF);
        config_entry(10, 32'h0034, 32'd1280,     32'h00000FFF);
        config_entry(11, 32'h0038, 32'd1152,     32'h00000FFF);
        config_entry(12, 32'h003C, 32'd24576,    32'h0000FFFF);
        config_entry(13, 32'h0040, 32'd16384,    32'h0000FFFF);
        config_entry(14, 32'h0048, 32'h00000200, 32'h00000207);
        for (entry = 0; entry < 8; entry = entry + 1)
            config_entry(15 + entry, 32'h0060 + 4*entry, 32'd512, 32'h000FFFFF);
        config_entry(23, 32'h0100, 32'h00000200, 32'h0000FFFF);
        config_entry(24, 32'h0104, 32'h4D460001, 32'hFFFFFFFF);
        config_entry(25, 32'h0108, 32'hC0A80110, 32'hFFFFFFFF);
        config_entry(26, 32'h010C, 32'h0000FFFF, 32'h0000FFFF);
        config_entry(27, 32'h0110, 32'hFFFFFFFF, 32'hFFFFFFFF);
        config_entry(28, 32'h0114, 32'hC0A801FF, 32'hFFFFFFFF);
        config_entry(29, 32'h0118, 32'h00004D47, 32'h0000FFFF);
        config_entry(30, 32'h011C, 32'h00004D47, 32'h0000FFFF);
    end

    // Output port behind each configuration register
    function [31:0] port_value;
        input [31:0] address;
        begin
            case (address)
                32'h0008: port_value = {31'd0, run};
                32'h0010: port_value = {31'd0, mode_triggered};
                32'h0014: port_value = {16'd0, release_delay};
                32'h0018: port_value = {16'd0, join_time};
                32'h001C: port_value = {16'd0, window_pre};
                32'h0020: port_value = {16'd0, window_width};
                32'h0024: port_value = {8'd0, trigger_retain};
                32'h0028: port_value = {16'd0, flush_time};
                32'h002C: port_value = {16'd0, relock_burst};
                32'h0030: port_value = {16'd0, ref_stable_us};
                32'h0034: port_value = {20'd0, busy_order_high};
                32'h0038: port_value = {20'd0, busy_order_low};
                32'h003C: port_value = {16'd0, busy_out_high};
                32'h0040: port_value = {16'd0, busy_out_low};
                32'h0048: port_value = {22'd0, phy_reset_n, 6'd0, phy_mdio_oe, phy_mdio_out, phy_mdc};
                32'h0100: port_value = {16'd0, board_mac[47:32]};
                32'h0104: port_value = board_mac[31:0];
                32'h0108: port_value = board_ip;
                32'h010C: port_value = {16'd0, dest_mac[47:32]};
                32'h0110: port_value = dest_mac[31:0];
                32'h0114: port_value = dest_ip;
                32'h0118: port_value = {16'd0, dest_port};
                32'h011C: port_value = {16'd0, data_port};
                default:  port_value = {12'd0, thresholds[(address - 32'h0060) / 4 * 20 +: 20]};
            endcase
        end
    endfunction

    // Every configuration register against a table of values
    task check_config;
        input integer which;
        integer       e;
        reg [31:0]    want;
        begin
            for (e = 0; e < CONFIGS; e = e + 1) begin
                want = which == 0 ? config_reset[e] : config_pattern(e, which);
                expect_read(config_address[e], want);
                if ((port_value(config_address[e]) & config_mask[e]) !== (want & config_mask[e]))
                    note_error($sformatf("port of 0x%04h holds 0x%08h, expected 0x%08h", config_address[e][15:0],
                                         port_value(config_address[e]) & config_mask[e],
                                         want & config_mask[e]));
            end
        end
    endtask

    // Snapshot of every configuration register, for checks that nothing moved
    reg [31:0] config_snapshot [0:CONFIGS-1];

    task snapshot_config;
        integer e;
        begin
            for (e = 0; e < CONFIGS; e = e + 1) begin
                bus_read(config_address[e]);
                config_snapshot[e] = bus_rdata;
            end
        end
    endtask

    task check_config_unchanged;
        integer e;
        begin
            for (e = 0; e < CONFIGS; e = e + 1)
                expect_read(config_address[e], config_snapshot[e]);
        end
    endtask

    function [31:0] config_pattern;
        input integer e;
        input integer which;
        reg [31:0]    value;
        begin
            value = (32'h9E3779B9 * (e + 1)) ^ (which == 2 ? 32'hFFFFFFFF : 32'h0);
            config_pattern = value & config_mask[e];
        end
    endfunction

    task check_status;
        input saturated;
        reg [31:0] want;
        begin
            bus_read(32'h000C);
            want = (status & 32'hFFFF1FFF) | {17'd0, saturated, 14'd0};
            if (bus_acked)
                check_value(bus_rdata & 32'hFFFF5FFF, want & 32'hFFFF5FFF, "STATUS");
        end
    endtask

    // -----------------------------------------------------------------------
    // Counter tasks
    // -----------------------------------------------------------------------
    task expect_counter;
        input integer n;
        input [31:0]  want;
        begin
            expect_read(32'h1000 + 4*n, want);
        end
    endtask

    task expect_totals;
        integer s;
        integer n;
        begin
            for (s = 0; s < SOURCES; s = s + 1)
                if (source_index[s] >= 0)
                    note_error("totals checked while a source runs");
            for (n = 0; n < 320; n = n + 1)
                if (expected[n] != 0)
                    expect_counter(n, expected[n]);
        end
    endtask

    // Counter preload behind the host's back, for the wrap
    task preload_counter;
        input integer n;
        input [31:0]  value;
        integer       waited;
        begin
            waited = 0;
            while ({25'd0, dut.sweep} != (n / 4 + 3) % 80 && waited < 1000) begin
                waited = waited + 1;
                @(negedge clk);
            end
            if (waited == 1000)
                note_error("counter sweep does not advance");
            case (n % 4)
                0: dut.g_bank[0].totals[n / 4] = value;
                1: dut.g_bank[1].totals[n / 4] = value;
                2: dut.g_bank[2].totals[n / 4] = value;
                default: dut.g_bank[3].totals[n / 4] = value;
            endcase
            expected[n] = value;
            @(negedge clk);
        end
    endtask

    // Reads while counting, checked against the count 85 cycles earlier
    integer max_lag;
    integer misses;

    task read_while_counting;
        input integer reads;
        input integer spacing;
        integer r;
        integer s;
        integer got;
        integer lower;
        integer upper;
        begin
            max_lag = 0;
            misses  = 0;
            for (r = 0; r < reads; r = r + 1) begin
                s = r % 4;
                bus_read(32'h1000 + 4*source_index[s]);
                if (bus_acked && bus_err === 1'b0) begin
                    got   = bus_rdata;
                    lower = count_through(s, bus_request_edge - 85);
                    upper = count_through(s, bus_ack_edge - 1);
                    if (got < lower || got > upper) begin
                        misses = misses + 1;
                        if (misses <= 4)
                            $display("  %s: counter %0d read %0d outside %0d to %0d (cycle %0d)", case_name,
                                     source_index[s], got, lower, upper, cycle);
                    end
                    if (s == 0 && count_through(0, bus_request_edge) - got > max_lag)
                        max_lag = count_through(0, bus_request_edge) - got;
                end else begin
                    note_error("counter read refused");
                end
                wait_cycles(spacing);
            end
            $display("  %s: %0d reads, largest lag of the every-cycle counter %0d cycles", case_name, reads,
                     max_lag);
            if (misses > 0)
                note_error($sformatf("%0d of %0d reads outside the bound", misses, reads));
        end
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    integer n;
    integer index;
    integer start_edge;
    reg [18:0] target;
    integer t0_pulses;
    integer reset_pulses;
    reg [2:0] reset_seen;
    reg [71:0] word;

    always @(posedge clk) begin
        if (t0_soft === 1'b1)
            t0_pulses = t0_pulses + 1;
        if (domain_reset !== 3'b000) begin
            reset_pulses = reset_pulses + 1;
            reset_seen   = domain_reset;
        end
    end

    initial begin
        stop_sources;
        @(negedge clk);

        // Reset values of every register
        begin_case("reset_values", 100);
        check_config(0);
        expect_read(32'h0000, 32'h4D464558);
        expect_read(32'h0004, 32'h00010000);
        expect_read(32'h0044, 32'h00000000);
        check_true(domain_reset === 3'b000 && t0_soft === 1'b0, "reset or T0 strobe out of reset");
        check_true(coef_write === 1'b0 && coef_read === 1'b0, "coefficient strobe out of reset");
        check_status(1'b0);
        end_case;

        // Write then read, two patterns and back to the defaults by reset
        begin_case("config_write_read", 100);
        snapshot_config;
        for (entry = 0; entry < CONFIGS; entry = entry + 1)
            expect_write(config_address[entry], config_pattern(entry, 1));
        check_config(1);
        for (entry = 0; entry < CONFIGS; entry = entry + 1)
            expect_write(config_address[entry], config_pattern(entry, 2));
        check_config(2);
        reset_design;
        wait_cycles(100);
        check_config_unchanged;
        end_case;

        // CONTROL and RESET_DOMAINS strobes
        begin_case("control_strobes", 100);
        t0_pulses    = 0;
        reset_pulses = 0;
        expect_write(32'h0008, 32'h00000003);
        wait_cycles(3);
        check_true(run === 1'b1, "RUN not set");
        check_true(t0_pulses == 1, $sformatf("T0_SOFT strobed %0d cycles", t0_pulses));
        expect_read(32'h0008, 32'h00000001);
        expect_write(32'h0008, 32'h00000000);
        check_true(run === 1'b0, "RUN not cleared");
        check_true(t0_pulses == 1, "T0_SOFT strobed by a write of zero");
        expect_write(32'h0044, 32'h00000005);
        wait_cycles(3);
        check_true(reset_pulses == 1 && reset_seen == 3'b101,
                   $sformatf("domain reset strobed %0d cycles with 0x%0h", reset_pulses, reset_seen));
        expect_read(32'h0044, 32'h00000000);
        expect_write(32'h0044, 32'h00000002);
        wait_cycles(3);
        check_true(reset_pulses == 2 && reset_seen == 3'b010, "clk_proc domain reset not strobed");
        end_case;

        // MDIO lines and the MDIO input bit
        begin_case("mdio", 100);
        expect_write(32'h0048, 32'h00000007);
        check_true(phy_mdc === 1'b1 && phy_mdio_out === 1'b1 && phy_mdio_oe === 1'b1 && phy_reset_n === 1'b0,
                   "MDIO outputs do not follow 0x007");
        expect_read(32'h0048, 32'h00000007);
        phy_mdio_in = 1'b1;
        expect_read(32'h0048, 32'h00000107);
        expect_write(32'h0048, 32'h00000202);
        check_true(phy_mdc === 1'b0 && phy_mdio_out === 1'b1 && phy_mdio_oe === 1'b0 && phy_reset_n === 1'b1,
                   "MDIO outputs do not follow 0x202");
        expect_read(32'h0048, 32'h00000302);
        phy_mdio_in = 1'b0;
        expect_read(32'h0048, 32'h00000202);
        end_case;

        // STATUS and time from their inputs
        begin_case("status_and_time", 100);
        status   = 32'hA5A5_7FFF;
        time_now = 48'h1234_89AB_CDEF;
        check_status(1'b0);
        status = 32'h5A5A_4000;
        check_status(1'b0);
        status = 32'h0001_1055;
        check_status(1'b0);
        expect_read(32'h0080, 32'h89ABCDEF);
        expect_read(32'h0084, 32'h00001234);
        time_now = 48'hFEDC_0000_0001;
        expect_read(32'h0080, 32'h00000001);
        expect_read(32'h0084, 32'h0000FEDC);
        end_case;

        // Writes to read-only registers change nothing
        begin_case("read_only", 100);
        snapshot_config;
        time_now = 48'h0000_0000_0042;
        expect_write(32'h0000, 32'hFFFFFFFF);
        expect_write(32'h0004, 32'hFFFFFFFF);
        expect_write(32'h000C, 32'hFFFFFFFF);
        expect_write(32'h0080, 32'hFFFFFFFF);
        expect_write(32'h0084, 32'hFFFFFFFF);
        expect_write(32'h2014, 32'hFFFFFFFF);
        expect_read(32'h0000, 32'h4D464558);
        expect_read(32'h0004, 32'h00010000);
        expect_read(32'h0080, 32'h00000042);
        expect_read(32'h0084, 32'h00000000);
        expect_read(32'h2014, 32'h00000000);
        check_status(1'b0);
        check_config_unchanged;
        end_case;

        // Unmapped addresses of the configuration block
        begin_case("unmapped_config", 100);
        snapshot_config;
        expect_refused(1'b0, 32'h004C);
        expect_refused(1'b1, 32'h004C);
        expect_refused(1'b0, 32'h0050);
        expect_refused(1'b1, 32'h005C);
        expect_refused(1'b0, 32'h0088);
        expect_refused(1'b1, 32'h00FC);
        expect_refused(1'b0, 32'h0120);
        expect_refused(1'b1, 32'h0120);
        expect_refused(1'b0, 32'h0200);
        expect_refused(1'b1, 32'h0800);
        expect_refused(1'b0, 32'h0FFC);
        expect_refused(1'b1, 32'h0FFC);
        check_config_unchanged;
        end_case;

        // Unmapped addresses of the counter block, above counter 319
        begin_case("unmapped_counter", 100);
        start_periodic(0, 0, 11, 0);
        wait_cycles(600);
        stop_sources;
        wait_cycles(200);
        expect_refused(1'b0, 32'h1500);
        expect_refused(1'b0, 32'h1504);
        expect_refused(1'b0, 32'h17FC);
        expect_refused(1'b0, 32'h1800);
        expect_refused(1'b0, 32'h1FFC);
        expect_refused(1'b1, 32'h1500);
        expect_refused(1'b1, 32'h1FFC);
        expect_totals;
        end_case;

        // Unmapped addresses of the coefficient block
        begin_case("unmapped_coef", 100);
        expect_write(32'h2000, 32'h00012345);
        expect_refused(1'b0, 32'h2018);
        expect_refused(1'b1, 32'h201C);
        expect_refused(1'b0, 32'h2020);
        expect_refused(1'b1, 32'h2020);
        expect_refused(1'b0, 32'h2030);
        expect_refused(1'b1, 32'h2030);
        expect_refused(1'b0, 32'h2100);
        expect_refused(1'b1, 32'h2FFC);
        expect_read(32'h2000, 32'h00012345);
        end_case;

        // Addresses above the four blocks
        begin_case("unmapped_above", 100);
        snapshot_config;
        expect_refused(1'b0, 32'h4000);
        expect_refused(1'b1, 32'h4000);
        expect_refused(1'b0, 32'h4008);
        expect_refused(1'b1, 32'h4044);
        expect_refused(1'b0, 32'h8000);
        expect_refused(1'b0, 32'h13000);
        expect_refused(1'b1, 32'h3FFFC);
        check_config_unchanged;
        end_case;

        // Writes to counters are refused and change no count
        begin_case("counter_write_refused", 100);
        start_periodic(0, 261, 1, 0);
        start_periodic(1, 29, 11, 0);
        wait_cycles(500);
        stop_sources;
        wait_cycles(200);
        expect_refused(1'b1, 32'h1000 + 4*261);
        expect_refused(1'b1, 32'h1000 + 4*29);
        expect_refused(1'b1, 32'h1000 + 4*0);
        expect_refused(1'b1, 32'h1000 + 4*135);
        expect_refused(1'b1, 32'h1000 + 4*319);
        wait_cycles(200);
        expect_totals;
        expect_counter(0, 0);
        end_case;

        // Pair counters at one event in 11 cycles
        begin_case("pair_counter_rate", 100);
        start_periodic(0, 29, 11, 0);
        start_periodic(1, 100, 11, 3);
        start_periodic(2, 111, 11, 0);
        wait_cycles(3000);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Chip counters at one event in 11 cycles
        begin_case("chip_counter_rate", 100);
        start_periodic(0, 210, 11, 0);
        start_periodic(1, 252, 11, 4);
        start_periodic(2, 128, 11, 0);
        wait_cycles(3000);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Chip counters at one event in six cycles, as a builder closing
        // clusters back to back
        begin_case("chip_counter_bursts", 100);
        start_periodic(0, 136, 6, 0);
        start_periodic(1, 200, 6, 0);
        start_periodic(2, 140, 6, 0);
        wait_cycles(3000);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Chip counters on every cycle, as an ordering buffer passing a
        // bucket's hits back to back
        begin_case("chip_counter_every_cycle", 100);
        start_periodic(0, 136, 1, 0);
        start_periodic(1, 200, 1, 0);
        start_periodic(2, 128, 1, 0);
        wait_cycles(3000);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Image-wide counters on every cycle
        begin_case("wide_counter_every_cycle", 100);
        start_periodic(0, 261, 1, 0);
        start_periodic(1, 278, 1, 0);
        wait_cycles(3000);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Image-wide counters in bursts
        begin_case("wide_counter_bursts", 100);
        start_bursts(0, 270, 300, 40);
        start_bursts(1, 256, 3, 3);
        start_bursts(2, 263, 90, 200);
        wait_cycles(4000);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Counters of one bank at once
        begin_case("counters_one_bank", 100);
        start_periodic(0, 2, 11, 0);
        start_periodic(1, 6, 11, 2);
        start_periodic(2, 130, 11, 0);
        start_periodic(3, 146, 11, 5);
        start_periodic(4, 258, 1, 0);
        start_bursts(5, 262, 120, 60);
        start_periodic(6, 278, 2, 1);
        start_periodic(7, 110, 11, 0);
        wait_cycles(3000);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Counters of every bank at once
        begin_case("counters_all_banks", 100);
        start_periodic(0, 1, 11, 0);
        start_periodic(1, 44, 11, 0);
        start_periodic(2, 131, 11, 1);
        start_periodic(3, 169, 11, 0);
        start_periodic(4, 256, 1, 0);
        start_periodic(5, 257, 1, 0);
        start_bursts(6, 259, 50, 50);
        start_periodic(7, 275, 3, 0);
        wait_cycles(3000);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Reads while counting, one read in 22 cycles as the bridge issues them
        begin_case("read_while_counting_bridge_pace", 100);
        start_periodic(0, 261, 1, 0);
        start_periodic(1, 29, 11, 0);
        start_periodic(2, 210, 11, 0);
        start_bursts(3, 266, 60, 30);
        wait_cycles(200);
        read_while_counting(300, 18);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Reads while counting, back to back at the bus rate
        begin_case("read_while_counting_bus_rate", 100);
        start_periodic(0, 261, 1, 0);
        start_periodic(1, 29, 11, 0);
        start_periodic(2, 210, 11, 0);
        start_bursts(3, 266, 60, 30);
        wait_cycles(200);
        read_while_counting(400, 0);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Wrap at 2^32 from preloaded totals
        begin_case("counter_wrap", 100);
        preload_counter(262, 32'hFFFFFF80);
        preload_counter(5, 32'hFFFFFFFC);
        preload_counter(139, 32'h7FFFFFFF);
        start_periodic(0, 262, 1, 0);
        start_periodic(1, 5, 11, 0);
        start_periodic(2, 139, 11, 0);
        wait_cycles(400);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_true(expected[262] > 0 && expected[262] < 300, "wrap not reached");
        end_case;

        // A pair counter on every cycle saturates its pre-count
        begin_case("saturation_pair", 100);
        start_periodic(0, 29, 1, 0);
        wait_cycles(200);
        stop_sources;
        wait_cycles(1000);
        check_status(1'b1);
        expect_write(32'h0008, 32'h00000001);
        check_status(1'b1);
        reset_design;
        wait_cycles(100);
        check_status(1'b0);
        end_case;

        // Counters that are not built read zero
        begin_case("dead_counters_idle", 100);
        start_periodic(0, 111, 11, 0);
        start_periodic(1, 278, 1, 0);
        wait_cycles(500);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        expect_counter(112, 0);
        expect_counter(127, 0);
        expect_counter(135, 0);
        expect_counter(141, 0);
        expect_counter(255, 0);
        expect_counter(280, 0);
        expect_counter(319, 0);
        end_case;

        // Counters that are not built read zero, also with events on them
        begin_case("dead_counters_pulsed", 100);
        start_periodic(0, 112, 1, 0);
        start_periodic(1, 127, 11, 0);
        start_periodic(2, 135, 1, 0);
        start_periodic(3, 143, 1, 0);
        start_periodic(4, 279, 1, 0);
        start_periodic(5, 319, 1, 0);
        wait_cycles(2000);
        stop_sources;
        wait_cycles(200);
        expect_counter(112, 0);
        expect_counter(127, 0);
        expect_counter(135, 0);
        expect_counter(143, 0);
        expect_counter(279, 0);
        expect_counter(319, 0);
        end_case;

        // Every block read in the first cycle after reset ends
        begin_case("first_cycle_after_reset", 100);
        start_periodic(0, 261, 1, 0);
        start_periodic(1, 29, 11, 0);
        start_periodic(2, 131, 11, 0);
        wait_cycles(1000);
        expect_write(32'h0014, 32'h00001111);
        expect_write(32'h2000, 32'h00054321);
        reset_design;
        expect_counter(261, 0);
        reset_design;
        expect_counter(29, 0);
        reset_design;
        expect_counter(131, 0);
        reset_design;
        expect_read(32'h0014, 32'd5440);
        reset_design;
        expect_read(32'h2000, 32'h00000000);
        reset_design;
        bus_read(32'h3008);
        check_true(bus_acked && bus_err === 1'b0 && bus_rdata === {16'hF1A5, 6'd0, 10'h002},
                   "flash read in the first cycle after reset");
        wait_cycles(200);
        expect_counter(261, 0);
        end_case;

        // Reset while a coefficient access and counting are under way
        begin_case("reset_mid_traffic", 100);
        start_periodic(0, 261, 1, 0);
        start_periodic(1, 29, 11, 0);
        coef_delay = -1;
        wait_cycles(300);
        reg_addr  = 16'h0804;
        reg_wdata = 32'h00000002;
        reg_wr    = 1'b1;
        @(negedge clk);
        reg_wr = 1'b0;
        wait_cycles(500);
        stop_sources;
        rst = 1'b1;
        wait_cycles(3);
        clear_expected;
        acks_seen = 0;
        coef_commands = coef_strobes;
        wait_cycles(3);
        rst        = 1'b0;
        coef_delay = 5;
        expect_read(32'h2014, 32'h00000000);
        expect_read(32'h0008, 32'h00000000);
        start_periodic(0, 261, 1, 0);
        wait_cycles(300);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        expect_counter(29, 0);
        expect_write(32'h2010, 32'h00000002);
        check_status(1'b0);
        end_case;

        // Coefficient address and data registers
        begin_case("coef_registers", 100);
        expect_read(32'h2000, 32'h00000000);
        expect_read(32'h2004, 32'h00000000);
        expect_read(32'h2008, 32'h00000000);
        expect_read(32'h200C, 32'h00000000);
        expect_read(32'h2014, 32'h00000000);
        expect_write(32'h2000, 32'hFFFFFFFF);
        expect_read(32'h2000, 32'h0007FFFF);
        expect_write(32'h2000, 32'h0005A5A5);
        expect_read(32'h2000, 32'h0005A5A5);
        expect_write(32'h2004, 32'h13579BDF);
        expect_write(32'h2008, 32'h2468ACE0);
        expect_write(32'h200C, 32'hFFFFFF5A);
        expect_read(32'h2004, 32'h13579BDF);
        expect_read(32'h2008, 32'h2468ACE0);
        expect_read(32'h200C, 32'h0000005A);
        expect_write(32'h2010, 32'h00000001);
        expect_read(32'h2004, 32'h13579BDF);
        expect_read(32'h2008, 32'h2468ACE0);
        expect_read(32'h200C, 32'h0000005A);
        expect_write(32'h2010, 32'h00000002);
        word = coef_word(19'h5A5A5);
        expect_read(32'h2004, word[31:0]);
        expect_write(32'h200C, 32'h00000077);
        expect_write(32'h2010, 32'h00000001);
        check_true(coef_seen_data === {8'h77, word[63:0]}, "write after a read does not carry the read result");
        end_case;

        // Coefficient write command, acknowledged after completion
        begin_case("coef_write_command", 100);
        ack_limit = 3000;
        for (n = 0; n < 4; n = n + 1) begin
            coef_delay = n == 0 ? 1 : n == 1 ? 7 : n == 2 ? 40 : 300;
            expect_write(32'h2000, 32'h00031234 + n);
            expect_write(32'h2004, 32'hCAFE0000 + n);
            expect_write(32'h2008, 32'hBEEF0000 + n);
            expect_write(32'h200C, 32'h000000A0 + n);
            start_edge = cycle;
            expect_write(32'h2010, 32'h00000001);
            target = 19'h31234 + n[18:0];
            check_true(!coef_kind_read && coef_seen_addr === target, "command address or kind wrong");
            check_true(coef_seen_data === {8'hA0 + n[7:0], 32'hBEEF0000 + n, 32'hCAFE0000 + n},
                       "write data wrong");
            check_true(bus_ack_edge > coef_done_edge && coef_done_edge > start_edge,
                       $sformatf("acknowledged at %0d, access done at %0d", bus_ack_edge, coef_done_edge));
            check_true(bus_ack_edge - coef_done_edge < 10, "acknowledgement late");
            expect_read(32'h2014, 32'h00000000);
        end
        end_case;

        // Coefficient read command, result in the data registers
        begin_case("coef_read_command", 100);
        ack_limit = 3000;
        for (n = 0; n < 4; n = n + 1) begin
            coef_delay = n == 0 ? 2 : n == 1 ? 11 : n == 2 ? 64 : 500;
            target = 19'h40000 + 19'h1111 * n[18:0];
            expect_write(32'h2000, {13'd0, target});
            start_edge = cycle;
            expect_write(32'h2010, 32'h00000002);
            check_true(coef_kind_read && coef_seen_addr === target, "command address or kind wrong");
            check_true(bus_ack_edge > coef_done_edge && coef_done_edge > start_edge,
                       $sformatf("acknowledged at %0d, access done at %0d", bus_ack_edge, coef_done_edge));
            word = coef_word(target);
            expect_read(32'h2004, word[31:0]);
            expect_read(32'h2008, word[63:32]);
            expect_read(32'h200C, {24'd0, word[71:64]});
            expect_read(32'h2014, 32'h00000000);
        end
        expect_write(32'h2010, 32'h00000000);
        end_case;

        // Coefficient access completing shortly before the time-out
        begin_case("coef_slow_completion", 100);
        ack_limit  = 3000;
        coef_delay = 2000;
        expect_write(32'h2000, 32'h00000777);
        expect_write(32'h2010, 32'h00000002);
        check_true(bus_ack_edge > coef_done_edge, "acknowledged before completion");
        word = coef_word(19'h00777);
        expect_read(32'h2004, word[31:0]);
        end_case;

        // Coefficient access that never completes
        begin_case("coef_timeout", 100);
        ack_limit  = 3000;
        coef_delay = -1;
        expect_write(32'h2000, 32'h00000123);
        bus_write(32'h2010, 32'h00000002);
        check_true(bus_acked && bus_err === 1'b1, "time-out answered without the error bit");
        check_true(bus_ack_edge - bus_request_edge >= 2047 && bus_ack_edge - bus_request_edge < 2047 + 20,
                   $sformatf("time-out answered %0d cycles after the command",
                             bus_ack_edge - bus_request_edge));
        coef_late = 1'b1;
        @(negedge clk);
        coef_late = 1'b0;
        wait_cycles(20);
        coef_delay = 9;
        expect_read(32'h2014, 32'h00000000);
        expect_write(32'h2000, 32'h00000456);
        expect_write(32'h2010, 32'h00000002);
        word = coef_word(19'h00456);
        expect_read(32'h2004, word[31:0]);
        end_case;

        // Completions around the time limit answer with the word or the error bit
        begin_case("coef_completion_near_limit", 100);
        ack_limit = 3000;
        for (n = 2042; n <= 2050; n = n + 1) begin
            coef_delay = n;
            target     = 19'h20000 + n[18:0];
            word       = coef_word(target);
            expect_write(32'h2000, {13'd0, target});
            bus_write(32'h2010, 32'h00000002);
            check_true(bus_acked && bus_ack_edge - bus_request_edge < 2047 + 20,
                       $sformatf("completion after %0d cycles answered late", n));
            if (bus_acked && bus_err === 1'b0) begin
                bus_read(32'h2004);
                if (bus_rdata !== word[31:0])
                    note_error($sformatf("completion after %0d cycles answered without the error bit, data 0x%08h",
                                         n, bus_rdata));
            end
            wait_cycles(20);
        end
        end_case;

        // Commands written while the arbiter is in reset wait for its release
        begin_case("coef_arbiter_in_reset", 100);
        ack_limit    = 3000;
        coef_delay   = 12;
        block_cycles = 200;
        wait_cycles(2);
        expect_write(32'h2000, 32'h0006A5A5);
        expect_write(32'h2004, 32'h0F0F0F0F);
        expect_write(32'h2010, 32'h00000001);
        check_true(coef_strobes == 1 && coef_strobe_edge >= release_edge,
                   $sformatf("strobe at %0d, arbiter released at %0d", coef_strobe_edge, release_edge));
        check_true(bus_ack_edge > coef_done_edge && coef_seen_addr === 19'h6A5A5 && !coef_kind_read,
                   "write command after the release");
        block_cycles = 3000;
        wait_cycles(2);
        bus_write(32'h2010, 32'h00000002);
        coef_commands = coef_commands - 1;
        check_true(bus_acked && bus_err === 1'b1, "command held past the time limit answered without the error bit");
        check_true(bus_ack_edge - bus_request_edge >= 2047 && bus_ack_edge - bus_request_edge < 2047 + 20,
                   $sformatf("held command answered %0d cycles after the write", bus_ack_edge - bus_request_edge));
        wait_cycles(1100);
        check_true(coef_strobes == 1, "held command issued after its time-out");
        expect_write(32'h2000, 32'h00000321);
        expect_write(32'h2010, 32'h00000002);
        word = coef_word(19'h00321);
        expect_read(32'h2004, word[31:0]);
        end_case;

        // Every read-write register reads back exactly what its outputs hold
        begin_case("config_read_matches_ports", 100);
        for (n = 0; n < 3; n = n + 1)
            for (entry = 0; entry < CONFIGS; entry = entry + 1) begin
                expect_write(config_address[entry], n == 0 ? 32'hFFFFFFFF : n == 1 ? 32'h5AA5C33C : 32'h0);
                expect_read(config_address[entry], port_value(config_address[entry]));
            end
        end_case;

        // Events up to and during a reset are not counted afterwards
        begin_case("reset_while_counting", 100);
        start_periodic(0, 29, 11, 0);
        start_periodic(1, 261, 1, 0);
        start_periodic(2, 200, 11, 3);
        start_bursts(3, 270, 20, 10);
        start_periodic(4, 5, 11, 0);
        wait_cycles(500);
        rst = 1'b1;
        wait_cycles(4);
        clear_expected;
        rst = 1'b0;
        wait_cycles(400);
        stop_sources;
        wait_cycles(200);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Pulses taken in reset on the row that the sweep visits first
        begin_case("reset_pulses_first_row", 100);
        start_periodic(0, 1, 11, 0);
        start_periodic(1, 2, 11, 0);
        wait_cycles(300);
        rst = 1'b1;
        stop_sources;
        start_periodic(0, 0, 1, 0);
        start_periodic(1, 3, 1, 0);
        wait_cycles(4);
        clear_expected;
        rst = 1'b0;
        stop_sources;
        start_periodic(0, 1, 11, 0);
        wait_cycles(300);
        stop_sources;
        wait_cycles(200);
        expect_counter(0, expected[0]);
        expect_counter(3, expected[3]);
        expect_totals;
        check_status(1'b0);
        end_case;

        // Flash block passed through to the flash controller
        begin_case("flash_pass_through", 100);
        for (n = 0; n < 10; n = n + 1) begin
            flash_delay = 1 + n * 3;
            index = n == 0 ? 32'h3000 : n == 1 ? 32'h3004 : n == 2 ? 32'h3008 : n == 3 ? 32'h300C
                  : n == 4 ? 32'h3100 : n == 5 ? 32'h31FC : n == 6 ? 32'h3010 : n == 7 ? 32'h3FFC
                  : n == 8 ? 32'h3200 : 32'h3104;
            bus_access(n % 2 == 1, index, 32'h0BAD0000 + n);
            check_true(bus_acked && bus_err === 1'b0, "flash access refused");
            check_true(bus_ack_edge > flash_ack_edge, "acknowledged before the flash controller");
            check_true(flash_seen_addr === index[11:2] && flash_seen_write === (n % 2 == 1),
                       $sformatf("flash address 0x%03h for 0x%05h", flash_seen_addr, index));
            if (n % 2 == 1)
                check_true(flash_seen_data === 32'h0BAD0000 + n, "flash write data");
            else
                check_value(bus_rdata, {16'hF1A5, 6'd0, index[11:2]}, "flash read data");
        end
        end_case;

        $display("tb_reg_file: %0d passed, %0d failed", cases_passed, cases_failed);
        $finish;
    end

endmodule
