#!/usr/bin/env bash
# ===========================================================================
# ooc_timing.sh
# Out-of-context synthesis and timing of the inversion unit
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/inversion_ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_verilog -Irtl rtl/inversion/inversion.v rtl/inversion/inversion_root.v \
    rtl/common/mfx_fifo.v; synth_ecp5 -nowidelut -top inversion -json $out/inversion.json; stat"

for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$out/inversion.json" --freq 120 --seed "$seed" \
        --report "$out/seed$seed.json" --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
    echo "inversion seed $seed: $(grep 'Max frequency' "$out/seed$seed.log" | tail -n 1 | sed 's/.*clock //')"
    if grep 'Max frequency' "$out/seed$seed.log" | tail -n 1 | grep -q "FAIL"; then
        status=1
    fi
done
exit $status
