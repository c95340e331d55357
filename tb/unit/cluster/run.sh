#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Cluster builder testbench under Verilator and Icarus
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/cluster}
mkdir -p "$out"

# Every case under Verilator. Icarus takes the short cases only, because the
# long tracks and the store overflow cases take minutes each in it.
python3 tb/unit/cluster/run_cluster_tests.py --sim verilator --work "$out/verilator"
for name in single_pixel l_shape bridge three_way rehit close_boundary time_wrap slot_overflow; do
    python3 tb/unit/cluster/run_cluster_tests.py --sim icarus --case "$name" --work "$out/icarus_$name"
done
