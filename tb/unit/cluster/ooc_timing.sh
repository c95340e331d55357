#!/usr/bin/env bash
# ===========================================================================
# ooc_timing.sh
# Out-of-context synthesis and timing of one cluster builder
# ===========================================================================
set -euo pipefail

out=${1:-build/cluster/ooc}
seeds=${SEEDS:-1 2 3}
freq=${FREQ:-120}
mkdir -p "$out"

rtl="rtl/cluster/cluster_builder.v rtl/cluster/cluster_lookup.v rtl/cluster/cluster_sums.v"
rtl="$rtl rtl/cluster/cluster_multiply.v rtl/cluster/cluster_ram.v rtl/cluster/cluster_patch.v"
rtl="$rtl rtl/common/mfx_fifo.v"

yosys -q -l "$out/yosys.log" -p "read_verilog -Irtl -DSYNTHESIS $rtl; \
    synth_ecp5 -nowidelut -top cluster_builder -json $out/cluster_builder.json; tee -o $out/stat.txt stat"

for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$out/cluster_builder.json" --freq "$freq" --seed "$seed" \
        --report "$out/seed$seed.json" --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
wait

# Cells as placed: LUT4, two per CCU2C, two per DPR16X4, and the RAM write ports
comb=$(grep -m1 'TRELLIS_COMB:' "$out/seed${seeds%% *}.log" | awk '{print $3}' | cut -d/ -f1)
ramw=$(grep -m1 'TRELLIS_RAMW:' "$out/seed${seeds%% *}.log" | awk '{print $3}' | cut -d/ -f1)
ff=$(grep -m1 'TRELLIS_FF:' "$out/seed${seeds%% *}.log" | awk '{print $3}' | cut -d/ -f1)
ebr=$(grep -m1 'DP16KD:' "$out/seed${seeds%% *}.log" | awk '{print $3}' | cut -d/ -f1)
mult=$(grep -m1 'MULT18X18D:' "$out/seed${seeds%% *}.log" | awk '{print $3}' | cut -d/ -f1)
echo "cluster builder: $((comb + ramw)) logic cells ($comb comb, $ramw ramw), $ff FF, $ebr EBR, $mult MULT18"

status=0
for seed in $seeds; do
    echo "cluster builder seed $seed: $(grep 'Max frequency' "$out/seed$seed.log" | tail -n 1 | sed 's/.*clock //')"
    if grep 'Max frequency' "$out/seed$seed.log" | tail -n 1 | grep -q "FAIL"; then
        status=1
    fi
done
exit $status
