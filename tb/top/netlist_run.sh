#!/usr/bin/env bash
# ===========================================================================
# netlist_run.sh
# Smoke scenario on the synthesized two-chip netlist
# ===========================================================================
set -euo pipefail

if [ $# -gt 1 ]; then
    echo "usage: netlist_run.sh [OUTDIR]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "${1:-$root/build/netlist}"
out=$(cd "${1:-$root/build/netlist}" && pwd)
cd "$root"

for tool in yosys verilator iverilog g++ python3 flock md5sum sha256sum; do
    command -v $tool > /dev/null || { echo "netlist_run.sh: $tool not found"; exit 1; }
done

start=$(date +%s)
chips=2
pairs=$((2 * chips))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The image's own synthesis script, with the few nets the testbench watches
# kept, since a flat netlist keeps no name of a net that a LUT drives. The
# netlist is made again whenever a source or the script changes.
rtl=$(find rtl -name '*.v' | sort)
netlist="$out/mfx_top_$chips.v"
script="read_verilog -Irtl -DSYNTHESIS $(echo $rtl); chparam -set CHIPS $chips mfx_top; hierarchy -top mfx_top;
  setattr -set keep 1 w:t0_done w:coef_read w:soft_reset_hold; synth_ecp5 -nowidelut -top mfx_top; stat;
  write_verilog -noattr $netlist.new"
stamp=$( (cat $rtl $(find rtl -name '*.vh' | sort); echo "$script") | sha256sum | cut -d" " -f1)

if [ ! -s "$netlist" ] || [ "$(cat "$netlist.stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$netlist" "$netlist.stamp" "$netlist.new"
    yosys -q -l "$out/yosys.log" -p "$script" > "$out/yosys.out" 2>&1 \
        || { tail -20 "$out/yosys.out"; echo "netlist_run.sh: synthesis failed, see $out/yosys.log"; exit 1; }
    mv "$netlist.new" "$netlist"
    echo "$stamp" > "$netlist.stamp"
fi
synthesized=$(date +%s)
echo "netlist_run.sh: netlist of $chips chips ready after $(( synthesized - start )) s"

# ---------------------------------------------------------------------------
# Cells against the models
# ---------------------------------------------------------------------------
# Every cell type of the netlist must have a model, or the run stops here.
models="$(ls tb/models/*.v | grep -v '/ecp5_dp16kd\.v$') $(ls tb/models/netlist/*.v)"
awk '$1 !~ /^(wire|reg|assign|input|output|inout|module|endmodule|\))$/ && $2 ~ /^(#\(|\\|[A-Za-z_])/ && /^  [^ ]/ {print $1}' \
    "$netlist" | sort | uniq -c > "$out/cells.txt"
missing=0
while read -r count cell; do
    if ! grep -qF -e "module $cell " -e "module $cell(" $models; then
        echo "netlist_run.sh: no model of $cell ($count cells)"
        missing=1
    fi
done < "$out/cells.txt"
[ $missing -eq 0 ] || exit 1
echo "netlist_run.sh: cells $(awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $2, $1}' "$out/cells.txt")"

# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------
# The smoke scenario on the chips the image has, with its link drop and
# code errors moved onto those chips' pairs (pair number modulo the pairs).
scenario="$out/smoke_${chips}chips.scn"
awk -v chips=$chips -v pairs=$pairs '
    $1 == "chips"                  { print "chips = " chips; next }
    $1 == "drop"                   { $4 = $4 % pairs }
    $1 == "#@" && $2 == "code_error" { $4 = $4 % pairs }
    { print }' tests/cases/top/smoke.scn > "$scenario"
grep -q "^chips = $chips$" "$scenario" || { echo "netlist_run.sh: chip count not set in $scenario"; exit 1; }

# ---------------------------------------------------------------------------
# RTL and netlist runs
# ---------------------------------------------------------------------------
# The RTL of the same size runs first, so a difference can be told apart
# from a fault of the scenario or the bench.
verdict=0
for run in rtl gate; do
    netlist_option=()
    [ $run = gate ] && netlist_option=("MFX_NETLIST=$netlist")
    if env MFX_CHIPS=$chips "${netlist_option[@]}" bash tb/top/run.sh verilator "$scenario" "$out/$run" \
            > "$out/$run.log" 2>&1; then
        grep -E '^(TB |records:|chip [01]:|counters:|compare:)' "$out/$run.log" | sed "s/^/$run: /"
    else
        tail -25 "$out/$run.log" | sed "s/^/$run: /"
        echo "netlist_run.sh: the $run run FAILED, see $out/$run.log"
        verdict=1
    fi
done

# ---------------------------------------------------------------------------
# Records of the two runs
# ---------------------------------------------------------------------------
# Each run is judged against the model on what its own chips sent. The two
# record lists are compared for the log only, because the bring-up of the
# link clock, and with it every later clock phase, depends on the initial
# state of the simulation.
for run in rtl gate; do
    [ -s "$out/$run/records.txt" ] || { echo "netlist_run.sh: no records from the $run run"; verdict=1; }
done
if [ $verdict -eq 0 ]; then
    received=$(wc -l < "$out/gate/records.txt")
    if cmp -s "$out/rtl/records.txt" "$out/gate/records.txt"; then
        echo "netlist_run.sh: $received netlist records equal to the model's, and to the RTL run's"
    else
        echo "netlist_run.sh: $received netlist records equal to the model's;" \
             "$(diff "$out/rtl/records.txt" "$out/gate/records.txt" | grep -c '^>') differ from the RTL run's"
    fi
fi

echo "netlist_run.sh: $( [ $verdict -eq 0 ] && echo passed || echo FAILED ) in $(( $(date +%s) - start )) s"
exit $verdict
