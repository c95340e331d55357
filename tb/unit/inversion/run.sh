#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Inversion unit testbench under Icarus and Verilator
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/inversion}
mkdir -p "$out"
here=tb/unit/inversion
rtl="rtl/inversion/inversion.v rtl/inversion/inversion_root.v tb/models/ecp5_ccu2c.v"

# ---------------------------------------------------------------------------
# Vectors from the integer rules, cross-checked against the model
# ---------------------------------------------------------------------------
python3 $here/inversion_ref.py --first-chip 2 --count 4000 --seed 1 \
    --stimulus "$out/stimulus.hex" --expected "$out/expected.hex" --thresholds "$out/thresholds.hex"

g++ -std=c++17 -O2 -Wall -Imodel/src -o "$out/model_vectors" $here/model_vectors.cpp \
    model/src/inversion.cpp model/src/sram_word.cpp model/src/crc8.cpp
"$out/model_vectors" 2 $((16#$(sed -n 1p "$out/thresholds.hex"))) $((16#$(sed -n 2p "$out/thresholds.hex"))) \
    "$out/stimulus.hex" "$out/model_expected.hex"
if ! cmp -s "$out/expected.hex" "$out/model_expected.hex"; then
    echo "inversion: the model and the integer rules disagree on these lines (stimulus, rules, model):"
    paste -d ' ' "$out/stimulus.hex" "$out/expected.hex" "$out/model_expected.hex" | awk '$2 != $3' | head -20
    exit 1
fi
echo "inversion: model and integer rules agree on $(wc -l < "$out/expected.hex") items"

plusargs="+stimulus=$out/stimulus.hex +expected=$out/expected.hex +thresholds=$out/thresholds.hex +count=4000"

# ---------------------------------------------------------------------------
# Icarus
# ---------------------------------------------------------------------------
iverilog -g2005 -Irtl -o "$out/tb_inversion.vvp" $here/tb_inversion.v $rtl
vvp -n "$out/tb_inversion.vvp" $plusargs +seed=1 | tee "$out/icarus.log"
grep -q "^inversion: 1 passed, 0 failed" "$out/icarus.log"

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module tb_inversion \
    -Mdir "$out/verilator" $here/tb_inversion.v $rtl > "$out/verilator_build.log" 2>&1
"$out/verilator/Vtb_inversion" $plusargs +seed=7 | tee "$out/verilator.log"
grep -q "^inversion: 1 passed, 0 failed" "$out/verilator.log"

# ---------------------------------------------------------------------------
# Synthesized netlist with the cell models of yosys (Icarus)
# ---------------------------------------------------------------------------
# The root's carry cells are placed by hand, so the netlist is run once more
# against the cell models that come with yosys instead of tb/models. The
# multipliers are left in LUTs here, because those models have none.
cells=$(yosys-config --datdir)/lattice
yosys -q -l "$out/yosys_netlist.log" -p "read_verilog -Irtl rtl/inversion/inversion.v rtl/inversion/inversion_root.v; \
    chparam -set FIRST_CHIP 2 inversion; synth_ecp5 -nowidelut -nodsp -top inversion; \
    write_verilog -noattr $out/netlist.v"
iverilog -g2012 -DNETLIST -DNO_INCLUDES -Irtl -I"$cells" -o "$out/tb_netlist.vvp" \
    $here/tb_inversion.v "$out/netlist.v" "$cells/cells_sim_ecp5.v" > "$out/netlist_build.log" 2>&1
vvp -n "$out/tb_netlist.vvp" ${plusargs/+count=4000/+count=1500} +seed=3 | tee "$out/netlist.log"
grep -q "^inversion: 1 passed, 0 failed" "$out/netlist.log"
