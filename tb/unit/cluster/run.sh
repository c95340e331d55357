#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Cluster builder lint and bench under Icarus and Verilator
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/cluster}
mkdir -p "$out"

rtl="rtl/cluster/cluster_builder.v rtl/cluster/cluster_lookup.v rtl/cluster/cluster_sums.v
    rtl/cluster/cluster_multiply.v rtl/cluster/cluster_ram.v rtl/cluster/cluster_patch.v"

# ---------------------------------------------------------------------------
# Lint, design without waivers and bench with its own
# ---------------------------------------------------------------------------
verilator --lint-only -Wall -Irtl -y rtl/common --top-module cluster_builder $rtl \
    > "$out/lint.log" 2>&1 || true
verilator --lint-only -Wall --timing -Irtl -y rtl/common -y rtl/cluster --top-module tb_cluster_builder \
    tb/unit/cluster/lint_waivers.vlt tb/unit/cluster/tb_cluster_builder.v >> "$out/lint.log" 2>&1 || true
if grep -q '^%' "$out/lint.log"; then
    cat "$out/lint.log"
    echo "cluster lint: warnings or errors above"
    exit 1
fi

# ---------------------------------------------------------------------------
# Cases under both simulators, each checked against the C++ model
# ---------------------------------------------------------------------------
# Icarus takes half an hour for every case and pattern, so the check runs
# its first pattern of the short cases; run_cluster_tests.py without
# --icarus-quick runs them all.
python3 tb/unit/cluster/run_cluster_tests.py --sim both --icarus-quick --work "$out" | tee "$out/cases.log"
