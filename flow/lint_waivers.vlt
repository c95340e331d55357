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
