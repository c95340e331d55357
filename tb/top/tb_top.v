// ===========================================================================
// tb_top.v
// Top-level testbench of the readout image
// ===========================================================================

`timescale 1ps / 1ps

module tb_top;

    // =======================================================================
    // Run options
    // =======================================================================
    localparam real PHY_PPM      = -65.0;
`ifdef TB_CHIPS
    localparam      CHIPS        = `TB_CHIPS;
`else
    localparam      CHIPS        = 8;
`endif
    localparam      MAX_OPS      = 192;
    localparam      MAX_TRIGGERS = 8192;
    localparam      MAX_ACTIONS  = 256;

    localparam [15:0] PAIRS_PRESENT = 16'hFFFF >> (16 - 2 * CHIPS);

    localparam [47:0] HOST_MAC  = 48'h020000000010;
    localparam [31:0] HOST_IP   = 32'hC0A80101;
    localparam [15:0] HOST_PORT = 16'h4D00;
    localparam [15:0] DATA_DEST = 16'h5000;
    localparam [15:0] REG_PORT  = 16'h4D46;

    // Coefficient access block of the register file
    localparam [23:0] COEF_ADDRESS = 24'h002000;
    localparam [23:0] COEF_LOW     = 24'h002004;
    localparam [23:0] COEF_MIDDLE  = 24'h002008;
    localparam [23:0] COEF_HIGH    = 24'h00200C;
    localparam [23:0] COEF_COMMAND = 24'h002010;

    // Board defaults, which the testbench never changes
    localparam [47:0] BOARD_MAC = 48'h02004D460001;
    localparam [31:0] BOARD_IP  = 32'hC0A80110;
    localparam [15:0] DATA_PORT = 16'h4D47;

    reg [8*512-1:0] scenario;
    reg [8*512-1:0] outdir;
    reg             xcheck;
    integer         time_limit_us;

    // Scenario options, from the testbench lines of the scenario
    real    local_ppm;
    real    local_drift_ppm_per_ms;
    reg     t0_soft_mode;
    reg     run_at_t0;
    reg     triggers_async;
    reg     softreset_test;
    reg     trigger_hold;
    real    host_period_us;
    real    tail_us;

    integer failures;

    task fail;
        input [8*160-1:0] message;
        begin
            failures = failures + 1;
            $display("TB FAIL at %0t ps: %0s", $realtime, message);
            $fflush;
        end
    endtask

    initial begin
        failures               = 0;
        scenario               = "";
        outdir                 = ".";
        xcheck                 = $test$plusargs("xcheck");
        time_limit_us          = 20000;
        local_ppm              = 35.0;
        local_drift_ppm_per_ms = 4.0;
        t0_soft_mode           = 1'b0;
        run_at_t0              = 1'b0;
        triggers_async         = 1'b0;
        softreset_test         = 1'b0;
        trigger_hold           = 1'b0;
        host_period_us         = 0.0;
        tail_us                = 40.0;
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "";
        if (!$value$plusargs("outdir=%s", outdir))
            outdir = ".";
        if (!$value$plusargs("time_limit_us=%d", time_limit_us))
            time_limit_us = 20000;
    end

    // =======================================================================
    // Clock sources
    // =======================================================================
    // Edges are placed on absolute times so that a ppm offset does not
    // round away one period at a time.
    reg  ref_clk;
    reg  ref_enable;
    reg  local_osc;

    initial begin : reference_source
        real next_edge;
        ref_clk    = 1'b0;
        ref_enable = 1'b1;
        next_edge  = 3100.0;
        forever begin
            #(next_edge - $realtime);
            ref_clk   = ref_enable ? ~ref_clk : 1'b0;
            next_edge = next_edge + 12500.0;
        end
    end

    initial begin : local_source
        real next_edge;
        real ppm;
        local_osc = 1'b0;
        next_edge = 7300.0;
        #1;
        forever begin
            #(next_edge - $realtime);
            local_osc = ~local_osc;
            ppm       = local_ppm + local_drift_ppm_per_ms * ($realtime / 1.0e9);
            next_edge = next_edge + 20000.0 / (1.0 + ppm * 1.0e-6);
        end
    end

    // =======================================================================
    // Image, SRAM, PHY and chips
    // =======================================================================
    reg         trigger_in;
    reg         t0_in;
    wire        busy_out;
    wire [15:0] link_p;
    wire [7:0]  chip_cmd_p;
    wire [7:0]  chip_clk_p;
    wire        sram_clk;
    wire [18:0] sram_addr;
    wire        sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n;
    wire [71:0] sram_dq;
    wire        rgmii_rxc, rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
    wire        rgmii_rxc_tree;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;
    wire        flash_cs_n, flash_mosi;
    wire [3:0]  led;

    pullup (phy_mdio);

    // RXC reaches the image's capture registers through its clock tree, which
    // the primitive models do not delay, so the interface budget's mid-range
    // insertion of 3 ns is put on the pin here.
    assign #3000 rgmii_rxc_tree = rgmii_rxc;

    // A synthesized netlist has its chip count built in and no parameter
`ifdef NETLIST
    mfx_top u_dut (
`else
    mfx_top #(
        .CHIPS (CHIPS)
    ) u_dut (
`endif
        .ref_clk_in   (ref_clk),
        .local_osc_in (local_osc),
        .trigger_in   (trigger_in),
        .t0_in        (t0_in),
        .busy_out     (busy_out),
        .link_p       (link_p),
        .chip_cmd_p   (chip_cmd_p),
        .chip_clk_p   (chip_clk_p),
        .sram_clk     (sram_clk),
        .sram_addr    (sram_addr),
        .sram_ce_n    (sram_ce_n),
        .sram_we_n    (sram_we_n),
        .sram_adv_n   (sram_adv_n),
        .sram_oe_n    (sram_oe_n),
        .sram_dq      (sram_dq),
        .rgmii_rxc    (rgmii_rxc_tree),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (1'b1),
        .led          (led)
    );

    // =======================================================================
    // Pin checks from the first reset on
    // =======================================================================
    // The image's pin registers power up at random, so the SRAM and PHY
    // models judge the pins from the edge after the first one at which the
    // reset of their clock is seen.
    reg sram_reset_seen;
    reg sram_judged;
    reg tx_reset_seen;
    reg tx_judged;

    initial begin
        sram_reset_seen = 1'b0;
        sram_judged     = 1'b0;
        tx_reset_seen   = 1'b0;
        tx_judged       = 1'b0;
    end

    always @(posedge u_dut.clk_sram) begin
        if (u_dut.rst_sram === 1'b1)
            sram_reset_seen <= 1'b1;
        sram_judged <= sram_reset_seen;
    end

    always @(posedge u_dut.clk_tx) begin
        if (u_dut.rst_tx === 1'b1)
            tx_reset_seen <= 1'b1;
        tx_judged <= tx_reset_seen;
    end

    wire [31:0] sram_timing_errors;

    sram_model u_sram (
        .clk           (sram_clk),
        .addr          (sram_addr),
        .ce_n          (sram_ce_n),
        .we_n          (sram_we_n),
        .adv_n         (sram_adv_n),
        .oe_n          (sram_oe_n),
        .dq            (sram_dq),
        .judge         (sram_judged),
        .timing_errors (sram_timing_errors)
    );

    wire [31:0] phy_frames_received, phy_frames_sent, phy_frame_errors;

    rgmii_phy #(
        .PPM (PHY_PPM)
    ) u_phy (
        .txc             (rgmii_txc),
        .tx_ctl          (rgmii_tx_ctl),
        .txd             (rgmii_txd),
        .judge           (tx_judged),
        .rxc             (rgmii_rxc),
        .rx_ctl          (rgmii_rx_ctl),
        .rxd             (rgmii_rxd),
        .frames_received (phy_frames_received),
        .frames_sent     (phy_frames_sent),
        .frame_errors    (phy_frame_errors)
    );

    reg  [15:0] line_drop;
    reg  [15:0] error_request;
    reg  [15:0] line_invalid;
    reg  [7:0]  relock_ignore;
    reg         close_logs;
    reg         play_on_start;
    wire [63:0] chip_tick      [0:7];
    wire [7:0]  chip_playing;
    wire [31:0] chip_bursts    [0:7];
    wire [31:0] chip_dropped   [0:7];
    wire [31:0] chip_errors    [0:7];
    wire [31:0] chip_moves     [0:7];
    wire [31:0] chip_ignored   [0:7];
    wire [15:0] status_sent;

    genvar chip;
    generate
        for (chip = 0; chip < 8; chip = chip + 1) begin : g_chip
            // Skews spread over most of a bit, drifts over a few tenths.
            // The jitter is the interface budget's 0.3 ns peak to peak,
            // because the capture model has no setup and hold window and a
            // smaller jitter hides the bit edges from the eye sweep.
            chip_emulator #(
                .CHIP            (chip),
                .SKEW0_PS        (250.0 + 331.0 * ((3 * chip) % 7)),
                .SKEW1_PS        (420.0 + 283.0 * ((5 * chip + 2) % 7)),
                .JITTER_PS       (150.0),
                .DRIFT_PS        (140.0 + 10.0 * chip),
                .DRIFT_PERIOD_NS (90000.0 + 13000.0 * chip)
            ) u_chip (
                .clk_in          (chip_clk_p[chip < CHIPS ? chip : 0]),
                .cmd_in          (chip_cmd_p[chip < CHIPS ? chip : 0]),
                .line_drop       (line_drop[2*chip +: 2]),
                .error_request   (error_request[2*chip +: 2]),
                .line_invalid    (line_invalid[2*chip +: 2]),
                .relock_ignore   (relock_ignore[chip]),
                .close_logs      (close_logs),
                .play_on_start   (play_on_start),
                .link_out        (link_p[2*chip +: 2]),
                .chip_tick       (chip_tick[chip]),
                .playing         (chip_playing[chip]),
                .bursts          (chip_bursts[chip]),
                .hits_dropped    (chip_dropped[chip]),
                .errors_sent     (chip_errors[chip]),
                .time_moves      (chip_moves[chip]),
                .relocks_ignored (chip_ignored[chip]),
                .status_sent     (status_sent[2*chip +: 2])
            );
        end
    endgenerate

    initial begin
        trigger_in    = 1'b0;
        t0_in         = 1'b0;
        line_drop     = 16'd0;
        error_request = 16'd0;
        line_invalid  = 16'd0;
        relock_ignore = 8'd0;
        close_logs    = 1'b0;
        play_on_start = 1'b0;
    end

    // =======================================================================
    // Image time
    // =======================================================================
    // Image time is read from the time counter in clk_link, in fine units
    // (1/16 tick).
    wire        clk_link  = u_dut.clk_link;
    wire        clk_proc  = u_dut.clk_proc;
    wire [63:0] now_fine  = {12'd0, u_dut.link_tick, u_dut.link_phase, 2'b00};

    reg      t0_done;
    realtime t0_time;
    realtime image_zero;

    initial begin
        t0_done    = 1'b0;
        t0_time    = 0.0;
        image_zero = 0.0;
    end

    // T0 taken by the image, seen at a clk_proc edge since the pulse is
    // one cycle long. The pulse is judged only from the first reset of
    // clk_proc on and not during a reset, since it powers up at random.
    reg t0_seen;
    reg proc_reset_seen;

    initial begin
        t0_seen         = 1'b0;
        proc_reset_seen = 1'b0;
    end

    always @(posedge clk_proc) begin
        if (u_dut.rst_proc === 1'b1)
            proc_reset_seen = 1'b1;
        else if (proc_reset_seen && u_dut.t0_done === 1'b1)
            t0_seen = 1'b1;
    end

    // Scenario time counts from the first T0 and runs on across a T0 pulse
    // or T0_SOFT in mid-run, as the generator and the model count it. When
    // a counter restarts, the time it would have reached is added to its
    // offset, to within a tick for the clk_proc copy.
    reg  [63:0] link_offset;
    reg  [63:0] proc_offset;
    reg  [63:0] link_last;
    reg  [63:0] proc_last;
    reg         link_armed;
    reg         proc_armed;
    wire [63:0] proc_now  = {28'd0, u_dut.now_tick, 4'd0};
    wire [63:0] run_fine  = now_fine + link_offset;
    wire [63:0] proc_fine = proc_now + proc_offset;

    initial begin
        link_offset = 64'd0;
        proc_offset = 64'd0;
        link_last   = 64'd0;
        proc_last   = 64'd0;
        link_armed  = 1'b0;
        proc_armed  = 1'b0;
    end

    task arm_restart;
        begin
            link_armed = 1'b1;
            proc_armed = 1'b1;
        end
    endtask

    always @(negedge clk_link) begin
        if (link_armed && now_fine < link_last) begin
            link_offset = link_offset + link_last + 64'd4 - now_fine;
            link_armed  = 1'b0;
        end
        link_last = now_fine;
    end

    always @(posedge clk_proc) begin
        if (proc_armed && proc_now < proc_last) begin
            proc_offset = proc_offset + proc_last + 64'd16 - proc_now;
            proc_armed  = 1'b0;
        end
        proc_last = proc_now;
    end

    task automatic wait_run_fine;
        input [63:0] target;
        begin
            while (!t0_done || run_fine < target)
                @(negedge clk_link);
        end
    endtask

    task automatic wait_us;
        input real microseconds;
        begin
            #(microseconds * 1.0e6);
        end
    endtask

    // =======================================================================
    // Output files
    // =======================================================================
    integer records_file;
    integer flags_file;
    integer triggers_file;
    integer links_file;
    integer line_file;
    integer reference_file;
    integer log_file;

    initial begin
        #1;
        if (!xcheck) begin
            records_file   = $fopen({outdir, "/records.txt"}, "w");
            flags_file     = $fopen({outdir, "/flag_events.txt"}, "w");
            triggers_file  = $fopen({outdir, "/triggers_sent.txt"}, "w");
            links_file     = $fopen({outdir, "/link_events.txt"}, "w");
            line_file      = $fopen({outdir, "/data_frames.txt"}, "w");
            reference_file = $fopen({outdir, "/reference_flag.txt"}, "w");
        end
        log_file = $fopen({outdir, "/tb_log.txt"}, "w");
    end

    // =======================================================================
    // Ethernet host
    // =======================================================================
    reg [7:0]  frame_out [0:1535];
    integer    frame_out_length;
    reg [31:0] next_sequence;
    integer    ip_identification;

    reg [7:0]  op_code    [0:MAX_OPS-1];
    reg [23:0] op_address [0:MAX_OPS-1];
    reg [31:0] op_data    [0:MAX_OPS-1];
    integer    op_count;

    reg [7:0]  reply_code    [0:MAX_OPS-1];
    reg [23:0] reply_address [0:MAX_OPS-1];
    reg [31:0] reply_data    [0:MAX_OPS-1];
    reg [7:0]  reply_bytes   [0:1535];
    integer    reply_length;
    integer    reply_ops;
    reg [31:0] reply_sequence;
    integer    replies_received;
    integer    arp_replies;
    integer    request_retries;

    // Each caller takes the host before it fills the operation list, since
    // the register tasks are shared.
    integer host_owner;

    task automatic host_acquire;
        input integer id;
        begin
            while (host_owner != id) begin
                while (host_owner != 0)
                    #(1000);
                host_owner = id;
                #1;
            end
        end
    endtask

    task host_release;
        begin
            host_owner = 0;
        end
    endtask

    initial begin
        host_owner        = 0;
        next_sequence     = 32'd1;
        ip_identification = 1;
        op_count          = 0;
        replies_received  = 0;
        arp_replies       = 0;
        request_retries   = 0;
    end

    task put8;
        input integer index;
        input [7:0]   value;
        begin
            frame_out[index] = value;
        end
    endtask

    task put16;
        input integer index;
        input [15:0]  value;
        begin
            frame_out[index]     = value[15:8];
            frame_out[index + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer index;
        input [31:0]  value;
        begin
            put16(index, value[31:16]);
            put16(index + 2, value[15:0]);
        end
    endtask

    task put48;
        input integer index;
        input [47:0]  value;
        begin
            put16(index, value[47:32]);
            put32(index + 2, value[31:0]);
        end
    endtask

    // Ethernet, IPv4 and UDP headers around a payload already in place
    task wrap_udp;
        input [47:0]  destination_mac;
        input [31:0]  destination_ip;
        input [15:0]  destination_port;
        input integer payload_length;
        integer       i;
        integer       total;
        reg   [31:0]  sum;
        begin
            put48(0, destination_mac);
            put48(6, HOST_MAC);
            put16(12, 16'h0800);
            put8(14, 8'h45);
            put8(15, 8'h00);
            total = 28 + payload_length;
            put16(16, total[15:0]);
            put16(18, ip_identification[15:0]);
            put16(20, 16'h4000);
            put8(22, 8'd64);
            put8(23, 8'd17);
            put16(24, 16'h0000);
            put32(26, HOST_IP);
            put32(30, destination_ip);
            sum = 32'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {16'd0, frame_out[i], frame_out[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0]);
            put16(34, HOST_PORT);
            put16(36, destination_port);
            total = 8 + payload_length;
            put16(38, total[15:0]);
            put16(40, 16'h0000);
            ip_identification = ip_identification + 1;
            frame_out_length  = 42 + payload_length;
            for (i = frame_out_length; i < 60; i = i + 1)
                frame_out[i] = 8'h00;
            if (frame_out_length < 60)
                frame_out_length = 60;
        end
    endtask

    task send_frame_out;
        integer i;
        begin
            for (i = 0; i < frame_out_length; i = i + 1)
                u_phy.load_byte(i, frame_out[i]);
            u_phy.send_frame(frame_out_length, 0);
        end
    endtask

    // Request datagram of the operations in op_*
    task build_request;
        input [31:0] sequence_number;
        integer      i;
        begin
            put16(42, 16'h4D46);
            put8(44, 8'h01);
            put8(45, 8'd16);
            put32(46, sequence_number);
            put16(50, op_count[15:0]);
            put16(52, 16'h0000);
            put32(54, 32'h0);
            for (i = 0; i < op_count; i = i + 1) begin
                put8(58 + 8 * i, op_code[i]);
                put8(59 + 8 * i, op_address[i][23:16]);
                put16(60 + 8 * i, op_address[i][15:0]);
                put32(62 + 8 * i, op_data[i]);
            end
            wrap_udp(BOARD_MAC, BOARD_IP, REG_PORT, 16 + 8 * op_count);
        end
    endtask

    // One register request with the operations in op_*, answered in reply_*.
    // A request without an answer is sent again with the same sequence
    // number, which the replay rule answers without executing it twice.
    task transact_sequence;
        input [31:0]  sequence_number;
        output        answered;
        integer       attempt;
        integer       seen;
        realtime      deadline;
        begin
            answered = 1'b0;
            for (attempt = 0; attempt < 3 && !answered; attempt = attempt + 1) begin
                build_request(sequence_number);
                seen = replies_received;
                send_frame_out;
                if (attempt > 0)
                    request_retries = request_retries + 1;
                deadline = $realtime + 400.0e6;
                while (!answered && $realtime < deadline) begin
                    #(100000);
                    if (replies_received != seen && reply_sequence == sequence_number)
                        answered = 1'b1;
                    seen = replies_received;
                end
            end
        end
    endtask

    task check_reply;
        input   answered;
        integer i;
        begin
            if (!answered)
                fail("register request without reply");
            else if (reply_ops != op_count)
                fail("register reply holds another number of operations");
            else
                for (i = 0; i < op_count; i = i + 1)
                    if (reply_address[i] != op_address[i] || reply_code[i][6:0] != op_code[i][6:0])
                        fail("register reply operation differs from the request's");
        end
    endtask

    // -----------------------------------------------------------------------
    // Host engine
    // -----------------------------------------------------------------------
    // The caller that holds the host posts one job and waits for it. The
    // request code then exists once, which keeps the simulation's compiled
    // processes small.
    localparam JOB_REQUEST = 0;
    localparam JOB_REPEAT  = 1;
    localparam JOB_ARP     = 2;
    localparam JOB_SEND    = 3;

    integer    job_kind;
    reg [31:0] job_sequence;
    reg        job_answered;
    integer    jobs_posted;
    integer    jobs_done;

    initial begin
        job_kind     = JOB_REQUEST;
        job_sequence = 32'd0;
        job_answered = 1'b0;
        jobs_posted  = 0;
        jobs_done    = 0;
    end

    initial begin : host_engine
        forever begin
            wait (jobs_posted != jobs_done);
            if (job_kind == JOB_REQUEST || job_kind == JOB_REPEAT) begin
                transact_sequence(job_sequence, job_answered);
                if (job_kind == JOB_REQUEST)
                    check_reply(job_answered);
            end else begin
                if (job_kind == JOB_ARP)
                    build_arp_request;
                else
                    build_request(job_sequence);
                send_frame_out;
            end
            jobs_done = jobs_posted;
        end
    end

    task run_job;
        input integer kind;
        input [31:0]  sequence_number;
        begin
            job_kind     = kind;
            job_sequence = sequence_number;
            jobs_posted  = jobs_posted + 1;
            wait (jobs_done == jobs_posted);
        end
    endtask

    task transact;
        begin
            run_job(JOB_REQUEST, next_sequence);
            next_sequence = next_sequence + 32'd1;
        end
    endtask

    task op_clear;
        begin
            op_count = 0;
        end
    endtask

    task op_write;
        input [23:0] address;
        input [31:0] data;
        begin
            op_code[op_count]    = 8'd2;
            op_address[op_count] = address;
            op_data[op_count]    = data;
            op_count             = op_count + 1;
        end
    endtask

    task op_read;
        input [23:0] address;
        begin
            op_code[op_count]    = 8'd1;
            op_address[op_count] = address;
            op_data[op_count]    = 32'd0;
            op_count             = op_count + 1;
        end
    endtask

    task op_refused;
        begin
            op_code[op_count]    = 8'd0;
            op_address[op_count] = 24'h000000;
            op_data[op_count]    = 32'd0;
            op_count             = op_count + 1;
        end
    endtask

    // Counter n at byte address 0x1000 + 4n
    function [23:0] counter_address;
        input integer index;
        begin
            counter_address = 24'h001000 + {index[21:0], 2'b00};
        end
    endfunction

    task read_register;
        input  [23:0] address;
        output [31:0] value;
        begin
            op_clear;
            op_read(address);
            transact;
            value = reply_data[0];
            if (reply_code[0] != 8'd1)
                fail("register read answered with an error");
        end
    endtask

    task write_register;
        input [23:0] address;
        input [31:0] value;
        begin
            op_clear;
            op_write(address, value);
            transact;
            if (reply_code[0] != 8'd2)
                fail("register write answered with an error");
        end
    endtask

    task send_arp_request;
        begin
            run_job(JOB_ARP, 32'd0);
        end
    endtask

    task build_arp_request;
        integer i;
        begin
            put48(0, 48'hFFFFFFFFFFFF);
            put48(6, HOST_MAC);
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            put8(18, 8'd6);
            put8(19, 8'd4);
            put16(20, 16'h0001);
            put48(22, HOST_MAC);
            put32(28, HOST_IP);
            put48(32, 48'h0);
            put32(38, BOARD_IP);
            for (i = 42; i < 60; i = i + 1)
                frame_out[i] = 8'h00;
            frame_out_length = 60;
        end
    endtask

    // =======================================================================
    // Frames from the image
    // =======================================================================
    integer  frames_seen;
    integer  data_frames;
    realtime last_data_frame;
    integer data_records;
    integer event_records;
    integer oversize_frames;
    integer oversize_datagrams;
    integer bad_frames;
    integer other_frames;
    integer largest_frame;
    integer largest_data_frame;
    integer largest_datagram;
    reg [31:0] data_sequence;
    reg [31:0] last_time_high;
    reg        triggered_mode;

    initial begin
        frames_seen        = 0;
        data_frames        = 0;
        last_data_frame    = 0.0;
        data_records       = 0;
        event_records      = 0;
        oversize_frames    = 0;
        oversize_datagrams = 0;
        bad_frames         = 0;
        other_frames       = 0;
        largest_frame      = 0;
        largest_data_frame = 0;
        largest_datagram   = 0;
        data_sequence      = 32'd0;
        last_time_high     = 32'd0;
        triggered_mode     = 1'b0;
    end

    integer proc_resets;
    integer proc_resets_seen;

    initial begin
        proc_resets      = 0;
        proc_resets_seen = 0;
    end

    always @(posedge u_dut.rst_proc) proc_resets = proc_resets + 1;

    function [7:0] rx8;
        input integer number;
        input integer index;
        begin
            rx8 = u_phy.frame_byte(number, index);
        end
    endfunction

    function [15:0] rx16;
        input integer number;
        input integer index;
        begin
            rx16 = {rx8(number, index), rx8(number, index + 1)};
        end
    endfunction

    function [31:0] rx32;
        input integer number;
        input integer index;
        begin
            rx32 = {rx16(number, index), rx16(number, index + 2)};
        end
    endfunction

    function [47:0] rx48;
        input integer number;
        input integer index;
        begin
            rx48 = {rx16(number, index), rx32(number, index + 2)};
        end
    endfunction

    task take_frame;
        input integer number;
        integer       length;
        reg           fcs_ok;
        reg           framing;
        integer       gap;
        integer       ip_length;
        integer       udp_length;
        integer       count;
        integer       i;
        integer       b;
        reg   [31:0]  sum;
        reg   [15:0]  ethertype;
        reg   [7:0]   kind;
        reg   [159:0] record;
        reg   [31:0]  sequence_number;
        reg   [7:0]   status_mode;
        realtime      frame_end;
        begin
            u_phy.frame_info(number, length, fcs_ok, framing, gap);
            ethertype = rx16(number, 12);
            if (length > largest_frame)
                largest_frame = length;
            if (length > 1518) begin
                oversize_frames = oversize_frames + 1;
                fail("frame longer than 1,518 bytes");
            end
            if (!fcs_ok || !framing || gap < 12 || length < 64) begin
                bad_frames = bad_frames + 1;
                $fdisplay(log_file, "bad frame %0d: length %0d fcs %0d framing %0d gap %0d, bytes %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                          number, length, fcs_ok, framing, gap, rx8(number, 0), rx8(number, 1), rx8(number, 2),
                          rx8(number, 3), rx8(number, 4), rx8(number, 5), rx8(number, 6), rx8(number, 7),
                          rx8(number, 8), rx8(number, 9), rx8(number, 10), rx8(number, 11), rx8(number, 12),
                          rx8(number, 13), rx8(number, 14), rx8(number, 15));
                fail("frame with a bad FCS, preamble, gap or length");
            end else if (ethertype == 16'h0806) begin
                if (rx16(number, 20) == 16'h0002 && rx48(number, 22) == BOARD_MAC &&
                    rx32(number, 28) == BOARD_IP && rx48(number, 32) == HOST_MAC)
                    arp_replies = arp_replies + 1;
                else
                    fail("ARP frame that is not a reply to the host");
            end else if (ethertype == 16'h0800 && rx8(number, 23) == 8'd17) begin
                ip_length  = {16'd0, rx16(number, 16)};
                udp_length = {16'd0, rx16(number, 38)};
                if (ip_length > largest_datagram)
                    largest_datagram = ip_length;
                if (ip_length > 1500) begin
                    oversize_datagrams = oversize_datagrams + 1;
                    fail("IP datagram longer than 1,500 bytes");
                end
                sum = 32'd0;
                for (b = 14; b < 34; b = b + 2)
                    sum = sum + {16'd0, rx16(number, b)};
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                if (sum[15:0] != 16'hFFFF)
                    fail("IP header checksum wrong");
                if (udp_length != ip_length - 20 || ip_length + 14 + 4 > length)
                    fail("UDP or IP length does not fit the frame");
                if (rx16(number, 42) != 16'h4D46 || rx8(number, 44) != 8'h01)
                    fail("datagram header magic or version wrong");
                kind            = rx8(number, 45);
                sequence_number = rx32(number, 46);
                count           = {16'd0, rx16(number, 50)};

                if (kind == 8'd1) begin
                    data_frames     = data_frames + 1;
                    last_data_frame = $realtime;

                    // End of the frame on the line and its records, for the rate
                    u_phy.frame_end_time(number, frame_end);
                    if (t0_done)
                        $fdisplay(line_file, "%0d %0d", $rtoi((frame_end - image_zero) / 1562.5), count);
                    if (length > largest_data_frame)
                        largest_data_frame = length;
                    if (rx48(number, 0) != HOST_MAC || rx32(number, 30) != HOST_IP ||
                        rx16(number, 36) != DATA_DEST)
                        fail("data datagram not sent to the DEST registers");
                    if (rx48(number, 6) != BOARD_MAC || rx32(number, 26) != BOARD_IP ||
                        rx16(number, 34) != DATA_PORT)
                        fail("data datagram not sent from the board's MAC, IP and DATA_PORT");
                    // The data sequence restarts at zero only after a reset of
                    // clk_proc, soft resets included. A datagram whose sending
                    // had begun may still end after the reset has started, so
                    // two resets close together can each restart it.
                    if (sequence_number != data_sequence &&
                        !(sequence_number == 32'd0 && proc_resets != proc_resets_seen)) begin
                        $fdisplay(log_file, "data sequence %0d, expected %0d", sequence_number, data_sequence);
                        fail("data datagram sequence not consecutive");
                    end
                    if (sequence_number == 32'd0)
                        proc_resets_seen = proc_resets_seen + 1 < proc_resets - 1 ? proc_resets - 1 :
                                           proc_resets_seen + 1;
                    data_sequence = sequence_number + 32'd1;
                    if (count == 0 || count > 72 || udp_length != 8 + 16 + 20 * count)
                        fail("data datagram record count does not match its length");
                    status_mode = rx8(number, 53) >> 2;
                    if (status_mode[0] != triggered_mode)
                        fail("datagram status mode bit does not match MODE");
                    if (rx32(number, 54) < last_time_high)
                        fail("datagram time_hi went back");
                    last_time_high = rx32(number, 54);
                    for (i = 0; i < count && 58 + 20 * i + 20 <= length - 4; i = i + 1) begin
                        for (b = 0; b < 20; b = b + 1)
                            record = {record[151:0], rx8(number, 58 + 20 * i + b)};
                        $fdisplay(records_file, "%040x", record);
                        if (record[159]) begin
                            event_records = event_records + 1;
                            note_event(record);
                        end else
                            data_records = data_records + 1;
                    end
                end else if (kind == 8'd2) begin
                    if (rx16(number, 36) != HOST_PORT || rx32(number, 30) != HOST_IP ||
                        rx16(number, 34) != REG_PORT)
                        fail("register reply not sent back to the request's source");
                    reply_length = length - 4;
                    for (b = 0; b < reply_length && b < 1536; b = b + 1)
                        reply_bytes[b] = rx8(number, b);
                    reply_ops = count;
                    for (i = 0; i < count && i < MAX_OPS; i = i + 1) begin
                        reply_code[i]    = rx8(number, 58 + 8 * i);
                        reply_address[i] = {rx8(number, 59 + 8 * i), rx16(number, 60 + 8 * i)};
                        reply_data[i]    = rx32(number, 62 + 8 * i);
                    end
                    reply_sequence   = sequence_number;
                    replies_received = replies_received + 1;
                end else begin
                    other_frames = other_frames + 1;
                    fail("UDP datagram of an unknown type");
                end
            end else begin
                other_frames = other_frames + 1;
                fail("frame of an unknown ethertype");
            end
        end
    endtask

    // The four-state run judges the outputs only, so it counts frames.
    initial begin
        forever begin
            wait (phy_frames_received > frames_seen);
            if (phy_frames_received - frames_seen >= 64)
                fail("received frames overran the PHY model's ring");
            if (!xcheck)
                take_frame(frames_seen);
            frames_seen = frames_seen + 1;
        end
    end

    // =======================================================================
    // Flag edges as the image saw them
    // =======================================================================
    // Each edge is written with the clk_proc time copy of its cycle, which
    // the ordering buffers use for the interval, in scenario time.
    integer    flag_edges;
    integer    pair_scan;
    reg [15:0] locked_seen;
    reg        reference_seen;
    reg        reference_first;
    reg [35:0] reference_time;

    initial begin
        flag_edges      = 0;
        locked_seen     = 16'hFFFF;
        reference_seen  = 1'b0;
        reference_first = 1'b1;
        reference_time  = 36'd0;
    end

    // Edges before T0 go to the log only, since the model's time starts there
    always @(posedge clk_proc) begin
        if (!t0_done && !xcheck && u_dut.rst_proc === 1'b0) begin
            for (pair_scan = 0; pair_scan < 2 * CHIPS; pair_scan = pair_scan + 1)
                if (u_dut.loss_open[pair_scan] || u_dut.loss_close[pair_scan])
                    $fdisplay(log_file, "before T0 at %0t: pair %0d %0s", $realtime, pair_scan,
                              u_dut.loss_open[pair_scan] ? "loss_open" : "loss_close");
        end
    end

    always @(posedge clk_proc) begin
        if (t0_done && !xcheck) begin
            for (pair_scan = 0; pair_scan < 2 * CHIPS; pair_scan = pair_scan + 1) begin
                if (u_dut.loss_open[pair_scan]) begin
                    $fdisplay(flags_file, "%0d loss_open %0d", proc_fine, pair_scan);
                    flag_edges = flag_edges + 1;
                end
                if (u_dut.loss_close[pair_scan]) begin
                    $fdisplay(flags_file, "%0d loss_close %0d", proc_fine, pair_scan);
                    flag_edges = flag_edges + 1;
                end
                if (u_dut.word_dropped[pair_scan] | u_dut.crc_error[pair_scan] | u_dut.lane_overflow[pair_scan]) begin
                    $fdisplay(flags_file, "%0d data_loss %0d", proc_fine, pair_scan);
                    flag_edges = flag_edges + 1;
                end
            end
            for (pair_scan = 0; pair_scan < 2 * CHIPS; pair_scan = pair_scan + 1) begin
                if (u_dut.lane_locked[pair_scan] !== locked_seen[pair_scan])
                    $fdisplay(links_file, "%0d %0s %0d", proc_fine,
                              u_dut.lane_locked[pair_scan] ? "locked" : "unlocked", pair_scan);
                locked_seen[pair_scan] = u_dut.lane_locked[pair_scan];
                if (u_dut.lane_loss[pair_scan])
                    $fdisplay(links_file, "%0d loss %0d", proc_fine, pair_scan);
                if (u_dut.lane_relock[pair_scan])
                    $fdisplay(links_file, "%0d relock %0d", proc_fine, pair_scan);
            end
            // The reference interval follows the flag of STATUS bit 1. A
            // flag already set at T0 opens it at time zero.
            if (u_dut.ref_flag !== reference_seen) begin
                reference_time = reference_first ? 36'd0 : {u_dut.now_tick, 4'd0};
                $fdisplay(flags_file, "%0d %0s", reference_first ? 64'd0 : proc_fine,
                          u_dut.ref_flag ? "ref_open" : "ref_close");
                $fdisplay(reference_file, "%0d %0s", reference_time, u_dut.ref_flag ? "set" : "clear");
                flag_edges     = flag_edges + 1;
                reference_seen = u_dut.ref_flag;
            end
            reference_first = 1'b0;
        end
    end

    // =======================================================================
    // Reset edges
    // =======================================================================
    // A reset of clk_proc, in the link events with its RESET_DOMAINS bit
    always @(posedge u_dut.rst_proc) if (t0_done && !xcheck) $fdisplay(links_file, "%0d reset_start 1", run_fine);
    always @(negedge u_dut.rst_proc) if (t0_done && !xcheck) $fdisplay(links_file, "%0d reset_end 1", run_fine);

    // Status words as the chips send them, in the link events
    reg [15:0] status_seen;
    integer    status_pair;

    initial status_seen = 16'd0;

    always @(status_sent) begin
        for (status_pair = 0; status_pair < 2 * CHIPS; status_pair = status_pair + 1)
            if (status_sent[status_pair] !== status_seen[status_pair] && t0_done && !xcheck)
                $fdisplay(links_file, "%0d status %0d", run_fine, status_pair);
        status_seen = status_sent;
    end

    // Tick bits 3:0 at the end of every clk_proc reset after T0, since the
    // time copy's first valid sample depends on them
    reg [15:0] reset_positions;
    reg        reset_positions_all;

    initial begin
        reset_positions     = 16'd0;
        reset_positions_all = 1'b0;
    end

    always @(negedge u_dut.rst_proc) begin
        if (t0_done && !xcheck) begin
            reset_positions[u_dut.link_tick[3:0]] = 1'b1;
            $fdisplay(log_file, "clk_proc reset ended at fine %0d, tick bits 3:0 at %0d", now_fine,
                      u_dut.link_tick[3:0]);
        end
    end

`ifndef NETLIST
    // Cycles from the end of a clk_proc reset to a valid time copy
    integer valid_wait;

    initial valid_wait = -1;

    always @(posedge clk_proc) begin
        if (u_dut.rst_proc === 1'b1) begin
            valid_wait = xcheck ? -1 : 0;
        end else if (valid_wait >= 0) begin
            valid_wait = valid_wait + 1;
            if (u_dut.now_valid === 1'b1) begin
                $fdisplay(log_file, "time copy valid %0d clk_proc cycles after the reset's end", valid_wait);
                valid_wait = -1;
            end
        end
    end
`endif

    // =======================================================================
    // Busy edges
    // =======================================================================
    integer busy_rises;
    integer busy_falls;

    initial begin
        busy_rises = 0;
        busy_falls = 0;
    end

    always @(posedge busy_out) begin
        if (t0_done && !xcheck) begin
            busy_rises = busy_rises + 1;
            $fdisplay(log_file, "busy asserted at fine %0d", now_fine);
        end
    end

    always @(negedge busy_out) begin
        if (t0_done && !xcheck) begin
            busy_falls = busy_falls + 1;
            $fdisplay(log_file, "busy released at fine %0d", now_fine);
        end
    end

    // =======================================================================
    // Triggers
    // =======================================================================
    // A trigger is raised half a clk_link cycle before the edge whose count
    // is its time, so the image's stamp (the count after the edge that
    // first samples it high) equals the generated time. Asynchronous
    // triggers go out on nominal time instead. The stamp actually taken is
    // written for the model either way.
    reg [63:0] trigger_time [0:MAX_TRIGGERS-1];
    integer    trigger_count;
    integer    triggers_driven;
    integer    triggers_moved;
    reg        trigger_armed;
    reg [63:0] trigger_target;

    initial begin
        trigger_count   = 0;
        triggers_driven = 0;
        triggers_moved  = 0;
        trigger_armed   = 1'b0;
        trigger_target  = 64'd0;
    end

    integer triggers_withheld;

    initial triggers_withheld = 0;

    always @(posedge clk_link) begin
        if (trigger_in && !trigger_armed && t0_done) begin
            trigger_armed = 1'b1;
            #1;
            $fdisplay(triggers_file, "%0d", now_fine);
            triggers_driven = triggers_driven + 1;
            if (now_fine != trigger_target)
                triggers_moved = triggers_moved + 1;
        end else if (!trigger_in) begin
            trigger_armed = 1'b0;
        end
    end

    task drive_triggers;
        integer index;
        begin
            for (index = 0; index < trigger_count; index = index + 1) begin
                trigger_target = trigger_time[index];
                if (triggers_async) begin
                    if (image_zero + trigger_target * 1562.5 > $realtime)
                        #(image_zero + trigger_target * 1562.5 - $realtime);
                end else begin
                    while (now_fine + 4 < trigger_target)
                        @(negedge clk_link);
                end
                // A source that honours busy sends no trigger while it is high
                if (trigger_hold && busy_out === 1'b1) begin
                    triggers_withheld = triggers_withheld + 1;
                    $fdisplay(log_file, "trigger at fine %0d withheld while busy", trigger_target);
                end else begin
                    trigger_in = 1'b1;
                    #(25000);
                    trigger_in = 1'b0;
                    #(6250);
                end
            end
        end
    endtask

    // =======================================================================
    // Scenario files
    // =======================================================================
    reg [23:0] config_address [0:255];
    reg [31:0] config_data    [0:255];
    integer    config_count;

    reg [8*16-1:0] action_kind   [0:MAX_ACTIONS-1];
    reg [63:0]     action_time   [0:MAX_ACTIONS-1];
    reg [63:0]     action_end    [0:MAX_ACTIONS-1];
    integer        action_pair   [0:MAX_ACTIONS-1];
    reg [8*16-1:0] action_domain [0:MAX_ACTIONS-1];
    integer        action_count;
    integer        reset_actions;

    integer    end_slot;
    reg [31:0] ref_stable_us;

    initial ref_stable_us = 32'd50;

    // Triggers placed against the forwarded clock, register writes in
    // scenario time and the checks of chip time against image time
    localparam MAX_CLOCK_TRIGGERS = 64;
    localparam MAX_TIMED_WRITES   = 16;

    reg [63:0] clock_trigger_time    [0:MAX_CLOCK_TRIGGERS-1];
    real       clock_trigger_offset  [0:MAX_CLOCK_TRIGGERS-1];
    integer    clock_trigger_count;
    reg [63:0] timed_write_time      [0:MAX_TIMED_WRITES-1];
    reg [23:0] timed_write_address   [0:MAX_TIMED_WRITES-1];
    reg [31:0] timed_write_data      [0:MAX_TIMED_WRITES-1];
    integer    timed_write_count;
    reg        reference_unadopted;
    reg        clock_phase_check;
    reg        chip_time_locked;
    integer    stamp_tolerance;

    initial begin
        clock_trigger_count = 0;
        timed_write_count   = 0;
        reference_unadopted = 1'b0;
        clock_phase_check   = 1'b0;
        chip_time_locked    = 1'b0;
        stamp_tolerance     = -1;
    end

    // Rest of a line, after the fields a key takes
    task skip_line;
        input integer file;
        integer       character;
        begin
            character = $fgetc(file);
            while (character != 10 && character != -1)
                character = $fgetc(file);
        end
    endtask

    // A second RESET_DOMAINS write after that many refused operations (18
    // clk_proc cycles each), in every judged reset request, so that the
    // second reset comes while the buffers still clear after the first. The
    // coefficient read then follows the second.
    integer second_reset_gap;

    initial second_reset_gap = 0;

    // invalid_line_in_reset PAIR LENGTH_US: the line of PAIR carries invalid
    // characters for LENGTH_US from the start of the first clk_proc reset
    // after T0, so that the pair declares its loss while clk_proc is held in
    // reset.
    reg     reset_damage;
    integer reset_damage_pair;
    integer reset_damage_length;

    initial begin
        reset_damage        = 1'b0;
        reset_damage_pair   = 0;
        reset_damage_length = 0;
    end

    task read_scenario;
        integer         file;
        reg [8*32-1:0]  word;
        reg [8*32-1:0]  word2;
        integer         a;
        integer         b;
        integer         c;
        real            value;
        real            length;
        reg [31:0]      address;
        reg [31:0]      data;
        integer         slots;
        begin
            config_count  = 0;
            action_count  = 0;
            reset_actions = 0;
            end_slot      = 0;

            // Register writes of the scenario
            file = $fopen({scenario, "/config.txt"}, "r");
            if (file == 0)
                fail("config.txt missing");
            else begin
                while ($fscanf(file, "%h %h\n", address, data) == 2) begin
                    config_address[config_count] = address[23:0];
                    config_data[config_count]    = data;
                    config_count                 = config_count + 1;
                end
                $fclose(file);
            end

            // Triggers
            file = $fopen({scenario, "/triggers.txt"}, "r");
            if (file == 0)
                fail("triggers.txt missing");
            else begin
                while (trigger_count < MAX_TRIGGERS && $fscanf(file, "%d\n", a) == 1) begin
                    trigger_time[trigger_count] = {32'd0, a};
                    trigger_count               = trigger_count + 1;
                end
                $fclose(file);
            end

            // Drops, reference losses and resets
            file = $fopen({scenario, "/events.txt"}, "r");
            if (file == 0)
                fail("events.txt missing");
            else begin
                while ($fscanf(file, "%d %s", a, word) == 2) begin
                    action_kind[action_count] = word[8*16-1:0];
                    action_time[action_count] = a * 64'd16 * 64'd1000 / 64'd25000;
                    action_end[action_count]  = action_time[action_count];
                    action_pair[action_count] = 0;
                    if (word == "drop" && $fscanf(file, "%d %d", b, c) == 2) begin
                        action_pair[action_count] = b;
                        action_end[action_count]  = c * 64'd16 * 64'd1000 / 64'd25000;
                        action_count              = action_count + 1;
                    end else if (word == "refloss" && $fscanf(file, "%d", c) == 1) begin
                        action_end[action_count] = c * 64'd16 * 64'd1000 / 64'd25000;
                        action_count             = action_count + 1;
                    end else if (word == "reset" && $fscanf(file, "%s", word2) == 1) begin
                        action_domain[action_count] = word2[8*16-1:0];
                        action_count                = action_count + 1;
                        reset_actions               = reset_actions + 1;
                    end else if (word == "t0_soft" || word == "t0_pulse") begin
                        action_count = action_count + 1;
                    end else begin
                        fail("events.txt line not understood");
                    end
                    skip_line(file);
                end
                $fclose(file);
            end

            // Testbench lines of the scenario; run.sh reads the others
            file = $fopen({scenario, "/tb_actions.txt"}, "r");
            if (file != 0) begin
                while ($fscanf(file, "%s", word) == 1) begin
                    if (word == "code_error" && $fscanf(file, "%f %d", value, b) == 2) begin
                        action_kind[action_count] = "code_error";
                        action_time[action_count] = {32'd0, $rtoi(value * 640.0)};
                        action_end[action_count]  = action_time[action_count];
                        action_pair[action_count] = b;
                        action_count              = action_count + 1;
                    end else if (word == "invalid_line" && $fscanf(file, "%f %d %f", value, b, length) == 3) begin
                        if (b < 0 || b >= 2 * CHIPS)
                            fail("invalid_line names a pair the image does not have");
                        action_kind[action_count] = "invalid_line";
                        action_time[action_count] = {32'd0, $rtoi(value * 640.0)};
                        action_end[action_count]  = {32'd0, $rtoi((value + length) * 640.0)};
                        action_pair[action_count] = b;
                        action_count              = action_count + 1;
                    end else if (word == "invalid_line_in_reset" && $fscanf(file, "%d %f", b, length) == 2) begin
                        if (b < 0 || b >= 2 * CHIPS)
                            fail("invalid_line_in_reset names a pair the image does not have");
                        reset_damage        = 1'b1;
                        reset_damage_pair   = b;
                        reset_damage_length = $rtoi(length * 640.0);
                    end else if (word == "relock_ignored" && $fscanf(file, "%d %f %f", b, value, length) == 3) begin
                        if (b < 0 || b >= CHIPS)
                            fail("relock_ignored names a chip the image does not have");
                        action_kind[action_count] = "relock_ignore";
                        action_time[action_count] = {32'd0, $rtoi(value * 640.0)};
                        action_end[action_count]  = {32'd0, $rtoi(length * 640.0)};
                        action_pair[action_count] = b;
                        action_count              = action_count + 1;
                    end else if (word == "local_ppm" && $fscanf(file, "%f", value) == 1)
                        local_ppm = value;
                    else if (word == "local_drift" && $fscanf(file, "%f", value) == 1)
                        local_drift_ppm_per_ms = value;
                    else if (word == "host_period_us" && $fscanf(file, "%f", value) == 1)
                        host_period_us = value;
                    else if (word == "tail_us" && $fscanf(file, "%f", value) == 1)
                        tail_us = value;
                    else if (word == "t0" && $fscanf(file, "%s", word2) == 1)
                        t0_soft_mode = word2 == "soft";
                    else if (word == "run" && $fscanf(file, "%s", word2) == 1)
                        run_at_t0 = word2 == "at_t0";
                    else if (word == "triggers" && $fscanf(file, "%s", word2) == 1)
                        triggers_async = word2 == "async";
                    else if (word == "softreset_repeat")
                        softreset_test = 1'b1;
                    else if (word == "second_reset_after" && $fscanf(file, "%d", b) == 1)
                        second_reset_gap = b;
                    else if (word == "hold_triggers_while_busy")
                        trigger_hold = 1'b1;
                    else if (word == "reset_positions" && $fscanf(file, "%s", word2) == 1)
                        reset_positions_all = word2 == "all";
                    skip_line(file);
                end
                $fclose(file);
            end

            // Length of the pair streams
            for (a = 0; a < config_count; a = a + 1)
                if (config_address[a] == 24'h000030)
                    ref_stable_us = config_data[a];

            for (a = 0; a < 8; a = a + 1) begin
                slots = 0;
                case (a)
                    0: slots = g_chip[0].u_chip.slot_count[0] > g_chip[0].u_chip.slot_count[1] ?
                               g_chip[0].u_chip.slot_count[0] : g_chip[0].u_chip.slot_count[1];
                    1: slots = g_chip[1].u_chip.slot_count[0] > g_chip[1].u_chip.slot_count[1] ?
                               g_chip[1].u_chip.slot_count[0] : g_chip[1].u_chip.slot_count[1];
                    2: slots = g_chip[2].u_chip.slot_count[0] > g_chip[2].u_chip.slot_count[1] ?
                               g_chip[2].u_chip.slot_count[0] : g_chip[2].u_chip.slot_count[1];
                    3: slots = g_chip[3].u_chip.slot_count[0] > g_chip[3].u_chip.slot_count[1] ?
                               g_chip[3].u_chip.slot_count[0] : g_chip[3].u_chip.slot_count[1];
                    4: slots = g_chip[4].u_chip.slot_count[0] > g_chip[4].u_chip.slot_count[1] ?
                               g_chip[4].u_chip.slot_count[0] : g_chip[4].u_chip.slot_count[1];
                    5: slots = g_chip[5].u_chip.slot_count[0] > g_chip[5].u_chip.slot_count[1] ?
                               g_chip[5].u_chip.slot_count[0] : g_chip[5].u_chip.slot_count[1];
                    6: slots = g_chip[6].u_chip.slot_count[0] > g_chip[6].u_chip.slot_count[1] ?
                               g_chip[6].u_chip.slot_count[0] : g_chip[6].u_chip.slot_count[1];
                    default: slots = g_chip[7].u_chip.slot_count[0] > g_chip[7].u_chip.slot_count[1] ?
                               g_chip[7].u_chip.slot_count[0] : g_chip[7].u_chip.slot_count[1];
                endcase
                if (slots > end_slot)
                    end_slot = slots;
            end
            if (end_slot == 0)
                fail("pair streams empty");
            $fdisplay(log_file, "scenario: %0d register writes, %0d triggers, %0d actions, %0d slots",
                      config_count, trigger_count, action_count, end_slot);
        end
    endtask

    // Testbench lines for the time checks; read_scenario takes the others.
    // reference unadopted: T0 and the run start before the reference is
    // adopted. clock_trigger US NS: a trigger NS after a rising edge of the
    // forwarded clock, at scenario time US. stamp_tolerance FINE: judge those
    // stamps against chip time. clock_phase: judge the forwarded clock at the
    // pins. chip_time locked: judge chip time whenever the pairs are locked.
    // write_at US ADDRESS DATA: a register write in scenario time, in hex.
    task read_timing_lines;
        integer        file;
        reg [8*32-1:0] word;
        reg [8*32-1:0] word2;
        integer        number;
        real           time_us;
        real           offset_ns;
        reg [31:0]     address;
        reg [31:0]     data;
        begin
            file = $fopen({scenario, "/tb_actions.txt"}, "r");
            if (file != 0) begin
                while ($fscanf(file, "%s", word) == 1) begin
                    if (word == "reference" && $fscanf(file, "%s", word2) == 1)
                        reference_unadopted = word2 == "unadopted";
                    else if (word == "clock_phase")
                        clock_phase_check = 1'b1;
                    else if (word == "chip_time" && $fscanf(file, "%s", word2) == 1)
                        chip_time_locked = word2 == "locked";
                    else if (word == "stamp_tolerance" && $fscanf(file, "%d", number) == 1)
                        stamp_tolerance = number;
                    else if (word == "clock_trigger" && $fscanf(file, "%f %f", time_us, offset_ns) == 2) begin
                        if (clock_trigger_count == MAX_CLOCK_TRIGGERS)
                            fail("more clock triggers than the testbench holds");
                        else if (clock_trigger_count > 0 &&
                                 clock_trigger_time[clock_trigger_count - 1] >= $rtoi(time_us * 640.0))
                            fail("clock triggers not in rising order of time");
                        else if (offset_ns < 0.5 || offset_ns > 24.0)
                            fail("clock trigger offset outside one forwarded clock period");
                        else begin
                            clock_trigger_time[clock_trigger_count]   = $rtoi(time_us * 640.0);
                            clock_trigger_offset[clock_trigger_count] = offset_ns * 1000.0;
                            clock_trigger_count = clock_trigger_count + 1;
                        end
                    end else if (word == "write_at" && $fscanf(file, "%f %h %h", time_us, address, data) == 3) begin
                        if (timed_write_count == MAX_TIMED_WRITES)
                            fail("more timed register writes than the testbench holds");
                        else begin
                            timed_write_time[timed_write_count]    = $rtoi(time_us * 640.0);
                            timed_write_address[timed_write_count] = address[23:0];
                            timed_write_data[timed_write_count]    = data;
                            timed_write_count = timed_write_count + 1;
                        end
                    end
                    skip_line(file);
                end
                $fclose(file);
            end
            $fdisplay(log_file, "timing lines: %0d clock triggers, %0d timed writes, reference %0s, stamp tolerance %0d fine",
                      clock_trigger_count, timed_write_count, reference_unadopted ? "unadopted" : "adopted",
                      stamp_tolerance);
        end
    endtask

    task sort_actions;
        integer        i;
        integer        j;
        reg [8*16-1:0] kind;
        reg [63:0]     start;
        reg [63:0]     finish;
        integer        pair;
        reg [8*16-1:0] domain_name;
        begin
            for (i = 1; i < action_count; i = i + 1)
                for (j = i; j > 0 && action_time[j - 1] > action_time[j]; j = j - 1) begin
                    kind        = action_kind[j];
                    start       = action_time[j];
                    finish      = action_end[j];
                    pair        = action_pair[j];
                    domain_name = action_domain[j];
                    action_kind[j]   = action_kind[j - 1];
                    action_time[j]   = action_time[j - 1];
                    action_end[j]    = action_end[j - 1];
                    action_pair[j]   = action_pair[j - 1];
                    action_domain[j] = action_domain[j - 1];
                    action_kind[j - 1]   = kind;
                    action_time[j - 1]   = start;
                    action_end[j - 1]    = finish;
                    action_pair[j - 1]   = pair;
                    action_domain[j - 1] = domain_name;
                end
        end
    endtask

    // =======================================================================
    // Resets of one domain
    // =======================================================================
    // The request holds the coefficient address, the RESET_DOMAINS write,
    // filler operations, the coefficient read command and the reads of its
    // result, STATUS and TIME_LO. The filler comes from a calibration reset
    // made before the run, so that the coefficient command reaches the
    // arbiter on the earliest clk_proc cycle the register bridge can reach
    // after the reset has ended. Operations are 18 to 21 cycles apart, so
    // that cycle can lie a few cycles after the first; the offset reached
    // is logged and counted.
    reg        reset_watch;
    realtime   reset_fall_time;
    realtime   access_time;
    integer    reset_domain_bit;
    integer    access_offset;
    integer    filler_refused;
    integer    filler_config;
    integer    filler_counter;
    integer    filler_total;
    integer    resets_done;
    integer    late_accesses;
    reg [2:0]  calibrated;

    initial begin
        reset_watch      = 1'b0;
        reset_domain_bit = 0;
        access_offset    = 0;
        filler_refused   = 0;
        filler_config    = 0;
        filler_counter   = 0;
        filler_total     = 0;
        resets_done      = 0;
        late_accesses    = 0;
        calibrated       = 3'b000;
    end

    wire watched_reset = reset_domain_bit == 0 ? u_dut.rst_link :
                         reset_domain_bit == 1 ? u_dut.rst_proc : u_dut.rst_sram;

    always @(posedge clk_proc) begin
        if (reset_watch && u_dut.coef_read && access_time == 0.0)
            access_time = $realtime;
    end

    always @(negedge watched_reset) if (reset_watch) reset_fall_time = $realtime;

    // Filler of refused operations (18 cycles), configuration reads (20)
    // and counter reads (21) of the least total that is at least need.
    task choose_filler;
        input integer need;
        integer       refused;
        integer       config_reads;
        integer       counter_reads;
        integer       total;
        begin
            filler_total   = 1000000;
            filler_refused = 0;
            filler_config  = 0;
            filler_counter = 0;
            for (refused = 0; refused < 6; refused = refused + 1)
                for (config_reads = 0; config_reads < 6; config_reads = config_reads + 1)
                    for (counter_reads = 0; counter_reads < 6; counter_reads = counter_reads + 1) begin
                        total = 18 * refused + 20 * config_reads + 21 * counter_reads;
                        if (total >= need && total < filler_total) begin
                            filler_total   = total;
                            filler_refused = refused;
                            filler_config  = config_reads;
                            filler_counter = counter_reads;
                        end
                    end
        end
    endtask

    // Offset 1 is the first clk_proc cycle after the reset has ended: the
    // command is high in that cycle and seen at the edge that ends it.
    task reset_request;
        input integer domain;
        input         judge;
        integer       i;
        reg   [18:0]  coefficient_address;
        begin
            coefficient_address = 19'h2A5C3 ^ {resets_done[2:0], 16'h0};
            reset_domain_bit = domain;
            access_time      = 0.0;
            reset_fall_time  = 0.0;
            reset_watch      = 1'b1;
            op_clear;
            op_write(COEF_ADDRESS, {13'd0, coefficient_address});
            op_write(24'h000044, 32'd1 << domain);
            if (judge && second_reset_gap > 0) begin
                for (i = 0; i < second_reset_gap; i = i + 1)
                    op_refused;
                op_write(24'h000044, 32'd1 << domain);
            end
            for (i = 0; i < filler_refused; i = i + 1)
                op_refused;
            for (i = 0; i < filler_config; i = i + 1)
                op_read(24'h000000);
            for (i = 0; i < filler_counter; i = i + 1)
                op_read(24'h001000);
            op_write(COEF_COMMAND, 32'd2);
            op_read(COEF_LOW);
            op_read(COEF_MIDDLE);
            op_read(COEF_HIGH);
            op_read(24'h00000C);
            op_read(24'h000080);
            transact;
            reset_watch = 1'b0;

            access_offset = $rtoi((access_time - reset_fall_time) / 11111.1 + 100.5) - 100;
            $fdisplay(log_file, "reset of domain %0d: coefficient command %0d clk_proc cycles after the release, filler %0d cycles (%0d/%0d/%0d), reply at fine %0d",
                      domain, access_offset, filler_total, filler_refused, filler_config, filler_counter, now_fine);

            if (judge) begin
                if (reset_fall_time == 0.0)
                    fail("domain reset not seen");
                if (access_time == 0.0 || access_offset < 1)
                    fail("coefficient command not made after the reset ended");
                if (access_offset > 1)
                    late_accesses = late_accesses + 1;
                for (i = 0; i < op_count; i = i + 1)
                    if (reply_code[i][7] && op_code[i] != 8'd0)
                        fail("register operation after a domain reset answered with an error");
                check_coefficient(coefficient_address, reply_data[op_count - 5], reply_data[op_count - 4],
                                  reply_data[op_count - 3]);
            end
        end
    endtask

    reg [71:0] sram_image_word;

    task check_coefficient;
        input [18:0] address;
        input [31:0] low;
        input [31:0] middle;
        input [31:0] high;
        begin
            sram_image_word = u_sram.memory[address];
            if ({high[7:0], middle, low} != sram_image_word) begin
                $fdisplay(log_file, "coefficient %05x read %02x%08x%08x, SRAM holds %018x", address, high[7:0],
                          middle, low, sram_image_word);
                fail("coefficient read after a domain reset returned the wrong word");
            end
        end
    endtask

    task calibrate_reset;
        input integer domain;
        begin
            filler_refused = 0;
            filler_config  = 0;
            filler_counter = 0;
            filler_total   = 0;
            reset_request(domain, 1'b0);
            choose_filler(1 - access_offset);
            $fdisplay(log_file, "calibration of domain %0d: offset %0d without filler", domain, access_offset);
            calibrated[domain] = 1'b1;
            wait_us(30.0);
        end
    endtask

    // =======================================================================
    // Chip time against image time
    // =======================================================================
    // Chip time must equal image time modulo 2^16 at the chip's clock edges
    // while the chip's pairs are locked and the reference flag is clear. A
    // clk_link reset or switch stops the forwarded clock for a few ticks, so
    // the chips lag until the next sync, while the pairs take in nothing or
    // the flag covers them.
    integer time_mismatches;
    reg     time_check;

    initial begin
        time_mismatches = 0;
        time_check      = 1'b0;
    end

    always @(posedge chip_clk_p[0]) begin
        #1;
        if (time_check && chip_playing[0] && !u_dut.ref_flag && u_dut.lane_locked[1:0] == 2'b11 &&
            chip_tick[0][15:0] != u_dut.link_tick[15:0]) begin
            if (time_mismatches < 5)
                $fdisplay(log_file, "chip 0 time %04x, image time %04x at %0t", chip_tick[0][15:0],
                          u_dut.link_tick[15:0], $realtime);
            time_mismatches = time_mismatches + 1;
        end
    end

    // =======================================================================
    // T0_SOFT in mid-run
    // =======================================================================
    // CONTROL is written with RUN and T0_SOFT. The time the image takes to
    // restart its time is logged, since the chips stamp the hits after it
    // from the requested time. Chip time is not judged from the request to
    // 5 us after the restart, because the chips take the new time only with
    // the sync that follows.
    task automatic t0_soft_action;
        reg [63:0] requested;
        realtime   sent;
        begin
            time_check = 1'b0;
            host_acquire(3);
            arm_restart;
            requested = now_fine;
            sent      = $realtime;
            write_register(24'h000008, 32'h3);
            host_release;
            while (now_fine >= requested && $realtime - sent < 20.0e6)
                @(negedge clk_link);
            if (now_fine >= requested)
                fail("time not restarted within 20 us of a T0_SOFT");
            else
                $fdisplay(log_file, "T0_SOFT requested at fine %0d, image time restarted %0d fine later",
                          requested, $rtoi(($realtime - sent) / 1562.5));
            wait_us(5.0);
            time_check = 1'b1;
        end
    endtask

    // =======================================================================
    // T0 pulse in mid-run
    // =======================================================================
    // A pulse on t0_in as at the start of the run. Chip time is not judged
    // until 5 us after it, since the chips take the new time with the sync
    // that follows.
    task automatic t0_pulse_action;
        reg [63:0] requested;
        begin
            time_check = 1'b0;
            arm_restart;
            requested  = now_fine;
            t0_in      = 1'b1;
            wait_us(0.1);
            t0_in = 1'b0;
            if (now_fine >= requested)
                fail("time not restarted by a T0 pulse");
            else
                $fdisplay(log_file, "T0 pulse at fine %0d, image time %0d fine 0.1 us later",
                          requested, now_fine);
            wait_us(5.0);
            time_check = 1'b1;
        end
    endtask

    // =======================================================================
    // Actions in scenario time
    // =======================================================================
    task automatic run_action;
        input integer index;
        integer       domain;
        begin
            wait_run_fine(action_time[index]);
            if (action_kind[index] == "drop") begin
                line_drop[action_pair[index]] = 1'b1;
                $fdisplay(links_file, "%0d drop %0d", run_fine, action_pair[index]);
                wait_run_fine(action_end[index]);
                line_drop[action_pair[index]] = 1'b0;
                $fdisplay(links_file, "%0d restore %0d", run_fine, action_pair[index]);
            end else if (action_kind[index] == "refloss") begin
                ref_enable = 1'b0;
                $fdisplay(log_file, "reference stopped at fine %0d", now_fine);
                wait_run_fine(action_end[index]);
                ref_enable = 1'b1;
                $fdisplay(log_file, "reference restored at fine %0d", now_fine);
            end else if (action_kind[index] == "code_error") begin
                error_request[action_pair[index]] = ~error_request[action_pair[index]];
            end else if (action_kind[index] == "invalid_line") begin
                line_invalid[action_pair[index]] = 1'b1;
                $fdisplay(links_file, "%0d invalid_start %0d", run_fine, action_pair[index]);
                wait_run_fine(action_end[index]);
                line_invalid[action_pair[index]] = 1'b0;
                $fdisplay(links_file, "%0d invalid_end %0d", run_fine, action_pair[index]);
            end else if (action_kind[index] == "relock_ignore") begin
                relock_ignore[action_pair[index]] = 1'b1;
                $fdisplay(log_file, "chip %0d ignores relock requests from fine %0d", action_pair[index], run_fine);
                wait_run_fine(action_end[index]);
                relock_ignore[action_pair[index]] = 1'b0;
                $fdisplay(log_file, "chip %0d answers relock requests from fine %0d, %0d ignored", action_pair[index],
                          run_fine, chip_ignored[action_pair[index]]);
            end else if (action_kind[index] == "t0_soft") begin
                t0_soft_action;
            end else if (action_kind[index] == "t0_pulse") begin
                t0_pulse_action;
            end else if (action_kind[index] == "reset") begin
                domain = action_domain[index] == "link" ? 0 : action_domain[index] == "proc" ? 1 :
                         action_domain[index] == "sram" ? 2 : -1;
                if (domain < 0) begin
                    fail("reset domain not one of link, proc, sram");
                end else begin
                    $fdisplay(log_file, "reset of domain %0d requested at fine %0d", domain, now_fine);
                    host_acquire(3);
                    reset_request(domain, 1'b1);
                    host_release;
                    resets_done = resets_done + 1;
                end
            end
        end
    endtask

    reg actions_started;

    initial actions_started = 1'b0;

    genvar action_slot;
    generate
        for (action_slot = 0; action_slot < 16; action_slot = action_slot + 1) begin : g_action
            integer index;
            initial begin
                wait (actions_started);
                for (index = action_slot; index < action_count; index = index + 16)
                    run_action(index);
            end
        end
    endgenerate

    // Invalid characters from the start of a clk_proc reset. The case shows
    // nothing unless the loss is declared before the reset ends.
    initial begin : damage_in_reset
        reg [63:0] damage_start;
        realtime   reset_start;
        wait (actions_started);
        if (reset_damage) begin
            @(posedge u_dut.rst_proc);
            reset_start  = $realtime;
            damage_start = run_fine;
            if (u_dut.lane_locked[reset_damage_pair] !== 1'b1)
                fail("pair not locked when the clk_proc reset began, so no loss is declared in it");
            line_invalid[reset_damage_pair] = 1'b1;
            $fdisplay(links_file, "%0d invalid_start %0d", damage_start, reset_damage_pair);
            while (u_dut.lane_locked[reset_damage_pair] === 1'b1 && $realtime - reset_start < 5.0e6)
                @(negedge clk_link);
            $fdisplay(log_file, "pair %0d unlocked %0d ns after the clk_proc reset began, clk_proc reset %0s",
                      reset_damage_pair, $rtoi(($realtime - reset_start) / 1000.0),
                      u_dut.rst_proc === 1'b1 ? "still asserted" : "over");
            if (u_dut.lane_locked[reset_damage_pair] !== 1'b0 || u_dut.rst_proc !== 1'b1)
                fail("loss not declared while clk_proc was held in reset");
            wait_run_fine(damage_start + reset_damage_length);
            line_invalid[reset_damage_pair] = 1'b0;
            $fdisplay(links_file, "%0d invalid_end %0d", run_fine, reset_damage_pair);
        end
    end

    // =======================================================================
    // Trigger stamps and the forwarded clock against chip time
    // =======================================================================
    // A chip's tick starts at the rising edge of its forwarded clock, which
    // must come at phase 0 of the image's tick, so a trigger raised d after
    // that edge must be stamped 16 x the chip's tick plus d in fine units,
    // within the phase it is sampled in.
    reg [35:0] event_stamp      [0:MAX_TRIGGERS-1];
    reg        event_stamp_seen [0:MAX_TRIGGERS-1];
    integer    clock_trigger_index    [0:MAX_CLOCK_TRIGGERS-1];
    reg        clock_trigger_locked   [0:MAX_CLOCK_TRIGGERS-1];
    reg [15:0] clock_trigger_tick     [0:MAX_CLOCK_TRIGGERS-1];
    real       clock_trigger_expected [0:8*MAX_CLOCK_TRIGGERS-1];
    realtime   chip_rise              [0:7];
    integer    clock_trigger_worst;
    integer    clock_phase_errors;
    integer    clock_phase_checks;
    integer    chip_time_errors;
    integer    chip_time_checks;
    integer    event_index;

    initial begin
        for (event_index = 0; event_index < MAX_TRIGGERS; event_index = event_index + 1)
            event_stamp_seen[event_index] = 1'b0;
        clock_trigger_worst = 0;
        clock_phase_errors  = 0;
        clock_phase_checks  = 0;
        chip_time_errors    = 0;
        chip_time_checks    = 0;
    end

    task note_event;
        input [159:0] record;
        begin
            if (record[147:116] < MAX_TRIGGERS) begin
                event_stamp[record[128:116]]      = record[115:80];
                event_stamp_seen[record[128:116]] = 1'b1;
            end
        end
    endtask

    // Clock-aligned triggers, each 12.5 ns high and at least 12.5 ns low
    initial begin : clock_triggers
        integer k;
        integer c;
        wait (actions_started);
        for (k = 0; k < clock_trigger_count; k = k + 1) begin
            wait_run_fine(clock_trigger_time[k]);
            @(posedge chip_clk_p[0]);
            #(clock_trigger_offset[k]);
            clock_trigger_index[k]  = triggers_driven;
            clock_trigger_locked[k] = (u_dut.lane_locked & PAIRS_PRESENT) == PAIRS_PRESENT;
            clock_trigger_tick[k]   = chip_tick[0][15:0];
            for (c = 0; c < CHIPS; c = c + 1) begin
                clock_trigger_expected[8 * k + c] = 16.0 * chip_tick[c][15:0] + ($realtime - chip_rise[c]) / 1562.5;
                if (!chip_playing[c])
                    clock_trigger_locked[k] = 1'b0;
            end
            trigger_in = 1'b1;
            #(12500);
            trigger_in = 1'b0;
            #(12500);
        end
    end

    // Register writes in image time
    initial begin : timed_writes
        integer k;
        wait (actions_started);
        for (k = 0; k < timed_write_count; k = k + 1) begin
            wait_run_fine(timed_write_time[k]);
            host_acquire(4);
            write_register(timed_write_address[k], timed_write_data[k]);
            $fdisplay(log_file, "register %06x written with %08x at fine %0d", timed_write_address[k],
                      timed_write_data[k], now_fine);
            host_release;
        end
    end

    // Forwarded clock at the pins against the image's phase count, on both
    // clk_link edges. Reset and phase steps are left out for eight cycles.
    integer   pin_settle;
    reg [1:0] pin_phase_last;
    integer   pin_chip;

    initial begin
        pin_settle     = 8;
        pin_phase_last = 2'd0;
    end

    always @(posedge clk_link or negedge clk_link) begin
        if (clock_phase_check) begin
            #1;
            if (u_dut.rst_link !== 1'b0) begin
                pin_settle = 8;
            end else if (clk_link) begin
                if (u_dut.link_phase !== pin_phase_last + 2'd1)
                    pin_settle = 8;
                else if (pin_settle > 0)
                    pin_settle = pin_settle - 1;
                pin_phase_last = u_dut.link_phase;
            end
            if (t0_done && pin_settle == 0) begin
                clock_phase_checks = clock_phase_checks + 1;
                for (pin_chip = 0; pin_chip < CHIPS; pin_chip = pin_chip + 1)
                    if (chip_clk_p[pin_chip] !== !u_dut.link_phase[1]) begin
                        if (clock_phase_errors < 6)
                            $fdisplay(log_file, "forwarded clock of chip %0d is %b in phase %0d of tick %0d at %0t",
                                      pin_chip, chip_clk_p[pin_chip], u_dut.link_phase, u_dut.link_tick, $realtime);
                        clock_phase_errors = clock_phase_errors + 1;
                    end
            end
        end
    end

    // Chip time within a tick of image time once the chip's pairs have been
    // locked for 10 us, whatever the clock source
    genvar watched;
    generate
        for (watched = 0; watched < CHIPS; watched = watched + 1) begin : g_chip_time
            realtime   locked_since;
            reg [15:0] difference;

            initial locked_since = -1.0;

            always @(posedge chip_clk_p[watched]) begin
                chip_rise[watched] = $realtime;
                if (chip_time_locked) begin
                    #1;
                    if (u_dut.lane_locked[2*watched +: 2] !== 2'b11)
                        locked_since = -1.0;
                    else if (locked_since < 0.0)
                        locked_since = $realtime;
                    if (time_check && chip_playing[watched] && locked_since >= 0.0 &&
                        $realtime - locked_since > 10.0e6) begin
                        chip_time_checks = chip_time_checks + 1;
                        difference       = chip_tick[watched][15:0] - u_dut.link_tick[15:0];
                        if (difference != 16'd0 && difference != 16'd1 && difference != 16'hFFFF) begin
                            if (chip_time_errors < 10)
                                $fdisplay(log_file, "chip %0d time %04x, image time %04x at fine %0d", watched,
                                          chip_tick[watched][15:0], u_dut.link_tick[15:0], now_fine);
                            chip_time_errors = chip_time_errors + 1;
                        end
                    end
                end
            end
        end
    endgenerate

    task judge_time_checks;
        integer    k;
        integer    c;
        integer    outside;
        reg [19:0] stamp;
        real       difference;
        real       worst;
        begin
            outside = 0;
            for (k = 0; k < clock_trigger_count; k = k + 1) begin
                if (!clock_trigger_locked[k] && stamp_tolerance >= 0) begin
                    fail("clock trigger while a pair was unlocked or a chip idle, so chip time is not judged");
                end else if (stamp_tolerance < 0) begin
                    $fdisplay(log_file, "clock trigger %0d: stamp not judged", k);
                end else if (clock_trigger_index[k] >= MAX_TRIGGERS || !event_stamp_seen[clock_trigger_index[k]]) begin
                    fail("clock trigger without its event record");
                end else begin
                    stamp = event_stamp[clock_trigger_index[k]][19:0];
                    worst = 0.0;
                    for (c = 0; c < CHIPS; c = c + 1) begin
                        difference = stamp - clock_trigger_expected[8 * k + c];
                        if (difference >= 524288.0)
                            difference = difference - 1048576.0;
                        else if (difference < -524288.0)
                            difference = difference + 1048576.0;
                        if ((difference < 0.0 ? -difference : difference) > (worst < 0.0 ? -worst : worst))
                            worst = difference;
                    end
                    $fdisplay(log_file, "clock trigger %0d: %0.1f ns after the rise, chip 0 tick %04x, stamp %0d, expected %0.2f, worst difference %0.2f fine over %0d chips",
                              k, clock_trigger_offset[k] / 1000.0, clock_trigger_tick[k], stamp,
                              clock_trigger_expected[8 * k], worst, CHIPS);
                    if ((worst < 0.0 ? -worst : worst) > stamp_tolerance)
                        outside = outside + 1;
                    if ((worst < 0.0 ? -worst : worst) > (clock_trigger_worst < 0 ? -clock_trigger_worst : clock_trigger_worst))
                        clock_trigger_worst = $rtoi(worst < 0.0 ? worst - 0.5 : worst + 0.5);
                end
            end
            if (outside != 0) begin
                $fdisplay(log_file, "clock triggers: %0d of %0d stamps more than %0d fine from chip time", outside,
                          clock_trigger_count, stamp_tolerance);
                fail("trigger stamp off chip time by more than the tolerance");
            end

            if (clock_phase_check) begin
                $fdisplay(log_file, "forwarded clock: %0d edges checked, %0d pin levels outside phases 0 and 1",
                          clock_phase_checks, clock_phase_errors);
                if (clock_phase_checks == 0)
                    fail("forwarded clock not checked at the pins");
                if (clock_phase_errors != 0)
                    fail("forwarded clock not high in phases 0 and 1 of the image's count");
            end

            if (chip_time_locked) begin
                $fdisplay(log_file, "chip time: %0d edges checked, %0d more than a tick from image time",
                          chip_time_checks, chip_time_errors);
                if (chip_time_checks == 0)
                    fail("chip time not checked while the pairs were locked");
                if (chip_time_errors != 0)
                    fail("chip time more than a tick from image time with the pairs locked");
            end
        end
    endtask

    // Register and ARP traffic during the run, whose replies take the
    // line from the data frames
    reg host_traffic;

    initial host_traffic = 1'b0;

    initial begin : background_host
        reg [31:0] value;
        integer    round;
        wait (host_traffic);
        round = 0;
        while (host_traffic && host_period_us > 0.0) begin
            wait_us(host_period_us);
            if (host_traffic) begin
                host_acquire(2);
                if (round % 4 == 3) begin
                    send_arp_request;
                end else begin
                    read_register(24'h00000C, value);
                    if (!value[3])
                        fail("STATUS shows a PLL out of lock during the run");
                end
                host_release;
                round = round + 1;
            end
        end
    end

    // =======================================================================
    // Soft reset sent twice
    // =======================================================================
    integer soft_resets;

    initial soft_resets = 0;

`ifdef NETLIST
    always @(posedge u_dut.\u_clocks.soft_reset_hold ) soft_resets = soft_resets + 1;
`else
    always @(posedge u_dut.u_clocks.soft_reset_hold) soft_resets = soft_resets + 1;
`endif

    // Sequence numbers must follow the stored one, so the repeat comes
    // straight after the first request, and the counters of executed and
    // replayed requests are read just before and just after.
    task softreset_repeat;
        reg          answered;
        reg   [7:0]  first_reply [0:127];
        integer      first_length;
        integer      i;
        integer      differences;
        integer      resets_before;
        reg   [31:0] replayed_before;
        reg   [31:0] replayed_after;
        reg   [31:0] sequence_number;
        begin
            read_register(counter_address(271), replayed_before);
            resets_before = soft_resets;

            // First request, executed
            sequence_number = next_sequence;
            next_sequence   = next_sequence + 32'd1;
            op_clear;
            op_write(24'h000008, 32'h4);
            run_job(JOB_REPEAT, sequence_number);
            answered = job_answered;
            if (!answered)
                fail("soft reset request without reply");
            first_length = reply_length;
            for (i = 0; i < 128; i = i + 1)
                first_reply[i] = reply_bytes[i];
            wait_us(5.0);

            // The same request again, answered from the store
            op_clear;
            op_write(24'h000008, 32'h4);
            run_job(JOB_REPEAT, sequence_number);
            answered = job_answered;
            if (!answered)
                fail("repeated soft reset request without reply");
            differences = 0;
            for (i = 42; i < 128 && i < first_length; i = i + 1)
                if (first_reply[i] != reply_bytes[i])
                    differences = differences + 1;
            if (reply_length != first_length || differences != 0)
                fail("repeated soft reset answered with a different reply");
            wait_us(60.0);

            read_register(counter_address(271), replayed_after);
            $fdisplay(log_file, "soft reset repeat: %0d reset(s), %0d request(s) answered from the store, reply of %0d bytes with %0d payload bytes changed",
                      soft_resets - resets_before, replayed_after - replayed_before, reply_length, differences);
            if (soft_resets - resets_before != 1)
                fail("soft reset not executed exactly once");
            if (replayed_after - replayed_before != 32'd1)
                fail("repeated request not counted as answered from the stored reply");
        end
    endtask

    // =======================================================================
    // Bring-up and configuration
    // =======================================================================
    task wait_links;
        reg [31:0] status;
        integer    polls;
        begin
            status = 32'd0;
            polls  = 0;
            while (polls < 200 && !(status[31:16] == PAIRS_PRESENT && status[3] && (!status[1] || reference_unadopted))) begin
                wait_us(20.0);
                read_register(24'h00000C, status);
                polls = polls + 1;
            end
            $fdisplay(log_file, "status %08x after %0d polls at %0t", status, polls, $realtime);
            $display("tb: status %08x after %0d polls", status, polls);
            if (!(status[31:16] == PAIRS_PRESENT && status[3] && (!status[1] || reference_unadopted)))
                fail("pairs not locked or reference flag still set");
            if (reference_unadopted && !status[1])
                fail("reference adopted before the run, so no record is made before it");
        end
    endtask

    // The SRAM controller's read training writes words 0 and 1, so the
    // host loads them again from the scenario's image.
    task restore_trained_words;
        integer    file;
        integer    word;
        reg [71:0] value;
        begin
            file = $fopen({scenario, "/sram.hex"}, "r");
            if (file == 0)
                fail("sram.hex missing");
            for (word = 0; word < 2 && file != 0; word = word + 1) begin
                if ($fscanf(file, "%h\n", value) != 1)
                    fail("sram.hex unreadable");
                op_clear;
                op_write(COEF_ADDRESS, word);
                op_write(COEF_LOW, value[31:0]);
                op_write(COEF_MIDDLE, value[63:32]);
                op_write(COEF_HIGH, {24'd0, value[71:64]});
                op_write(COEF_COMMAND, 32'd1);
                op_write(COEF_COMMAND, 32'd2);
                op_read(COEF_LOW);
                op_read(COEF_MIDDLE);
                op_read(COEF_HIGH);
                transact;
                if (reply_code[4][7] || reply_code[5][7] ||
                    {reply_data[8][7:0], reply_data[7], reply_data[6]} != value)
                    fail("SRAM word 0 or 1 not loaded back after training");
            end
            if (file != 0)
                $fclose(file);
        end
    endtask

    task configure;
        integer    i;
        reg [31:0] expected;
        begin
            restore_trained_words;

            // Scenario registers, destination of the data, then a read-back
            op_clear;
            for (i = 0; i < config_count; i = i + 1)
                op_write(config_address[i], config_data[i]);
            op_write(24'h00010C, {16'd0, HOST_MAC[47:32]});
            op_write(24'h000110, HOST_MAC[31:0]);
            op_write(24'h000114, HOST_IP);
            op_write(24'h000118, {16'd0, DATA_DEST});
            transact;
            for (i = 0; i < op_count; i = i + 1)
                if (reply_code[i] != 8'd2)
                    fail("configuration write answered with an error");

            op_clear;
            for (i = 0; i < config_count; i = i + 1)
                op_read(config_address[i]);
            transact;
            for (i = 0; i < config_count; i = i + 1) begin
                expected = config_data[i];
                if (reply_data[i] != expected || reply_code[i] != 8'd1) begin
                    $fdisplay(log_file, "register %06x reads %08x, written %08x", config_address[i],
                              reply_data[i], expected);
                    fail("configuration register reads back a different value");
                end
                if (config_address[i] == 24'h000010)
                    triggered_mode = config_data[i][0];
            end
        end
    endtask

    // =======================================================================
    // Counters at the end
    // =======================================================================
    // Pair hits, code, CRC, loss and relock counts, the chip counts the
    // comparison uses and the image-wide ones, in one request
    task read_counters;
        input   at_end;
        integer file;
        integer index;
        integer i;
        begin
            op_clear;
            for (index = 0; index < 128; index = index + 1)
                if (index % 8 == 0 || index % 8 == 1 || index % 8 == 3 || index % 8 == 4 || index % 8 == 5)
                    op_read(counter_address(index));
            for (index = 128; index < 256; index = index + 1)
                if (index % 16 == 0 || index % 16 == 1 || index % 16 == 4 || index % 16 == 5 ||
                    index % 16 == 8 || index % 16 == 12)
                    op_read(counter_address(index));
            for (index = 256; index < 279; index = index + 1)
                op_read(counter_address(index));
            transact;
            if (at_end)
                file = $fopen({outdir, "/image_counters.txt"}, "w");
            else
                file = $fopen({outdir, "/image_counters_start.txt"}, "w");
            for (i = 0; i < op_count; i = i + 1)
                $fdisplay(file, "%0d %0d", op_address[i][11:2], reply_data[i]);

            // Drop counters, in a second request to keep the first one short
            op_clear;
            for (index = 0; index < 16; index = index + 1) begin
                op_read(counter_address(8 * index + 6));
                op_read(counter_address(8 * index + 7));
            end
            for (index = 0; index < 8; index = index + 1)
                op_read(counter_address(130 + 16 * index));
            transact;
            for (i = 0; i < op_count; i = i + 1)
                $fdisplay(file, "%0d %0d", op_address[i][11:2], reply_data[i]);
            $fclose(file);
        end
    endtask

    // =======================================================================
    // T0
    // =======================================================================
    task take_t0;
        begin
            wait (t0_seen);
            t0_done    = 1'b1;
            t0_time    = $realtime;
            image_zero = $realtime - now_fine * 1562.5;
            $fdisplay(log_file, "T0 at %0t", t0_time);
        end
    endtask

    // t0_after_us US: T0 is given no earlier than image time US after
    // power-up, so that the time before it lies far enough back for a jump.
    real t0_after_us;

    initial t0_after_us = 0.0;

    task wait_t0_time;
        integer        file;
        reg [8*32-1:0] word;
        real           value;
        begin
            file = $fopen({scenario, "/tb_actions.txt"}, "r");
            if (file != 0) begin
                while ($fscanf(file, "%s", word) == 1) begin
                    if (word == "t0_after_us" && $fscanf(file, "%f", value) == 1)
                        t0_after_us = value;
                    skip_line(file);
                end
                $fclose(file);
            end
            while (now_fine < $rtoi(t0_after_us * 640.0))
                @(negedge clk_link);
            $fdisplay(log_file, "image time before T0: fine %0d (%0d us)", now_fine, now_fine / 640);
        end
    endtask

    // The chips stay idle until T0 here. RUN is written right after the
    // pulse, or together with T0_SOFT, and each chip plays from its start.
    task t0_with_run;
        begin
            play_on_start = 1'b1;
            if (t0_soft_mode) begin
                write_register(24'h000008, 32'h3);
            end else begin
                t0_in = 1'b1;
                wait_us(0.1);
                t0_in = 1'b0;
                write_register(24'h000008, 32'h1);
            end
            $fdisplay(log_file, "RUN written at fine %0d", now_fine);
        end
    endtask

    // =======================================================================
    // Main sequence
    // =======================================================================
    reg [31:0] identity;
    reg [31:0] version;
    integer    summary;
    integer    total_bursts;
    integer    total_dropped;
    integer    total_errors;
    integer    total_moves;
    integer    total_ignored;
    integer    c;
    integer    playing_count;
    integer    domain;
    realtime   drain_start;

    initial begin : main
        #2;
        if (!xcheck) begin
            // From the start of the reset, since rst_regs powers up at random
            wait (u_dut.rst_regs === 1'b1);
            wait (u_dut.rst_regs === 1'b0);
            wait_us(5.0);
            read_scenario;
            sort_actions;
            read_timing_lines;
            host_acquire(1);

            // Register bus and links
            read_register(24'h000000, identity);
            read_register(24'h000004, version);
            if (identity != 32'h4D464558 || version != 32'h00010000)
                fail("ID or VERSION register wrong");
            send_arp_request;
            write_register(24'h000030, ref_stable_us);
            wait_links;
            configure;

            if (softreset_test) begin
                softreset_repeat;
                wait_links;
                configure;
            end

            // Calibration of the domain resets, before the run
            if (reset_actions > 0) begin
                for (c = 0; c < action_count; c = c + 1)
                    if (action_kind[c] == "reset") begin
                        domain = action_domain[c] == "link" ? 0 : action_domain[c] == "proc" ? 1 : 2;
                        if (!calibrated[domain])
                            calibrate_reset(domain);
                    end
                wait_links;
            end

            // Counters are read before the run, since a write does not clear
            // them, then run and T0
            read_counters(1'b0);
            wait_t0_time;
            if (run_at_t0) begin
                fork
                    t0_with_run;
                    take_t0;
                join
            end else begin
                write_register(24'h000008, 32'h1);
                wait_us(4.0);
                if (t0_soft_mode) begin
                    write_register(24'h000008, 32'h3);
                end else begin
                    t0_in = 1'b1;
                    wait_us(0.1);
                    t0_in = 1'b0;
                end
                take_t0;
            end
            if (reference_unadopted && u_dut.ref_flag !== 1'b1)
                fail("reference flag clear at T0, so no record is made before the reference is adopted");
            wait_us(2.0);
            host_release;
            time_check      = 1'b1;
            actions_started = 1'b1;
            host_traffic    = 1'b1;
            fork
                drive_triggers;
                begin
                    wait_run_fine(64'd20 * end_slot + 64'd640 * $rtoi(tail_us));
                end
            join

            // The output may still be draining a backlog, so the run ends
            // only once no data datagram has come for 40 us.
            drain_start = $realtime;
            while ($realtime - last_data_frame < 40.0e6 && $realtime - drain_start < 2.0e9)
                wait_us(5.0);
            $fdisplay(log_file, "output drained %0d us after the end of the streams",
                      $rtoi(($realtime - drain_start) / 1.0e6));
            host_traffic = 1'b0;
            host_acquire(1);
            read_counters(1'b1);
            host_release;
            judge_time_checks;
            $fdisplay(log_file, "clk_proc resets after T0 ended at tick bits 3:0 of mask %04x", reset_positions);
            if (reset_positions_all && reset_positions != 16'hFFFF)
                fail("clk_proc resets did not end at every position of the 16-tick cycle");
        end else begin
            xcheck_run;
        end

        // Summary
        total_bursts  = 0;
        total_dropped = 0;
        total_errors  = 0;
        total_moves   = 0;
        total_ignored = 0;
        for (c = 0; c < 8; c = c + 1) begin
            total_bursts  = total_bursts + chip_bursts[c];
            total_dropped = total_dropped + chip_dropped[c];
            total_errors  = total_errors + chip_errors[c];
            total_moves   = total_moves + chip_moves[c];
            total_ignored = total_ignored + chip_ignored[c];
        end
        if (phy_frame_errors != 0 && !xcheck)
            fail("PHY model counted frame errors");
        else if (phy_frame_errors != 0)
            $display("TB NOTE: the PHY model counted %0d frame errors, which the four-state run does not judge",
                     phy_frame_errors);
        if (sram_timing_errors != 0)
            fail("SRAM model counted timing violations");
        if (!xcheck && time_mismatches != 0)
            fail("chip time differed from image time after synchronization");
        if (late_accesses != 0)
            $display("TB NOTE: %0d reset accesses later than the first cycle after the reset", late_accesses);

        summary = $fopen({outdir, "/tb_summary.txt"}, "w");
        $fdisplay(summary, "sim_time_us %0d", $rtoi($realtime / 1.0e6));
        $fdisplay(summary, "frames %0d", frames_seen);
        $fdisplay(summary, "data_frames %0d", data_frames);
        $fdisplay(summary, "cluster_records %0d", data_records);
        $fdisplay(summary, "event_records %0d", event_records);
        $fdisplay(summary, "largest_frame %0d", largest_frame);
        $fdisplay(summary, "largest_data_frame %0d", largest_data_frame);
        $fdisplay(summary, "largest_datagram %0d", largest_datagram);
        $fdisplay(summary, "oversize_frames %0d", oversize_frames);
        $fdisplay(summary, "oversize_datagrams %0d", oversize_datagrams);
        $fdisplay(summary, "bad_frames %0d", bad_frames);
        $fdisplay(summary, "arp_replies %0d", arp_replies);
        $fdisplay(summary, "register_replies %0d", replies_received);
        $fdisplay(summary, "request_retries %0d", request_retries);
        $fdisplay(summary, "triggers_driven %0d", triggers_driven);
        $fdisplay(summary, "triggers_moved %0d", triggers_moved);
        $fdisplay(summary, "triggers_withheld %0d", triggers_withheld);
        $fdisplay(summary, "busy_rises %0d", busy_rises);
        $fdisplay(summary, "busy_falls %0d", busy_falls);
        $fdisplay(summary, "flag_edges %0d", flag_edges);
        $fdisplay(summary, "relock_bursts %0d", total_bursts);
        $fdisplay(summary, "chip_hits_dropped %0d", total_dropped);
        $fdisplay(summary, "code_errors_sent %0d", total_errors);
        $fdisplay(summary, "chip_time_moves %0d", total_moves);
        $fdisplay(summary, "relocks_ignored %0d", total_ignored);
        $fdisplay(summary, "time_mismatches %0d", time_mismatches);
        $fdisplay(summary, "resets_done %0d", resets_done);
        $fdisplay(summary, "late_reset_accesses %0d", late_accesses);
        $fdisplay(summary, "soft_resets %0d", soft_resets);
        $fdisplay(summary, "reset_positions %04x", reset_positions);
        $fdisplay(summary, "sram_timing_errors %0d", sram_timing_errors);
        $fdisplay(summary, "phy_frame_errors %0d", phy_frame_errors);
        $fdisplay(summary, "phy_frames_sent %0d", phy_frames_sent);
        playing_count = 0;
        for (c = 0; c < 8; c = c + 1)
            playing_count = playing_count + chip_playing[c];
        $fdisplay(summary, "chips_playing %0d", playing_count);
        $fdisplay(summary, "clock_triggers %0d", clock_trigger_count);
        $fdisplay(summary, "clock_trigger_worst_fine %0d", clock_trigger_worst);
        $fdisplay(summary, "clock_phase_errors %0d", clock_phase_errors);
        $fdisplay(summary, "chip_time_errors %0d", chip_time_errors);
        $fdisplay(summary, "failures %0d", failures);
        $fclose(summary);

        close_logs = 1'b1;
        #1;
        if (!xcheck) begin
            $fclose(records_file);
            $fclose(flags_file);
            $fclose(triggers_file);
            $fclose(links_file);
            $fclose(line_file);
            $fclose(reference_file);
        end
        $fclose(log_file);
        if (failures == 0)
            $display("TB PASS: %0d cluster records, %0d event records, %0d frames", data_records,
                     event_records, frames_seen);
        else
            $display("TB FAIL: %0d failures", failures);
        $finish;
    end

    // =======================================================================
    // Four-state run
    // =======================================================================
    // Every control output must be 0 or 1 from the end of reset on.
    reg     x_watch;
    integer x_seen;

    initial begin
        x_watch = 1'b0;
        x_seen  = 0;
    end

    wire [29:0] control_outputs = {busy_out, chip_cmd_p, chip_clk_p, sram_clk, sram_ce_n, sram_we_n, sram_adv_n,
                                   sram_oe_n, rgmii_tx_ctl, rgmii_txc, flash_cs_n, phy_reset_n, led};

    always @(control_outputs or x_watch) begin
        if (x_watch && ^control_outputs === 1'bx) begin
            if (x_seen < 10)
                $fdisplay(log_file, "unknown control output %b at %0t", control_outputs, $realtime);
            x_seen = x_seen + 1;
        end
    end

    task xcheck_run;
        begin
            wait (u_dut.rst_regs === 1'b0 && u_dut.rst_proc === 1'b0 && u_dut.rst_sram === 1'b0 &&
                  u_dut.rst_tx === 1'b0 && u_dut.rst_rx === 1'b0 && u_dut.rst_link === 1'b0);
            $fdisplay(log_file, "resets ended at %0t", $realtime);
            x_watch = 1'b1;
            if (^control_outputs === 1'bx) begin
                $fdisplay(log_file, "unknown control output %b at %0t", control_outputs, $realtime);
                x_seen = x_seen + 1;
            end

            // A register request, so that the receive and transmit sides
            // run too; only the outputs are judged here
            wait_us(5.0);
            host_acquire(1);
            op_clear;
            op_read(24'h000000);
            run_job(JOB_SEND, 32'd1);
            host_release;
            wait_us(20.0);
            $fdisplay(log_file, "four-state run: %0d frames seen from the image", phy_frames_received);
            x_watch = 1'b0;
            $fdisplay(log_file, "four-state run: %0d unknown control output changes", x_seen);
            if (x_seen != 0)
                fail("control output unknown after reset");
        end
    endtask

    // =======================================================================
    // Progress
    // =======================================================================
    initial begin
        #2;
        forever begin
            #(25.0e6);
            $display("tb: %0d us, image fine %0d, pairs locked %04x, link clock on %0s, %0d frames, %0d records, %0d flag edges, %0d failures",
                     $rtoi($realtime / 1.0e6), t0_done ? now_fine : 64'd0, u_dut.lane_locked,
                     u_dut.on_link_pll ? "reference" : "local", frames_seen, data_records + event_records,
                     flag_edges, failures);
            $fflush;
            $fflush(log_file);
        end
    end

    // =======================================================================
    // Time limit
    // =======================================================================
    initial begin
        #2;
        #(time_limit_us * 1.0e6);
        $display("TB FAIL: time limit of %0d us reached", time_limit_us);
        if (!xcheck) begin
            $fclose(records_file);
            $fclose(flags_file);
            $fclose(triggers_file);
        end
        close_logs = 1'b1;
        #1;
        $finish;
    end

endmodule
