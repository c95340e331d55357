#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Event unit tests under Icarus and Verilator
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/event}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Lint, then the three testbenches on both simulators, each failing the run
make -C "$root/tb/unit/event" BUILD="$out" lint -j2 icarus verilator
passed=$(cat "$out"/icarus/tb_*.log "$out"/verilator/tb_*.log | grep -c "^PASS")
echo "event: $passed cases passed, 0 failed"
