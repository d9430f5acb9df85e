# ==============================================================================
# Makefile  Build, test and sign-off targets of the DSU macro
# ==============================================================================

SHELL := /bin/bash

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# Release 1.6's layout is built by default. LAYOUT=compact selects the compact
# derivative of the same netlist: its settings, flow variant, sign-off
# configurations, pin plan and views.
LAYOUT ?= release

ifeq ($(LAYOUT),compact)
LAYOUT_TAG     := _compact
FLOW_CONFIG    := flow/compact.mk
CHECK_CONFIG   := flow/config.mk flow/compact.mk
FLOW_VARIANT   ?= compact
CONFIG         := signoff/dsu_compact.toml
CONFIG_900     := signoff/dsu_compact_900.toml
EARLY_CONFIG   := signoff/dsu_compact.toml
SIGNOFF_OUT    ?= build/signoff/dsu_compact_900
SIGNOFF_800    ?= build/signoff/dsu_compact
ECO_PARASITICS ?= build/signoff/dsu_compact_900-routed
VIEWS_BUILD    := build/views_compact
VIEW_TITLE     := compact dsu layout
PIN_PLAN       := flow/pin_plan_compact.csv
LIMITS_900     := signoff/dsu_compact_900.limits.toml
LIMITS_800     := signoff/dsu_compact.limits.toml
CHIPFEED       := signoff/dsu_compact_chipfeed.toml
MEMORY_HOLD_LIMIT ?= 2 11
POWER_TARGET_ARGS := --power-limit 42.69 --power-source "release 1.6's workload power at 900 MHz, run 35"
else ifeq ($(LAYOUT),fast)
LAYOUT_TAG     := _fast
FLOW_CONFIG    := flow/fast.mk
CHECK_CONFIG   := flow/config.mk flow/fast.mk
FLOW_VARIANT   ?= fast
SYNTH_TAG      := _1000
FLOW_SDC       := constraints/flow_1000.sdc
export DSU_PERIOD_PS := 1000
CONFIG         := signoff/dsu_1000.toml
CONFIG_900     := signoff/dsu_1000.toml
EARLY_CONFIG   := signoff/dsu_1000.toml
SIGNOFF_OUT    ?= build/signoff/dsu_1000
SIGNOFF_800    :=
ECO_PARASITICS ?= build/signoff/dsu_1000-routed
VIEWS_BUILD    := build/views_fast
VIEW_TITLE     := dsu layout of the 1 GHz grade
PIN_PLAN       := flow/pin_plan.csv
LIMITS_900     := signoff/dsu_1000.limits.toml
LIMITS_800     :=
CHIPFEED       := signoff/dsu_1000_chipfeed.toml
MEMORY_HOLD_LIMIT ?= 2 11
MAC_PERIOD_PS  := 1000
GRADE          := 1000
GRADE_NAME     := 1 GHz
POWER_TARGET_ARGS := --power-limit 56.4 --power-source "release 1.6's 900 MHz target of 50.8 mW scaled to 1 GHz" \
                     --idle-limit 6.90 --grade "1 GHz"
else ifeq ($(LAYOUT),release)
LAYOUT_TAG     :=
CONFIG         := signoff/dsu.toml
CONFIG_900     := signoff/dsu_900.toml
PIN_PLAN       := flow/pin_plan.csv
LIMITS_900     := signoff/dsu_900.limits.toml
LIMITS_800     := signoff/dsu.limits.toml
CHIPFEED       := signoff/dsu_chipfeed.toml
else
$(error LAYOUT is release, compact or fast, not $(LAYOUT))
endif

.PHONY: all test test-units test-model cases bench signoff-ci compact-place fast-place sims signoff signoff-layout signoff-grades signoff-own signoff-test test-rules-placed eco views mac-loop-slack ir-chipfeed \
        clock-arrivals memory-inputs memory-hold vt-mix pin-table views-check power-report power-idle power-targets

all: test

# ------------------------------------------------------------------------------
# Tool-specific rules
# ------------------------------------------------------------------------------

include tools/flow.mk
include tools/sim.mk
include dft/patterns.mk
include dft/rules.mk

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

TEST_STEPS := test-model test-units signoff-ci sims port-compare mutant-proofs flow-place equivalence early check-floorplan \
              test-rules-placed dft-tests compact-place fast-place

# The test rule check on release 1.6's placed netlist, and its failure on a
# copy of that netlist with one flip-flop cut from its chain
test-rules-placed:
	$(MAKE) --no-print-directory test-rules NETLIST=$(FLOW_RESULTS)/3_place.v TEST_RULES_WORK=build/test_rules/placed
	$(MAKE) --no-print-directory test-rules-bad NETLIST=$(FLOW_RESULTS)/3_place.v TEST_RULES_WORK=build/test_rules/placed

# The compact derivative's flow through placement, with its equivalence
# proof, early check in both modes and floorplan check
compact-place:
	$(MAKE) --no-print-directory flow-place LAYOUT=compact
	$(MAKE) --no-print-directory equivalence LAYOUT=compact EQ_WORK=$(FLOW_REAL)/eqcheck-compact
	$(MAKE) --no-print-directory early LAYOUT=compact
	$(MAKE) --no-print-directory check-floorplan LAYOUT=compact

# The fast layout's synthesis at 1000 ps and its flow through placement, with
# its equivalence proof, early check in both modes and floorplan check
fast-place:
	$(MAKE) --no-print-directory synth LAYOUT=fast
	$(MAKE) --no-print-directory flow-place LAYOUT=fast
	$(MAKE) --no-print-directory equivalence LAYOUT=fast EQ_WORK=$(FLOW_REAL)/eqcheck-fast
	$(MAKE) --no-print-directory early LAYOUT=fast
	$(MAKE) --no-print-directory check-floorplan LAYOUT=fast

# Make stops at the first step that fails, so reaching the end means all passed
test: $(TEST_STEPS)
	@echo "test: $(words $(TEST_STEPS)) passed, 0 failed"

# The project's own simulations: four-state resets, eight lanes, and the
# freeing of result lines against every accepted store beat
sims:
	$(MAKE) --no-print-directory sim-fourstate
	$(MAKE) --no-print-directory sim-lanes8 LANES8_TESTS="workload offsets basic stalls exceptions config finals"
	$(MAKE) --no-print-directory sim-freeing

# ------------------------------------------------------------------------------
# Full sign-off, ECO and hand-off views
# ------------------------------------------------------------------------------

# One layout, built at the 900 MHz grade, is signed off at both grades:
# signoff/dsu_900.toml (1111 ps) and signoff/dsu.toml (1250 ps, the
# requirements' grade).
SIGNOFF_OUT  ?= build/signoff/dsu_900
SIGNOFF_800  ?= build/signoff/dsu
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
# A layout's first grade is the one that it is built at: 900 MHz for release
# 1.6's layout and the compact derivative, each also signed off at 800 MHz,
# and 1 GHz for the fast layout, which has that grade only.
GRADE        ?= 900
GRADE_NAME   ?= 900 MHz
SIGNOFF_LOG  := build/flow/signoff$(LAYOUT_TAG)_$(GRADE).log
SIGNOFF_LOG_800 := build/flow/signoff$(LAYOUT_TAG)_800.log
MAC_LOG      := build/flow/mac_loop_slack$(LAYOUT_TAG).log

# The ECO repairs timing against sign-off's own extraction of the routed
# layout at the 900 MHz grade, in two rounds. The first repairs setup and
# hold, routes the nets that it changed and then applies the threshold voltage
# plan with a guard band of 10 ps. The second takes sign-off's extraction of
# the first round's layout and changes thresholds only, which move no wire,
# so sign-off times its layout on the very wires that the round timed. Its
# swaps keep a guard band of 5 ps, the 2 ps of development runs 34a8 to
# 34a12 and the 2.4 ps by which the router's timer reads the worst port paths
# better than sign-off (design review, M3).
ECO_PARASITICS  ?= build/signoff/dsu_900-routed
ECO_ROUND       := $(FLOW_VARIANT)_round
ECO_ROUND_GUARD := 5

eco: flow-final
	@mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run $(CONFIG_900) --only parasitics -D layout=$(FLOW_VARIANT) --out $(ECO_PARASITICS) \
	  | tee $(dir $(SIGNOFF_LOG))eco_parasitics$(LAYOUT_TAG).log
	@grep -q '^PASS  parasitics' $(dir $(SIGNOFF_LOG))eco_parasitics$(LAYOUT_TAG).log \
	  || { echo "eco: sign-off's extraction of the routed layout failed"; exit 1; }
	$(MAKE) --no-print-directory flow-eco ECO_SIGNOFF=$(ECO_PARASITICS) ECO_VARIANT=$(ECO_ROUND)
	signoff run $(CONFIG_900) --only parasitics -D layout=$(ECO_ROUND) --out $(ECO_PARASITICS)-round \
	  | tee $(dir $(SIGNOFF_LOG))eco_parasitics_round$(LAYOUT_TAG).log
	@grep -q '^PASS  parasitics' $(dir $(SIGNOFF_LOG))eco_parasitics_round$(LAYOUT_TAG).log \
	  || { echo "eco: sign-off's extraction of the first round's layout failed"; exit 1; }
	$(MAKE) --no-print-directory flow-eco-run FLOW_VARIANT=$(ECO_ROUND) ECO_VARIANT=$(FLOW_VARIANT)_eco \
	  ECO_SIGNOFF=$(ECO_PARASITICS)-round ECO_VT_GUARD=$(ECO_ROUND_GUARD) ECO_FLAVORS_ONLY=1

views: flow-views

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

# Power of a sign-off run on the workload by class, unit and threshold
# voltage, checked against the run's own figures
POWER_RUN    ?= $(SIGNOFF_OUT)
POWER_LIMITS ?= $(LIMITS_900)

power-report:
	python3 scripts/power_report.py $(POWER_RUN) --limits $(POWER_LIMITS)

# Idle power of a routed netlist at SS from its own simulation, with the same
# tables. The fixed SRAM power is left out and stated beside.
IDLE_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
IDLE_DIR  ?= build/power_idle/$(IDLE_PERIOD_PS)

power-idle:
	$(MAKE) --no-print-directory sim-idle IDLE_SIM_DIR=$(IDLE_DIR)
	IDLE_NETLIST=$(IDLE_NETLIST) IDLE_SPEF=$(IDLE_SPEF) IDLE_SDC=constraints/func.sdc \
	IDLE_VCD=$(IDLE_DIR)/idle.vcd IDLE_SCOPE=dsu_idle_tb/u_dsu IDLE_OUT=$(IDLE_DIR) DSU_PERIOD_PS=$(IDLE_PERIOD_PS) \
	openroad -exit -no_init -threads 4 scripts/power_idle.tcl > $(IDLE_DIR)/power.log 2>&1; \
	status=$$?; sed -n '/^activity/,/annotated/p' $(IDLE_DIR)/power.log; tail -n 1 $(IDLE_DIR)/power.log; \
	grep -q '^power_idle: done' $(IDLE_DIR)/power.log && [ $$status -eq 0 ]
	python3 scripts/power_report.py --table $(IDLE_DIR)/instances.tsv --figures $(IDLE_DIR)/figures.json \
	  --netlist $(IDLE_NETLIST) --limits $(POWER_LIMITS) --title "idle, $(IDLE_NETLIST) at $(IDLE_PERIOD_PS) ps"

# The three power targets against release 1.5: sign-off's workload power at
# 900 MHz, the idle power of the routed netlist at both grades (release 1.5's
# from its rebuilt layout and extraction, by the same rules) and the standard
# cells' leakage. The 800 MHz figures are stated beside them. The idle runs of
# this release also fail on any SRAM clock edge in the window, which release
# 1.5's clocks have in every cycle.
POWER_TARGETS_LOG := build/flow/power_targets$(LAYOUT_TAG).log
IDLE_BASELINE     := build/power_idle/release_1_5
IDLE_CURRENT      := build/power_idle/release$(LAYOUT_TAG)

ifeq ($(LAYOUT),fast)

# The fast layout's targets have no baseline: sign-off's workload power and
# the idle power of the routed netlist at 1 GHz against their limits, and the
# standard cells' leakage by threshold kind, stated.
power-targets:
	@mkdir -p $(dir $(POWER_TARGETS_LOG))
	$(MAKE) --no-print-directory power-idle IDLE_NETLIST=$(SIGNOFF_OUT)/layout/final.v IDLE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  IDLE_PERIOD_PS=1000 IDLE_DIR=$(IDLE_CURRENT)_1000
	$(MAKE) --no-print-directory power-report POWER_RUN=$(SIGNOFF_OUT)
	python3 scripts/power_targets.py --run $(SIGNOFF_OUT) --idle $(IDLE_CURRENT)_1000/figures.json \
	  $(POWER_TARGET_ARGS) | tee $(POWER_TARGETS_LOG); [ $${PIPESTATUS[0]} -eq 0 ]

else

power-targets: release-1-5-layout
	@mkdir -p $(dir $(POWER_TARGETS_LOG))
	@for period in 1111 1250; do \
	  $(MAKE) --no-print-directory power-idle IDLE_NETLIST=$(RELEASE_1_5_DIR)/6_final.v IDLE_SPEF=$(RELEASE_1_5_DIR)/SS.spef \
	    IDLE_PERIOD_PS=$$period IDLE_DIR=$(IDLE_BASELINE)_$$period IDLE_SIM_ARGS= || exit 1; \
	done
	$(MAKE) --no-print-directory power-idle IDLE_NETLIST=$(SIGNOFF_OUT)/layout/final.v IDLE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  IDLE_PERIOD_PS=1111 IDLE_DIR=$(IDLE_CURRENT)_1111
	$(MAKE) --no-print-directory power-idle IDLE_NETLIST=$(SIGNOFF_800)/layout/final.v IDLE_SPEF=$(SIGNOFF_800)/parasitics/SS.spef \
	  IDLE_PERIOD_PS=1250 IDLE_DIR=$(IDLE_CURRENT)_1250
	$(MAKE) --no-print-directory power-report POWER_RUN=$(SIGNOFF_OUT)
	$(MAKE) --no-print-directory power-report POWER_RUN=$(SIGNOFF_800) POWER_LIMITS=$(LIMITS_800)
	python3 scripts/power_targets.py --run-900 $(SIGNOFF_OUT) --run-800 $(SIGNOFF_800) \
	  --idle-900 $(IDLE_CURRENT)_1111/figures.json --idle-800 $(IDLE_CURRENT)_1250/figures.json \
	  --baseline-900 $(IDLE_BASELINE)_1111/figures.json --baseline-800 $(IDLE_BASELINE)_1250/figures.json \
	  $(POWER_TARGET_ARGS) | tee $(POWER_TARGETS_LOG); [ $${PIPESTATUS[0]} -eq 0 ]

endif

# Clock arrivals at the flip-flops at SS and FF, and the threshold-voltage
# mix by unit, class and slack, from a sign-off run's netlist, parasitics
# and, where it ran, power
CLOCK_LOG := build/flow/clock_arrivals$(LAYOUT_TAG).log
VT_LOG    := build/flow/vt_mix$(LAYOUT_TAG).log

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
MEMORY_LOG := build/flow/memory_inputs$(LAYOUT_TAG).log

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

# Hold buffers of a final netlist by what they drive. Where a layout sets
# MEMORY_HOLD_LIMIT (stream, result), the buffers at each pair's SRAM inputs
# are held to it.
MEMORY_HOLD_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v

memory-hold:
	python3 scripts/hold_buffers.py $(MEMORY_HOLD_NETLIST) $(if $(MEMORY_HOLD_LIMIT),--memory-limit $(MEMORY_HOLD_LIMIT))

# The requirements hold SLVT to 32 % of the cells, and the report fails
# above that share.
VT_SLVT_LIMIT ?= 32

vt-mix:
	@mkdir -p $(dir $(VT_LOG))
	DSU_PERIOD_PS=$(MAC_PERIOD_PS) VT_NETLIST=$(SIGNOFF_OUT)/layout/final.v VT_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	VT_POWER=$(wildcard $(SIGNOFF_OUT)/power/instances.tsv) VT_CELLS=build/flow/vt_cells$(LAYOUT_TAG).txt \
	VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) openroad -exit -no_init -threads 4 scripts/vt_mix.tcl > $(VT_LOG) 2>&1 \
	  || { tail -n 3 $(VT_LOG); exit 1; }
	@sed -n '/^vt mix/,$$p' $(VT_LOG)
	@grep -q '^vt_mix: done' $(VT_LOG)

# Power and static drop of the routed layout at the 900 MHz grade with the
# chip grid's feed points, in an output folder of its own, judged against
# the macro's share of the drop limit (a goal of the chip-feed
# configuration). The goals check judges every goal that the configuration
# includes, and the locked limits' bench and outline goals have no figure
# without the bench and placement checks, so those run as well. The feed
# changes none of their figures. The current through each feed point, which
# sizes the chip's straps, is taken from the run's branch currents.
IR_CHIPFEED_OUT ?= build/signoff/dsu$(LAYOUT_TAG)-chipfeed
IR_CHIPFEED_LOG := build/flow/ir_chipfeed$(LAYOUT_TAG).log

ir-chipfeed:
	@mkdir -p $(dir $(IR_CHIPFEED_LOG))
	signoff run $(CHIPFEED) --only power,ir,placement,bench,goals -j $(SIGNOFF_JOBS) \
	  --out $(IR_CHIPFEED_OUT) 2>&1 | tee $(IR_CHIPFEED_LOG)
	@for check in power ir placement bench goals; do \
	  grep -q "^PASS  $$check " $(IR_CHIPFEED_LOG) || { echo "ir-chipfeed: $$check did not pass"; exit 1; }; \
	done
	python3 scripts/chipfeed_currents.py $(IR_CHIPFEED_OUT)/ir | tee -a $(IR_CHIPFEED_LOG)

# Release 1.5's layout, the frozen check's start, is built from its commit if
# missing. The three layouts are rebuilt from nothing, side by side after
# their two syntheses (release 1.6's at the 900 MHz grade, which the compact
# derivative shares, and the fast layout's at 1 GHz), and the timing ECO
# repairs each on sign-off's extraction at the grade that it is built at. The
# views are written from the repaired layouts. Each layout is signed off at
# its grades side by side, at SIGNOFF_JOBS jobs each, or twice that for the
# fast layout's one grade, release 1.6's first, since the other layouts'
# frozen checks start from it. The own checks and the chip-feed configuration, which holds the macro
# to its share of the drop limit, run on each layout. Sign-off's verdict
# SIGNOFF OPEN (every miss listed as pending) is accepted, and the target
# fails at the end if any step failed.
SIGNOFF_LAYOUTS := release compact fast

signoff:
	$(MAKE) --no-print-directory flow-clean
	$(MAKE) --no-print-directory flow-clean LAYOUT=compact
	$(MAKE) --no-print-directory flow-clean LAYOUT=fast
	$(MAKE) --no-print-directory release-1-5-layout
	$(MAKE) --no-print-directory synth FLOW_THREADS=8
	$(MAKE) --no-print-directory synth LAYOUT=fast FLOW_THREADS=8
	@status=0; pids=; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	  $(MAKE) --no-print-directory signoff-layout LAYOUT=$$layout > build/flow/layout_$$layout.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach layout,$(SIGNOFF_LAYOUTS),build/flow/layout_$(layout).log); \
	[ $$status -eq 0 ] || { echo "signoff: a layout failed to build"; exit 1; }
	@status=0; \
	( test_status=0; \
	  for layout in $(SIGNOFF_LAYOUTS); do \
	    $(MAKE) --no-print-directory signoff-test LAYOUT=$$layout > build/flow/test_$$layout.log 2>&1 || test_status=1; \
	  done; \
	  exit $$test_status ) & \
	test_pid=$$!; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	  jobs=$(SIGNOFF_JOBS); [ $$layout = fast ] && jobs=$$(( 2 * $(SIGNOFF_JOBS) )); \
	  $(MAKE) --no-print-directory signoff-grades LAYOUT=$$layout SIGNOFF_JOBS=$$jobs || status=1; \
	done; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	  $(MAKE) --no-print-directory signoff-own LAYOUT=$$layout || status=1; \
	done; \
	wait $$test_pid || status=1; \
	cat $(foreach layout,$(SIGNOFF_LAYOUTS),build/flow/test_$(layout).log); \
	grep -h '^signoff: ' $(foreach layout,$(SIGNOFF_LAYOUTS),build/flow/signoff_grades_$(layout).log \
	  build/flow/signoff_own_$(layout).log build/flow/signoff_test_$(layout).log); \
	exit $$status

# One layout from the synthesized netlist to its views
signoff-layout:
	$(MAKE) --no-print-directory flow-final FLOW_THREADS=8
	$(MAKE) --no-print-directory eco FLOW_THREADS=8
	$(MAKE) --no-print-directory views FLOW_THREADS=8

# Both grades' sign-off of one layout, side by side, or the one grade of a
# layout that has no second (SIGNOFF_800 empty)
signoff-grades:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	signoff run $(CONFIG_900) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG) 2>&1 & \
	if [ -n "$(SIGNOFF_800)" ]; then \
	  signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_800) > $(SIGNOFF_LOG_800) 2>&1; \
	fi; \
	wait; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG)); \
	cat $(SIGNOFF_LOG); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1;; esac; \
	echo "signoff: $(LAYOUT) layout, $(GRADE_NAME) grade $$verdict" > build/flow/signoff_grades_$(LAYOUT).log; \
	if [ -n "$(SIGNOFF_800)" ]; then \
	  verdict_800=$$(tail -n 1 $(SIGNOFF_LOG_800)); \
	  cat $(SIGNOFF_LOG_800); \
	  case "$$verdict_800" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1;; esac; \
	  echo "signoff: $(LAYOUT) layout, 800 MHz grade $$verdict_800" >> build/flow/signoff_grades_$(LAYOUT).log; \
	fi; \
	cat build/flow/signoff_grades_$(LAYOUT).log; \
	exit $$status

# The own checks of one layout. The simulations of the RTL, the unit tests
# and the port comparison run with release 1.6's layout only, since the
# other layouts have the same RTL. The loop's slack is taken at each grade.
# The routed floorplan check holds every layout's SLVT share to 32 %.
OWN_RTL_CHECKS := $(if $(filter release,$(LAYOUT)),sims test-units port-compare)
OWN_CHECKS := $(OWN_RTL_CHECKS) check-floorplan-routed equivalence-routed views-check pin-plan-check memory-hold
OWN_GRADES := "mac-loop-slack MAC_PERIOD_PS=$(MAC_PERIOD_PS) MAC_NETLIST=$(SIGNOFF_OUT)/layout/final.v MAC_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef" \
              $(if $(SIGNOFF_800),"mac-loop-slack MAC_PERIOD_PS=1250 MAC_NETLIST=$(SIGNOFF_800)/layout/final.v MAC_SPEF=$(SIGNOFF_800)/parasitics/SS.spef")

signoff-own:
	@own=0; \
	for check in $(OWN_CHECKS) \
	             "sim-scan NETLIST=$(ECO_RESULTS)/6_final.v" \
	             $(OWN_GRADES) \
	             ir-chipfeed power-targets; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; own=1; }; \
	done; \
	echo "signoff: $(LAYOUT) layout, own checks and chip-feed drop $$([ $$own -eq 0 ] && echo passed || echo FAILED)" \
	  | tee build/flow/signoff_own_$(LAYOUT).log; \
	exit $$own

# Manufacturing test of one layout: the test rule check of its routed
# netlist, its patterns against the coverage target and their simulation on
# that netlist. make signoff runs the three layouts' in turn beside the
# sign-off runs, at four threads each.
TEST_CHECKS := test-rules patterns test-coverage pattern-sim

signoff-test:
	@mkdir -p build/flow
	@status=0; \
	for check in $(TEST_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: $(LAYOUT) layout, test rules, patterns and pattern simulation $$([ $$status -eq 0 ] && echo passed || echo FAILED)" \
	  | tee build/flow/signoff_test_$(LAYOUT).log; \
	exit $$status

# runs/layout_release.png, runs/layout_compact.png and runs/layout_1000.png are
# generated by this rule from each layout's routed DEF: the memories, the register file's
# fence, the keep-out and the spare cells in red.
RELEASE_DEF     ?= build/flow/results/asap7/dsu/$(FLOW_VARIANT)_eco/6_final.def
RELEASE_PICTURE := runs/layout_$(if $(filter compact,$(LAYOUT)),compact,$(if $(filter fast,$(LAYOUT)),1000,release)).png
PICTURE_KEEPOUT := $(shell sed -n 's/^export DSU_KEEPOUT *= *//p' flow/config.mk)

.PHONY: flow-picture-release

flow-picture-release:
	PICTURE_KEEPOUT=$(PICTURE_KEEPOUT) QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture_cells.py \
	  $(RELEASE_DEF) $(CURDIR)/$(RELEASE_PICTURE) '^spare_'

# runs/layout_1000_vt.png is generated by this rule from the fast layout's
# routed DEF: SLVT cells in red, LVT cells in green and RVT cells in grey.
.PHONY: flow-picture-kinds

flow-picture-kinds:
	PICTURE_SECOND='.*_ASAP7_75t_L$$' PICTURE_KEEPOUT=$(PICTURE_KEEPOUT) QT_QPA_PLATFORM=offscreen \
	$(PYTHON_EXE) flow/picture_cells.py $(RELEASE_DEF) $(CURDIR)/runs/layout_1000_vt.png '.*_ASAP7_75t_SL$$' masters

# ------------------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------------------

VIEWS_CHECK_DIR := build/views-check$(LAYOUT_TAG)
VIEWS_DIR       ?= $(VIEWS_BUILD)
VIEWS_SIGNOFF   ?= $(SIGNOFF_OUT)
VIEWS_CHECK_ENV := VIEWS_DIR=$(VIEWS_DIR) VIEWS_CONFIG="$(CHECK_CONFIG)" VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
                   VIEWS_WRAPPER=tests/views/dsu_wrapper.v

# doc/pins.rst and doc/pins_compact.rst are generated by this rule from the
# LEF of make views of each layout.
PIN_TABLE := $(if $(filter compact,$(LAYOUT)),doc/pins_compact.rst,doc/pins.rst)

pin-table:
	python3 scripts/pin_table.py $(VIEWS_BUILD)/dsu.lef $(PIN_TABLE)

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

# ------------------------------------------------------------------------------
# Pins and layouts of earlier releases
# ------------------------------------------------------------------------------

# The pins of every later layout are release 1.3's, which release 1.5 kept.
# flow/pin_plan.csv is generated by make pin-plan from the LEF of release
# 1.3's commit, and make pin-plan-check compares the LEF of make views with
# the plan and with the LEF of release 1.5's commit. The compact layout's
# plan, flow/pin_plan_compact.csv, is generated by make pin-plan-compact from
# that plan, with each edge's pins in the same order on the compact die, and
# its LEF is compared with it alone.
RELEASE_1_3    := f958f63
PIN_PLAN_LEF   ?= $(VIEWS_BUILD)/dsu.lef
PIN_PLAN_BUILT := build/pin_plan/built.csv
PIN_PLAN_RELEASE_1_5 := build/pin_plan/release_1_5.csv

COMPACT_DIE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/compact.mk))

# The west pins end below the A low SRAM, whose back faces the west edge: at
# its lower edge less its 0.54 um halo and 1 um, 44.732 um on the compact die
# and 55.004 um on release 1.6's.
COMPACT_WEST_FREE := 44.732:55.004

.PHONY: pin-plan pin-plan-check pin-plan-compact

pin-plan:
	git show $(RELEASE_1_3):views/dsu.lef | python3 scripts/pin_plan.py --command "make pin-plan (scripts/pin_plan.py)" \
	  --source "views/dsu.lef of release 1.3, commit $(RELEASE_1_3)" - flow/pin_plan.csv

pin-plan-compact:
	python3 scripts/pin_plan.py --command "make pin-plan-compact (scripts/pin_plan.py)" \
	  --fit $(COMPACT_DIE) --keepout $(PICTURE_KEEPOUT) --free west:$(COMPACT_WEST_FREE) \
	  flow/pin_plan.csv flow/pin_plan_compact.csv

pin-plan-check:
	@mkdir -p $(dir $(PIN_PLAN_BUILT))
	python3 scripts/pin_plan.py --command "make pin-plan-check" $(PIN_PLAN_LEF) $(PIN_PLAN_BUILT)
	python3 scripts/pin_plan.py --compare $(PIN_PLAN) $(PIN_PLAN_BUILT)
ifneq ($(LAYOUT),compact)
	git show $(RELEASE_1_5):views/dsu.lef | python3 scripts/pin_plan.py --command "make pin-plan-check" \
	  --source "views/dsu.lef of release 1.5, commit $(RELEASE_1_5)" - $(PIN_PLAN_RELEASE_1_5)
	python3 scripts/pin_plan.py --compare $(PIN_PLAN_RELEASE_1_5) $(PIN_PLAN_BUILT)
endif

# Timing arcs of the views in views/ against release 1.5's, by kind
LIBERTY_ARCS_DIR := build/liberty_arcs

.PHONY: liberty-arcs

liberty-arcs:
	@mkdir -p $(LIBERTY_ARCS_DIR)
	@for model in dsu_slow dsu_fast dsu_shift_slow dsu_shift_fast; do \
	  git show $(RELEASE_1_5):views/$$model.lib > $(LIBERTY_ARCS_DIR)/$$model.lib || exit 1; \
	  echo "$$model against release 1.5"; \
	  python3 scripts/liberty_arcs.py $(LIBERTY_ARCS_DIR)/$$model.lib views/$$model.lib || exit 1; \
	  echo; \
	done

# Release 1.5's routed layout, the start of sign-off's frozen check and the
# baseline of the idle power figure, is rebuilt from its own commit in a
# folder of its own, with its own make and at the 8 threads of the release,
# so that it repeats the released layout. Sign-off's extraction of it at the
# 900 MHz grade is taken there as well. It is built only while the start is
# missing. The checkout and its build are removed once the layout is copied,
# because sign-off copies the build folder into every fault's copy of the
# project.
RELEASE_1_5         := dc5f521
RELEASE_1_5_DIR     := build/release_1_5
RELEASE_1_5_SOURCE  := $(RELEASE_1_5_DIR)/source
RELEASE_1_5_RESULTS := $(RELEASE_1_5_SOURCE)/build/flow/results/asap7/dsu/base_eco
RELEASE_1_5_SIGNOFF := $(RELEASE_1_5_SOURCE)/build/signoff/release
RELEASE_1_5_DEF     := $(RELEASE_1_5_DIR)/6_final.def

.PHONY: release-1-5-layout

release-1-5-layout: $(RELEASE_1_5_DEF)

# The release's own make must not see this make's variables. Its frozen
# check's start is not needed for the extraction alone.
$(RELEASE_1_5_DEF):
	@if [ ! -s $(RELEASE_1_5_RESULTS)/6_final.def ] || [ ! -s $(RELEASE_1_5_SIGNOFF)/parasitics/SS.spef ]; then \
	  set -ex -o pipefail; \
	  rm -rf $(RELEASE_1_5_SOURCE); \
	  mkdir -p $(RELEASE_1_5_SOURCE)/build; \
	  git archive --format=tar $(RELEASE_1_5) | tar -x -C $(RELEASE_1_5_SOURCE); \
	  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u DSU_PERIOD_PS \
	    make -C $(RELEASE_1_5_SOURCE) flow-final eco FLOW_THREADS=8; \
	  cd $(RELEASE_1_5_SOURCE) && signoff run signoff/dsu_900.toml --only parasitics --out build/signoff/release -j 4; \
	fi
	@for file in $(RELEASE_1_5_RESULTS)/6_final.def $(RELEASE_1_5_RESULTS)/6_final.v \
	             $(RELEASE_1_5_SIGNOFF)/parasitics/SS.spef; do \
	  test -s $$file || { echo "release-1-5-layout: $$file is missing"; exit 1; }; \
	done
	cp $(RELEASE_1_5_RESULTS)/6_final.v $(RELEASE_1_5_SIGNOFF)/parasitics/SS.spef $(RELEASE_1_5_DIR)/
	cp $(RELEASE_1_5_RESULTS)/6_final.def $@
	rm -rf $(RELEASE_1_5_SOURCE)
