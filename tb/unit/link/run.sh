#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Link unit testbenches under Icarus and Verilator
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/link}
mkdir -p "$out"
here=tb/unit/link

common="rtl/common/mfx_sync.v rtl/common/mfx_reset_sync.v rtl/common/mfx_fifo.v rtl/common/mfx_async_fifo.v"
models="tb/models/ecp5_delayf.v tb/models/ecp5_iddrx1f.v tb/models/ecp5_oddrx1f.v tb/models/ecp5_dp16kd.v"

declare -A sources
sources[tb_decode_8b10b]="$here/tb_decode_8b10b.v rtl/link/decode_8b10b.v tb/models/ecp5_dp16kd.v"
sources[tb_hit_decode]="$here/tb_hit_decode.v rtl/link/hit_decode.v $common"
sources[tb_time_base]="$here/tb_time_base.v $here/link_chip.v rtl/link/*.v $common $models"
sources[tb_link_lane]="$here/tb_link_lane.v $here/link_chip.v rtl/link/*.v $common $models"
sources[tb_link_group]="$here/tb_link_group.v $here/link_chip.v rtl/link/*.v $common $models"

for bench in tb_decode_8b10b tb_hit_decode tb_time_base tb_link_lane tb_link_group; do

    # -----------------------------------------------------------------------
    # Icarus
    # -----------------------------------------------------------------------
    iverilog -g2005 -Wno-timescale -Irtl -I$here -s $bench -o "$out/$bench.vvp" ${sources[$bench]}
    vvp -n "$out/$bench.vvp" > "$out/$bench.icarus.log" || true
    tail -3 "$out/$bench.icarus.log"
    grep -q "$bench: PASS" "$out/$bench.icarus.log" \
        || { grep -m 20 FAIL "$out/$bench.icarus.log"; echo "$bench failed under Icarus"; exit 1; }

    # -----------------------------------------------------------------------
    # Verilator
    # -----------------------------------------------------------------------
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Irtl -I$here \
        --top-module $bench -Mdir "$out/$bench.obj" -o $bench ${sources[$bench]} \
        > "$out/$bench.verilator_build.log" 2>&1 \
        || { tail -40 "$out/$bench.verilator_build.log"; exit 1; }
    "$out/$bench.obj/$bench" > "$out/$bench.verilator.log" || true
    grep -v '^-' "$out/$bench.verilator.log" | tail -3
    grep -q "$bench: PASS" "$out/$bench.verilator.log" \
        || { grep -m 20 FAIL "$out/$bench.verilator.log"; echo "$bench failed under Verilator"; exit 1; }
done

echo "link: all testbenches pass under Icarus and Verilator"
