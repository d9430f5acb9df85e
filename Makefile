# ==============================================================================
# Makefile  Build, test and sign-off targets of the DSU macro
# ==============================================================================

SHELL := /bin/bash

CONFIG := signoff/dsu.toml

.PHONY: all test test-units test-model cases bench signoff-ci sims signoff eco views mac-loop-slack ir-chipfeed \
        clock-arrivals memory-inputs vt-mix \
        pin-table views-check eco-source eco-sims eco-test-model eco-signoff-ci flow-picture-eco

all: test

# ------------------------------------------------------------------------------
# Tool-specific rules
# ------------------------------------------------------------------------------

include tools/flow.mk
include tools/sim.mk

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q model/test_model.py

test-units:
	bash tests/unit/run.sh

# ------------------------------------------------------------------------------
# Sign-off checks run at every landing
# ------------------------------------------------------------------------------

# Both grades share the RTL and the bench. The bench runs at each grade's
# period; coverage and mutants are the same RTL's, so they run at the
# requirements' grade only.
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8
	signoff run $(CONFIG_900) --only design,bench --out build/signoff-ci-900 -j 8

# ------------------------------------------------------------------------------
# Continuous integration suite
# ------------------------------------------------------------------------------

TEST_STEPS := test-model test-units signoff-ci sims eco-test-model eco-signoff-ci eco-sims \
              mutant-proofs flow-place equivalence early check-floorplan

# Make stops at the first step that fails, so reaching the end means all passed
test: $(TEST_STEPS)
	@echo "test: $(words $(TEST_STEPS)) passed, 0 failed"

# The project's own simulations: four-state resets, eight lanes, and the
# freeing of result lines against every accepted store beat
sims:
	$(MAKE) --no-print-directory sim-fourstate
	$(MAKE) --no-print-directory sim-lanes8 LANES8_TESTS="workload offsets basic stalls"
	$(MAKE) --no-print-directory sim-freeing

# ------------------------------------------------------------------------------
# Full sign-off, ECO and hand-off views
# ------------------------------------------------------------------------------

# One layout, built at the 900 MHz grade, is signed off at both grades:
# signoff/dsu_900.toml (1111 ps) and signoff/dsu.toml (1250 ps, the
# requirements' grade).
CONFIG_900   := signoff/dsu_900.toml
SIGNOFF_OUT  ?= build/signoff/dsu_900
SIGNOFF_800  ?= build/signoff/dsu
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_LOG  := build/flow/signoff_900.log
SIGNOFF_LOG_800 := build/flow/signoff_800.log
MAC_LOG      := build/flow/mac_loop_slack.log

# The ECO repairs timing against sign-off's own extraction of the routed
# layout at the 900 MHz grade.
ECO_PARASITICS ?= build/signoff/dsu_900-routed

eco: flow-final
	@mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run $(CONFIG_900) --only parasitics -D layout=$(FLOW_VARIANT) --out $(ECO_PARASITICS) \
	  | tee $(dir $(SIGNOFF_LOG))eco_parasitics.log
	@grep -q '^PASS  parasitics' $(dir $(SIGNOFF_LOG))eco_parasitics.log \
	  || { echo "eco: sign-off's extraction of the routed layout failed"; exit 1; }
	$(MAKE) --no-print-directory flow-eco ECO_SIGNOFF=$(ECO_PARASITICS)

# The hand-off views are the metal-only ECO's.
views:
	$(MAKE) --no-print-directory flow-views VIEW_VARIANT=$(SPARE_VARIANT)

# Setup slack of the accumulation loop from a sign-off run's netlist and
# slow-corner parasitics, at the period MAC_PERIOD_PS
MAC_NETLIST   ?= $(SIGNOFF_OUT)/layout/final.v
MAC_SPEF      ?= $(SIGNOFF_OUT)/parasitics/SS.spef
MAC_PERIOD_PS ?= 1111

mac-loop-slack:
	@mkdir -p $(dir $(MAC_LOG))
	DSU_PERIOD_PS=$(MAC_PERIOD_PS) MAC_NETLIST=$(MAC_NETLIST) MAC_SPEF=$(MAC_SPEF) \
	MAC_SDC=constraints/func.sdc openroad -exit -no_init -threads 4 scripts/mac_loop_slack.tcl > $(MAC_LOG) 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e 'STA-1212' $(MAC_LOG) | sed -n '/^MAC accumulation/,/^$$/p'; tail -n 1 $(MAC_LOG); \
	grep -q '^mac_loop_slack: pass' $(MAC_LOG) && [ $$status -eq 0 ]

# Clock arrivals at the flip-flops at SS and FF, and the threshold-voltage
# mix by unit and slack, from a sign-off run's netlist and parasitics
CLOCK_LOG := build/flow/clock_arrivals.log
VT_LOG    := build/flow/vt_mix.log

clock-arrivals:
	@mkdir -p $(dir $(CLOCK_LOG))
	@rm -f $(CLOCK_LOG)
	@for corner in SS FF; do \
	  DSU_PERIOD_PS=$(MAC_PERIOD_PS) CLOCK_CORNER=$$corner CLOCK_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	  CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	  openroad -exit -no_init -threads 4 scripts/clock_arrivals.tcl >> $(CLOCK_LOG) 2>&1 || { tail -n 3 $(CLOCK_LOG); exit 1; }; \
	done
	@sed -n '/^clock arrivals/,/^clock_arrivals:/p' $(CLOCK_LOG)
	@[ $$(grep -c '^clock_arrivals: done' $(CLOCK_LOG)) -eq 2 ]

# Hold cells and slack at the SRAM inputs, setup at SS and hold at FF, from a
# sign-off run's netlist and parasitics
MEMORY_LOG := build/flow/memory_inputs.log

memory-inputs:
	@mkdir -p $(dir $(MEMORY_LOG))
	@rm -f $(MEMORY_LOG)
	@for corner in SS FF; do \
	  DSU_PERIOD_PS=$(MAC_PERIOD_PS) MEMORY_CORNER=$$corner MEMORY_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	  MEMORY_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	  openroad -exit -no_init -threads 4 scripts/memory_inputs.tcl >> $(MEMORY_LOG) 2>&1 || { tail -n 3 $(MEMORY_LOG); exit 1; }; \
	done
	@sed -n '/^memory inputs/,/^memory_inputs:/p' $(MEMORY_LOG)
	@[ $$(grep -c '^memory_inputs: done' $(MEMORY_LOG)) -eq 2 ]

vt-mix:
	@mkdir -p $(dir $(VT_LOG))
	DSU_PERIOD_PS=$(MAC_PERIOD_PS) VT_NETLIST=$(SIGNOFF_OUT)/layout/final.v VT_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	VT_CELLS=build/flow/vt_cells.txt openroad -exit -no_init -threads 4 scripts/vt_mix.tcl > $(VT_LOG) 2>&1 \
	  || { tail -n 3 $(VT_LOG); exit 1; }
	@sed -n '/^vt mix/,$$p' $(VT_LOG)
	@grep -q '^vt_mix: done' $(VT_LOG)

# Power and static drop of the routed layout at the 900 MHz grade with the
# chip grid's feed points, in an output folder of its own, judged against
# the macro's share of the drop limit (a goal of the chip-feed
# configuration). The goals check judges every goal that the configuration
# includes, and the locked limits' bench and outline goals and the ECO's
# goals on its changes have no figure without the bench, placement and
# frozen checks, so those run as well. The feed
# changes none of their figures. The current through each feed point, which
# sizes the chip's straps, is taken from the run's branch currents.
IR_CHIPFEED_OUT ?= build/signoff/dsu-chipfeed
IR_CHIPFEED_LOG := build/flow/ir_chipfeed.log

ir-chipfeed:
	@mkdir -p $(dir $(IR_CHIPFEED_LOG))
	signoff run signoff/dsu_chipfeed.toml --only power,ir,placement,bench,frozen,goals -j $(SIGNOFF_JOBS) \
	  --out $(IR_CHIPFEED_OUT) 2>&1 | tee $(IR_CHIPFEED_LOG)
	@for check in power ir placement bench frozen goals; do \
	  grep -q "^PASS  $$check " $(IR_CHIPFEED_LOG) || { echo "ir-chipfeed: $$check did not pass"; exit 1; }; \
	done
	python3 scripts/chipfeed_currents.py $(IR_CHIPFEED_OUT)/ir | tee -a $(IR_CHIPFEED_LOG)

# Release 1.3's layout is rebuilt from nothing, and the timing ECO repairs it
# on sign-off's extraction at the 900 MHz grade. Both grades sign it off.
# The metal-only ECO then edits that routed database, whose parasitics from
# the 900 MHz sign-off time its changed paths, and the views are written from
# the ECO's layout. Both grades' ECO configurations sign it off, and the own
# checks and the chip-feed configuration, which holds the macro to its share
# of the drop limit, run on the same layout. Sign-off's verdict SIGNOFF OPEN
# (every miss listed as pending) is accepted, and the target fails at the end
# if any step failed. The two grades of each layout are signed off side by
# side, at SIGNOFF_JOBS jobs each.
ECO_SIGNOFF_OUT     ?= build/signoff/dsu_eco_900
ECO_SIGNOFF_800     ?= build/signoff/dsu_eco
ECO_SIGNOFF_LOG     := build/flow/signoff_eco_900.log
ECO_SIGNOFF_LOG_800 := build/flow/signoff_eco_800.log
ECO_LAYOUT          := build/flow/results/asap7/dsu/overflow_sign

signoff:
	$(MAKE) --no-print-directory flow-clean
	$(MAKE) --no-print-directory flow-final FLOW_THREADS=8
	$(MAKE) --no-print-directory eco FLOW_THREADS=8
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	signoff run $(CONFIG_900) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG) 2>&1 & \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_800) > $(SIGNOFF_LOG_800) 2>&1; \
	wait; cat $(SIGNOFF_LOG) $(SIGNOFF_LOG_800); \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG)); verdict_800=$$(tail -n 1 $(SIGNOFF_LOG_800)); \
	$(MAKE) --no-print-directory eco-source && \
	$(MAKE) --no-print-directory eco-synth FLOW_THREADS=8 && \
	$(MAKE) --no-print-directory flow-eco-spare FLOW_THREADS=8 SPARE_SIGNOFF=$(SIGNOFF_OUT) && \
	$(MAKE) --no-print-directory views FLOW_THREADS=8 || { echo "signoff: the ECO or its views failed"; exit 1; }; \
	signoff run $(ECO_CONFIG_900) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_LOG) 2>&1 & \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_800) > $(ECO_SIGNOFF_LOG_800) 2>&1; \
	wait; cat $(ECO_SIGNOFF_LOG) $(ECO_SIGNOFF_LOG_800); \
	eco_verdict=$$(tail -n 1 $(ECO_SIGNOFF_LOG)); eco_verdict_800=$$(tail -n 1 $(ECO_SIGNOFF_LOG_800)); \
	for result in "$$verdict" "$$verdict_800" "$$eco_verdict" "$$eco_verdict_800"; do \
	  case "$$result" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) echo "signoff: $$result"; status=1;; esac; \
	done; \
	own=0; \
	for check in sims eco-sims test-units "sim-scan NETLIST=$(ECO_LAYOUT)/6_final.v" \
	             "check-floorplan-routed ROUTED_DEF=$(ECO_LAYOUT)/6_final.def" equivalence-eco \
	             "mac-loop-slack MAC_PERIOD_PS=1111 MAC_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v MAC_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef" \
	             "mac-loop-slack MAC_PERIOD_PS=1250 MAC_NETLIST=$(ECO_SIGNOFF_800)/layout/final.v MAC_SPEF=$(ECO_SIGNOFF_800)/parasitics/SS.spef" \
	             ir-chipfeed; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; own=1; }; \
	done; \
	echo "signoff: release 1.3, 900 MHz grade $$verdict"; \
	echo "signoff: release 1.3, 800 MHz grade $$verdict_800"; \
	echo "signoff: metal-only ECO, 900 MHz grade $$eco_verdict"; \
	echo "signoff: metal-only ECO, 800 MHz grade $$eco_verdict_800"; \
	echo "signoff: own checks and chip-feed drop of the ECO's layout $$([ $$own -eq 0 ] && echo passed || echo FAILED)"; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

# ------------------------------------------------------------------------------
# Functional change of the metal-only ECO
# ------------------------------------------------------------------------------

# Release 1.3's RTL, model and case files stay as they are. The ECO's patch is
# applied to a copy of them, and its configurations read the copy through
# design descriptions of their own.
ECO_PATCH      := eco/overflow_sign.patch
ECO_SOURCE     := build/eco/source
ECO_DESIGN     := build/eco/design.json
ECO_DESIGN_900 := build/eco/design_900.json
ECO_CONFIG     := signoff/dsu_eco.toml
ECO_CONFIG_900 := signoff/dsu_eco_900.toml

eco-source: $(ECO_DESIGN) $(ECO_DESIGN_900)

$(ECO_DESIGN) $(ECO_DESIGN_900) &: $(ECO_PATCH) design.json designs/dsu_900.json scripts/eco_design.py \
                                  $(shell find rtl model tests/cases -type f -not -name '*.pyc')
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	patch -p1 -F0 -s -d $(ECO_SOURCE) < $(ECO_PATCH) || { echo "eco-source: $(ECO_PATCH) does not apply"; exit 1; }
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) $(ECO_DESIGN)
	python3 scripts/eco_design.py designs/dsu_900.json $(ECO_SOURCE) $(ECO_DESIGN_900)

# The patched model's tests, and the project's own simulations of the
# patched RTL with its case files
ECO_SIM_VARS := SIM_RTL_DIR=$(ECO_SOURCE)/rtl SIM_CASE_ROOT=$(ECO_SOURCE) SIM_BUILD=build/sim/eco

eco-test-model: eco-source
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

eco-sims: eco-source
	$(MAKE) --no-print-directory sim-fourstate $(ECO_SIM_VARS)
	$(MAKE) --no-print-directory sim-lanes8 $(ECO_SIM_VARS) LANES8_TESTS="workload offsets basic stalls"
	$(MAKE) --no-print-directory sim-freeing $(ECO_SIM_VARS)

# Bench, coverage and mutants of the patched RTL at every landing, and its
# bench at the 900 MHz grade's period
eco-signoff-ci: eco-source
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants --out build/signoff-ci-eco -j 8
	signoff run $(ECO_CONFIG_900) --only design,bench --out build/signoff-ci-eco-900 -j 8

# runs/layout_eco.png is generated by this rule from the ECO's routed DEF,
# with the two taken spares, the four sign gates and the drivers of the
# old select, the true sign and the overflow in red.
ECO_PICTURE_CELLS := ^(spare_align_b_ao32x1_4|spare_align_b_aoi21x1_1|_25666_|_25806_|_25963_|_26131_|_25664_|remap4575|remap3935)$$

flow-picture-eco:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture_cells.py $(ECO_LAYOUT)/6_final.def \
	  $(CURDIR)/runs/layout_eco.png '$(ECO_PICTURE_CELLS)'

# ------------------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------------------

VIEWS_CHECK_DIR := build/views-check
VIEWS_DIR       ?= build/views
VIEWS_SIGNOFF   ?= $(ECO_SIGNOFF_OUT)
VIEWS_CHECK_ENV := VIEWS_DIR=$(VIEWS_DIR) VIEWS_CONFIG=flow/config.mk VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
                   VIEWS_WRAPPER=tests/views/dsu_wrapper.v

# doc/pins.rst is generated by this rule from the LEF of make views.
pin-table:
	python3 scripts/pin_table.py build/views/dsu.lef doc/pins.rst

# One session reads the LEF, the netlist and the four models, and one for
# each corner and mode times its model inside the wrapper and compares the
# port slacks with those of sign-off's run in VIEWS_SIGNOFF. VIEWS_DIR and
# VIEWS_SIGNOFF may name other views and another sign-off run.
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for run in pins timing:slow:func timing:fast:func timing:slow:shift timing:fast:shift; do \
	  log=$(VIEWS_CHECK_DIR)/$${run//:/_}.log; \
	  IFS=: read step corner mode <<< "$$run"; \
	  VIEWS_STEP=$$step VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SDC=tests/views/dsu_wrapper_$$mode.sdc \
	  $(VIEWS_CHECK_ENV) openroad -exit -no_init -threads 4 scripts/views_check.tcl > $$log 2>&1; \
	  sed -n '/^\(insertion delay\|check \)/,$$p' $$log; \
	  grep -q '^views_check: all' $$log || { tail -n 3 $$log; status=1; }; \
	  echo; \
	done; \
	echo "views-check: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status
