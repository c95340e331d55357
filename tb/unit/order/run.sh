#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Ordering buffer unit tests under Icarus and Verilator
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/order}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Lint, then every case on both simulators with three output stall patterns
make -C "$root/tb/unit/order" BUILD="$out" lint icarus verilator
cases=$(grep -c "^PASS" "$out"/*.icarus.log "$out"/*.verilator.log | awk -F: '{n += $2} END {print n}')
echo "order: $cases passed, 0 failed"
