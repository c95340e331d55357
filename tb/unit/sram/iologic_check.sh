#!/usr/bin/env bash
# ===========================================================================
# iologic_check.sh
# Places the SRAM controller on its pins and checks its IOLOGIC
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/sram_iologic}
mkdir -p "$out"
here=tb/unit/sram
sources="$here/sram_pads_top.v rtl/sram/sram_ctrl.v rtl/common/mfx_reset_sync.v"

# ---------------------------------------------------------------------------
# Pins: the SRAM lines of the board plan, plus a clock, reset and status
# ---------------------------------------------------------------------------
{
    grep -E '"(sram_|local_osc_in)' constraints/pins.lpf
    echo 'FREQUENCY PORT "local_osc_in" 125 MHz;'
    echo 'LOCATE COMP "test_reset" SITE "AD25";'
    echo 'IOBUF PORT "test_reset" IO_TYPE=LVCMOS33;'
    echo 'LOCATE COMP "test_status" SITE "AD26";'
    echo 'IOBUF PORT "test_status" IO_TYPE=LVCMOS33;'
} > "$out/pads.lpf"

place() {
    local name=$1
    local extra=$2
    yosys -q -l "$out/yosys_$name.log" -p "read_verilog -Irtl $sources; \
        synth_ecp5 -nowidelut -top sram_pads_top; $extra write_json $out/$name.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1 \
        --json "$out/$name.json" --lpf "$out/pads.lpf" --write "$out/${name}_routed.json" \
        --log "$out/nextpnr_$name.log" > /dev/null 2>&1
}

# ---------------------------------------------------------------------------
# The design as written
# ---------------------------------------------------------------------------
place pads ""
grep -E "Max frequency" "$out/nextpnr_pads.log" | tail -n 1
python3 $here/iologic_check.py "$out/pads_routed.json"

# ---------------------------------------------------------------------------
# The check must fail when the registers are left in the fabric
# ---------------------------------------------------------------------------
place fabric "setattr -unset syn_useioff t:TRELLIS_FF;"
if python3 $here/iologic_check.py "$out/fabric_routed.json" > "$out/fabric_check.log"; then
    echo "iologic_check: the check passed a design with its registers in the fabric"
    exit 1
fi
echo "iologic_check: fabric registers are caught ($(grep -c 'not a register' "$out/fabric_check.log") findings)"
