# ==============================================================================
# sim.mk  Four-state and eight-lane simulations of the DSU
# ==============================================================================

SIM_BUILD   ?= build/sim
SIM_RTL_DIR ?= rtl
SIM_SEED    ?= 1
SIM_THREADS ?= 4

SIM_RTL     := $(patsubst rtl/%,$(SIM_RTL_DIR)/%, \
                 $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SIM_MODELS  := $(wildcard tb/models/*.sv tb/models/*.v)

.PHONY: sim-fourstate sim-lanes8

# ------------------------------------------------------------------------------
# Four-state run: power-up and mid-freeze resets of one cycle (poppy)
# ------------------------------------------------------------------------------

FOURSTATE_DIR := $(SIM_BUILD)/fourstate

sim-fourstate:
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) tests/fourstate/dsu_fourstate_tb.sv > $(FOURSTATE_DIR)/files.f
	poppy sim -f $(FOURSTATE_DIR)/files.f -I$(SIM_RTL_DIR) -y $(SIM_RTL_DIR) +libext+.sv \
	  --timescale 1ns/1ps --top dsu_fourstate_tb --seed $(SIM_SEED) \
	  > $(FOURSTATE_DIR)/sim.log 2>&1 \
	  || { tail -n 30 $(FOURSTATE_DIR)/sim.log; echo "sim-fourstate: simulator failed"; exit 1; }
	grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log \
	  || { tail -n 30 $(FOURSTATE_DIR)/sim.log; echo "sim-fourstate: no pass line"; exit 1; }
	@echo "sim-fourstate: pass"

# ------------------------------------------------------------------------------
# Eight-lane build of the bench's add and subtract cases (Verilator)
# ------------------------------------------------------------------------------

# The eight-cycle add latency is a goal at 16 lanes only, so the latency
# assertions are counted here but fail nothing. Wrong results, a hold
# overflow or any other assertion fail the run.

LANES8_DIR   := $(SIM_BUILD)/lanes8
LANES8_TESTS ?= workload offsets

sim-lanes8:
	mkdir -p $(LANES8_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --timescale 1ns/1ps -I$(SIM_RTL_DIR) $(SIM_RTL) $(SIM_MODELS) \
	  tb/dsu_tb.sv tests/lanes8/dsu_lanes8_tb.sv --top-module dsu_lanes8_tb \
	  -Mdir $(LANES8_DIR)/obj -o Vdsu_lanes8_tb > $(LANES8_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(LANES8_DIR)/build.log; echo "sim-lanes8: build failed"; exit 1; }
	status=0; \
	for test in $(LANES8_TESTS); do \
	  log=$(LANES8_DIR)/$$test.log; \
	  $(LANES8_DIR)/obj/Vdsu_lanes8_tb +test=$$test +period_ns=1.25 +verilator+error+limit+100000 \
	    > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^-Info' $$log | tail -n 1); \
	  hold=$$(grep -c 'Assertion failed.*hold overflow' $$log); \
	  latency=$$(grep -c 'Assertion failed.*add latency' $$log); \
	  other=$$(grep 'Assertion failed' $$log | grep -v -c -e 'hold overflow' -e 'add latency'); \
	  grep -E '^(ERROR|FIGURE|SUMMARY)' $$log | head -n 20; \
	  echo "sim-lanes8: $$test: $$last, hold overflows $$hold, other assertions $$other, add latency assertions $$latency"; \
	  [ "$$last" = "BENCH PASS" ] && [ $$hold -eq 0 ] && [ $$other -eq 0 ] || status=1; \
	done; \
	exit $$status
