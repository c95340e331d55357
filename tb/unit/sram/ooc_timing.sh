#!/usr/bin/env bash
# ===========================================================================
# ooc_timing.sh
# Out-of-context synthesis and timing of the SRAM units
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/sram_ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
device="--85k --package CABGA554 --speed 8 --out-of-context --placer static"

# ---------------------------------------------------------------------------
# Arbiter: clk_proc at 120 MHz, clk_sram at 167 MHz
# ---------------------------------------------------------------------------
yosys -q -l "$out/yosys_arbiter.log" -p "read_verilog -Irtl rtl/sram/sram_arbiter.v \
    rtl/common/mfx_async_fifo.v rtl/common/mfx_sync.v rtl/common/mfx_sdp_ram.v; \
    synth_ecp5 -nowidelut -top sram_arbiter -json $out/sram_arbiter.json; stat"
printf 'ctx.addClock("clk_proc", 120)\nctx.addClock("clk_sram", 167)\n' > "$out/arbiter_clocks.py"

# ---------------------------------------------------------------------------
# Controller at 167 MHz
# ---------------------------------------------------------------------------
# Out of context there are no pads, so the delay lines and the clock
# forwarding register become plain logic and the pin registers stay in the
# fabric; tb/unit/sram/iologic_check.sh places them on their pins.
cat > "$out/ooc_primitives.v" <<'VERILOG'
module ooc_delay #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
    (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
    assign Z = A;
    assign CFLAG = LOADN & MOVE & DIRECTION;
endmodule
module ooc_ddr #(parameter GSR = "ENABLED") (input SCLK, input RST, input D0, input D1, output Q);
    reg q;
    always @(posedge SCLK) q <= D0 ^ D1 ^ RST;
    assign Q = q;
endmodule
VERILOG
yosys -q -l "$out/yosys_ctrl.log" -p "read_verilog -lib +/lattice/cells_bb_ecp5.v; \
    read_verilog $out/ooc_primitives.v; read_verilog -Irtl rtl/sram/sram_ctrl.v; \
    chtype -map DELAYF ooc_delay; chtype -map ODDRX1F ooc_ddr; \
    synth_ecp5 -nowidelut -top sram_ctrl; setattr -unset syn_useioff t:TRELLIS_FF; \
    write_json $out/sram_ctrl.json; stat"

# ---------------------------------------------------------------------------
# Place and route, seeds side by side
# ---------------------------------------------------------------------------
for seed in $seeds; do
    nextpnr-ecp5 $device --json "$out/sram_arbiter.json" --pre-pack "$out/arbiter_clocks.py" --seed "$seed" \
        --report "$out/arbiter_seed$seed.json" --log "$out/arbiter_seed$seed.log" > /dev/null 2>&1 &
    nextpnr-ecp5 $device --json "$out/sram_ctrl.json" --freq 167 --seed "$seed" \
        --report "$out/ctrl_seed$seed.json" --log "$out/ctrl_seed$seed.log" > /dev/null 2>&1 &
done
wait

status=0
# The last figure of each clock is the routed one
for seed in $seeds; do
    for unit in arbiter:2 ctrl:1; do
        name=${unit%:*}
        clocks=${unit#*:}
        figures=$(grep 'Max frequency' "$out/${name}_seed$seed.log" | tail -n "$clocks")
        echo "$name seed $seed: $(echo "$figures" | sed 's/.*clock //' | tr '\n' ' ')"
        if echo "$figures" | grep -q "FAIL"; then
            status=1
        fi
    done
done
exit $status
