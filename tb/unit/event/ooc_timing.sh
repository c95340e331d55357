#!/usr/bin/env bash
# ===========================================================================
# ooc_timing.sh
# Out-of-context synthesis, timing and budget of the event unit
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/event/ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# Budget of the unit: LUT4s as nextpnr counts them (logic, carry, RAM and RAM
# write ports), flip-flops and block RAMs
lut_budget=${LUT_BUDGET:-4000}
ff_budget=${FF_BUDGET:-3000}
ebr_budget=${EBR_BUDGET:-28}

yosys -q -l "$out/yosys.log" -p "read_verilog -Irtl rtl/common/*.v rtl/event/*.v; \
    synth_ecp5 -nowidelut -top event_unit -json $out/event_unit.json; tee -q -o $out/stat.txt stat"

# clk_proc and clk_tx a third above their clocks
proc_mhz=${PROC_MHZ:-120}
tx_mhz=${TX_MHZ:-167}
printf 'ctx.addClock("clk_proc", %s)\nctx.addClock("clk_tx", %s)\n' "$proc_mhz" "$tx_mhz" > "$out/clocks.py"
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$out/event_unit.json" --pre-pack "$out/clocks.py" --seed "$seed" \
        --report "$out/seed$seed.json" --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
wait

status=0
first=${seeds%% *}
luts=$(grep -m1 'Total LUT4s:' "$out/seed$first.log" | awk '{print $4}' | cut -d/ -f1)
ffs=$(grep -m1 'TRELLIS_FF:' "$out/seed$first.log" | awk '{print $3}' | cut -d/ -f1)
ebrs=$(grep -m1 'DP16KD:' "$out/seed$first.log" | awk '{print $3}' | cut -d/ -f1)
if [ -z "$luts" ] || [ -z "$ffs" ] || [ -z "$ebrs" ]; then
    echo "event unit: no utilization in $out/seed$first.log"
    exit 1
fi
echo "event unit: $luts LUT4s of $lut_budget, $ffs FF of $ff_budget, $ebrs EBR of $ebr_budget"
if [ "$luts" -gt "$lut_budget" ] || [ "$ffs" -gt "$ff_budget" ] || [ "$ebrs" -gt "$ebr_budget" ]; then
    echo "event unit: over budget"
    status=1
fi

for seed in $seeds; do
    proc=$(grep "Max frequency for clock 'clk_proc'" "$out/seed$seed.log" | tail -n 1 || true)
    tx=$(grep "Max frequency for clock   'clk_tx'" "$out/seed$seed.log" | tail -n 1 || true)
    echo "seed $seed: ${proc##*: }; ${tx##*: }"
    if [ -z "$proc" ] || [ -z "$tx" ] || echo "$proc $tx" | grep -q FAIL; then
        status=1
    fi
done
exit $status
