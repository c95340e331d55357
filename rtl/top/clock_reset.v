// ===========================================================================
// clock_reset.v
// PLLs, link clock select and domain resets
// ===========================================================================

module clock_reset (
    input  wire ref_clk_in,
    input  wire local_osc_in,
    input  wire clk_rx,

    output wire clk_link,
    output wire clk_proc,
    output wire clk_sram,
    output wire clk_tx,
    output wire clk_txc,

    // clk_proc requests
    input  wire        soft_reset_tx,
    input  wire [2:0]  domain_reset,
    input  wire [15:0] ref_stable_us,
    input  wire        links_ready,
    input  wire        now_valid,

    output wire rst_link,
    output wire rst_proc,
    output wire rst_sram,
    output wire rst_tx,
    output wire rst_rx,
    output wire rst_regs,

    output reg  on_link_pll,
    output wire plls_locked,
    output reg  ref_flag,
    output reg  ref_loss,
    output reg  ref_open,
    output reg  ref_close,
    output reg  link_pll_relocked
);

    // -----------------------------------------------------------------------
    // PLLs
    // -----------------------------------------------------------------------
    wire pll_link_clk, pll_local_clk;
    wire link_lock, local_lock, sys_lock, mem_lock;

    (* FREQUENCY_PIN_CLKI = "40" *)
    (* FREQUENCY_PIN_CLKOP = "160" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .CLKOP_DIV        (4),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED")
    ) pll_link (
        .CLKI(ref_clk_in), .CLKFB(pll_link_clk), .CLKOP(pll_link_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(link_lock),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "160" *)
    EHXPLLL #(
        .CLKI_DIV         (5),
        .CLKFB_DIV        (32),
        .CLKOP_DIV        (4),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED")
    ) pll_local (
        .CLKI(local_osc_in), .CLKFB(pll_local_clk), .CLKOP(pll_local_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(local_lock),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    EHXPLLL #(
        .CLKI_DIV         (5),
        .CLKFB_DIV        (18),
        .CLKOP_DIV        (8),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_CPHASE     (7),
        .CLKOP_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED")
    ) pll_sys (
        .CLKI(local_osc_in), .CLKFB(clk_proc), .CLKOP(clk_proc), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(sys_lock),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // The RGMII transmit clock trails its data by a quarter period, one VCO
    // cycle of 2 ns, so the PHY samples mid-bit without its own delay.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .CLKOP_DIV        (4),
        .CLKOS_DIV        (4),
        .CLKOS2_DIV       (4),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOP_CPHASE     (3),
        .CLKOS_CPHASE     (3),
        .CLKOS2_CPHASE    (4),
        .CLKOP_FPHASE     (0),
        .CLKOS_FPHASE     (0),
        .CLKOS2_FPHASE    (0),
        .FEEDBK_PATH      ("CLKOP"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED")
    ) pll_mem (
        .CLKI(local_osc_in), .CLKFB(clk_sram), .CLKOP(clk_sram), .CLKOS(clk_tx),
        .CLKOS2(clk_txc), .CLKOS3(), .LOCK(mem_lock),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0)
    );

    // -----------------------------------------------------------------------
    // Link clock select
    // -----------------------------------------------------------------------
    // SEL 01 takes CLK0 (PLL_LINK), 10 takes CLK1 (PLL_LOCAL). MODESEL high
    // makes the switch immediate, which is used only away from a dead clock.
    reg        select_local;
    reg        immediate_switch;

    DCSC #(
        .DCSMODE("POS")
    ) link_select (
        .CLK0(pll_link_clk), .CLK1(pll_local_clk),
        .SEL0(~select_local), .SEL1(select_local),
        .MODESEL(immediate_switch), .DCSOUT(clk_link)
    );

    // -----------------------------------------------------------------------
    // Power-on and lock
    // -----------------------------------------------------------------------
    assign plls_locked = local_lock & sys_lock & mem_lock;

    wire board_reset_async = ~(sys_lock & mem_lock & local_lock);

    wire rst_regs_raw;
    reg  soft_reset_hold;
    mfx_reset_sync u_regs_rst (.clk(clk_proc), .rst_in(board_reset_async), .rst_out(rst_regs_raw));
    assign rst_regs = rst_regs_raw | soft_reset_hold;

    // -----------------------------------------------------------------------
    // Reference monitor
    // -----------------------------------------------------------------------
    // The reference is sampled in clk_proc, whose period of 11.1 ns is below
    // the 12.5 ns half period of 40 MHz, so no edge is missed.
    wire ref_sampled;
    wire link_lock_proc;
    mfx_sync u_ref  (.clk(clk_proc), .rst(rst_regs_raw), .d(ref_clk_in), .q(ref_sampled));
    mfx_sync u_lock (.clk(clk_proc), .rst(rst_regs_raw), .d(link_lock),  .q(link_lock_proc));

    reg        ref_last;
    reg [13:0] window_count;
    reg [12:0] edge_count;
    reg        ref_in_window;

    always @(posedge clk_proc or posedge rst_regs_raw) begin
        if (rst_regs_raw) begin
            ref_last      <= 1'b0;
            window_count  <= 14'd0;
            edge_count    <= 13'd0;
            ref_in_window <= 1'b0;
        end else begin
            ref_last <= ref_sampled;
            if (window_count == 14'd8999) begin
                window_count  <= 14'd0;
                edge_count    <= 13'd0;
                ref_in_window <= edge_count >= 13'd3500 && edge_count <= 13'd4500;
            end else begin
                window_count <= window_count + 1'b1;
                if (ref_sampled && !ref_last)
                    edge_count <= edge_count + 1'b1;
            end
        end
    end

    wire ref_good = ref_in_window & link_lock_proc;

    // -----------------------------------------------------------------------
    // Reference interval after a clk_proc reset
    // -----------------------------------------------------------------------
    // Every reset of clk_proc clears the ordering buffers' intervals but not
    // the flag, which is also set from power-up. Once the buffers run again,
    // a flag still set opens an interval again, and the flag is not cleared
    // before that. The buffers leave reset three cycles after the time copy
    // becomes valid, which takes a varying number of cycles after the reset,
    // so the wait counts only cycles in which the time copy is valid.
    wire       proc_reset_source;
    reg        reopen_pending;
    reg  [4:0] reopen_wait;

    always @(posedge clk_proc or posedge rst_regs_raw) begin
        if (rst_regs_raw) begin
            reopen_pending <= 1'b1;
            reopen_wait    <= 5'd0;
        end else if (proc_reset_source) begin
            reopen_pending <= 1'b1;
            reopen_wait    <= 5'd0;
        end else if (reopen_pending && now_valid) begin
            if (!reopen_wait[4])
                reopen_wait <= reopen_wait + 1'b1;
            else
                reopen_pending <= 1'b0;
        end
    end

    wire reopen = reopen_pending && reopen_wait[4] && now_valid;

    // -----------------------------------------------------------------------
    // Switch sequence
    // -----------------------------------------------------------------------
    localparam S_LINK      = 3'd0;
    localparam S_HOLD      = 3'd1;
    localparam S_SWITCHED  = 3'd2;
    localparam S_LOCAL     = 3'd3;
    localparam S_RETURN    = 3'd4;

    reg  [2:0]  state;
    reg  [6:0]  step_count;
    reg  [6:0]  us_prescale;
    reg  [15:0] stable_us;
    reg         switch_hold;
    reg         links_dropped;
    reg  [2:0]  settle_us;

    always @(posedge clk_proc or posedge rst_regs_raw) begin
        if (rst_regs_raw) begin
            state             <= S_LOCAL;
            step_count        <= 7'd0;
            us_prescale       <= 7'd0;
            stable_us         <= 16'd0;
            select_local      <= 1'b1;
            immediate_switch  <= 1'b1;
            switch_hold       <= 1'b0;
            links_dropped     <= 1'b0;
            settle_us         <= 3'd0;
            on_link_pll       <= 1'b0;
            ref_flag          <= 1'b1;
            ref_loss          <= 1'b0;
            ref_open          <= 1'b0;
            ref_close         <= 1'b0;
            link_pll_relocked <= 1'b0;
        end else begin
            ref_loss          <= 1'b0;
            ref_open          <= reopen && ref_flag;
            ref_close         <= 1'b0;
            link_pll_relocked <= 1'b0;
            us_prescale       <= us_prescale == 7'd89 ? 7'd0 : us_prescale + 1'b1;

            // The return's phase alignment and sync reach the chips within
            // about 2.2 us, so the flag stays set 4 to 5 us after the return.
            if (settle_us != 3'd0 && us_prescale == 7'd0)
                settle_us <= settle_us - 1'b1;

            case (state)
                S_LINK: begin
                    // A reset of clk_link alone disturbs the time base and the
                    // pairs as a switch does, so it raises the reference flag
                    // until every pair has relocked.
                    if (domain_reset[0]) begin
                        if (!ref_flag) begin
                            ref_loss <= 1'b1;
                            ref_open <= 1'b1;
                        end
                        ref_flag      <= 1'b1;
                        links_dropped <= 1'b0;
                    end else if (!links_ready)
                        links_dropped <= 1'b1;

                    if (!ref_good) begin
                        switch_hold <= 1'b1;
                        step_count  <= 7'd0;
                        if (!ref_flag) begin
                            ref_loss <= 1'b1;
                            ref_open <= 1'b1;
                        end
                        ref_flag    <= 1'b1;
                        on_link_pll <= 1'b0;
                        state       <= S_HOLD;
                    end else if (ref_flag && links_ready && links_dropped && !domain_reset[0] &&
                                 !reopen_pending && settle_us == 3'd0) begin
                        ref_flag  <= 1'b0;
                        ref_close <= 1'b1;
                    end
                end

                S_HOLD: begin
                    step_count <= step_count + 1'b1;
                    if (step_count == 7'd7) begin
                        immediate_switch <= 1'b1;
                        select_local     <= 1'b1;
                        step_count       <= 7'd0;
                        state            <= S_SWITCHED;
                    end
                end

                S_SWITCHED: begin
                    step_count <= step_count + 1'b1;
                    if (step_count == 7'd15) begin
                        switch_hold <= 1'b0;
                        stable_us   <= 16'd0;
                        state       <= S_LOCAL;
                    end
                end

                S_LOCAL: begin
                    if (!ref_good)
                        stable_us <= 16'd0;
                    else if (us_prescale == 7'd0)
                        stable_us <= stable_us + 1'b1;
                    if (ref_good && stable_us >= ref_stable_us) begin
                        immediate_switch <= 1'b0;
                        step_count       <= 7'd0;
                        state            <= S_RETURN;
                    end
                end

                S_RETURN: begin
                    step_count <= step_count + 1'b1;
                    if (step_count == 7'd3)
                        select_local <= 1'b0;
                    if (step_count == 7'd63) begin
                        settle_us         <= 3'd5;
                        links_dropped     <= 1'b1;
                        on_link_pll       <= 1'b1;
                        link_pll_relocked <= 1'b1;
                        state             <= S_LINK;
                    end
                end

                default: state <= S_LOCAL;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Soft reset
    // -----------------------------------------------------------------------
    wire soft_reset_proc;
    mfx_pulse_sync u_soft (
        .src_clk(clk_tx), .src_rst(1'b0), .src_pulse(soft_reset_tx),
        .dst_clk(clk_proc), .dst_rst(rst_regs_raw), .dst_pulse(soft_reset_proc)
    );

    reg [5:0] soft_count;
    reg [5:0] domain_count [0:2];
    reg [2:0] domain_hold;
    integer   d;

    always @(posedge clk_proc or posedge rst_regs_raw) begin
        if (rst_regs_raw) begin
            soft_count      <= 6'd0;
            soft_reset_hold <= 1'b0;
            domain_hold     <= 3'b000;
            for (d = 0; d < 3; d = d + 1)
                domain_count[d] <= 6'd0;
        end else begin
            if (soft_reset_proc) begin
                soft_reset_hold <= 1'b1;
                soft_count      <= 6'd0;
            end else if (soft_reset_hold) begin
                soft_count <= soft_count + 1'b1;
                if (soft_count == 6'd63)
                    soft_reset_hold <= 1'b0;
            end

            for (d = 0; d < 3; d = d + 1) begin
                if (domain_reset[d]) begin
                    domain_hold[d]  <= 1'b1;
                    domain_count[d] <= 6'd0;
                end else if (domain_hold[d]) begin
                    domain_count[d] <= domain_count[d] + 1'b1;
                    if (domain_count[d] == 6'd31)
                        domain_hold[d] <= 1'b0;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Domain resets
    // -----------------------------------------------------------------------
    wire datapath_reset = board_reset_async | soft_reset_hold;

    assign proc_reset_source = soft_reset_hold | domain_hold[1];

    mfx_reset_sync u_link_rst (.clk(clk_link), .rst_in(datapath_reset | switch_hold | domain_hold[0]), .rst_out(rst_link));
    mfx_reset_sync u_proc_rst (.clk(clk_proc), .rst_in(datapath_reset | domain_hold[1]), .rst_out(rst_proc));
    mfx_reset_sync u_sram_rst (.clk(clk_sram), .rst_in(datapath_reset | domain_hold[2]), .rst_out(rst_sram));
    mfx_reset_sync u_tx_rst   (.clk(clk_tx),   .rst_in(board_reset_async), .rst_out(rst_tx));
    mfx_reset_sync u_rx_rst   (.clk(clk_rx),   .rst_in(board_reset_async), .rst_out(rst_rx));

endmodule
