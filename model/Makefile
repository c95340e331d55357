# ===========================================================================
# Makefile
# Bit-exact model, generator, precision run and unit tests
# ===========================================================================

BUILD    ?= ../build/model
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wno-unused-parameter
CPPFLAGS += -Isrc

LIBRARY_SOURCES := $(wildcard src/*.cpp)
TEST_SOURCES    := $(wildcard tests/*.cpp)
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:src/%.cpp=$(BUILD)/obj/src/%.o)
TEST_OBJECTS    := $(TEST_SOURCES:tests/%.cpp=$(BUILD)/obj/tests/%.o)
PROGRAMS        := $(BUILD)/mfx_gen $(BUILD)/mfx_model $(BUILD)/mfx_precision
TEST_RUNNER     := $(BUILD)/mfx_test

CASES           := $(wildcard ../tests/cases/model/*.scn)
PRECISION_ARGS  ?= 100000 100000 1

.PHONY: all test perturb precision cases clean

all: $(PROGRAMS) $(TEST_RUNNER)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
$(BUILD)/obj/%.o: %.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -MMD -MP -c $< -o $@

$(BUILD)/libmfx.a: $(LIBRARY_OBJECTS)
	@rm -f $@
	ar rcs $@ $^

$(BUILD)/mfx_%: $(BUILD)/obj/app/mfx_%.o $(BUILD)/libmfx.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(TEST_RUNNER): $(TEST_OBJECTS) $(BUILD)/libmfx.a
	$(CXX) $(CXXFLAGS) $^ -o $@

-include $(shell find $(BUILD)/obj -name '*.d' 2>/dev/null)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
test: $(TEST_RUNNER)
	$(TEST_RUNNER)

# Every test must fail once with its first expectation changed
perturb: $(TEST_RUNNER)
	@failed=0; for name in $$($(TEST_RUNNER) --list); do \
	    if $(TEST_RUNNER) --perturb $$name > /dev/null; then \
	        echo "perturbed test still passes: $$name"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "every perturbed test failed"

precision: $(BUILD)/mfx_precision
	$(BUILD)/mfx_precision $(PRECISION_ARGS)

cases: $(BUILD)/mfx_gen $(BUILD)/mfx_model
	@for scenario in $(CASES); do \
	    name=$$(basename $$scenario .scn); \
	    mkdir -p $(BUILD)/cases/$$name; \
	    echo "== $$name"; \
	    $(BUILD)/mfx_gen $$scenario $(BUILD)/cases/$$name || exit 1; \
	    $(BUILD)/mfx_model $(BUILD)/cases/$$name $(BUILD)/cases/$$name/records.txt || exit 1; \
	done

clean:
	rm -rf $(BUILD)
