#!/usr/bin/env bash
# ===========================================================================
# lint.sh
# Verilator lint of the whole image
# ===========================================================================
set -euo pipefail

out=${1:-build/lint}
mkdir -p "$out"

rtl=$(find rtl -name '*.v' | sort)
models=$(ls tb/models/ecp5_*.v)

verilator --lint-only -Wall --timing -Irtl --top-module mfx_top \
    flow/lint_waivers.vlt $models $rtl 2>&1 | tee "$out/lint.log"

# Verilator exits non-zero on any warning not waived; a clean run prints no
# warning line at all.
if grep -q '^%' "$out/lint.log"; then
    echo "lint: warnings or errors above"
    exit 1
fi
echo "lint: clean"
