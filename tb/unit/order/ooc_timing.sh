#!/usr/bin/env bash
# ===========================================================================
# ooc_timing.sh
# Out-of-context synthesis and timing of the ordering buffer
# ===========================================================================
set -euo pipefail

out=${1:-build/order_solver/order_ooc}
root=${2:-.}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
sources="$root/rtl/order/order_buffer.v $root/rtl/order/order_intervals.v \
    $root/rtl/common/mfx_sdp_ram.v"

# ---------------------------------------------------------------------------
# Synthesis, per module and flattened
# ---------------------------------------------------------------------------
yosys -q -l "$out/yosys_modules.log" -p "read_verilog -I$root/rtl $sources; \
    synth_ecp5 -nowidelut -noflatten -top order_buffer; tee -o $out/modules.stat stat"
yosys -q -l "$out/yosys.log" -p "read_verilog -I$root/rtl $sources; \
    synth_ecp5 -nowidelut -top order_buffer -json $out/order_buffer.json; tee -o $out/flat.stat stat"

# ---------------------------------------------------------------------------
# Place and route at 120 MHz, seeds side by side
# ---------------------------------------------------------------------------
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$out/order_buffer.json" --freq 120 --seed "$seed" \
        --report "$out/seed$seed.json" --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
    summary=$(awk '/Max frequency/ {fmax = $0; sub(/.*clock /, "", fmax)}
        /Total LUT4s:/ {luts = $4}
        /TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:/ {cells = cells " " $2 " " $3}
        END {print fmax "; Total LUT4s " luts ";" cells}' "$out/seed$seed.log")
    echo "order_buffer seed $seed: $summary"
    grep 'Max frequency' "$out/seed$seed.log" | tail -n 1 | grep -q "PASS" || status=1
done
exit $status
