# ===========================================================================
# Makefile
# Build, test and release targets of the readout image
# ===========================================================================

BUILD      ?= build
DEVICE     := --85k --package CABGA554 --speed 8
TOP        := mfx_top
SEEDS      := 1 2 3 4
SEED       ?= 1
CHIPS      ?= 8

RTL        := $(sort $(shell find rtl -name '*.v'))
RTL_INCLUDES := $(sort $(shell find rtl -name '*.vh'))
LPF        := constraints/pins.lpf constraints/timing.lpf

export TMPDIR ?= /tmp

.PHONY: FORCE test lint model-test unit sim sim-x synth pack pnr-reduced pnr-reduced-seeds timing-reduced crossings-reduced mutation \
        model precision pnr sim-full sim-netlist coverage gate release pins clean

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
test:
	python3 flow/run_checks.py --build $(BUILD)

lint:
	python3 flow/run_checks.py --build $(BUILD) --only lint

model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

unit:
	python3 flow/run_checks.py --build $(BUILD) --only unit

sim:
	python3 flow/run_checks.py --build $(BUILD) --only sim

sim-x:
	python3 flow/run_checks.py --build $(BUILD) --only sim-x

mutation:
	python3 flow/mutate.py --build $(BUILD)/mutation run

# ---------------------------------------------------------------------------
# Synthesis and packing
# ---------------------------------------------------------------------------
pins: constraints/pins.lpf

constraints/pins.lpf: flow/pin_plan.py
	python3 flow/pin_plan.py $@

# Synthesis is redone when the content of its inputs changes, not their dates,
# so a cached build folder survives a fresh checkout.
# Two syntheses may start side by side, so each writes its own temporary file.
$(BUILD)/synth/inputs.sha256: FORCE
	mkdir -p $(dir $@)
	cat $(RTL) $(RTL_INCLUDES) | sha256sum > $@.$$$$; \
	  cmp -s $@.$$$$ $@ || mv $@.$$$$ $@; rm -f $@.$$$$

$(BUILD)/synth/$(TOP)_%.json: $(BUILD)/synth/inputs.sha256
	mkdir -p $(dir $@)
	yosys -q -l $(BUILD)/synth/yosys_$*.log -p "read_verilog -Irtl -DSYNTHESIS $(RTL); \
	  chparam -set CHIPS $* $(TOP); synth_ecp5 -nowidelut -top $(TOP) -json $@; stat"

synth: $(BUILD)/synth/$(TOP)_$(CHIPS).json

pack: $(BUILD)/synth/$(TOP)_8.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf constraints/pins.lpf --lpf constraints/timing.lpf \
	  --pack-only --log $(BUILD)/synth/pack.log
	python3 flow/check_pins.py $< constraints/pins.lpf $(BUILD)/pins
	python3 flow/check_fanout.py $<

# The two-chip image is checked twice on one routed result. pnr-reduced fails
# on any missing clock, any constraint that differs from the clock table and
# any miss of a clock outside REDUCED_MISSES, the clocks that miss today and
# are listed with their figures; timing-reduced judges those
# clocks alone and is the listed miss of tests/known_misses.txt. NETLIST may
# name a netlist built elsewhere, since the constraints do not change
# synthesis.
NETLIST ?= $(BUILD)/synth/$(TOP)_2.json
REDUCED_MISSES = clk_proc
REDUCED_PNR    = nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf constraints/pins.lpf --lpf constraints/timing.lpf \
                 --placer static --router router2

pnr-reduced: $(NETLIST)
	mkdir -p $(BUILD)/pnr_reduced
	-$(REDUCED_PNR) --seed $(SEED) --textcfg $(BUILD)/pnr_reduced/$(TOP).config \
	  --report $(BUILD)/pnr_reduced/report.json --detailed-timing-report --log $(BUILD)/pnr_reduced/nextpnr.log
	python3 flow/check_timing.py --except $(REDUCED_MISSES) $(BUILD)/pnr_reduced/nextpnr.log

timing-reduced:
	python3 flow/check_timing.py --only $(REDUCED_MISSES) $(BUILD)/pnr_reduced/nextpnr.log

# The two-chip image on seeds 1 to 4 side by side with the CI settings, each
# seed's clocks listed; outside CI
pnr-reduced-seeds: $(NETLIST)
	mkdir -p $(BUILD)/pnr_reduced_seeds
	for seed in $(SEEDS); do \
	  ( $(REDUCED_PNR) --seed $$seed --log $(BUILD)/pnr_reduced_seeds/seed$$seed.log > /dev/null 2>&1 ; \
	    echo "seed $$seed exit $$?" ) & \
	done; wait
	python3 flow/check_timing.py --except $(REDUCED_MISSES) \
	  $(foreach s,$(SEEDS),$(BUILD)/pnr_reduced_seeds/seed$(s).log)

# Clock crossings of the routed reduced image, kept apart from its timing
crossings-reduced:
	python3 flow/check_crossings.py $(NETLIST) $(BUILD)/pnr_reduced/report.json

# ---------------------------------------------------------------------------
# Full-size runs, outside continuous integration
# ---------------------------------------------------------------------------
model:
	$(MAKE) -C model/murphi check

precision:
	$(MAKE) -C model precision BUILD=$(abspath $(BUILD))/model

# The full image is placed for wire length alone and routed with router2's
# alternate weights, the settings under which its overuse came lowest
# (runs/full_image_pnr.md). Each seed stops after PNR_LIMIT.
PNR_LIMIT ?= 3h

pnr: $(BUILD)/synth/$(TOP)_8.json
	mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do \
	  ( timeout $(PNR_LIMIT) nextpnr-ecp5 $(DEVICE) --json $< --lpf constraints/pins.lpf --lpf constraints/timing.lpf \
	    --placer static --no-tmdriv --router router2 --router2-alt-weights --seed $$seed \
	    --textcfg $(BUILD)/pnr/seed$$seed.config \
	    --report $(BUILD)/pnr/seed$$seed.json --detailed-timing-report --placed-svg $(BUILD)/pnr/seed$$seed.svg \
	    --log $(BUILD)/pnr/seed$$seed.log > /dev/null 2>&1 ; echo "seed $$seed exit $$?" ) & \
	done; wait
	python3 flow/placement_png.py $(BUILD)/pnr/seed$(SEED).svg $(BUILD)/pnr/placement.png
	python3 flow/check_crossings.py $< $(BUILD)/pnr/seed$(SEED).json
	python3 flow/check_timing.py --committed $(BUILD)/pnr/seed$(SEED).log \
	  $(foreach s,$(filter-out $(SEED),$(SEEDS)),$(BUILD)/pnr/seed$(s).log)

bitstream: pnr
	ecppack --compress --input $(BUILD)/pnr/seed$(SEED).config --bit $(BUILD)/pnr/$(TOP).bit
	python3 flow/check_image_size.py $(BUILD)/pnr/$(TOP).bit

coverage:
	bash flow/coverage.sh run $(BUILD)/coverage

sim-full:
	python3 flow/run_checks.py --build $(BUILD) --only sim-full

sim-netlist:
	bash tb/top/netlist_run.sh $(BUILD)/netlist

release:
	python3 flow/run_checks.py --build $(BUILD)
	$(MAKE) model precision pnr bitstream sim-full coverage

FORCE:

clean:
	rm -rf $(BUILD)/*
