#!/usr/bin/env bash
# ===========================================================================
# mutants.sh
# Planted bugs the register file bench must catch
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/unit/regs
out=${1:-$root/build/unit/regs_mutants}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/*.result

# ---------------------------------------------------------------------------
# Mutant table: name, sed expression, text the bench must print
# ---------------------------------------------------------------------------
# The text must appear in the mutant's log and not in the log of the
# unchanged design, so cases that already fail still catch a mutant by the
# line that names the register.
mutants=(
"wide_precount_4_bits@s/wire full = \&wide_count\[8\*(slot-NARROW) +: 8\];/wire full = \&wide_count[8*(slot-NARROW) +: 4];/@FAIL wide_counter_every_cycle"
"narrow_precount_6_bits@s/wire full = \&narrow_count\[8\*(slot-MARKED) +: 8\];/wire full = \&narrow_count[8*(slot-MARKED) +: 6];/@FAIL chip_counter_every_cycle"
"thermometer_full_at_7@s/marks\[8\*slot + 7\] \&\& !clear_row/marks[8*slot + 6] \&\& !clear_row/@FAIL pair_counter_rate"
"thermometer_counts_7@s/bit_index < 8; bit_index/bit_index < 7; bit_index/@FAIL pair_counter_rate"
"visit_pulse_lost@s/{24'd0, fold_count, fold_pulse}/{24'd0, fold_count, 1'b0}/@FAIL wide_counter_every_cycle"
"pulse_bank_0@s/wire \[8:0\] pulse_slot = {PLACE, in_group, LANE};/wire [8:0] pulse_slot = {PLACE, in_group, 2'd0};/@FAIL counters_all_banks"
"host_bank_swapped@s/host_zero || offset\[1:0\] != LANE/host_zero || {offset[0], offset[1]} != LANE/@FAIL counters_all_banks"
"sweep_six_rows_slower@s/wire               visiting        = !host_turn;/wire               visiting        = !host_turn \&\& !(sweep < 7'd7 \&\& sweep != 7'd0 \&\& fold_valid);/@FAIL read_while_counting_bridge_pace"
"total_bit_31_lost@s/= {read_data, 1'b1} + /= {1'b0, read_data[30:0], 1'b1} + /@FAIL counter_wrap"
"no_clearing_sweep@s/clearing          <= 1'b1;/clearing          <= 1'b0;/@FAIL wide_counter_every_cycle"
"dead_thermometer_full@/g_dead/,/g_narrow/ s/marks\[8\*slot +: 8\] <= 8'd0;/marks[8*slot +: 8] <= 8'hFF;/@FAIL dead_counters_idle"
"reset_pulse_folded@s/pulse_held <= pulses\[pulse_slot\] \&\& !clear_all;/pulse_held <= pulses[pulse_slot];/@FAIL reset_pulses_first_row"
"reset_pulses_kept@s/            clear_all <= 1'b1;/            clear_all <= 1'b0;/@FAIL reset_while_counting"
"saturation_never_set@s/if (|saturated_group)/if (1'b0)/@FAIL saturation_pair"
"saturation_not_sticky@s/if (|saturated_group)/counter_saturated <= 1'b0; if (|saturated_group)/@FAIL saturation_pair"
"status_bit_14_passed@s/counter_saturated, status\[13:0\]/status[14], status[13:0]/@FAIL status_and_time"
"counter_write_accepted@s/reg_err <= req_wr || !counter_mapped;/reg_err <= !counter_mapped;/@FAIL counter_write_refused"
"release_delay_reset@s/RESET_RELEASE_DELAY   = 16'd5440;/RESET_RELEASE_DELAY   = 16'd5400;/@reset_values: 0x00014 read"
"identifier_changed@s/localparam ID      = 32'h4D464558;/localparam ID      = 32'h4D464559;/@reset_values: 0x00000 read"
"phy_reset_held@s/phy_reset_n     <= 1'b1;/phy_reset_n     <= 1'b0;/@reset_values: 0x00048 read"
"trigger_retain_high_bit@s/10'h009: config_rdata = {8'd0, trigger_retain};/10'h009: config_rdata = {8'd1, trigger_retain};/@reset_values: 0x00024 read"
"dest_port_reads_data_port@s/shadow_slot = {2'b10, word\[2:0\]};/shadow_slot = {2'b10, word[2:1], word[0] | word[1] \& word[2]};/@FAIL config_write_read"
"threshold_16_bits@s/thresholds\[c\*20 +: 20\] <= req_wdata\[19:0\];/thresholds[c*20 +: 20] <= {4'd0, req_wdata[15:0]};/@FAIL config_write_read"
"identifier_writes_control@s/10'h002: begin/10'h002, 10'h000: begin/@FAIL read_only"
"time_high_wrong_half@s/10'h021: config_rdata = {16'd0, time_now\[47:32\]};/10'h021: config_rdata = {16'd0, time_now[31:16]};/@FAIL status_and_time"
"mdio_input_lost@s/phy_reset_n, phy_mdio_in, 5'd0/phy_reset_n, 1'b0, 5'd0/@FAIL mdio"
"t0_soft_held@s/            t0_soft      <= 1'b0;/            t0_soft      <= t0_soft;/@FAIL control_strobes"
"domain_reset_held@s/            domain_reset <= 3'b000;/            domain_reset <= domain_reset;/@FAIL control_strobes"
"config_holes_mapped@s/default: config_mapped = shadow_hit;/default: config_mapped = 1'b1;/@FAIL unmapped_config"
"upper_blocks_alias@s/wire       in_range = req_addr\[15:12\] == 4'd0;/wire       in_range = req_addr[15:13] == 3'd0;/@FAIL unmapped_above"
"coef_ack_before_done@s/if (!coef_pending) begin/if (1'b1) begin/@FAIL coef_write_command"
"coef_write_data_inverted@s/3'd1: coef_wdata\[31:0\]   <= req_wdata;/3'd1: coef_wdata[31:0]   <= ~req_wdata;/@FAIL coef_write_command"
"coef_address_18_bits@s/coef_addr          <= req_wdata\[18:0\];/coef_addr          <= {1'b0, req_wdata[17:0]};/@FAIL coef_read_command"
"coef_result_bit_0@s/coef_result <= coef_rdata;/coef_result <= {coef_rdata[71:1], 1'b0};/@FAIL coef_read_command"
"coef_both_strobes@s/coef_read  <= !coef_is_write;/coef_read  <= 1'b1;/@FAIL coef_write_command"
"coef_reset_ignored@s/if (coef_issue \&\& !coef_blocked) begin/if (coef_issue) begin/@FAIL coef_arbiter_in_reset"
"held_command_kept@s/coef_issue   <= 1'b0;/coef_issue   <= coef_issue;/@FAIL coef_arbiter_in_reset"
"coef_timeout_1024@s/end else if (\&coef_timer) begin/end else if (coef_timer[10]) begin/@FAIL coef_slow_completion"
"coef_wait_kept_in_reset@s/            waiting_coef  <= 1'b0;/            waiting_coef  <= waiting_coef;/@FAIL reset_mid_traffic"
"shadow_never_written@s/shadow_written\[shadow_index\] <= 1'b1;/shadow_written[shadow_index] <= 1'b0;/@FAIL config_write_read"
"shadow_order_16_bits@s/shadow_width = 20'h00FFF;/shadow_width = 20'h0FFFF;/@FAIL config_read_matches_ports"
"flash_address_bit_0@s/assign flash_addr  = offset;/assign flash_addr  = {offset[9:1], 1'b0};/@FAIL flash_pass_through"
"flash_data_inverted@s/reg_rdata     <= flash_rdata;/reg_rdata     <= ~flash_rdata;/@FAIL flash_pass_through"
"flash_ack_not_awaited@s/if (flash_ack) begin/if (1'b1) begin/@FAIL flash_pass_through"
)

# ---------------------------------------------------------------------------
# Unchanged design first, then every mutant on Icarus
# ---------------------------------------------------------------------------
iverilog -g2012 -s tb_reg_file -o "$out/original.vvp" "$bench/tb_reg_file.v" "$root/rtl/top/reg_file.v"
timeout 900 vvp -n "$out/original.vvp" > "$out/original.log" 2>&1 || true
grep -q "^tb_reg_file: " "$out/original.log" || { echo "unchanged design: run ended without its tally"; exit 1; }

run_mutant() {
    local name=$1 edit=$2 expected=$3
    local dir="$out/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    sed "$edit" "$root/rtl/top/reg_file.v" > "$dir/reg_file.v"
    if cmp -s "$root/rtl/top/reg_file.v" "$dir/reg_file.v"; then
        echo "$name: edit did not apply"
        return 1
    fi
    iverilog -g2012 -s tb_reg_file -o "$dir/tb.vvp" "$bench/tb_reg_file.v" "$dir/reg_file.v" \
        > "$dir/build.log" 2>&1 || { echo "$name: build failed"; return 1; }
    timeout 900 vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1 || true
    if grep -qF "$expected" "$dir/run.log" && ! grep -qF "$expected" "$out/original.log"; then
        echo "$name: caught by \"$expected\""
    elif grep -q "^FAIL" "$dir/run.log" && ! diff -q <(grep "^FAIL" "$dir/run.log") \
            <(grep "^FAIL" "$out/original.log") > /dev/null; then
        echo "$name: caught, but not by \"$expected\""
        return 1
    else
        echo "$name: NOT caught"
        return 1
    fi
}

slots=$(( $(nproc) > 2 ? $(nproc) - 1 : 1 ))
for entry in "${mutants[@]}"; do
    IFS='@' read -r name edit expected <<< "$entry"
    while (( $(jobs -rp | wc -l) >= slots )); do
        wait -n || true
    done
    run_mutant "$name" "$edit" "$expected" > "$out/$name.result" 2>&1 &
done
wait || true

# ---------------------------------------------------------------------------
# Tally
# ---------------------------------------------------------------------------
cat "$out"/*.result
caught=$(grep -l ": caught by" "$out"/*.result | wc -l)
echo "regs mutants: $caught of ${#mutants[@]} caught"
test "$caught" -eq "${#mutants[@]}"
