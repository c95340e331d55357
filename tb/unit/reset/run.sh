#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Reset unit testbench under Icarus and Verilator
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/reset}
mkdir -p "$out"
here=tb/unit/reset
bench=tb_reference_reopen

sources="$here/$bench.v rtl/top/clock_reset.v tb/models/ecp5_ehxplll.v tb/models/ecp5_dcsc.v"
libraries="-y rtl/common -y rtl/order"

# ---------------------------------------------------------------------------
# Icarus
# ---------------------------------------------------------------------------
iverilog -g2005 -Wno-timescale -Irtl $libraries -s $bench -o "$out/$bench.vvp" $sources
vvp -n "$out/$bench.vvp" > "$out/$bench.icarus.log" || true
grep -m 20 FAIL "$out/$bench.icarus.log" || true
tail -2 "$out/$bench.icarus.log"
grep -q "$bench: PASS" "$out/$bench.icarus.log" || { echo "$bench failed under Icarus"; exit 1; }

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Irtl $libraries \
    --top-module $bench -Mdir "$out/$bench.obj" -o $bench -j 4 $sources \
    > "$out/$bench.verilator_build.log" 2>&1 \
    || { tail -40 "$out/$bench.verilator_build.log"; exit 1; }
"$out/$bench.obj/$bench" > "$out/$bench.verilator.log" || true
grep -m 20 FAIL "$out/$bench.verilator.log" || true
grep -v '^-' "$out/$bench.verilator.log" | tail -2
grep -q "$bench: PASS" "$out/$bench.verilator.log" || { echo "$bench failed under Verilator"; exit 1; }

echo "reset: $bench passes under Icarus and Verilator"
