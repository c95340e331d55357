// ===========================================================================
// lint_waivers.vlt
// Lint waivers of the top-level testbench, each with its reason
// ===========================================================================

`verilator_config

// Testbench processes update their state with blocking assignments, since
// later statements of the same step read it back.
lint_off -rule BLKSEQ -file "tb/top/*.v"

// Delays come from measured periods, skews and jitter at run time.
lint_off -rule ZERODLY -file "tb/top/*.v"

// The random seed of each pair is read and written by $random only.
lint_off -rule UNUSEDSIGNAL -file "tb/top/chip_emulator.v" -match "*'seed'*"

// Chip register writes are kept as a chip would keep them, and no test
// reads them back.
lint_off -rule UNUSEDSIGNAL -file "tb/top/chip_emulator.v" -match "*'registers'*"

// The table bench only calls the emulator's functions.
lint_off -rule UNUSEDSIGNAL -file "tb/top/tb_code_table.v"

// MDC and the flash data line have no model on the bench.
lint_off -rule UNUSEDSIGNAL -file "tb/top/tb_top.v" -match "*'phy_mdc'*"
lint_off -rule UNUSEDSIGNAL -file "tb/top/tb_top.v" -match "*'flash_mosi'*"

// Integer arguments and whole words read from frames and files are only
// partly used.
lint_off -rule UNUSEDSIGNAL -file "tb/top/tb_top.v" -match "Bits of *"
