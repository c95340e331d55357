# ===========================================================================
# Makefile
# Ordering buffer unit tests on Icarus and Verilator
# ===========================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/order_solver/order
CASES ?= order release late late_shift flags default overflow long_loss t0 time_jump \
          flush_flags reset_flush reset_sweep
RTL   := $(ROOT)/rtl/order/order_buffer.v $(ROOT)/rtl/order/order_intervals.v
TB    := $(CURDIR)/tb_order_buffer.v
INC   := -I$(ROOT)/rtl -y $(ROOT)/rtl/common -y $(ROOT)/rtl/order

.PHONY: all cases icarus verilator lint clean

all: lint icarus verilator

cases:
	python3 order_cases.py $(BUILD) $(CASES)

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl -y $(ROOT)/rtl/common $(RTL) --top-module order_buffer

icarus: cases
	iverilog -g2012 $(INC) -o $(BUILD)/tb.vvp $(TB)
	cd $(BUILD) && failed=0; for c in $(CASES); do \
	    vvp -n tb.vvp +dir=$$c > $$c.icarus.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|ERROR)" $$c.icarus.log; \
	    test $$status -eq 0 && grep -q "^PASS" $$c.icarus.log || failed=1; \
	done; test $$failed -eq 0

verilator: cases
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(INC) --top-module tb_order_buffer \
	    -Mdir $(BUILD)/vl -o tb_order $(TB) -j 4 > $(BUILD)/verilator_build.log 2>&1 \
	    || (tail -20 $(BUILD)/verilator_build.log; exit 1)
	cd $(BUILD) && failed=0; for c in $(CASES); do \
	    ./vl/tb_order +dir=$$c > $$c.verilator.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|ERROR)" $$c.verilator.log; \
	    test $$status -eq 0 && grep -q "^PASS" $$c.verilator.log || failed=1; \
	done; test $$failed -eq 0

clean:
	rm -rf $(BUILD)
