// ===========================================================================
// lint_waivers.vlt
// Lint waivers of the register file bench
// ===========================================================================

`verilator_config

// Bench tallies and stand-in counts are updated and read in one clocked step.
lint_off -rule BLKSEQ -file "*tb/unit/regs/tb_reg_file.v"

// Bench signals start from known values before the first edge.
lint_off -rule PROCASSINIT -file "*tb/unit/regs/tb_reg_file.v"

// The stand-ins sample the reset that the design takes asynchronously.
lint_off -rule SYNCASYNCNET -file "*tb/unit/regs/tb_reg_file.v" -match "*'tb_reg_file.rst'*"

// The random state is written by the draws only, and source and counter
// numbers are integers of which the low bits are used.
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/regs/tb_reg_file.v" -match "*'seed'*"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/regs/tb_reg_file.v" -match "*'s'\[31:3\]*"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/regs/tb_reg_file.v" -match "*'index'\[31:5\]*"

// Bit 14 of the status input gives way to the sticky saturation flag.
lint_off -rule UNUSEDSIGNAL -file "*reg_file.v" -match "*'status'\[14\]*"
