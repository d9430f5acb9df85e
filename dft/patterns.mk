# ==============================================================================
# patterns.mk  Scan pattern generation and its tests
# ==============================================================================

# NETLIST from the command line or the environment wins over the layout's
# routed netlist, as in the test rule check.
ifneq ($(filter command line environment,$(origin NETLIST)),)
PATTERNS_NETLIST ?= $(NETLIST)
else
PATTERNS_NETLIST ?= $(ECO_RESULTS)/6_final.v
endif

DFT_BUILD            ?= build/dft
PATTERNS_WORK        ?= build/patterns/$(LAYOUT)
PATTERNS_SEED        ?= 1
PATTERNS_THREADS     ?= 4
PATTERNS_TARGET      ?= 98.0
ATPG                 := $(DFT_BUILD)/atpg
ATPG_SOURCES         := $(wildcard dft/atpg/*.cpp)
ATPG_HEADERS         := $(wildcard dft/atpg/*.h)

.PHONY: patterns test-coverage dft-tests

# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

# -march=native is left out on purpose: the compiler miscompiles the engine
# under it on some hosts.
$(ATPG): $(ATPG_SOURCES) $(ATPG_HEADERS)
	@test -n "$(ATPG_SOURCES)" || { echo "atpg: no sources in dft/atpg"; exit 1; }
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread $(ATPG_SOURCES) -o $@

# ------------------------------------------------------------------------------
# Patterns of one layout
# ------------------------------------------------------------------------------

patterns: $(ATPG)
	@test -f $(PATTERNS_NETLIST) || { echo "patterns: no netlist $(PATTERNS_NETLIST)"; exit 1; }
	@mkdir -p $(PATTERNS_WORK)
	python3 -m dft.patterns --layout $(LAYOUT) --netlist $(PATTERNS_NETLIST) \
	  --liberty $(LIBS_SS) $(LIB_SRAM) --engine $(ATPG) --out $(PATTERNS_WORK) \
	  --seed $(PATTERNS_SEED) --threads $(PATTERNS_THREADS) --target $(PATTERNS_TARGET)

test-coverage:
	python3 -m dft.patterns --check $(PATTERNS_WORK)/coverage.txt

# ------------------------------------------------------------------------------
# Generator tests
# ------------------------------------------------------------------------------

dft-tests: $(ATPG)
	DFT_ATPG=$(abspath $(ATPG)) python3 -m pytest -q dft/tests
