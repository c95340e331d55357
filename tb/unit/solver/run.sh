#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Feature solver unit tests under Icarus and Verilator
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/solver}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Lint, both simulators and the model cross-check, each failing the run
make -C "$root/tb/unit/solver" BUILD="$out" lint icarus verilator model
echo "solver: 4 passed, 0 failed"
