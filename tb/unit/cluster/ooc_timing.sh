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

# Logic cells as nextpnr counts them: logic LUT4s, two per CCU2C, and six
# per DPR16X4 (four RAM LUTs and two write-port LUTs)
log1="$out/seed${seeds%% *}.log"
total=$(grep -m1 'Total LUT4s:' "$log1" | awk '{print $4}' | cut -d/ -f1)
logic=$(grep -m1 'logic LUTs:' "$log1" | awk '{print $4}' | cut -d/ -f1)
carry=$(grep -m1 'carry LUTs:' "$log1" | awk '{print $4}' | cut -d/ -f1)
ram=$(grep -m1 ' RAM LUTs:' "$log1" | awk '{print $4}' | cut -d/ -f1)
ramw=$(grep -m1 'RAMW LUTs:' "$log1" | awk '{print $4}' | cut -d/ -f1)
ff=$(grep -m1 'TRELLIS_FF:' "$log1" | awk '{print $3}' | cut -d/ -f1)
ebr=$(grep -m1 'DP16KD:' "$log1" | awk '{print $3}' | cut -d/ -f1)
mult=$(grep -m1 'MULT18X18D:' "$log1" | awk '{print $3}' | cut -d/ -f1)
echo "cluster builder: $total logic cells ($logic logic, $carry carry, $ram RAM, $ramw RAM write), $ff FF, $ebr EBR, $mult MULT18"

# Frequency per seed, with the start and end of its worst path
status=0
for seed in $seeds; do
    log="$out/seed$seed.log"
    echo "cluster builder seed $seed: $(grep 'Max frequency' "$log" | tail -n 1 | sed 's/.*clock //')"
    first=$(grep -n 'Critical path report for clock' "$log" | tail -n 1 | cut -d: -f1)
    path=$(tail -n +"$first" "$log" | sed '/^Info: *$/q' | grep -E 'Source|Sink')
    echo "    from $(echo "$path" | head -n 1 | awk '{print $NF}')"
    echo "    to   $(echo "$path" | tail -n 1 | awk '{print $NF}')"
    if grep 'Max frequency' "$log" | tail -n 1 | grep -q "FAIL"; then
        status=1
    fi
done
exit $status
