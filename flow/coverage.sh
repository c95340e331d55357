#!/usr/bin/env bash
# ===========================================================================
# coverage.sh
# RTL line coverage of the top-level testbench
# ===========================================================================
set -euo pipefail

if [ $# -ne 2 ] || { [ "$1" != run ] && [ "$1" != report ]; }; then
    echo "usage: coverage.sh run|report OUTDIR" >&2
    exit 2
fi
mode=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
threshold=${THRESHOLD:-90}

for tool in verilator verilator_coverage git; do
    command -v $tool > /dev/null || { echo "coverage: $tool not found"; exit 1; }
done

# ---------------------------------------------------------------------------
# Committed tree
# ---------------------------------------------------------------------------
# The runs take the committed sources, not the working tree, so the figure
# belongs to one commit.
if [ "$mode" = run ]; then
    rm -rf "$out/tree" "$out/trees" "$out/runs"
    mkdir -p "$out/tree" "$out/trees" "$out/runs"
    git -C "$root" archive HEAD | tar -x -C "$out/tree"
    git -C "$root" rev-parse HEAD > "$out/commit"
fi
[ -s "$out/commit" ] || { echo "coverage: no commit recorded in $out"; exit 1; }
commit=$(cat "$out/commit")

# ---------------------------------------------------------------------------
# Coverage build
# ---------------------------------------------------------------------------
# tb/top/run.sh takes a Verilator build from top_build_verilator/STAMP beside
# its output directory when the stamp matches the sources and the build
# options. The builds below are the bench's own command with --coverage-line
# added, placed there under the same stamp, one for the full image and one for
# each smaller image that a scenario names (image_chips N), so every scenario
# simulates an instrumented image.
instrumented_build() {
    local options=$1
    local stamp shared start
    stamp=$( (cat $bench $models $rtl $(find rtl -name "*.vh" | sort); echo -n "$options") | md5sum | cut -d" " -f1)
    shared="$out/runs/top_build_verilator/$stamp"
    mkdir -p "$shared"

    start=$(date +%s)
    verilator --binary --timing --x-assign unique --x-initial unique --coverage-line \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ps/1ps \
        --output-split 8000 --output-split-cfuncs 800 -j "$(nproc)" \
        -Irtl --top-module tb_top -CFLAGS "-O2" --Mdir "$shared/obj" -o tb_top $options \
        $bench $models $rtl > "$shared/build.log" 2>&1 \
        || { tail -30 "$shared/build.log"; echo "coverage: verilator build failed"; exit 1; }
    echo "$stamp" > "$shared/stamp"
    echo "coverage: instrumented build of ${commit:0:7}${options:+ with $options} took $(( $(date +%s) - start )) s"
}

if [ "$mode" = run ]; then
    cd "$out/tree"
    rtl=$(find rtl -name '*.v' | sort)
    models=$(ls tb/models/*.v)
    bench="tb/top/tb_top.v tb/top/chip_emulator.v"

    instrumented_build ""
    for chips in $(sed -n 's/^#@ *image_chips *\([0-9]*\).*/\1/p' tests/cases/top/*.scn | sort -u); do
        instrumented_build "-DTB_CHIPS=$chips"
    done
fi

# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------
# Each scenario runs from its own copy of the tree, because the simulation
# writes coverage.dat into the directory it runs from.
simulate() {
    local scenario=$1
    cp -a "$out/tree" "$out/trees/$scenario"
    set +e
    timeout "${RUN_LIMIT:-3600}" bash "$out/trees/$scenario/tb/top/run.sh" verilator "$scenario" \
        "$out/runs/$scenario" > "$out/runs/$scenario.log" 2>&1
    echo $? > "$out/runs/$scenario.status"
    set -e
    if [ -f "$out/trees/$scenario/coverage.dat" ]; then
        mv "$out/trees/$scenario/coverage.dat" "$out/runs/$scenario/coverage.dat"
    fi
    rm -rf "$out/trees/$scenario"
    echo "coverage: $scenario finished, exit $(cat "$out/runs/$scenario.status")"
}

if [ "$mode" = run ]; then
    scenarios=${SCENARIOS:-$(ls "$out/tree/tests/cases/top/" | sed -n 's/\.scn$//p')}
    echo $scenarios > "$out/scenarios"
    jobs=${JOBS:-6}
    for scenario in $scenarios; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n || true
        done
        simulate "$scenario" &
    done
    wait
fi

# ---------------------------------------------------------------------------
# Run results
# ---------------------------------------------------------------------------
# A run counts when its simulation reached the bench's verdict and left a
# complete coverage file. A run that failed its comparison still counts,
# since its lines were exercised, and is listed as failed.
cd "$out"
broken=0
data=()
sizes=()
printf '\n%-18s %-14s %s\n' "Scenario" "Result" "Coverage points"
[ -s scenarios ] || { echo "coverage: no scenario list in $out"; exit 1; }
for scenario in $(cat scenarios); do
    status=$(cat "runs/$scenario.status" 2>/dev/null || echo none)
    file="runs/$scenario/coverage.dat"
    points=0
    if [ ! -s "$file" ] || [ "$(head -1 "$file")" != "# SystemC::Coverage-3" ] \
        || [ "$(tail -n +2 "$file" | grep -Evc "^C '.*' [0-9]+$")" != 0 ]; then
        result="no data"
        broken=1
    elif ! grep -Eq '^TB (PASS|FAIL)' "runs/$scenario/sim.log" 2>/dev/null; then
        result="unfinished"
        broken=1
    else
        points=$(( $(wc -l < "$file") - 1 ))
        data+=("$file")
        chips=$(sed -n 's/^#@ *image_chips *\([0-9]*\).*/\1/p' "tree/tests/cases/top/$scenario.scn" | tail -1)
        sizes+=("${chips:-8} $points")
        if [ "$status" = 0 ]; then result=passed; else result="failed ($status)"; fi
    fi
    printf '%-18s %-14s %s\n' "$scenario" "$result" "$points"
done
[ ${#data[@]} -gt 0 ] || { echo "coverage: no usable coverage data"; exit 1; }

# Every run of one build, that is of one image size, writes the same set of
# points.
if [ "$(printf '%s\n' "${sizes[@]}" | sort -u | cut -d" " -f1 | uniq -d | wc -l)" -ne 0 ]; then
    echo "coverage: scenarios of one image size differ in their number of coverage points"
    broken=1
fi

# ---------------------------------------------------------------------------
# Merge and per-line hits
# ---------------------------------------------------------------------------
verilator_coverage --write merged.dat "${data[@]}"
verilator_coverage --write-info merged.info merged.dat
rm -rf annotated
(cd tree && verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat") > annotate.log

# ---------------------------------------------------------------------------
# Shares per file
# ---------------------------------------------------------------------------
# A line counts when Verilator puts a line or branch point on it, that is a
# statement of an always, initial, task or function body or an arm of an if
# or case. Continuous assignments, declarations, instances and generate
# branches that are not elaborated carry no point and are left out. A line
# is hit when any point on it counted once, summed over instances and runs.
awk -F'[:,]' '
    /^SF:/ { file = substr($0, 4); keep = (file ~ /^rtl\/.*\.v$/) }
    /^DA:/ && keep { lines[file]++; if ($3 > 0) hit[file]++ }
    END { for (f in lines) printf "%s %d %d\n", f, lines[f], hit[f] }
' merged.info | sort > lines.txt

printf '\n%-36s %6s %6s %7s\n' "RTL file" "Lines" "Hit" "Share"
sort -k4,4n -k1,1 <(awk '{ printf "%s %d %d %.1f\n", $1, $2, $3, 100 * $3 / $2 }' lines.txt) \
    | awk '{ printf "%-36s %6d %6d %6.1f %%\n", $1, $2, $3, $4 }' | tee shares.txt

# A file without points is either structural or outside the bench's
# hierarchy. The second kind fails, because its lines cannot be counted.
find "$out/tree/rtl" -name '*.v' -printf 'rtl/%P\n' | sort | join -v 1 - <(cut -d" " -f1 lines.txt) \
    > no_points.txt || true
unelaborated=0
for file in $(cat no_points.txt); do
    if grep -Eqw 'always|initial|function|task' "tree/$file"; then
        echo "coverage: $file has procedural code but no coverage point, not elaborated"
        unelaborated=1
    else
        echo "coverage: $file is structural, no coverage point"
    fi
done

# ---------------------------------------------------------------------------
# Total against the threshold
# ---------------------------------------------------------------------------
read -r total hit < <(awk '{ lines += $2; hit += $3 } END { print lines + 0, hit + 0 }' lines.txt)
if [ "$total" -eq 0 ]; then
    echo "coverage: no RTL line instrumented"
    exit 1
fi
share=$(awk -v h="$hit" -v t="$total" 'BEGIN { printf "%.1f", 100 * h / t }')
echo
echo "coverage: $hit of $total RTL lines hit ($share %) at ${commit:0:7} over ${#data[@]} scenarios"

verdict=0
if [ "$broken" -ne 0 ]; then
    echo "coverage: FAILED, a scenario left no usable or complete coverage data"
    verdict=1
fi
if [ "$unelaborated" -ne 0 ]; then
    echo "coverage: FAILED, RTL with procedural code outside the hierarchy"
    verdict=1
fi
if [ $(( hit * 100 )) -lt $(( total * threshold )) ]; then
    echo "coverage: FAILED, total below $threshold %"
    verdict=1
fi
[ $verdict -eq 0 ] && echo "coverage: passed, threshold $threshold %"
exit $verdict
