#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Ordering buffer flags through a jump's close-out
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/order_aside}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The ordering buffer's own bench on the cases whose intervals open while
# the old buckets are closed after T0
make -C "$root/tb/unit/order" BUILD="$out" CASES="aside_link aside_data aside_full" -k icarus verilator \
    || status=$?
passed=$(cat "$out"/*.log 2>/dev/null | grep -c "^PASS" || true)
failed=$(cat "$out"/*.icarus.log "$out"/*.verilator.log 2>/dev/null | grep -c "^FAIL" || true)
echo "order_aside: $passed passed, $failed failed"
exit "${status:-0}"
