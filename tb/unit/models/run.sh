#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Primitive model benches under Icarus and Verilator
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/models}
models=${MODELS:-tb/models}
mkdir -p "$out"
here=tb/unit/models

for tool in iverilog vvp verilator; do
    command -v $tool > /dev/null || { echo "models: $tool not found"; exit 1; }
done

# Bench and the model it checks
benches=(
    "tb_lut4            $models/ecp5_lut4.v"
    "tb_trellis_ff      $models/ecp5_trellis_ff.v"
    "tb_trellis_dpr16x4 $models/ecp5_trellis_dpr16x4.v"
    "tb_mult18x18d      $models/ecp5_mult18x18d.v"
    "tb_dp16kd          $models/netlist/ecp5_dp16kd.v"
)

failed=0
for entry in "${benches[@]}"; do
    read -r bench model <<< "$entry"
    name=${bench#tb_}

    # Lint
    if ! verilator --lint-only -Wall --timing --top-module "$bench" $here/lint_waivers.vlt "$here/$bench.v" "$model" \
            > "$out/${bench}_lint.log" 2>&1 || grep -q '^%' "$out/${bench}_lint.log"; then
        grep '^%' "$out/${bench}_lint.log" | head -10
        echo "models: $bench or its model has lint warnings"
        failed=1
    fi

    # Icarus
    iverilog -g2005 -o "$out/$bench.vvp" "$here/$bench.v" "$model" > "$out/${bench}_icarus_build.log" 2>&1 \
        || { cat "$out/${bench}_icarus_build.log"; echo "models: $bench does not build under Icarus"; exit 1; }
    timeout 600 vvp -n "$out/$bench.vvp" > "$out/${bench}_icarus.log" 2>&1 || true
    if grep -Eq "^$name: [0-9]+ checks, 0 failed" "$out/${bench}_icarus.log"; then
        echo "models: $bench under Icarus: $(grep -E 'checks, [0-9]+ failed' "$out/${bench}_icarus.log")"
    else
        echo "models: $bench under Icarus FAILED"
        head -12 "$out/${bench}_icarus.log"
        failed=1
    fi

    # Verilator
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        --top-module "$bench" -Mdir "$out/verilator_$bench" "$here/$bench.v" "$model" \
        > "$out/${bench}_verilator_build.log" 2>&1 \
        || { tail -20 "$out/${bench}_verilator_build.log"; echo "models: $bench does not build under Verilator"; exit 1; }
    timeout 600 "$out/verilator_$bench/V$bench" > "$out/${bench}_verilator.log" 2>&1 || true
    if grep -Eq "^$name: [0-9]+ checks, 0 failed" "$out/${bench}_verilator.log"; then
        echo "models: $bench under Verilator: $(grep -E 'checks, [0-9]+ failed' "$out/${bench}_verilator.log")"
    else
        echo "models: $bench under Verilator FAILED"
        head -12 "$out/${bench}_verilator.log"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "models: FAILED"
    exit 1
fi
echo "models: every bench passed"
