// ===========================================================================
// lint_waivers.vlt
// Lint waivers of the cluster bench
// ===========================================================================

`verilator_config

// Bench counters and queues are updated and read in the same clocked step.
lint_off -rule BLKSEQ -file "tb/unit/cluster/tb_cluster_builder.v"

// The bench sets the time scale; the design files carry none.
lint_off -rule TIMESCALEMOD

// The random state is written by the draw only, and the join time and the
// draw are integers of which the low bits are used.
lint_off -rule UNUSEDSIGNAL -file "tb/unit/cluster/tb_cluster_builder.v" -match "*'seed'*"
lint_off -rule UNUSEDSIGNAL -file "tb/unit/cluster/tb_cluster_builder.v" -match "*'join_value'*"
lint_off -rule UNUSEDSIGNAL -file "tb/unit/cluster/tb_cluster_builder.v" -match "*'draw'*"
