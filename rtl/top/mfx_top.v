// ===========================================================================
// mfx_top.v
// Pixel-module readout image top level
// ===========================================================================

`include "mfx_defs.vh"

module mfx_top #(
    parameter CHIPS = 8
) (
    input  wire        ref_clk_in,
    input  wire        local_osc_in,
    input  wire        trigger_in,
    input  wire        t0_in,
    output wire        busy_out,

    input  wire [15:0] link_p,
    output wire [7:0]  chip_cmd_p,
    output wire [7:0]  chip_clk_p,

    output wire        sram_clk,
    output wire [18:0] sram_addr,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_n,
    output wire        sram_oe_n,
    inout  wire [71:0] sram_dq,

    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire [3:0]  led
);

    localparam PAIRS = 2 * CHIPS;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    wire clk_link, clk_proc, clk_sram, clk_tx, clk_txc;
    wire clk_rx = rgmii_rxc;
    wire rst_link, rst_proc, rst_sram, rst_tx, rst_rx, rst_regs;
    wire on_link_pll, plls_locked, ref_flag, ref_loss, ref_open, ref_close, link_pll_relocked;
    wire soft_reset_request;
    wire [2:0]  domain_reset;
    wire [15:0] ref_stable_us;
    wire        links_ready;
    wire        now_valid;

    clock_reset u_clocks (
        .ref_clk_in        (ref_clk_in),
        .local_osc_in      (local_osc_in),
        .clk_rx            (clk_rx),
        .clk_link          (clk_link),
        .clk_proc          (clk_proc),
        .clk_sram          (clk_sram),
        .clk_tx            (clk_tx),
        .clk_txc           (clk_txc),
        .soft_reset_tx     (soft_reset_request),
        .domain_reset      (domain_reset),
        .ref_stable_us     (ref_stable_us),
        .links_ready       (links_ready),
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

    // =======================================================================
    // Configuration
    // =======================================================================
    wire         run, t0_soft, mode_triggered;
    wire [15:0]  release_delay, join_time, window_pre, window_width;
    wire [23:0]  trigger_retain;
    wire [15:0]  flush_time, relock_burst;
    wire [11:0]  busy_order_high, busy_order_low;
    wire [15:0]  busy_out_high, busy_out_low;
    wire [159:0] thresholds;
    wire [47:0]  board_mac, dest_mac;
    wire [31:0]  board_ip, dest_ip;
    wire [15:0]  dest_port, data_port;

    // =======================================================================
    // Time base
    // =======================================================================
    wire [47:0] link_tick;
    wire [1:0]  link_phase;
    wire        sync_request, phase_aligned;
    wire [3:0]  tick_gray;
    wire        time_valid, reload_request, reload_ack;
    wire [47:0] reload_tick;
    wire [47:0] time_now;
    wire [31:0] now_tick;
    wire        t0_done;
    wire        trigger_valid, trigger_ready;
    wire [35:0] trigger_time;
    wire [15:0] trigger_time_high;
    wire        trigger_dropped;
    wire        on_link_pll_link;
    wire        command_hold;
    wire [CHIPS-1:0] command_idle;

    mfx_sync u_on_link (.clk(clk_link), .rst(rst_link), .d(on_link_pll), .q(on_link_pll_link));

    time_base u_time (
        .clk               (clk_link),
        .rst               (rst_link),
        .reference_in      (ref_clk_in),
        .link_on_reference (on_link_pll_link),
        .t0_pin            (t0_in),
        .trigger_pin       (trigger_in),
        .tick              (link_tick),
        .phase             (link_phase),
        .sync_request      (sync_request),
        .phase_aligned     (phase_aligned),
        .command_hold      (command_hold),
        .commands_idle     (&command_idle),
        .tick_gray         (tick_gray),
        .time_valid        (time_valid),
        .reload_request    (reload_request),
        .reload_ack        (reload_ack),
        .reload_tick       (reload_tick),
        .clk_proc          (clk_proc),
        .rst_proc          (rst_proc),
        .t0_soft           (t0_soft),
        .t0_done           (t0_done),
        .trigger_valid     (trigger_valid),
        .trigger_ready     (trigger_ready),
        .trigger_time      (trigger_time),
        .trigger_time_high (trigger_time_high),
        .trigger_dropped   (trigger_dropped)
    );

    time_copy u_time_copy (
        .clk             (clk_proc),
        .rst             (rst_proc),
        .link_tick_gray  (tick_gray),
        .link_tick_high  (link_tick[47:4]),
        .link_time_valid (time_valid),
        .reload_request  (reload_request),
        .reload_ack      (reload_ack),
        .reload_tick     (reload_tick),
        .time_now        (time_now),
        .now_tick        (now_tick),
        .now_valid       (now_valid),
        .tracking        ()
    );

    // =======================================================================
    // Links
    // =======================================================================
    wire [PAIRS-1:0]        lane_locked, relock_request, sweep_request;
    wire [PAIRS-1:0]        hit_valid, hit_ready;
    wire [PAIRS*`HIT_W-1:0] hit_data;
    wire [PAIRS-1:0]        code_error, frame_error, crc_error, lane_loss, lane_relock;
    wire [PAIRS-1:0]        lane_hit, word_dropped, lane_overflow, loss_open, loss_close;

    // Two neighbouring chips of one side share a link group and its sweep
    localparam GROUPS = (CHIPS + 1) / 2;

    genvar pair;
    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam GROUP_CHIPS = CHIPS - 2 * group < 2 ? CHIPS - 2 * group : 2;
            localparam FIRST       = 4 * group;
            localparam WIDTH       = 2 * GROUP_CHIPS;

            wire group_rst_proc;

            mfx_reset_sync u_rst_proc (.clk(clk_proc), .rst_in(rst_proc), .rst_out(group_rst_proc));

            link_group #(
                .CHIPS (GROUP_CHIPS)
            ) u_links (
                .clk_link         (clk_link),
                .rst_link_in      (rst_link),
                .link_in          (link_p[FIRST +: WIDTH]),
                .relock_request   (relock_request[FIRST +: WIDTH]),
                .sweep_request    (sweep_request[FIRST +: WIDTH]),
                .locked           (lane_locked[FIRST +: WIDTH]),
                .link_loss        (),
                .link_relock      (),
                .link_code_error  (),
                .link_frame_error (),
                .clk_proc         (clk_proc),
                .rst_proc         (group_rst_proc),
                .now_tick         (now_tick),
                .now_valid        (now_valid),
                .hit_valid        (hit_valid[FIRST +: WIDTH]),
                .hit_ready        (hit_ready[FIRST +: WIDTH]),
                .hit_data         (hit_data[FIRST*`HIT_W +: WIDTH*`HIT_W]),
                .code_error       (code_error[FIRST +: WIDTH]),
                .frame_error      (frame_error[FIRST +: WIDTH]),
                .crc_error        (crc_error[FIRST +: WIDTH]),
                .loss             (lane_loss[FIRST +: WIDTH]),
                .relock           (lane_relock[FIRST +: WIDTH]),
                .hit              (lane_hit[FIRST +: WIDTH]),
                .word_dropped     (word_dropped[FIRST +: WIDTH]),
                .overflow         (lane_overflow[FIRST +: WIDTH]),
                .loss_open        (loss_open[FIRST +: WIDTH]),
                .loss_close       (loss_close[FIRST +: WIDTH]),
                .relock_done      (),
                .chip_dropped     ()
            );
        end
        for (pair = PAIRS; pair < 16; pair = pair + 1) begin : g_unused_pair
            wire unused = link_p[pair];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Chip command and clock lines
    // -----------------------------------------------------------------------
    wire run_link;
    wire [15:0] relock_burst_link;
    mfx_sync #(.WIDTH(1))  u_run_link   (.clk(clk_link), .rst(rst_link), .d(run), .q(run_link));
    mfx_sync #(.WIDTH(16)) u_burst_link (.clk(clk_link), .rst(rst_link), .d(relock_burst), .q(relock_burst_link));

    genvar chip;
    generate
        for (chip = 0; chip < CHIPS; chip = chip + 1) begin : g_command
            wire cmd_d0, cmd_d1, clk40_d0, clk40_d1;
            wire command_rst;

            mfx_reset_sync u_rst (.clk(clk_link), .rst_in(rst_link), .rst_out(command_rst));

            command_tx u_command (
                .clk            (clk_link),
                .rst            (command_rst),
                .phase          (link_phase),
                .tick           (link_tick[15:0]),
                .run            (run_link),
                .relock_burst   (relock_burst_link),
                .hold           (command_hold),
                .idle           (command_idle[chip]),
                .sync_request   (sync_request),
                .relock_request (relock_request[2*chip +: 2]),
                .sweep_request  (sweep_request[2*chip +: 2]),
                .write_valid    (1'b0),
                .write_ready    (),
                .write_address  (4'd0),
                .write_data     (8'd0),
                .cmd_d0         (cmd_d0),
                .cmd_d1         (cmd_d1),
                .clk40_d0       (clk40_d0),
                .clk40_d1       (clk40_d1)
            );

            ODDRX1F u_cmd_out (.SCLK(clk_link), .RST(command_rst), .D0(cmd_d0), .D1(cmd_d1), .Q(chip_cmd_p[chip]));
            ODDRX1F u_clk_out (.SCLK(clk_link), .RST(command_rst), .D0(clk40_d0), .D1(clk40_d1), .Q(chip_clk_p[chip]));
        end
        for (chip = CHIPS; chip < 8; chip = chip + 1) begin : g_unused_command
            assign chip_cmd_p[chip] = 1'b0;
            assign chip_clk_p[chip] = 1'b0;
        end
    endgenerate

    wire lanes_locked_proc;
    mfx_sync u_lanes_locked (.clk(clk_proc), .rst(rst_proc), .d(&lane_locked & phase_aligned), .q(lanes_locked_proc));
    assign links_ready = lanes_locked_proc;

    // =======================================================================
    // Ordering
    // =======================================================================
    wire [7:0]          item_valid, item_ready;
    wire [8*`ITEM_W-1:0] item_data;
    wire [95:0]         order_level;
    wire [7:0]          order_hit, order_late, order_overflow, order_marker;

    generate
        for (chip = 0; chip < CHIPS; chip = chip + 1) begin : g_order
            // The buffer leaves reset once the time copy is valid, since it
            // takes its first closing point from it.
            wire order_rst;
            mfx_reset_sync u_rst (.clk(clk_proc), .rst_in(rst_proc || !now_valid), .rst_out(order_rst));

            order_buffer u_order (
                .clk            (clk_proc),
                .rst            (order_rst),
                .now_tick       (now_tick),
                .release_delay  (release_delay),
                .join_time      (join_time),
                .hit0_valid     (hit_valid[2*chip]),
                .hit0_ready     (hit_ready[2*chip]),
                .hit0_data      (hit_data[2*chip*`HIT_W +: `HIT_W]),
                .hit1_valid     (hit_valid[2*chip+1]),
                .hit1_ready     (hit_ready[2*chip+1]),
                .hit1_data      (hit_data[(2*chip+1)*`HIT_W +: `HIT_W]),
                .loss_open      (loss_open[2*chip +: 2]),
                .loss_close     (loss_close[2*chip +: 2]),
                .data_loss      (word_dropped[2*chip +: 2] | crc_error[2*chip +: 2] | lane_overflow[2*chip +: 2]),
                .ref_open       (ref_open),
                .ref_close      (ref_close),
                .item_valid     (item_valid[chip]),
                .item_ready     (item_ready[chip]),
                .item_data      (item_data[chip*`ITEM_W +: `ITEM_W]),
                .level          (order_level[chip*12 +: 12]),
                .pulse_hit      (order_hit[chip]),
                .pulse_late     (order_late[chip]),
                .pulse_overflow (order_overflow[chip]),
                .pulse_marker   (order_marker[chip])
            );
        end
        for (chip = CHIPS; chip < 8; chip = chip + 1) begin : g_unused_order
            assign item_valid[chip] = 1'b0;
            assign item_data[chip*`ITEM_W +: `ITEM_W] = {`ITEM_W{1'b0}};
            assign order_level[chip*12 +: 12] = 12'd0;
            assign {order_hit[chip], order_late[chip], order_overflow[chip], order_marker[chip]} = 4'd0;
        end
    endgenerate

    // =======================================================================
    // Calibration SRAM
    // =======================================================================
    wire [7:0]                  pair_valid, pair_ready;
    wire [8*(`ITEM_W+72)-1:0]   pair_data;
    wire [18:0] coef_addr;
    wire [71:0] coef_wdata, coef_rdata;
    wire        coef_write, coef_read, coef_done;
    wire        tag_mismatch, read_issued;

    wire        sram_cmd_valid, sram_cmd_ready, sram_cmd_write;
    wire [18:0] sram_cmd_addr;
    wire [71:0] sram_cmd_wdata;
    wire [14:0] sram_cmd_tag, sram_ret_tag;
    wire        sram_ret_room, sram_ret_valid;
    wire [71:0] sram_ret_data;
    wire        train_done, train_fail;
    wire [6:0]  train_tap;

    wire arbiter_rst_proc, arbiter_rst_sram, controller_rst;
    mfx_reset_sync u_arbiter_rst_proc (.clk(clk_proc), .rst_in(rst_proc), .rst_out(arbiter_rst_proc));
    mfx_reset_sync u_arbiter_rst_sram (.clk(clk_sram), .rst_in(rst_sram), .rst_out(arbiter_rst_sram));
    mfx_reset_sync u_controller_rst   (.clk(clk_sram), .rst_in(rst_sram), .rst_out(controller_rst));

    sram_arbiter #(
        .CHIPS          (CHIPS)
    ) u_arbiter (
        .clk_proc       (clk_proc),
        .rst_proc       (arbiter_rst_proc),
        .clk_sram       (clk_sram),
        .rst_sram       (arbiter_rst_sram),
        .in_valid       (item_valid[CHIPS-1:0]),
        .in_ready       (item_ready[CHIPS-1:0]),
        .in_item        (item_data[CHIPS*`ITEM_W-1:0]),
        .out_valid      (pair_valid[CHIPS-1:0]),
        .out_ready      (pair_ready[CHIPS-1:0]),
        .out_data       (pair_data[CHIPS*(`ITEM_W+72)-1:0]),
        .coef_addr      (coef_addr),
        .coef_wdata     (coef_wdata),
        .coef_write     (coef_write),
        .coef_read      (coef_read),
        .coef_rdata     (coef_rdata),
        .coef_done      (coef_done),
        .tag_mismatch   (tag_mismatch),
        .read_issued    (read_issued),
        .sram_cmd_valid (sram_cmd_valid),
        .sram_cmd_ready (sram_cmd_ready),
        .sram_cmd_write (sram_cmd_write),
        .sram_cmd_addr  (sram_cmd_addr),
        .sram_cmd_wdata (sram_cmd_wdata),
        .sram_cmd_tag   (sram_cmd_tag),
        .sram_ret_room  (sram_ret_room),
        .sram_ret_valid (sram_ret_valid),
        .sram_ret_data  (sram_ret_data),
        .sram_ret_tag   (sram_ret_tag)
    );

    wire [71:0] sram_dq_out, sram_dq_t, sram_dq_in;

    sram_ctrl u_sram (
        .clk         (clk_sram),
        .rst         (controller_rst),
        .cmd_valid   (sram_cmd_valid),
        .cmd_ready   (sram_cmd_ready),
        .cmd_write   (sram_cmd_write),
        .cmd_addr    (sram_cmd_addr),
        .cmd_wdata   (sram_cmd_wdata),
        .cmd_tag     (sram_cmd_tag),
        .ret_room    (sram_ret_room),
        .ret_valid   (sram_ret_valid),
        .ret_data    (sram_ret_data),
        .ret_tag     (sram_ret_tag),
        .train_done  (train_done),
        .train_fail  (train_fail),
        .train_tap   (train_tap),
        .sram_clk    (sram_clk),
        .sram_addr   (sram_addr),
        .sram_ce_n   (sram_ce_n),
        .sram_we_n   (sram_we_n),
        .sram_adv_n  (sram_adv_n),
        .sram_oe_n   (sram_oe_n),
        .sram_dq_out (sram_dq_out),
        .sram_dq_t   (sram_dq_t),
        .sram_dq_in  (sram_dq_in)
    );

    // The pad input feeds the controller's DELAYF directly, so each DQ pin
    // is an explicit bidirectional buffer with nothing else on its output.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 72; bit_index = bit_index + 1) begin : g_dq
            BB u_pad (
                .I (sram_dq_out[bit_index]),
                .T (sram_dq_t[bit_index]),
                .O (sram_dq_in[bit_index]),
                .B (sram_dq[bit_index])
            );
        end
    endgenerate

    generate
        for (chip = CHIPS; chip < 8; chip = chip + 1) begin : g_unused_arbiter
            assign item_ready[chip] = 1'b0;
            assign pair_valid[chip] = 1'b0;
            assign pair_data[chip*(`ITEM_W+72) +: `ITEM_W+72] = {(`ITEM_W+72){1'b0}};
        end
    endgenerate

    // =======================================================================
    // Inversion
    // =======================================================================
    wire [7:0]           cal_valid, cal_ready;
    wire [8*`CAL_W-1:0]  cal_data;
    wire [7:0]           masked, below_threshold, coef_mismatch;

    generate
        for (chip = 0; chip < CHIPS; chip = chip + 2) begin : g_inversion
            wire inversion_rst;
            mfx_reset_sync u_rst (.clk(clk_proc), .rst_in(rst_proc), .rst_out(inversion_rst));

            inversion #(
                .FIRST_CHIP (chip)
            ) u_inversion (
                .clk             (clk_proc),
                .rst             (inversion_rst),
                .in_valid        (pair_valid[chip +: 2]),
                .in_ready        (pair_ready[chip +: 2]),
                .in_data         (pair_data[chip*(`ITEM_W+72) +: 2*(`ITEM_W+72)]),
                .out_valid       (cal_valid[chip +: 2]),
                .out_ready       (cal_ready[chip +: 2]),
                .out_data        (cal_data[chip*`CAL_W +: 2*`CAL_W]),
                .threshold       (thresholds[chip*20 +: 40]),
                .masked          (masked[chip +: 2]),
                .below_threshold (below_threshold[chip +: 2]),
                .coef_mismatch   (coef_mismatch[chip +: 2])
            );
        end
        for (chip = (CHIPS + 1) / 2 * 2; chip < 8; chip = chip + 1) begin : g_unused_inversion
            assign pair_ready[chip] = 1'b0;
            assign cal_valid[chip] = 1'b0;
            assign cal_data[chip*`CAL_W +: `CAL_W] = {`CAL_W{1'b0}};
            assign {masked[chip], below_threshold[chip], coef_mismatch[chip]} = 3'd0;
        end
    endgenerate

    // =======================================================================
    // Clustering
    // =======================================================================
    wire [7:0]           clu_valid, clu_ready;
    wire [8*`CLU_W-1:0]  clu_data;
    wire [8*36-1:0]      marker_time;
    wire [7:0]           closed_pulse, split_pulse, merge_pulse, store_loss_pulse;

    generate
        for (chip = 0; chip < CHIPS; chip = chip + 1) begin : g_builder
            wire builder_rst;
            mfx_reset_sync u_rst (.clk(clk_proc), .rst_in(rst_proc), .rst_out(builder_rst));

            cluster_builder u_builder (
                .clk          (clk_proc),
                .rst          (builder_rst),
                .join_time    (join_time),
                .in_valid     (cal_valid[chip]),
                .in_ready     (cal_ready[chip]),
                .in_data      (cal_data[chip*`CAL_W +: `CAL_W]),
                .out_valid    (clu_valid[chip]),
                .out_ready    (clu_ready[chip]),
                .out_data     (clu_data[chip*`CLU_W +: `CLU_W]),
                .marker_time  (marker_time[chip*36 +: 36]),
                .closed_pulse (closed_pulse[chip]),
                .split_pulse  (split_pulse[chip]),
                .merge_pulse  (merge_pulse[chip]),
                .loss_pulse   (store_loss_pulse[chip])
            );
        end
        for (chip = CHIPS; chip < 8; chip = chip + 1) begin : g_unused_builder
            assign cal_ready[chip] = 1'b1;
            assign clu_valid[chip] = 1'b0;
            assign clu_data[chip*`CLU_W +: `CLU_W] = {`CLU_W{1'b0}};
            assign marker_time[chip*36 +: 36] = 36'd0;
            assign {closed_pulse[chip], split_pulse[chip], merge_pulse[chip], store_loss_pulse[chip]} = 4'd0;
        end
    endgenerate

    // =======================================================================
    // Filter, solvers, event builder
    // =======================================================================
    wire                job_a_valid, job_a_ready, job_b_valid, job_b_ready;
    wire [`JOB_W-1:0]   job_a_data, job_b_data;
    wire                rec_a_valid, rec_a_ready, rec_b_valid, rec_b_ready;
    wire [`REC_W-1:0]   rec_a_data, rec_b_data;
    wire                dgram_valid, dgram_last, dgram_ready;
    wire [10:0]         dgram_length;
    wire [7:0]          dgram_data;
    wire                busy;
    wire                cluster_count, record_count, trigger_count, trigger_busy_count;
    wire                trigger_lost_count, late_count, datagram_count;
    wire [7:0]          drop_count;
    wire [7:0]          chip_link_loss, chip_data_loss;

    // Link-loss intervals open per pair, for the flags of event records
    reg [PAIRS-1:0] loss_interval_open;
    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc)
            loss_interval_open <= {PAIRS{1'b0}};
        else
            loss_interval_open <= (loss_interval_open | loss_open) & ~loss_close;
    end

    generate
        for (chip = 0; chip < 8; chip = chip + 1) begin : g_chip_flags
            if (chip < CHIPS) begin : g_used
                assign chip_link_loss[chip] = |loss_interval_open[2*chip +: 2];
                assign chip_data_loss[chip] = |(word_dropped[2*chip +: 2] | crc_error[2*chip +: 2]);
            end else begin : g_unused
                assign chip_link_loss[chip] = 1'b0;
                assign chip_data_loss[chip] = 1'b0;
            end
        end
    endgenerate

    wire event_rst_proc, event_rst_tx, solver_a_rst, solver_b_rst;
    mfx_reset_sync u_event_rst_proc (.clk(clk_proc), .rst_in(rst_proc), .rst_out(event_rst_proc));
    mfx_reset_sync u_event_rst_tx   (.clk(clk_tx),   .rst_in(rst_tx),   .rst_out(event_rst_tx));
    mfx_reset_sync u_solver_a_rst   (.clk(clk_proc), .rst_in(rst_proc), .rst_out(solver_a_rst));
    mfx_reset_sync u_solver_b_rst   (.clk(clk_proc), .rst_in(rst_proc), .rst_out(solver_b_rst));

    event_unit #(
        .CHIPS (CHIPS)
    ) u_event (
        .clk_proc           (clk_proc),
        .rst_proc           (event_rst_proc),
        .clk_tx             (clk_tx),
        .rst_tx             (event_rst_tx),
        .mode               (mode_triggered),
        .window_pre         ({16'd0, window_pre}),
        .window_width       ({16'd0, window_width}),
        .trigger_retain     ({8'd0, trigger_retain}),
        .flush_time         (flush_time),
        .busy_order_high    (busy_order_high),
        .busy_order_low     (busy_order_low),
        .busy_out_high      (busy_out_high),
        .busy_out_low       (busy_out_low),
        .clu_valid          (clu_valid),
        .clu_data           (clu_data),
        .clu_ready          (clu_ready),
        .marker_time        (marker_time),
        .order_level        (order_level),
        .trigger_valid      (trigger_valid),
        .trigger_time       (trigger_time),
        .t0                 (t0_done),
        .tick_time          (time_now[47:6]),
        .reference_flag     (ref_flag),
        .link_loss          (chip_link_loss),
        .data_loss          (chip_data_loss),
        .job_a_valid        (job_a_valid),
        .job_a_data         (job_a_data),
        .job_a_ready        (job_a_ready),
        .job_b_valid        (job_b_valid),
        .job_b_data         (job_b_data),
        .job_b_ready        (job_b_ready),
        .rec_a_valid        (rec_a_valid),
        .rec_a_data         (rec_a_data),
        .rec_a_ready        (rec_a_ready),
        .rec_b_valid        (rec_b_valid),
        .rec_b_data         (rec_b_data),
        .rec_b_ready        (rec_b_ready),
        .dgram_valid        (dgram_valid),
        .dgram_length       (dgram_length),
        .dgram_data         (dgram_data),
        .dgram_last         (dgram_last),
        .dgram_ready        (dgram_ready),
        .busy               (busy),
        .cluster_count      (cluster_count),
        .record_count       (record_count),
        .drop_count         (drop_count),
        .trigger_count      (trigger_count),
        .trigger_busy_count (trigger_busy_count),
        .trigger_lost_count (trigger_lost_count),
        .late_count         (late_count),
        .datagram_count     (datagram_count)
    );
    assign trigger_ready = 1'b1;

    feature_solver u_solver_a (
        .clk       (clk_proc),
        .rst       (solver_a_rst),
        .job_valid    (job_a_valid),
        .job_ready    (job_a_ready),
        .job_data     (job_a_data),
        .record_valid (rec_a_valid),
        .record_ready (rec_a_ready),
        .record_data  (rec_a_data)
    );

    feature_solver #(.FOLLOW(1)) u_solver_b (
        .clk       (clk_proc),
        .rst       (solver_b_rst),
        .job_valid    (job_b_valid),
        .job_ready    (job_b_ready),
        .job_data     (job_b_data),
        .record_valid (rec_b_valid),
        .record_ready (rec_b_ready),
        .record_data  (rec_b_data)
    );

    assign busy_out = busy;

    // =======================================================================
    // Ethernet and register bus
    // =======================================================================
    wire [15:0] reg_addr;
    wire        reg_wr, reg_rd, reg_err, reg_ack;
    wire [31:0] reg_wdata, reg_rdata;
    wire        count_rx_frames, count_rx_fcs_errors, count_rx_dropped, count_rx_header_errors;
    wire        count_arp_requests, count_requests_dropped, count_requests_rejected;
    wire        count_requests_executed, count_requests_replayed, count_tx_frames;
    wire        count_tx_datagram_errors, count_requests_stale;

    // The receive frame path has a synchronizer of its own, released on the
    // same edge as the rest of clk_rx, so neither reset net spans the port.
    wire eth_rst_rx, eth_rst_frame, eth_rst_tx, eth_rst_proc, regs_rst, flash_rst;
    mfx_reset_sync u_eth_rst_rx    (.clk(clk_rx),   .rst_in(rst_rx),   .rst_out(eth_rst_rx));
    mfx_reset_sync u_eth_rst_frame (.clk(clk_rx),   .rst_in(rst_rx),   .rst_out(eth_rst_frame));
    mfx_reset_sync u_eth_rst_tx   (.clk(clk_tx),   .rst_in(rst_tx),   .rst_out(eth_rst_tx));
    mfx_reset_sync u_eth_rst_proc (.clk(clk_proc), .rst_in(rst_regs), .rst_out(eth_rst_proc));
    mfx_reset_sync u_regs_rst     (.clk(clk_proc), .rst_in(rst_regs), .rst_out(regs_rst));

    // The register file's copy of the arbiter's reset. rst_proc is released
    // on a clk_proc edge, so this synchronizer releases on the same edge as
    // the arbiter's own, without routing the arbiter's reset net to it.
    wire coef_blocked;
    mfx_reset_sync u_coef_blocked (.clk(clk_proc), .rst_in(rst_proc), .rst_out(coef_blocked));
    mfx_reset_sync u_flash_rst    (.clk(clk_proc), .rst_in(rst_regs), .rst_out(flash_rst));

    eth_port u_eth (
        .clk_rx                   (clk_rx),
        .rst_rx                   (eth_rst_rx),
        .rst_frame                (eth_rst_frame),
        .clk_tx                   (clk_tx),
        .clk_txc                  (clk_txc),
        .rst_tx                   (eth_rst_tx),
        .clk_proc                 (clk_proc),
        .rst_proc                 (eth_rst_proc),
        .rgmii_rxd                (rgmii_rxd),
        .rgmii_rx_ctl             (rgmii_rx_ctl),
        .rgmii_txd                (rgmii_txd),
        .rgmii_tx_ctl             (rgmii_tx_ctl),
        .rgmii_txc                (rgmii_txc),
        .board_mac                (board_mac),
        .board_ip                 (board_ip),
        .dest_mac                 (dest_mac),
        .dest_ip                  (dest_ip),
        .dest_port                (dest_port),
        .data_port                (data_port),
        .datagram_status          ({13'd0, mode_triggered, ref_flag, busy}),
        .time_high                (time_now[47:16]),
        .dgram_valid              (dgram_valid),
        .dgram_length             (dgram_length),
        .dgram_data               (dgram_data),
        .dgram_last               (dgram_last),
        .dgram_ready              (dgram_ready),
        .reg_addr                 (reg_addr),
        .reg_wr                   (reg_wr),
        .reg_rd                   (reg_rd),
        .reg_wdata                (reg_wdata),
        .reg_rdata                (reg_rdata),
        .reg_err                  (reg_err),
        .reg_ack                  (reg_ack),
        .soft_reset_request       (soft_reset_request),
        .count_rx_frames          (count_rx_frames),
        .count_rx_fcs_errors      (count_rx_fcs_errors),
        .count_rx_dropped         (count_rx_dropped),
        .count_rx_header_errors   (count_rx_header_errors),
        .count_arp_requests       (count_arp_requests),
        .count_requests_dropped   (count_requests_dropped),
        .count_requests_rejected  (count_requests_rejected),
        .count_requests_executed  (count_requests_executed),
        .count_requests_replayed  (count_requests_replayed),
        .count_tx_frames          (count_tx_frames),
        .count_tx_datagram_errors (count_tx_datagram_errors),
        .count_requests_stale     (count_requests_stale)
    );

    // -----------------------------------------------------------------------
    // Counter map
    // -----------------------------------------------------------------------
    // Per pair from 0 (8 each), per chip from 128 (16 each), image-wide
    // from 256.
    wire [319:0] count_pulse;

    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_pair_counts
            if (pair < PAIRS) begin : g_used
                assign count_pulse[8*pair +: 8] = {lane_overflow[pair], word_dropped[pair], lane_relock[pair],
                                                   lane_loss[pair], crc_error[pair], frame_error[pair],
                                                   code_error[pair], lane_hit[pair]};
            end else begin : g_unused
                assign count_pulse[8*pair +: 8] = 8'd0;
            end
        end
        for (chip = 0; chip < 8; chip = chip + 1) begin : g_chip_counts
            assign count_pulse[128 + 16*chip +: 16] = {
                3'd0, drop_count[chip], store_loss_pulse[chip], merge_pulse[chip],
                split_pulse[chip], closed_pulse[chip], 1'b0, coef_mismatch[chip],
                below_threshold[chip], masked[chip], order_marker[chip], order_overflow[chip],
                order_late[chip], order_hit[chip]};
        end
    endgenerate

    reg ref_loss_count;
    always @(posedge clk_proc) ref_loss_count <= ref_loss;

    // A training failure is counted once, from the edge in clk_sram
    reg  train_fail_seen;
    wire train_fail_count;

    always @(posedge clk_sram or posedge controller_rst) begin
        if (controller_rst)
            train_fail_seen <= 1'b0;
        else
            train_fail_seen <= train_fail;
    end

    mfx_pulse_sync u_train_fail_sync (
        .src_clk   (clk_sram),
        .src_rst   (controller_rst),
        .src_pulse (train_fail && !train_fail_seen),
        .dst_clk   (clk_proc),
        .dst_rst   (regs_rst),
        .dst_pulse (train_fail_count)
    );

    assign count_pulse[319:256] = {
        41'd0, count_requests_stale, train_fail_count, read_issued, tag_mismatch, ref_loss_count, count_tx_datagram_errors, count_tx_frames, count_requests_replayed,
        count_requests_executed, count_requests_rejected, count_requests_dropped, count_arp_requests,
        count_rx_header_errors, count_rx_dropped, count_rx_fcs_errors, count_rx_frames,
        datagram_count, record_count, cluster_count, late_count, trigger_lost_count | trigger_dropped,
        trigger_busy_count, trigger_count};

    // Counters that exist in this configuration
    function [319:0] live_counters;
        input integer pairs;
        input integer chips;
        integer       n;
        begin
            live_counters = {297'd0, 23'h7FFFFF} << 256;
            for (n = 0; n < pairs; n = n + 1)
                live_counters[8*n +: 8] = 8'hFF;
            for (n = 0; n < chips; n = n + 1)
                live_counters[128 + 16*n +: 16] = 16'h1F7F;
        end
    endfunction

    localparam [319:0] LIVE_COUNTERS = live_counters(PAIRS, CHIPS);

    // -----------------------------------------------------------------------
    // Register file and flash
    // -----------------------------------------------------------------------
    wire        phy_mdio_out, phy_mdio_oe;
    wire        flash_wr, flash_rd, flash_ack;
    wire [9:0]  flash_addr;
    wire [31:0] flash_wdata, flash_rdata;
    wire [15:0] lane_locked_status;
    wire [15:0] lane_locked_proc;
    wire [6:0]  train_tap_proc;
    wire        train_fail_proc, train_done_proc, plls_locked_proc;
    wire [31:0] status = {lane_locked_proc, 3'd0, train_tap_proc, train_fail_proc, train_done_proc,
                          plls_locked_proc, on_link_pll, ref_flag, busy};

    // Status from clk_link, clk_sram and the PLLs, two flops each. The tap
    // changes only during training, so a read taken then may mix two taps.
    mfx_sync #(
        .WIDTH (26)
    ) u_status_sync (
        .clk (clk_proc),
        .rst (regs_rst),
        .d   ({lane_locked_status, train_tap, train_fail, train_done, plls_locked}),
        .q   ({lane_locked_proc, train_tap_proc, train_fail_proc, train_done_proc, plls_locked_proc})
    );

    generate
        if (PAIRS == 16) begin : g_status_full
            assign lane_locked_status = lane_locked;
        end else begin : g_status_reduced
            assign lane_locked_status = {{(16-PAIRS){1'b0}}, lane_locked};
        end
    endgenerate

    reg_file #(
        .LIVE (LIVE_COUNTERS)
    ) u_regs (
        .clk             (clk_proc),
        .rst             (regs_rst),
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
        .phy_mdio_in     (phy_mdio),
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

    assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

    flash_ctrl u_flash (
        .clk_proc   (clk_proc),
        .rst_proc   (flash_rst),
        .reg_addr   (flash_addr),
        .reg_wr     (flash_wr),
        .reg_rd     (flash_rd),
        .reg_wdata  (flash_wdata),
        .reg_rdata  (flash_rdata),
        .reg_ack    (flash_ack),
        .flash_cs_n (flash_cs_n),
        .flash_mosi (flash_mosi),
        .flash_miso (flash_miso)
    );

    // -----------------------------------------------------------------------
    // Status lights
    // -----------------------------------------------------------------------
    assign led = {busy, ref_flag, &lane_locked, plls_locked};

    // Outputs kept for the simulation probes and later use
    wire unused = &{1'b0, link_pll_relocked, trigger_time_high};

endmodule
