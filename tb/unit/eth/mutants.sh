#!/usr/bin/env bash
# ===========================================================================
# mutants.sh
# Planted bugs the Ethernet testbench must catch
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/eth_mutants}
mkdir -p "$out"
rm -f "$out"/*.result

# ---------------------------------------------------------------------------
# Mutant table: name, file, sed expression, check expected to fail
# ---------------------------------------------------------------------------
mutants=(
"no_replay@rtl/eth/reg_protocol.v@s/if (stored_valid \&\& is_repeat) begin/if (1'b0) begin/@replay counted"
"any_number@rtl/eth/reg_protocol.v@s/end else if (!stored_valid || is_newer) begin/end else if (1'b1) begin/@late copy of an older request not executed"
"reset_on_execution@rtl/eth/reg_protocol.v@s/count_requests_executed <= delivery;/count_requests_executed <= delivery; soft_reset_request <= delivery \&\& delivered_mark;/@one soft reset after the reply"
"mark_kept@rtl/eth/reg_protocol.v@s/            stored_mark <= 1'b0;/            stored_mark <= stored_mark;/@repeated soft-reset request does not reset again"
"no_crossing_guard@rtl/eth/reg_protocol.v@s/                    if (execute_free) begin/                    if (1'b1) begin/@repeat answered from the store"
"no_fcs_check@rtl/eth/eth_mac_rx.v@s/wire fcs_ok     = crc == CRC_RESIDUE;/wire fcs_ok     = 1'b1;/@no reply to a frame with a bad FCS"
"no_ip_checksum@rtl/eth/udp_rx.v@s/checksum_ok  <= folded_twice == 16'hFFFF;/checksum_ok  <= 1'b1;/@no reply to a bad IPv4 header checksum"
"long_payload@rtl/eth/eth_mac_tx.v@s/MAX_PAYLOAD   = 11'd1472/MAX_PAYLOAD   = 11'd1480/@every frame at most 1,518 bytes"
"no_flash_guard@rtl/flash/flash_ctrl.v@s/\&\& address\[23:21\] != PRODUCTION_HALF;/\&\& 1'b0;/@erase below 0x200000 refused and flagged"
)

sources="tb/unit/eth/tb_eth.v tb/unit/eth/tb_reg_model.v tb/unit/eth/spi_flash_model.v
    tb/models/rgmii_phy.v tb/models/ecp5_iddrx1f.v tb/models/ecp5_oddrx1f.v tb/models/ecp5_delayf.v
    tb/models/ecp5_usrmclk.v"

run_mutant() {
    local name=$1 file=$2 edit=$3 expected=$4
    local dir="$out/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    sed -i "$edit" "$dir/$file"
    if cmp -s "$file" "$dir/$file"; then
        echo "$name: edit did not apply"
        return 1
    fi
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I"$dir/rtl" --top-module tb_eth \
        -Mdir "$dir/obj" -o tb_eth $sources "$dir"/rtl/common/*.v "$dir"/rtl/eth/*.v \
        "$dir"/rtl/flash/*.v > "$dir/build.log" 2>&1 || { echo "$name: build failed"; return 1; }
    "$dir/obj/tb_eth" > "$dir/run.log" 2>&1 || true
    if grep -q "tb_eth: PASS" "$dir/run.log"; then
        echo "$name: NOT caught"
        return 1
    fi
    if ! grep -q "FAIL  $expected" "$dir/run.log"; then
        echo "$name: caught, but not by \"$expected\""
        return 1
    fi
    echo "$name: caught by \"$expected\""
}

# ---------------------------------------------------------------------------
# Run side by side
# ---------------------------------------------------------------------------
pids=()
for entry in "${mutants[@]}"; do
    IFS='@' read -r name file edit expected <<< "$entry"
    run_mutant "$name" "$file" "$edit" "$expected" > "$out/$name.result" 2>&1 &
    pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
cat "$out"/*.result
exit $status
