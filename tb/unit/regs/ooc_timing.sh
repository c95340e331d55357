#!/usr/bin/env bash
# ===========================================================================
# ooc_timing.sh
# Out-of-context synthesis and timing of the register file
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/regs/ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# Live counters of the whole image, 16 pairs and 8 chips
live="320'h00000000007fffff1f7f1f7f1f7f1f7f1f7f1f7f1f7f1f7fffffffffffffffffffffffffffffffff"

yosys -q -l "$out/yosys.log" -p "read_verilog rtl/top/reg_file.v; chparam -set LIVE $live reg_file; \
    synth_ecp5 -nowidelut -top reg_file -json $out/reg_file.json; tee -q -o $out/stat.txt stat"

# ---------------------------------------------------------------------------
# Place and route at 120 MHz, seeds side by side
# ---------------------------------------------------------------------------
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$out/reg_file.json" --freq 120 --seed "$seed" \
        --report "$out/seed$seed.json" --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
    if ! grep -q 'Max frequency' "$out/seed$seed.log"; then
        echo "reg_file seed $seed: no timing report in $out/seed$seed.log"
        status=1
        continue
    fi
    summary=$(awk '/Max frequency/ {fmax = $0; sub(/.*clock /, "", fmax)}
        /Total LUT4s:/ {luts = $4}
        /TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:/ {cells = cells " " $2 " " $3}
        END {print fmax "; Total LUT4s " luts ";" cells}' "$out/seed$seed.log")
    echo "reg_file seed $seed: $summary"
    grep 'Max frequency' "$out/seed$seed.log" | tail -n 1 | grep -q "PASS" || status=1
done
exit $status
