// ===========================================================================
// tb_feature_solver.v
// Feature solver testbench against reference records
// ===========================================================================

`include "mfx_defs.vh"

module tb_feature_solver;

    localparam MAX_JOBS = 4096;
    localparam DUTS     = 2;

    reg [`JOB_W-1:0] jobs    [0:MAX_JOBS-1];
    reg [`REC_W-1:0] records [0:MAX_JOBS-1];
    reg [31:0]       count_word [0:0];
    reg [1023:0]     dir;
    integer          total;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // -----------------------------------------------------------------------
    // Devices: continuous and stalled
    // -----------------------------------------------------------------------
    reg  [DUTS-1:0]   job_valid = {DUTS{1'b0}};
    wire [DUTS-1:0]   job_ready;
    reg  [`JOB_W-1:0] job_data [0:DUTS-1];
    wire [DUTS-1:0]   record_valid;
    reg  [DUTS-1:0]   record_ready = {DUTS{1'b0}};
    wire [`REC_W-1:0] record_data [0:DUTS-1];

    genvar d;
    generate
        for (d = 0; d < DUTS; d = d + 1) begin : g_dut
            feature_solver u_dut (
                .clk(clk), .rst(rst),
                .job_valid(job_valid[d]), .job_ready(job_ready[d]), .job_data(job_data[d]),
                .record_valid(record_valid[d]), .record_ready(record_ready[d]),
                .record_data(record_data[d])
            );
        end
    endgenerate

    integer cyc;
    integer errors;
    integer sent     [0:DUTS-1];
    integer got      [0:DUTS-1];
    integer sent_at  [0:MAX_JOBS-1];
    integer latency;
    integer interval_min, interval_max;
    integer last_sent;
    integer i;
    reg [31:0] lfsr;
    reg [DUTS-1:0] accept;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cyc, text);
        end
    endtask

    initial begin
        errors = 0;
        lfsr   = 32'hACE1_2468;
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR: +dir=CASE_DIRECTORY missing");
            $fatal(1);
        end
        count_word[0] = 32'd0;
        $readmemh({dir, "/count.hex"}, count_word);
        $readmemh({dir, "/jobs.hex"}, jobs);
        $readmemh({dir, "/records.hex"}, records);
        total = count_word[0];
        if (total == 0 || total > MAX_JOBS) begin
            $display("ERROR: case files missing or too large");
            $fatal(1);
        end

        for (i = 0; i < DUTS; i = i + 1) begin
            sent[i] = 0;
            got[i]  = 0;
        end
        accept       = {DUTS{1'b0}};
        latency      = -1;
        interval_min = 1 << 30;
        interval_max = 0;
        last_sent    = -1;

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        for (cyc = 0; cyc < 200 * total + 2000; cyc = cyc + 1) begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

            // continuous input, output always ready
            job_valid[0]    = sent[0] < total;
            job_data[0]     = jobs[sent[0]];
            record_ready[0] = 1'b1;

            // gaps on the input, stalls on the output
            if (!job_valid[1] || accept[1])
                job_valid[1] = sent[1] < total && lfsr[3:0] > 4'd4;
            job_data[1]     = jobs[sent[1]];
            record_ready[1] = lfsr[9:8] != 2'b00 && !(lfsr[20:16] == 5'd0);
            #1;
            accept = job_valid & job_ready;
            if (^{job_ready, record_valid} === 1'bx)
                fail("unknown control output");

            for (i = 0; i < DUTS; i = i + 1) begin
                if (record_valid[i] && record_ready[i]) begin
                    if (got[i] >= total) begin
                        fail("more records than jobs");
                    end else if (record_data[i] !== records[got[i]]) begin
                        $display("  dut %0d record %0d: got %040h", i, got[i], record_data[i]);
                        $display("  dut %0d record %0d: exp %040h", i, got[i], records[got[i]]);
                        fail("record differs from the reference");
                    end
                    if (i == 0 && got[i] < total) begin
                        if (latency < 0)
                            latency = cyc - sent_at[got[i]];
                        else if (cyc - sent_at[got[i]] != latency)
                            fail("latency changed without a stall");
                    end
                    got[i] = got[i] + 1;
                end
            end

            if (accept[0]) begin
                sent_at[sent[0]] = cyc;
                if (last_sent >= 0) begin
                    if (cyc - last_sent < interval_min) interval_min = cyc - last_sent;
                    if (cyc - last_sent > interval_max) interval_max = cyc - last_sent;
                end
                last_sent = cyc;
            end

            @(posedge clk);
            for (i = 0; i < DUTS; i = i + 1)
                if (accept[i])
                    sent[i] = sent[i] + 1;
            @(negedge clk);

            if (got[0] >= total && got[1] >= total)
                cyc = 200 * total + 2000;
        end

        $display("records: %0d continuous, %0d stalled, latency %0d cycles, interval %0d to %0d cycles",
                 got[0], got[1], latency, interval_min, interval_max);
        if (got[0] != total || got[1] != total)
            fail("records missing");
        if (interval_max > 24)
            fail("initiation interval above 24 cycles");

        if (errors != 0) begin
            $display("FAIL %0s: %0d errors", dir, errors);
            $fatal(1);
        end
        $display("PASS %0s: %0d records checked", dir, total);
        $finish;
    end

endmodule
