#!/usr/bin/env bash
# ===========================================================================
# run.sh
# SRAM controller and arbiter testbenches under Icarus and Verilator
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/sram}
mkdir -p "$out"
here=tb/unit/sram
models="tb/models/sram_model.v tb/models/ecp5_delayf.v tb/models/ecp5_oddrx1f.v"
common="rtl/common/mfx_async_fifo.v rtl/common/mfx_sync.v rtl/common/mfx_sdp_ram.v rtl/common/mfx_reset_sync.v"
image="$out/sram_image.hex"

python3 $here/gen_image.py "$image"

# ---------------------------------------------------------------------------
# Controller, three boards and one with no passing tap (Icarus)
# ---------------------------------------------------------------------------
run_ctrl() {
    local name=$1
    shift
    iverilog -g2005 -Irtl -o "$out/ctrl_$name.vvp" -Ptb_sram_ctrl.IMAGE=\"$image\" "$@" \
        $here/tb_sram_ctrl.v rtl/sram/sram_ctrl.v $models
    vvp -n "$out/ctrl_$name.vvp" | tee "$out/ctrl_$name.log"
    grep -q "^sram_ctrl: 1 passed, 0 failed" "$out/ctrl_$name.log"
}

run_ctrl nominal
run_ctrl late -Ptb_sram_ctrl.T_EXTRA=2.5
run_ctrl early -Ptb_sram_ctrl.T_OUT=1.0 -Ptb_sram_ctrl.T_IN=0.3
run_ctrl no_window -Ptb_sram_ctrl.T_EXTRA=5.5 -Ptb_sram_ctrl.EXPECT_TRAIN_FAIL=1

# ---------------------------------------------------------------------------
# Controller (Verilator)
# ---------------------------------------------------------------------------
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module tb_sram_ctrl \
    -GIMAGE="\"$image\"" -GT_EXTRA=2.5 -Mdir "$out/verilator_ctrl" \
    $here/tb_sram_ctrl.v rtl/sram/sram_ctrl.v $models > "$out/verilator_ctrl_build.log" 2>&1
"$out/verilator_ctrl/Vtb_sram_ctrl" | tee "$out/verilator_ctrl.log"
grep -q "^sram_ctrl: 1 passed, 0 failed" "$out/verilator_ctrl.log"

# ---------------------------------------------------------------------------
# Arbiter with the controller and the SRAM model
# ---------------------------------------------------------------------------
iverilog -g2005 -Irtl -o "$out/arbiter.vvp" -Ptb_sram_arbiter.IMAGE=\"$image\" \
    $here/tb_sram_arbiter.v rtl/sram/sram_arbiter.v rtl/sram/sram_ctrl.v $common $models
vvp -n "$out/arbiter.vvp" +seed=11 | tee "$out/arbiter_icarus.log"
grep -q "^sram_arbiter: 1 passed, 0 failed" "$out/arbiter_icarus.log"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module tb_sram_arbiter \
    -GIMAGE="\"$image\"" -Mdir "$out/verilator_arbiter" \
    $here/tb_sram_arbiter.v rtl/sram/sram_arbiter.v rtl/sram/sram_ctrl.v $common $models \
    > "$out/verilator_arbiter_build.log" 2>&1
"$out/verilator_arbiter/Vtb_sram_arbiter" +seed=11 | tee "$out/arbiter_verilator.log"
grep -q "^sram_arbiter: 1 passed, 0 failed" "$out/arbiter_verilator.log"

# ---------------------------------------------------------------------------
# Pin registers in IOLOGIC on the pins of the board plan
# ---------------------------------------------------------------------------
bash $here/iologic_check.sh "$out/iologic"
