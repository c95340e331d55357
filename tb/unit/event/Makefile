# ===========================================================================
# Makefile
# Event unit testbenches under Icarus and Verilator
# ===========================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/event
RTL     ?= $(ROOT)/rtl
HERE    := $(abspath .)
BENCHES := tb_busy_logic tb_event_builder tb_event_unit
TIMEOUT := 1800

SEARCH  := -I$(RTL) -y $(RTL)/common -y $(RTL)/event -y $(HERE)

.PHONY: test icarus verilator lint lint-tb synth timing mutants clean
test: icarus verilator

# ---------------------------------------------------------------------------
# Icarus
# ---------------------------------------------------------------------------
icarus: $(addprefix icarus-,$(BENCHES))

icarus-%:
	mkdir -p $(BUILD)/icarus
	iverilog -g2005 $(SEARCH) -o $(BUILD)/icarus/$*.vvp $(HERE)/$*.v
	timeout $(TIMEOUT) vvp -n $(BUILD)/icarus/$*.vvp > $(BUILD)/icarus/$*.log 2>&1; \
	    status=$$?; tail -n 12 $(BUILD)/icarus/$*.log; \
	    test $$status -eq 0 && grep -q "^PASS $*" $(BUILD)/icarus/$*.log

# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------
verilator: $(addprefix verilator-,$(BENCHES))

verilator-%:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    $(SEARCH) --top-module $* -Mdir $(BUILD)/verilator/$* -o sim $(HERE)/$*.v > $(BUILD)/verilator/$*.build.log 2>&1
	timeout $(TIMEOUT) $(BUILD)/verilator/$*/sim > $(BUILD)/verilator/$*.log 2>&1; \
	    status=$$?; tail -n 12 $(BUILD)/verilator/$*.log; \
	    test $$status -eq 0 && grep -q "^PASS $*" $(BUILD)/verilator/$*.log

# ---------------------------------------------------------------------------
# Lint of the unit's RTL
# ---------------------------------------------------------------------------
lint:
	for top in event_select cluster_merge trigger_cursor trigger_search trigger_filter event_ram_fifo \
	           event_builder busy_logic event_unit; do \
	    verilator --lint-only -Wall -I$(RTL) -y $(RTL)/common -y $(RTL)/event \
	        $(RTL)/event/$$top.v --top-module $$top || exit 1; \
	done

# Testbenches keep their bookkeeping in blocking assignments inside clocked
# processes, start registers with initial values, drive asynchronous resets
# from the same process as data, mix integer and vector arithmetic, and leave
# some model outputs unread. Those five warnings are waived for them alone.
TB_WAIVERS := -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-WIDTH -Wno-UNUSEDSIGNAL

lint-tb:
	for top in $(BENCHES); do \
	    verilator --lint-only -Wall --timing --timescale 1ps/1ps $(TB_WAIVERS) $(SEARCH) \
	        $(HERE)/$$top.v --top-module $$top || exit 1; \
	done

mutants:
	BUILD=$(BUILD) python3 $(HERE)/check_mutants.py

clean:
	rm -rf $(BUILD)/icarus $(BUILD)/verilator

# ---------------------------------------------------------------------------
# Synthesis and out-of-context timing
# ---------------------------------------------------------------------------
# clk_proc is asked at 120 MHz and clk_tx at 167 MHz, a third above their
# clocks, on seeds 1 to 3 side by side. The run also checks the unit budget.
synth:
	mkdir -p $(BUILD)/syn
	yosys -q -l $(BUILD)/syn/event_unit.log -p "read_verilog -I$(RTL) $(RTL)/common/*.v $(RTL)/event/*.v; \
	    synth_ecp5 -nowidelut -top event_unit -json $(BUILD)/syn/event_unit.json; stat"

timing:
	bash $(HERE)/ooc_timing.sh $(BUILD)/ooc
