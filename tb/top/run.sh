#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Top-level simulation of one scenario against the model
# ===========================================================================
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: run.sh verilator|icarus SCENARIO OUTDIR" >&2
    exit 2
fi
sim=$1
scenario=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$3"
out=$(cd "$3" && pwd)
cd "$root"

case "$sim" in
    verilator) command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 1; } ;;
    icarus)    command -v iverilog > /dev/null || { echo "run.sh: iverilog not found"; exit 1; } ;;
    *)         echo "run.sh: simulator is verilator or icarus" >&2; exit 2 ;;
esac

start=$(date +%s)
rtl=$(find rtl -name '*.v' | sort)
models=$(ls tb/models/*.v)
bench="tb/top/tb_top.v tb/top/chip_emulator.v"

# A smaller image is built with MFX_CHIPS set, and MFX_NETLIST names a
# synthesized netlist of that many chips to simulate in place of the RTL.
options=()
if [ -n "${MFX_CHIPS:-}" ]; then
    options+=("-DTB_CHIPS=$MFX_CHIPS")
fi

# MFX_SEED sets Verilator's seed, and with it the random value every
# register takes at time zero (the build uses --x-initial unique).
seed=${MFX_SEED:-7}
[[ $seed =~ ^[1-9][0-9]{0,8}$ ]] || { echo "run.sh: MFX_SEED $seed is not a positive number"; exit 2; }
if [ -n "${MFX_SEED:-}" ] && [ "$sim" != verilator ]; then
    echo "run.sh: MFX_SEED is for verilator only" >&2
    exit 2
fi
if [ -n "${MFX_NETLIST:-}" ]; then
    [ -f "$MFX_NETLIST" ] || { echo "run.sh: netlist $MFX_NETLIST not found"; exit 1; }
    rtl=$MFX_NETLIST
    options+=(-DNETLIST)

    # The netlist's block RAMs use every port width, so the full block RAM
    # model stands in for the 18-bit one.
    models="$(ls tb/models/*.v | grep -v '/ecp5_dp16kd\.v$') $(ls tb/models/netlist/*.v)"
fi

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
make -s -C model all BUILD="$out/model" > "$out/model_build.log" 2>&1 \
    || { echo "run.sh: model build failed, see $out/model_build.log"; exit 1; }

# ---------------------------------------------------------------------------
# Emulator encoder and CRC against the model
# ---------------------------------------------------------------------------
g++ -std=c++17 -O2 -Imodel/src tb/top/code_table.cpp "$out/model/libmfx.a" -o "$out/code_table"
"$out/code_table" > "$out/code_model.txt"
iverilog -g2012 -o "$out/code_table.vvp" tb/top/tb_code_table.v tb/top/chip_emulator.v
vvp -n "$out/code_table.vvp" +outdir="$out" | grep -E '^(code|invalid|crc) ' > "$out/code_bench.txt"
if ! diff -q "$out/code_model.txt" "$out/code_bench.txt" > /dev/null; then
    echo "run.sh: emulator 8b/10b or CRC table differs from the model"
    diff "$out/code_model.txt" "$out/code_bench.txt" | head -20
    exit 1
fi
echo "run.sh: emulator encoder and CRC agree with the model ($(wc -l < "$out/code_model.txt") entries)"

# ---------------------------------------------------------------------------
# Four-state run
# ---------------------------------------------------------------------------
if [ "$scenario" = xcheck ]; then
    if [ "$sim" != icarus ]; then
        echo "run.sh: xcheck runs under icarus" >&2
        exit 2
    fi
    iverilog -g2012 -Irtl -s tb_top -o "$out/tb_top.vvp" $bench $models $rtl > "$out/build.log" 2>&1 \
        || { cat "$out/build.log"; echo "run.sh: icarus build failed"; exit 1; }
    set +e
    timeout 1400 vvp -n "$out/tb_top.vvp" +xcheck +outdir="$out" +time_limit_us=100 > "$out/sim.log" 2>&1
    status=$?
    set -e
    tail -5 "$out/sim.log"
    cat "$out/tb_log.txt" 2>/dev/null || true
    if [ $status -ne 0 ] || ! grep -q '^TB PASS' "$out/sim.log"; then
        echo "run.sh: four-state run FAILED"
        exit 1
    fi
    echo "run.sh: four-state run passed in $(( $(date +%s) - start )) s"
    exit 0
fi

# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------
if [ -f "$scenario" ]; then
    scn=$scenario
elif [ -f "tests/cases/top/$scenario.scn" ]; then
    scn="tests/cases/top/$scenario.scn"
elif [ -f "tests/cases/model/$scenario.scn" ]; then
    scn="tests/cases/model/$scenario.scn"
else
    echo "run.sh: scenario $scenario not found" >&2
    exit 1
fi
input="$out/input"
rm -rf "$input"
"$out/model/mfx_gen" "$scn" "$input" | tee "$out/gen.log"
sed -n 's/^#@ *//p' "$scn" > "$input/tb_actions.txt"

# Image size named by the scenario (image_chips N). The model must then have
# no chip beyond the image send hits, since those would reach no builder.
image_chips=$(sed -n 's/^image_chips *\([^ ]*\).*/\1/p' "$input/tb_actions.txt" | tail -1)
if [ -n "$image_chips" ]; then
    [[ $image_chips =~ ^[1-8]$ ]] || { echo "run.sh: image_chips $image_chips is not 1 to 8"; exit 1; }
    if [ -n "${MFX_CHIPS:-}" ] && [ "$MFX_CHIPS" != "$image_chips" ]; then
        echo "run.sh: scenario names a $image_chips-chip image, MFX_CHIPS is $MFX_CHIPS"
        exit 1
    fi
    [ -n "${MFX_CHIPS:-}" ] || options+=("-DTB_CHIPS=$image_chips")
fi
image_chips=${image_chips:-${MFX_CHIPS:-8}}
generated_chips=$(sed -n 's/^chips *= *\([0-9]*\).*/\1/p' "$scn" | tail -1)
if [ "${generated_chips:-8}" -gt "$image_chips" ]; then
    echo "run.sh: the model sends hits on ${generated_chips:-8} chips, the image has $image_chips"
    exit 1
fi

flags=model
if grep -q '^flags observed' "$input/tb_actions.txt"; then
    flags=observed
fi
checks=$(sed -n 's/^check *//p' "$input/tb_actions.txt" | paste -sd, -)
limit=$(sed -n 's/^time_limit_us *//p' "$input/tb_actions.txt")
limit=${limit:-4000}
# Records around a reset are left out of the comparison unless the scenario
# keeps them (reset_window off).
if grep -Eq 'reset (proc|link)' "$input/events.txt" && ! grep -q '^reset_window off' "$input/tb_actions.txt"; then
    checks="${checks:+$checks,}reset_window"
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# One build serves every scenario of a simulator until a source changes. It
# lives beside the run directories, named by the sources' checksum, and is
# made under a lock, so runs side by side share it and a run never loses
# the binary it is using.
stamp=$( (cat $bench $models $rtl $(find rtl -name "*.vh" | sort); echo -n "${options[*]}") | md5sum | cut -d" " -f1)
shared="$(dirname "$out")/top_build_$sim/$stamp"
mkdir -p "$shared"
exec 9> "$shared/lock"
flock 9
if [ "$(cat "$shared/stamp" 2>/dev/null)" != "$stamp" ]; then
    if [ "$sim" = verilator ]; then
        # Split functions keep each C++ file small, so the compile runs in
        # parallel and stays within a few minutes.
        verilator --binary --timing --x-assign unique --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ps/1ps \
            --output-split 8000 --output-split-cfuncs 800 -j "$(nproc)" \
            -Irtl --top-module tb_top -CFLAGS "-O2" --Mdir "$shared/obj" -o tb_top "${options[@]}" \
            $bench $models $rtl > "$shared/build.log" 2>&1 \
            || { tail -30 "$shared/build.log"; echo "run.sh: verilator build failed"; exit 1; }
    else
        iverilog -g2012 -Irtl -s tb_top -o "$shared/tb_top.vvp" "${options[@]}" $bench $models $rtl \
            > "$shared/build.log" 2>&1 \
            || { tail -30 "$shared/build.log"; echo "run.sh: icarus build failed"; exit 1; }
    fi
    echo "$stamp" > "$shared/stamp"
fi
flock -u 9
if [ "$sim" = verilator ]; then
    simulate=("$shared/obj/tb_top" +verilator+seed+"$seed" +verilator+rand+reset+2)
else
    simulate=(vvp -n "$shared/tb_top.vvp")
fi
built=$(date +%s)
echo "run.sh: $sim build took $(( built - start )) s"

set +e
"${simulate[@]}" +scenario="$input" +outdir="$out" +sram_image="$input/sram.hex" +time_limit_us="$limit" \
    > "$out/sim.log" 2>&1
status=$?
set -e
ran=$(date +%s)
grep -E '^TB (PASS|FAIL|NOTE)' "$out/sim.log" || true
echo "run.sh: simulation took $(( ran - built )) s, exit $status"
cat "$out/tb_summary.txt" 2>/dev/null || true

# ---------------------------------------------------------------------------
# Model on what the image received
# ---------------------------------------------------------------------------
rerun="$out/rerun"
rm -rf "$rerun"
python3 tb/top/rerun_input.py --input "$input" --run "$out" --out "$rerun" \
    $( [ "$flags" = observed ] && echo --flags ) || { echo "run.sh: model input not made"; exit 1; }
"$out/model/mfx_model" "$input" "$out/expected_generated.txt" | tee "$out/model_generated.log"
"$out/model/mfx_model" "$rerun" "$out/expected.txt" | tee "$out/model_rerun.log"

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
verdict=0
python3 tb/top/compare.py --received "$out/records.txt" --expected "$out/expected.txt" \
    --generated "$input" --sent "$out" --flags "$out/flag_events.txt" --summary "$out/tb_summary.txt" \
    --image-counters "$out/image_counters.txt" --model-counters "$out/expected.txt.counters" \
    --links "$out/link_events.txt" --checks "$checks" --report "$out/compare.txt" || verdict=1
if [ $status -ne 0 ] || ! grep -q '^TB PASS' "$out/sim.log"; then
    echo "run.sh: testbench checks FAILED"
    verdict=1
fi
echo "run.sh: $scenario under $sim $( [ $verdict -eq 0 ] && echo passed || echo FAILED ) in $(( $(date +%s) - start )) s"
exit $verdict
