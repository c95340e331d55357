#!/usr/bin/env bash
# ===========================================================================
# powerup.sh
# Top-level runs from random power-up values
# ===========================================================================
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: powerup.sh OUTDIR" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
cd "$root"

# Each seed gives every register of the image a different random value at
# time zero. Before its first reset the trigger filter offers a copy that
# differs from its queue RAM on seeds 12, 25 and 49, the register protocol's
# delivery handshake reads as started on seed 1, and the SRAM controller's
# state reads as training finished on seed 10. MFX_SEEDS runs other seeds.
seeds=${MFX_SEEDS:-1 3 10 12 25 49}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# The seeds run one after another in one folder, so they share the model
# build, and each run's files are then moved to a folder of its own.
failed=0
for seed in $seeds; do
    start=$(date +%s)
    find "$out" -mindepth 1 -maxdepth 1 ! -name model ! -name 'seed_*' -exec rm -rf {} +
    rm -rf "$out/seed_$seed"
    MFX_SEED=$seed bash tb/top/run.sh verilator powerup "$out" > "$out/run.log" 2>&1
    status=$?
    mkdir "$out/seed_$seed"
    find "$out" -mindepth 1 -maxdepth 1 ! -name model ! -name 'seed_*' -exec mv -t "$out/seed_$seed" {} +
    run="$out/seed_$seed"

    # Bring-up and records, beside the verdict of run.sh
    problems=()
    [ $status -eq 0 ] || problems+=("run.sh exit $status")
    error=$(grep -m1 -E '^ERROR|%Fatal|%Error' "$run/sim.log" 2>/dev/null)
    [ -z "$error" ] || problems+=("$error")
    # STATUS bit 3 is PLL lock, 4 training done and 5 no passing delay found;
    # the testbench judges the pairs.
    word=$(sed -n 's/^tb: status \([0-9a-f]\{8\}\) after.*/\1/p' "$run/sim.log" 2>/dev/null | head -1)
    if [ -z "$word" ]; then
        problems+=("no STATUS read")
    elif (( (0x$word & 0x38) != 0x18 )); then
        problems+=("STATUS $word, PLLs unlocked or SRAM read training failed")
    fi
    records=$(sed -n 's/^cluster_records //p' "$run/tb_summary.txt" 2>/dev/null)
    [ "${records:-0}" -gt 0 ] || problems+=("no cluster record")
    grep -q '^compare: passed' "$run/run.log" || problems+=("no comparison with the model passed")

    elapsed=$(( $(date +%s) - start ))
    if [ ${#problems[@]} -eq 0 ]; then
        echo "powerup: seed $seed passed, STATUS $word, $records cluster records equal to the model's, $elapsed s"
    else
        failed=$((failed + 1))
        detail=$(printf '%s, ' "${problems[@]}")
        echo "powerup: seed $seed FAILED in $elapsed s: ${detail%, }"
        grep -E '^ERROR|^TB FAIL|%Fatal' "$run/sim.log" 2>/dev/null | head -5 | sed 's/^/    /'
    fi
done

echo "powerup: $failed of $(wc -w <<< "$seeds") seeds failed"
[ $failed -eq 0 ]
