# ==============================================================================
# Makefile  Build, test and sign-off targets of the DSU macro
# ==============================================================================

SHELL := /bin/bash

CONFIG     := signoff/dsu.toml
ECO_CONFIG := signoff/dsu_sram_read.toml

.PHONY: all test test-units test-model cases bench signoff-ci signoff eco eco-sram-read-timing views mac-loop-slack ir-chipfeed \
        pin-table views-check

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

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8

# ------------------------------------------------------------------------------
# Continuous integration suite
# ------------------------------------------------------------------------------

TEST_STEPS := test-model test-units signoff-ci eco-signoff-ci mutant-proofs flow-place equivalence early check-floorplan

# Make stops at the first step that fails, so reaching the end means all passed
test: $(TEST_STEPS)
	@echo "test: $(words $(TEST_STEPS)) passed, 0 failed"

# ------------------------------------------------------------------------------
# Full sign-off, ECO and hand-off views
# ------------------------------------------------------------------------------

SIGNOFF_OUT  ?= build/signoff/dsu
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_LOG  := build/flow/signoff.log
MAC_LOG      := build/flow/mac_loop_slack.log

# The ECO repairs timing against sign-off's own extraction of the routed
# layout, where the configuration lets its layout be named (-D layout=...),
# and against the flow's extraction otherwise.
ECO_PARASITICS ?= build/signoff/dsu-routed

eco: flow-final
	@if grep -q '^layout *=' $(CONFIG); then \
	  signoff run $(CONFIG) --only parasitics -D layout=$(FLOW_VARIANT) --out $(ECO_PARASITICS) \
	    | tee $(dir $(SIGNOFF_LOG))eco_parasitics.log; \
	  grep -q '^PASS  parasitics' $(dir $(SIGNOFF_LOG))eco_parasitics.log \
	    || { echo "eco: sign-off's extraction of the routed layout failed"; exit 1; }; \
	else \
	  echo "eco: $(CONFIG) can't name the routed layout, so the flow's own extraction is used"; \
	fi
	$(MAKE) --no-print-directory flow-eco SIGNOFF_OUT=$(ECO_PARASITICS)

views: flow-views

# The timing round of the SRAM read ECO, on sign-off's extraction of the ECO
# stage's layout (variant sram_read)
SRAM_READ_PARASITICS ?= build/signoff/dsu_sram_read-routed

eco-sram-read-timing:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run $(ECO_CONFIG) --only parasitics -D layout=sram_read --out $(SRAM_READ_PARASITICS) \
	  | tee $(dir $(SIGNOFF_LOG))eco_sram_read_parasitics.log
	@grep -q '^PASS  parasitics' $(dir $(SIGNOFF_LOG))eco_sram_read_parasitics.log \
	  || { echo "eco-sram-read-timing: sign-off's extraction of the ECO's layout failed"; exit 1; }
	$(MAKE) --no-print-directory flow-sram-read-eco FLOW_THREADS=8 SRAM_READ_ECO_SIGNOFF=$(SRAM_READ_PARASITICS)

# Setup slack of the accumulation loop from the ECO sign-off's netlist and
# slow-corner parasitics, or from the netlist and parasitics given
MAC_NETLIST ?= build/signoff/dsu_sram_read/layout/final.v
MAC_SPEF    ?= build/signoff/dsu_sram_read/parasitics/SS.spef

mac-loop-slack:
	@mkdir -p $(dir $(MAC_LOG))
	MAC_NETLIST=$(MAC_NETLIST) MAC_SPEF=$(MAC_SPEF) \
	MAC_SDC=constraints/func.sdc openroad -exit -no_init -threads 4 scripts/mac_loop_slack.tcl > $(MAC_LOG) 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e 'STA-1212' $(MAC_LOG) | sed -n '/^MAC accumulation/,/^$$/p'; tail -n 1 $(MAC_LOG); \
	grep -q '^mac_loop_slack: pass' $(MAC_LOG) && [ $$status -eq 0 ]

# Power and static drop of the routed layout with the chip grid's feed
# points, in an output folder of its own, judged against the macro's share
# of the drop limit (a goal of the chip-feed configuration). The goals check
# judges every goal that the configuration includes, and the locked limits'
# bench and outline goals and the ECO's goals on its changes have no figure
# without the bench, placement and frozen checks, so those run as well. The
# feed changes none of their figures.
IR_CHIPFEED_OUT ?= build/signoff/dsu-chipfeed
IR_CHIPFEED_LOG := build/flow/ir_chipfeed.log

ir-chipfeed:
	@mkdir -p $(dir $(IR_CHIPFEED_LOG))
	signoff run signoff/dsu_chipfeed.toml --only power,ir,placement,bench,frozen,goals -j $(SIGNOFF_JOBS) \
	  --out $(IR_CHIPFEED_OUT) 2>&1 | tee $(IR_CHIPFEED_LOG)
	@for check in power ir placement bench frozen goals; do \
	  grep -q "^PASS  $$check " $(IR_CHIPFEED_LOG) || { echo "ir-chipfeed: $$check did not pass"; exit 1; }; \
	done

# Release 1.1's layout is rebuilt from nothing and signed off, and that run's
# extraction feeds the SRAM read ECO on its routed database. A timing round
# on sign-off's extraction of the ECO's layout follows. The final layout
# gives the views and is signed off by its own configuration, which compares
# the views in views/ with those built. The own checks and the chip-feed
# configuration, which holds the macro to its share of the drop limit, then
# run on the ECO's layout. Sign-off's verdict SIGNOFF OPEN (every miss listed
# as pending) is accepted, and the target fails at the end if any step failed.
ECO_SIGNOFF_OUT ?= build/signoff/dsu_sram_read
ECO_SIGNOFF_LOG := build/flow/signoff_sram_read.log

signoff:
	$(MAKE) --no-print-directory flow-clean
	$(MAKE) --no-print-directory flow-final FLOW_THREADS=8
	$(MAKE) --no-print-directory eco FLOW_THREADS=8
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_LOG); \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG)); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) echo "signoff: $$verdict"; status=1;; esac; \
	$(MAKE) --no-print-directory eco-source && \
	$(MAKE) --no-print-directory eco-synth FLOW_THREADS=8 && \
	$(MAKE) --no-print-directory flow-sram-read FLOW_THREADS=8 SRAM_READ_SIGNOFF=$(SIGNOFF_OUT) && \
	$(MAKE) --no-print-directory eco-sram-read-timing && \
	$(MAKE) --no-print-directory views FLOW_THREADS=8 || { echo "signoff: the ECO or its views failed"; exit 1; }; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_SIGNOFF_LOG); \
	eco_verdict=$$(tail -n 1 $(ECO_SIGNOFF_LOG)); \
	case "$$eco_verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) echo "signoff: $$eco_verdict"; status=1;; esac; \
	for check in eco-sims sim-scan check-floorplan-routed equivalence-sram-read \
	             "mac-loop-slack MAC_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v MAC_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef" \
	             ir-chipfeed; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: release 1.1 $$verdict"; \
	echo "signoff: SRAM read ECO $$eco_verdict"; \
	echo "signoff: own checks and chip-feed drop of the ECO's layout $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# ------------------------------------------------------------------------------
# Functional ECO sources
# ------------------------------------------------------------------------------

# Release 1.1's RTL and bench stay as they are. The ECO's patch is applied to
# a copy of them, and the ECO's configuration reads the copy through its own
# design description.
ECO_PATCH       := eco/sram_read.patch
ECO_SOURCE      := build/eco/source
ECO_DESIGN      := build/eco/design.json
ECO_SOURCE_DIRS := rtl tb

.PHONY: eco-source eco-sims eco-signoff-ci

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) design.json scripts/eco_design.py $(shell find $(ECO_SOURCE_DIRS) -type f)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH) || { echo "eco-source: $(ECO_PATCH) does not apply"; exit 1; }
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) $@

# The project's own simulations on the patched copy, with its strict SRAM
# model. The unit benches hold no SRAM, and the patch changes none of their
# files, so they run on the copy only to show that.
ECO_SIM_VARS := SIM_RTL_DIR=$(ECO_SOURCE)/rtl SIM_TB_DIR=$(ECO_SOURCE)/tb SIM_BUILD=build/sim/eco

eco-sims: eco-source
	$(MAKE) --no-print-directory sim-fourstate $(ECO_SIM_VARS)
	$(MAKE) --no-print-directory sim-lanes8 $(ECO_SIM_VARS) LANES8_TESTS="workload offsets basic stalls"
	UNIT_RTL_DIR=$(ECO_SOURCE)/rtl UNIT_TB_DIR=$(ECO_SOURCE)/tb UNIT_BUILD=build/units/eco bash tests/unit/run.sh

# Bench, coverage and mutants of the patched RTL, at every landing
ECO_CI_JOBS ?= 8

eco-signoff-ci: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco -j $(ECO_CI_JOBS)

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
