# ===========================================================================
# Makefile
# Murphi checks of the register protocol and SRAM arbiter
# ===========================================================================

BUILD   ?= ../../build/murphi
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -std=c11 -O2 -mcx16
LIMIT   := 300

MODELS  := register_protocol sram_arbiter

# Variants named model-CONSTANT-value that must fail with the given message:
# planted faults, the replay rule as specified, a store that an Ethernet reset
# empties, too few tags, and a read order stronger than the design gives.
PLANTED := register_protocol-BUG-1 \
           register_protocol-BUG-2 \
           register_protocol-SPEC_RULE-true \
           register_protocol-TX_CLEARS-true \
           sram_arbiter-BUG-1 \
           sram_arbiter-BUG-2 \
           sram_arbiter-BUG-3 \
           sram_arbiter-BUG-4 \
           sram_arbiter-TAGS-2 \
           sram_arbiter-ISSUE_RULE-true

expect.register_protocol-BUG-1          := soft reset performed twice
expect.register_protocol-BUG-2          := soft reset performed twice
expect.register_protocol-SPEC_RULE-true := request executed twice
expect.register_protocol-TX_CLEARS-true := executed twice
expect.sram_arbiter-BUG-1               := hit paired
expect.sram_arbiter-BUG-2               := saw the old word
expect.sram_arbiter-BUG-3               := deadlock
expect.sram_arbiter-BUG-4               := deadlock
expect.sram_arbiter-TAGS-2              := hit paired
expect.sram_arbiter-ISSUE_RULE-true     := saw the old word

# The order-only pairing also deadlocks, which would hide the pairing fault.
options.sram_arbiter-BUG-1 := --deadlock-detection off

.PHONY: check tools $(addprefix pass-,$(MODELS)) $(addprefix fail-,$(PLANTED))

check: $(addprefix pass-,$(MODELS)) $(addprefix fail-,$(PLANTED))
	@echo "murphi: all models pass and every planted fault fails"

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------
tools:
	@command -v $(RUMUR) > /dev/null || { echo "murphi: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "murphi: $(CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "murphi: timeout not found"; exit 1; }
	@mkdir -p $(BUILD)

# ---------------------------------------------------------------------------
# Models that must pass
# ---------------------------------------------------------------------------
$(addprefix pass-,$(MODELS)): pass-%: tools
	$(RUMUR) --quiet $*.m -o $(BUILD)/$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "murphi: $* FAILED (exit $$status after $$seconds s, see $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "murphi: $* passed, $$states"

# ---------------------------------------------------------------------------
# Planted faults that must fail
# ---------------------------------------------------------------------------
$(addprefix fail-,$(PLANTED)): fail-%: tools
	@model=$(word 1,$(subst -, ,$*)); constant=$(word 2,$(subst -, ,$*)); value=$(word 3,$(subst -, ,$*)); \
	sed "s/^\(  $$constant *: *\)[^;]*;/\1$$value;/" $$model.m > $(BUILD)/$*.m; \
	grep -q "^  $$constant *: *$$value;" $(BUILD)/$*.m || { echo "murphi: $* has no constant $$constant"; exit 1; }
	$(RUMUR) --quiet --threads 1 $(options.$*) $(BUILD)/$*.m -o $(BUILD)/$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	message=$$(grep -A2 "error trace for the error" $(BUILD)/$*.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	if [ $$status -ne 1 ] || ! echo "$$message" | grep -q "$(expect.$*)"; then \
	  echo "murphi: $* did not fail as planted (exit $$status, '$$message')"; exit 1; \
	fi; \
	echo "murphi: $* failed as planted: $$message"
