#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Ethernet unit testbench under Icarus and Verilator
# ===========================================================================
set -euo pipefail

out=${1:-build/unit/eth}
mkdir -p "$out"

sources="tb/unit/eth/tb_eth.v tb/unit/eth/tb_reg_model.v tb/unit/eth/spi_flash_model.v
    tb/models/rgmii_phy.v tb/models/ecp5_iddrx1f.v tb/models/ecp5_oddrx1f.v tb/models/ecp5_delayf.v
    tb/models/ecp5_usrmclk.v rtl/common/*.v rtl/eth/*.v rtl/flash/*.v"

# ---------------------------------------------------------------------------
# Icarus
# ---------------------------------------------------------------------------
iverilog -g2012 -Irtl -s tb_eth -o "$out/tb_eth.vvp" $sources
vvp -n "$out/tb_eth.vvp" | tee "$out/icarus.log"
grep -q "tb_eth: PASS" "$out/icarus.log"

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module tb_eth \
    -Mdir "$out/verilator" -o tb_eth $sources > "$out/verilator_build.log" 2>&1 \
    || { tail -40 "$out/verilator_build.log"; exit 1; }
"$out/verilator/tb_eth" | tee "$out/verilator.log"
grep -q "tb_eth: PASS" "$out/verilator.log"
