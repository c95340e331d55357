#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Cluster builder testbench under Icarus and Verilator
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/cluster}
mkdir -p "$out"

python3 tb/unit/cluster/run_cluster_tests.py --sim both --work "$out"
