#!/usr/bin/env bash
# ===========================================================================
# ooc_timing.sh
# Out-of-context synthesis and timing of the feature solver
# ===========================================================================
set -euo pipefail

out=${1:-build/order_solver/solver_ooc}
root=${2:-.}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
sources=$(echo $root/rtl/solver/*.v)

# ---------------------------------------------------------------------------
# Synthesis, per module and flattened
# ---------------------------------------------------------------------------
yosys -q -l "$out/yosys_modules.log" -p "read_verilog -I$root/rtl $sources; \
    synth_ecp5 -nowidelut -noflatten -top feature_solver; tee -o $out/modules.stat stat"
yosys -q -l "$out/yosys.log" -p "read_verilog -I$root/rtl $sources; \
    synth_ecp5 -nowidelut -top feature_solver -json $out/feature_solver.json; tee -o $out/flat.stat stat"

# ---------------------------------------------------------------------------
# Place and route at 120 MHz, seeds side by side
# ---------------------------------------------------------------------------
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$out/feature_solver.json" --freq 120 --seed "$seed" \
        --report "$out/seed$seed.json" --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
    summary=$(awk '/Max frequency/ {fmax = $0; sub(/.*clock /, "", fmax)}
        /TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:/ {cells = cells " " $2 " " $3}
        END {print fmax ";" cells}' "$out/seed$seed.log")
    echo "feature_solver seed $seed: $summary"
    grep 'Max frequency' "$out/seed$seed.log" | tail -n 1 | grep -q "PASS" || status=1
done
exit $status
