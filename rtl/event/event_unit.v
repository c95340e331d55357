// ===========================================================================
// event_unit.v
// Merge, trigger filter, event builder and busy
// ===========================================================================

`include "mfx_defs.vh"

module event_unit #(
    parameter CHIPS = 8
) (
    input  wire                 clk_proc,
    input  wire                 rst_proc,
    input  wire                 clk_tx,
    input  wire                 rst_tx,

    input  wire                 mode,
    input  wire [31:0]          window_pre,
    input  wire [31:0]          window_width,
    input  wire [31:0]          trigger_retain,
    input  wire [15:0]          flush_time,
    input  wire [11:0]          busy_order_high,
    input  wire [11:0]          busy_order_low,
    input  wire [15:0]          busy_out_high,
    input  wire [15:0]          busy_out_low,

    input  wire [7:0]           clu_valid,
    input  wire [8*`CLU_W-1:0]  clu_data,
    output wire [7:0]           clu_ready,
    input  wire [8*36-1:0]      marker_time,
    input  wire [95:0]          order_level,

    input  wire                 trigger_valid,
    input  wire [35:0]          trigger_time,
    input  wire                 t0,
    input  wire [47:6]          tick_time,
    input  wire                 reference_flag,
    input  wire [7:0]           link_loss,
    input  wire [7:0]           data_loss,

    output wire                 job_a_valid,
    output wire [`JOB_W-1:0]    job_a_data,
    input  wire                 job_a_ready,
    output wire                 job_b_valid,
    output wire [`JOB_W-1:0]    job_b_data,
    input  wire                 job_b_ready,
    input  wire                 rec_a_valid,
    input  wire [`REC_W-1:0]    rec_a_data,
    output wire                 rec_a_ready,
    input  wire                 rec_b_valid,
    input  wire [`REC_W-1:0]    rec_b_data,
    output wire                 rec_b_ready,

    output wire                 dgram_valid,
    output wire [10:0]          dgram_length,
    output wire [7:0]           dgram_data,
    output wire                 dgram_last,
    input  wire                 dgram_ready,

    output wire                 busy,
    output wire                 cluster_count,
    output wire                 record_count,
    output wire [7:0]           drop_count,
    output wire                 trigger_count,
    output wire                 trigger_busy_count,
    output wire                 trigger_lost_count,
    output wire                 late_count,
    output wire                 datagram_count
);

    // -----------------------------------------------------------------------
    // Merge
    // -----------------------------------------------------------------------
    wire              merged_valid;
    wire [2:0]        merged_chip;
    wire [`CLU_W-1:0] merged_data;
    wire              merged_ready;
    wire              next_valid;
    wire [35:0]       next_first;

    cluster_merge u_merge (
        .clk        (clk_proc),
        .rst        (rst_proc),
        .in_valid   (clu_valid),
        .in_data    (clu_data),
        .in_ready   (clu_ready),
        .out_valid  (merged_valid),
        .out_chip   (merged_chip),
        .out_data   (merged_data),
        .out_ready  (merged_ready),
        .next_valid (next_valid),
        .next_first (next_first)
    );

    // -----------------------------------------------------------------------
    // Filter and solver dispatch
    // -----------------------------------------------------------------------
    wire              delivered;
    wire              evt_valid;
    wire [`REC_W-1:0] evt_data;
    wire              evt_ready;
    wire [15:0]       buffer_level;

    trigger_filter #(
        .CHIPS (CHIPS)
    ) u_filter (
        .clk                (clk_proc),
        .rst                (rst_proc),
        .mode               (mode),
        .window_pre         (window_pre),
        .window_width       (window_width),
        .trigger_retain     (trigger_retain),
        .clu_valid          (merged_valid),
        .clu_chip           (merged_chip),
        .clu_data           (merged_data),
        .clu_ready          (merged_ready),
        .next_valid         (next_valid),
        .next_first         (next_first),
        .trigger_valid      (trigger_valid),
        .trigger_time       (trigger_time),
        .t0                 (t0),
        .tick_time          (tick_time),
        .marker_time        (marker_time),
        .busy               (busy),
        .reference_flag     (reference_flag),
        .link_loss          (link_loss),
        .data_loss          (data_loss),
        .buffer_level       (buffer_level),
        .job_a_valid        (job_a_valid),
        .job_a_data         (job_a_data),
        .job_a_ready        (job_a_ready),
        .job_b_valid        (job_b_valid),
        .job_b_data         (job_b_data),
        .job_b_ready        (job_b_ready),
        .delivered          (delivered),
        .evt_valid          (evt_valid),
        .evt_data           (evt_data),
        .evt_ready          (evt_ready),
        .cluster_count      (cluster_count),
        .late_count         (late_count),
        .drop_count         (drop_count),
        .trigger_count      (trigger_count),
        .trigger_lost_count (trigger_lost_count)
    );

    // -----------------------------------------------------------------------
    // Datagrams
    // -----------------------------------------------------------------------
    event_builder u_builder (
        .clk_proc         (clk_proc),
        .rst_proc         (rst_proc),
        .clk_tx           (clk_tx),
        .rst_tx           (rst_tx),
        .flush_time       (flush_time),
        .mode             (mode),
        .status_busy      (busy),
        .status_reference (reference_flag),
        .tick_time        (tick_time[47:16]),
        .evt_valid        (evt_valid),
        .evt_data         (evt_data),
        .evt_ready        (evt_ready),
        .rec_a_valid      (rec_a_valid),
        .rec_a_data       (rec_a_data),
        .rec_a_ready      (rec_a_ready),
        .rec_b_valid      (rec_b_valid),
        .rec_b_data       (rec_b_data),
        .rec_b_ready      (rec_b_ready),
        .buffer_level     (buffer_level),
        .delivered        (delivered),
        .datagram_count   (datagram_count),
        .record_count     (record_count),
        .dgram_valid      (dgram_valid),
        .dgram_length     (dgram_length),
        .dgram_data       (dgram_data),
        .dgram_last       (dgram_last),
        .dgram_ready      (dgram_ready)
    );

    // -----------------------------------------------------------------------
    // Busy
    // -----------------------------------------------------------------------
    busy_logic u_busy (
        .clk                (clk_proc),
        .rst                (rst_proc),
        .order_level        (order_level),
        .buffer_level       (buffer_level),
        .order_high         (busy_order_high),
        .order_low          (busy_order_low),
        .buffer_high        (busy_out_high),
        .buffer_low         (busy_out_low),
        .trigger_in         (trigger_valid),
        .busy               (busy),
        .trigger_busy_count (trigger_busy_count)
    );

endmodule
