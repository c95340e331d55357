// ===========================================================================
// lint_waivers.vlt
// Lint waivers, each with its reason
// ===========================================================================

`verilator_config

// Vendor primitive models carry every parameter and pin of the primitive,
// used or not.
lint_off -rule UNUSEDPARAM -file "tb/models/ecp5_*.v"
lint_off -rule UNUSEDSIGNAL -file "tb/models/ecp5_*.v"
lint_off -rule DECLFILENAME -file "tb/models/ecp5_*.v"
lint_off -rule MULTIDRIVEN -file "tb/models/ecp5_*.v"
lint_off -rule BLKSEQ -file "tb/models/ecp5_*.v"
lint_off -rule UNDRIVEN -file "tb/models/ecp5_*.v"

// Unused PLL outputs are left open on purpose.
lint_off -rule PINCONNECTEMPTY -file "rtl/top/clock_reset.v"

// The DCSC model holds its select between edges on purpose.
lint_off -rule LATCH -file "tb/models/ecp5_dcsc.v"

// Vendor models take delays from parameters and measured periods.
lint_off -rule ZERODLY -file "tb/models/ecp5_*.v"

// Simulation probes and outputs not wired yet in the top are collected in
// one unused net.
lint_off -rule UNUSEDSIGNAL -file "rtl/top/mfx_top.v" -match "*'unused'*"

// Status and debug outputs of units left open in the top.
lint_off -rule PINCONNECTEMPTY -file "rtl/top/mfx_top.v"
lint_off -rule PINMISSING -file "rtl/top/clock_reset.v"

// The SRAM pin registers sit in IOLOGIC, which takes their reset
// synchronously, while the rest of clk_sram resets asynchronously.
lint_off -rule SYNCASYNCNET -file "rtl/top/mfx_top.v" -match "*rst_sram*"

// The pulse synchronizer's flops carry a power-up value and no reset, so
// that a reset of either side alone makes no pulse.
lint_off -rule PROCASSINIT -file "rtl/common/mfx_pulse_sync.v"

// STATUS bit 14 is replaced inside the register file by the counter
// saturation flag.
lint_off -rule UNUSEDSIGNAL -file "rtl/top/reg_file.v" -match "*'status'*"
