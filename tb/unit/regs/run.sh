#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Register file testbench under Icarus and Verilator
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/unit/regs
out=${1:-$root/build/unit/regs}
rtl=${2:-$root/rtl/top/reg_file.v}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/icarus.log" "$out/verilator.log"

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
verilator --lint-only -Wall --timing --top-module tb_reg_file \
    "$bench/lint_waivers.vlt" "$bench/tb_reg_file.v" "$rtl" > "$out/lint.log" 2>&1 \
    || { cat "$out/lint.log"; echo "FAIL lint"; exit 1; }
echo "PASS lint"

# ---------------------------------------------------------------------------
# Icarus, run beside the Verilator build
# ---------------------------------------------------------------------------
iverilog -g2012 -s tb_reg_file -o "$out/tb_reg_file.vvp" "$bench/tb_reg_file.v" "$rtl"
timeout 600 vvp -n "$out/tb_reg_file.vvp" > "$out/icarus.log" 2>&1 &
icarus=$!

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_reg_file \
    -Mdir "$out/verilator" -o tb_reg_file "$bench/tb_reg_file.v" "$rtl" \
    > "$out/verilator_build.log" 2>&1 || { tail -20 "$out/verilator_build.log"; exit 1; }
timeout 600 "$out/verilator/tb_reg_file" > "$out/verilator.log" 2>&1 || true
wait $icarus || true

# ---------------------------------------------------------------------------
# Tally
# ---------------------------------------------------------------------------
status=0
for simulator in icarus verilator; do
    log=$out/$simulator.log
    grep -E "^(PASS|FAIL)" "$log" | sed "s/^/$simulator /" || true
    if ! grep -q "^tb_reg_file: [0-9]* passed, 0 failed" "$log"; then
        grep -q "^tb_reg_file: " "$log" || echo "FAIL $simulator run ended without its tally"
        status=1
    fi
done
passed=$(cat "$out/icarus.log" "$out/verilator.log" | grep -c "^PASS" || true)
failed=$(cat "$out/icarus.log" "$out/verilator.log" | grep -c "^FAIL" || true)
echo "regs: $passed passed, $failed failed"
exit $status
