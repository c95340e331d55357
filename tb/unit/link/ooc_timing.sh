#!/usr/bin/env bash
# ===========================================================================
# ooc_timing.sh
# Out-of-context resources and timing of the link unit
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/link_ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"
device="--85k --package CABGA554 --speed 8 --out-of-context --placer static"
sources="rtl/link/*.v rtl/common/mfx_sync.v rtl/common/mfx_reset_sync.v rtl/common/mfx_fifo.v rtl/common/mfx_async_fifo.v"

# ---------------------------------------------------------------------------
# Resources of each module, flattened
# ---------------------------------------------------------------------------
# Logic cells are LUT4s, two per CCU2C and six per DPR16X4 (four RAM LUTs and
# the two that write them), as nextpnr counts them before packing.
report() {
    python3 - "$1" "$2" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
def count(cell):
    found = re.findall(r"^\s*(\d+)\s+" + cell + r"\s*$", text, re.M)
    return int(found[-1]) if found else 0
lut, carry, ram, ff, ebr = (count(c) for c in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"))
print(f"{sys.argv[2]:28s} LUT4 {lut:5d}  CCU2C {carry:4d}  DPR16X4 {ram:3d}  cells {lut + 2 * carry + 6 * ram:5d}"
      f"  FF {ff:5d}  DP16KD {ebr:2d}")
PYTHON
}

for unit in pair_rx:none decode_8b10b:none eye_sweep:PAIRS=4 hit_decode:none link_pairs:none \
            link_group:CHIPS=1 link_group:CHIPS=2 command_tx:none time_base:none time_copy:none; do
    name=${unit%:*}
    setting=${unit#*:}
    label=$name
    chparam=""
    if [ "$setting" != none ]; then
        label="$name ${setting}"
        chparam="chparam -set ${setting%=*} ${setting#*=} $name;"
    fi
    tag=$(echo "$label" | tr ' =' '__')
    yosys -q -l "$out/yosys_$tag.log" -p "read_verilog -lib +/lattice/cells_bb_ecp5.v; read_verilog -Irtl $sources; \
        $chparam synth_ecp5 -nowidelut -top $name; tee -q -o $out/$tag.stat stat" > /dev/null
    report "$out/$tag.stat" "$label"
done

# ---------------------------------------------------------------------------
# Netlists for place and route
# ---------------------------------------------------------------------------
# Out of context there are no pads, so the delay line becomes a wire and the
# DDR capture two fabric registers.
cat > "$out/ooc_primitives.v" <<'VERILOG'
module ooc_delay #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
    (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
    assign Z = A;
    assign CFLAG = LOADN & MOVE & DIRECTION;
endmodule
module ooc_capture #(parameter GSR = "ENABLED") (input D, input SCLK, input RST, output reg Q0, output reg Q1);
    always @(posedge SCLK) begin
        Q0 <= D;
        Q1 <= D ^ RST;
    end
endmodule
VERILOG

yosys -q -l "$out/yosys_group.log" -p "read_verilog -lib +/lattice/cells_bb_ecp5.v; read_verilog $out/ooc_primitives.v; \
    read_verilog -Irtl $sources; chparam -set CHIPS 2 link_group; \
    chtype -map DELAYF ooc_delay -map IDDRX1F ooc_capture link_group; \
    synth_ecp5 -nowidelut -top link_group -json $out/link_group.json" > /dev/null
for name in time_base time_copy command_tx; do
    yosys -q -l "$out/yosys_$name.log" -p "read_verilog -Irtl $sources; \
        synth_ecp5 -nowidelut -top $name -json $out/$name.json" > /dev/null
done

printf 'ctx.addClock("clk_link", 213)\nctx.addClock("clk_proc", 120)\n' > "$out/group_clocks.py"
printf 'ctx.addClock("clk", 213)\nctx.addClock("clk_proc", 120)\n'      > "$out/time_base_clocks.py"
printf 'ctx.addClock("clk", 120)\n'                                      > "$out/time_copy_clocks.py"
printf 'ctx.addClock("clk", 213)\n'                                      > "$out/command_tx_clocks.py"

# ---------------------------------------------------------------------------
# Place and route, seeds side by side
# ---------------------------------------------------------------------------
for seed in $seeds; do
    nextpnr-ecp5 $device --json "$out/link_group.json" --pre-pack "$out/group_clocks.py" --seed "$seed" \
        --log "$out/link_group_seed$seed.log" > /dev/null 2>&1 &
    for name in time_base time_copy command_tx; do
        nextpnr-ecp5 $device --json "$out/$name.json" --pre-pack "$out/${name}_clocks.py" --seed "$seed" \
            --log "$out/${name}_seed$seed.log" > /dev/null 2>&1 &
    done
done
wait

# The last figure of each clock is the routed one
status=0
for seed in $seeds; do
    for unit in link_group:2 time_base:2 time_copy:1 command_tx:1; do
        name=${unit%:*}
        clocks=${unit#*:}
        log="$out/${name}_seed$seed.log"
        if ! grep -q 'Max frequency' "$log"; then
            echo "$name seed $seed: no timing report"
            status=1
            continue
        fi
        figures=$(grep 'Max frequency' "$log" | tail -n "$clocks")
        cells=$(grep -E 'TRELLIS_COMB:' "$log" | head -1 | awk '{print $3}' | tr -d '/')
        echo "$name seed $seed: $(echo "$figures" | sed 's/.*clock //' | tr '\n' ' ') COMB $cells"
        if echo "$figures" | grep -q "FAIL"; then
            status=1
        fi
    done
done
exit $status
