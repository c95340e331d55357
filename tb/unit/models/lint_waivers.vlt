// ===========================================================================
// lint_waivers.vlt
// Lint waivers of the primitive model benches
// ===========================================================================

`verilator_config

// Model files are named after the project's convention, modules after the
// vendor primitive.
lint_off -rule DECLFILENAME -file "tb/models/*.v"

// Random draws and loop integers are assigned to narrower stimulus
// registers, of which the low bits are meant.
lint_off -rule WIDTHTRUNC -file "tb/unit/models/*.v"
lint_off -rule WIDTHEXPAND -file "tb/unit/models/*.v"

// The random state is written by the draw only, and the integer product is
// wider than the 36 bits compared.
lint_off -rule UNUSEDSIGNAL -file "tb/unit/models/*.v" -match "*'seed'*"
lint_off -rule UNUSEDSIGNAL -file "tb/unit/models/tb_mult18x18d.v" -match "*'product'*"

// The C, cascade and register pins stay open, as synthesis leaves them.
lint_off -rule PINMISSING -file "tb/unit/models/tb_mult18x18d.v"

// One reset line drives the synchronous and the asynchronous configurations.
lint_off -rule SYNCASYNCNET -file "tb/unit/models/tb_trellis_ff.v"
lint_off -rule SYNCASYNCNET -file "tb/models/ecp5_trellis_ff.v"

// The reference holds the whole array as one vector.
lint_off -rule WIDTHCONCAT -file "tb/unit/models/tb_dp16kd.v"
