// ===========================================================================
// sram_model.v
// Pipelined no-bus-latency 512K x 72 SRAM, behavioural
// ===========================================================================

`timescale 1ns / 1ps

module sram_model #(
    parameter real T_CO   = 3.2,
    parameter real T_OH   = 1.0,
    parameter real T_SU   = 1.4,
    parameter real T_H    = 0.4,
    parameter      IMAGE  = ""
) (
    input  wire        clk,
    input  wire [18:0] addr,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        adv_n,
    input  wire        oe_n,
    inout  wire [71:0] dq,
    input  wire        judge,
    output reg  [31:0] timing_errors
);

    reg [71:0] memory [0:(1<<19)-1];

    reg [8*512-1:0] image_file;

    initial begin
        timing_errors = 0;
        if (IMAGE != "")
            $readmemh(IMAGE, memory);
        else if ($value$plusargs("sram_image=%s", image_file))
            $readmemh(image_file, memory);
    end

    // -----------------------------------------------------------------------
    // Setup and hold
    // -----------------------------------------------------------------------
    // A violation is counted and printed while judge is high, and the value
    // it touched is scrambled. Between the hold and valid times of a read
    // the pins carry scrambled data too, so a wrong capture edge shows up as
    // a data error in two-state simulators as well.
    realtime last_edge;
    realtime control_change;
    realtime data_change;
    reg      data_edge_pending;
    reg      edge_seen;

    initial begin
        last_edge         = 0.0;
        control_change    = 0.0;
        data_change       = 0.0;
        data_edge_pending = 1'b0;
        edge_seen         = 1'b0;
    end

    integer scramble_seed;

    initial scramble_seed = 1;

    function [71:0] scramble;
        input [71:0] value;
        begin
            scramble = value ^ ({$random(scramble_seed), $random(scramble_seed), $random(scramble_seed)} | 72'h1);
        end
    endfunction

    task report;
        input [8*24-1:0] what;
        begin
            if (judge) begin
                timing_errors = timing_errors + 1;
                if (timing_errors <= 10)
                    $display("sram_model: %0s violation at %0t", what, $realtime);
            end
        end
    endtask

    always @(addr or ce_n or we_n or adv_n) begin
        control_change = $realtime;
        if (edge_seen && control_change - last_edge < T_H)
            report("control hold");
    end

    always @(dq) begin
        data_change = $realtime;
        if (data_edge_pending && data_change - last_edge < T_H)
            report("write data hold");
    end

    // -----------------------------------------------------------------------
    // Command pipeline
    // -----------------------------------------------------------------------
    // A command taken at one rising edge has its data at the second rising
    // edge after it: read data leaves T_CO after that edge, write data is
    // taken at it.
    reg        stage1_valid;
    reg        stage1_write;
    reg [18:0] stage1_addr;
    reg        stage2_valid;
    reg        stage2_write;
    reg [18:0] stage2_addr;

    reg [71:0] data_out;
    reg        data_drive;
    reg [71:0] launch_data;
    reg        launch_read;
    reg [18:0] take_addr;
    reg [71:0] scrambled;

    initial begin
        stage1_valid = 1'b0;
        stage2_valid = 1'b0;
        stage1_write = 1'b0;
        stage2_write = 1'b0;
        stage1_addr  = 19'd0;
        stage2_addr  = 19'd0;
        data_out     = 72'd0;
        data_drive   = 1'b0;
    end

    assign dq = (data_drive && oe_n == 1'b0) ? data_out : {72{1'bz}};

    always @(posedge clk) begin
        // Write data of the command two edges back
        if (stage2_valid && stage2_write) begin
            if ($realtime - data_change < T_SU)
                report("write data setup");
            memory[stage2_addr] = ($realtime - data_change < T_SU) ? scramble(dq) : dq;
        end
        data_edge_pending = stage2_valid && stage2_write;

        // Read launch of the command two edges back
        launch_read = stage2_valid && !stage2_write;
        launch_data = memory[stage2_addr];

        // New command
        stage2_valid = stage1_valid;
        stage2_write = stage1_write;
        stage2_addr  = stage1_addr;
        take_addr    = addr;
        if (edge_seen && $realtime - control_change < T_SU) begin
            report("control setup");
            scrambled = scramble(72'd0);
            take_addr = addr ^ scrambled[18:0];
        end
        if (adv_n !== 1'b0 && ce_n === 1'b0)
            report("burst not supported");
        stage1_valid = ce_n === 1'b0;
        stage1_write = we_n === 1'b0;
        stage1_addr  = take_addr;
        if (ce_n !== 1'b0 && ce_n !== 1'b1)
            report("unknown chip enable");

        last_edge = $realtime;
        edge_seen = 1'b1;

        // Output timing
        #(T_OH);
        data_out   = scramble(launch_data);
        data_drive = launch_read;
        #(T_CO - T_OH);
        if (launch_read)
            data_out = launch_data;
    end

endmodule
