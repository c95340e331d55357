# ===========================================================================
# Makefile
# Feature solver unit tests on Icarus and Verilator
# ===========================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/order_solver/solver
JOBS   ?= 400
RTL    := $(wildcard $(ROOT)/rtl/solver/*.v)
TB     := $(CURDIR)/tb_feature_solver.v
INC    := -I$(ROOT)/rtl -y $(ROOT)/rtl/common -y $(ROOT)/rtl/solver
MODEL  := $(ROOT)/model/src
MODEL_SOURCES := $(addprefix $(MODEL)/,feature_solver.cpp inversion.cpp record.cpp sram_word.cpp crc8.cpp)

.PHONY: all cases icarus verilator model lint clean

all: lint icarus verilator model

cases:
	python3 solver_cases.py $(BUILD) $(JOBS)

lint:
	verilator --lint-only -Wall $(INC) $(RTL) --top-module feature_solver

icarus: cases
	iverilog -g2012 $(INC) -o $(BUILD)/tb.vvp $(TB)
	cd $(BUILD) && vvp -n tb.vvp +dir=. > icarus.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|ERROR|records)" icarus.log; \
	    test $$status -eq 0 && grep -q "^PASS" icarus.log

verilator: cases
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(INC) --top-module tb_feature_solver \
	    -Mdir $(BUILD)/vl -o tb_solver $(TB) -j 4 > $(BUILD)/verilator_build.log 2>&1 \
	    || (tail -20 $(BUILD)/verilator_build.log; exit 1)
	cd $(BUILD) && ./vl/tb_solver +dir=. > verilator.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|ERROR|records)" verilator.log; \
	    test $$status -eq 0 && grep -q "^PASS" verilator.log

# The reference records must also agree with the bit-exact model.
model: cases
	mkdir -p $(BUILD)/model
	g++ -std=c++17 -O2 -Wall -Wextra -I$(MODEL) model_records.cpp $(MODEL_SOURCES) -o $(BUILD)/model/model_records
	$(BUILD)/model/model_records $(BUILD)/jobs.hex > $(BUILD)/model/records.hex
	python3 -c "import sys; a=[int(l,16) for l in open(sys.argv[1])]; b=[int(l,16) for l in open(sys.argv[2])]; \
	    bad=[i for i in range(max(len(a),len(b))) if i>=len(a) or i>=len(b) or a[i]!=b[i]]; \
	    print('model and reference agree on %d records' % len(a) if not bad else 'model differs on records %s' % bad[:20]); \
	    sys.exit(1 if bad else 0)" $(BUILD)/model/records.hex $(BUILD)/records.hex

clean:
	rm -rf $(BUILD)
