// ===========================================================================
// ecp5_ehxplll.v
// Behavioural PLL for simulation
// ===========================================================================

`timescale 1ps / 1ps

module EHXPLLL #(
    parameter CLKI_DIV        = 1,
    parameter CLKFB_DIV       = 1,
    parameter CLKOP_DIV       = 8,
    parameter CLKOS_DIV       = 8,
    parameter CLKOS2_DIV      = 8,
    parameter CLKOS3_DIV      = 8,
    parameter CLKOP_ENABLE    = "ENABLED",
    parameter CLKOS_ENABLE    = "DISABLED",
    parameter CLKOS2_ENABLE   = "DISABLED",
    parameter CLKOS3_ENABLE   = "DISABLED",
    parameter CLKOP_CPHASE    = 0,
    parameter CLKOS_CPHASE    = 0,
    parameter CLKOS2_CPHASE   = 0,
    parameter CLKOS3_CPHASE   = 0,
    parameter CLKOP_FPHASE    = 0,
    parameter CLKOS_FPHASE    = 0,
    parameter CLKOS2_FPHASE   = 0,
    parameter CLKOS3_FPHASE   = 0,
    parameter FEEDBK_PATH     = "CLKOP",
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLLRST_ENA      = "DISABLED",
    parameter INTFB_WAKE      = "DISABLED",
    parameter STDBY_ENABLE    = "DISABLED",
    parameter DPHASE_SOURCE   = "DISABLED"
) (
    input  wire CLKI, CLKFB, RST, STDBY, PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP,
    input  wire PHASELOADREG, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg  CLKOP, CLKOS, CLKOS2, CLKOS3,
    output reg  LOCK,
    output wire INTLOCK, REFCLK, CLKINTFB
);

    // -----------------------------------------------------------------------
    // Input period measurement
    // -----------------------------------------------------------------------
    // The VCO period follows the measured input period. Lock drops when no
    // input edge has come for two periods, as a real PLL loses lock.
    realtime last_edge;
    realtime input_period;
    integer  good_edges;

    initial begin
        CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
        LOCK = 1'b0; last_edge = 0; input_period = 0; good_edges = 0;
    end

    always @(posedge CLKI) begin
        if (last_edge > 0) begin
            if (input_period > 0 && ($realtime - last_edge > 1.1 * input_period ||
                                     $realtime - last_edge < 0.9 * input_period))
                good_edges = 0;
            input_period = $realtime - last_edge;
            if (good_edges < 64)
                good_edges = good_edges + 1;
        end
        last_edge = $realtime;
    end

    always @(*) begin
        if (RST)
            LOCK = 1'b0;
    end

    initial begin
        forever begin
            #(1000);
            if (input_period > 0 && $realtime - last_edge > 2 * input_period)
                good_edges = 0;
            LOCK = (good_edges >= 32) && !RST;
        end
    end

    // -----------------------------------------------------------------------
    // Output clocks
    // -----------------------------------------------------------------------
    realtime vco_period;
    always @(*) vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

    task automatic run_output(input integer divider, input integer cphase, input integer which);
        realtime half;
        begin
            wait (input_period > 0);
            #(vco_period * (cphase - divider + 1));
            forever begin
                half = vco_period * divider / 2.0;
                if (half <= 0) half = 1000;
                case (which)
                    0: CLKOP  = 1'b1;
                    1: CLKOS  = 1'b1;
                    2: CLKOS2 = 1'b1;
                    default: CLKOS3 = 1'b1;
                endcase
                #(half);
                case (which)
                    0: CLKOP  = 1'b0;
                    1: CLKOS  = 1'b0;
                    2: CLKOS2 = 1'b0;
                    default: CLKOS3 = 1'b0;
                endcase
                #(half);
            end
        end
    endtask

    initial run_output(CLKOP_DIV,  CLKOP_CPHASE,  0);
    initial if (CLKOS_ENABLE  == "ENABLED") run_output(CLKOS_DIV,  CLKOS_CPHASE,  1);
    initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, 2);
    initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, 3);

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule
