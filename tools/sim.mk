# ==============================================================================
# sim.mk  Four-state, eight-lane, freeing and scan simulations of the DSU
# ==============================================================================

SIM_BUILD   ?= build/sim
SIM_RTL_DIR ?= rtl
SIM_TB_DIR  ?= tb
SIM_SEED    ?= 1
SIM_THREADS ?= 4

# The benches read tests/cases from SIM_CASE_ROOT, so that a patched copy can
# bring its own case files.
SIM_CASE_ROOT ?= .

SIM_RTL     := $(patsubst rtl/%,$(SIM_RTL_DIR)/%, \
                 $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SIM_MODELS  := $(wildcard $(SIM_TB_DIR)/models/*.sv $(SIM_TB_DIR)/models/*.v)

.PHONY: sim-fourstate sim-lanes8 sim-freeing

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
LANES8_TESTS ?= workload offsets basic

sim-lanes8:
	mkdir -p $(LANES8_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --timescale 1ns/1ps -I$(SIM_RTL_DIR) $(SIM_RTL) $(SIM_MODELS) \
	  $(SIM_TB_DIR)/dsu_tb.sv tests/lanes8/dsu_lanes8_tb.sv --top-module dsu_lanes8_tb \
	  -Mdir $(LANES8_DIR)/obj -o Vdsu_lanes8_tb > $(LANES8_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(LANES8_DIR)/build.log; echo "sim-lanes8: build failed"; exit 1; }
	status=0; \
	for test in $(LANES8_TESTS); do \
	  log=$(abspath $(LANES8_DIR))/$$test.log; \
	  ( cd $(SIM_CASE_ROOT) && $(abspath $(LANES8_DIR))/obj/Vdsu_lanes8_tb +test=$$test +period_ns=1.25 \
	    +verilator+error+limit+100000 ) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^-Info' $$log | tail -n 1); \
	  hold=$$(grep -c 'Assertion failed.*hold overflow' $$log); \
	  latency=$$(grep -c 'Assertion failed.*add latency' $$log); \
	  other=$$(grep 'Assertion failed' $$log | grep -v -c -e 'hold overflow' -e 'add latency'); \
	  grep -E '^(ERROR|FIGURE|SUMMARY)' $$log | head -n 20; \
	  echo "sim-lanes8: $$test: $$last, hold overflows $$hold, other assertions $$other, add latency assertions $$latency"; \
	  [ "$$last" = "BENCH PASS" ] && [ $$hold -eq 0 ] && [ $$other -eq 0 ] || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Result line freeing against every accepted store beat (Verilator)
# ------------------------------------------------------------------------------

# The bench's driver and checkers run each case file, and a checker beside
# them follows the drain and the sequencer's line pointers. The run freeing
# must also reach each of its directed cases. A run passes on both verdicts,
# a clean exit and no error of the simulator, such as a failed assertion.
FREEING_DIR   := $(SIM_BUILD)/freeing
FREEING_BIN   := $(abspath $(FREEING_DIR))/obj/Vdsu_freeing_tb
FREEING_TESTS ?= basic random:1 random:2 exceptions config offsets long order reset workload stalls pauses:3 freeing finals

sim-freeing:
	mkdir -p $(FREEING_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --timescale 1ns/1ps -I$(SIM_RTL_DIR) $(SIM_RTL) $(SIM_MODELS) $(SIM_TB_DIR)/dsu_tb.sv \
	  tests/freeing/dsu_freeing_check.sv tests/freeing/dsu_freeing_tb.sv --top-module dsu_freeing_tb \
	  -Mdir $(FREEING_DIR)/obj -o Vdsu_freeing_tb > $(FREEING_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(FREEING_DIR)/build.log; echo "sim-freeing: build failed"; exit 1; }
	status=0; \
	for run in $(FREEING_TESTS); do \
	  IFS=: read test seed <<< "$$run"; \
	  log=$(abspath $(FREEING_DIR))/$${run/:/_}.log; \
	  arguments="+test=$$test"; \
	  [ -n "$$seed" ] && arguments="$$arguments +seed=$$seed"; \
	  [ "$$test" = freeing ] && arguments="$$arguments +require_cases"; \
	  ( cd $(SIM_CASE_ROOT) && $(FREEING_BIN) $$arguments +verilator+error+limit+100000 ) > $$log 2>&1; \
	  code=$$?; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  freeing=$$(grep -E '^FREEING (PASS|FAIL)' $$log | tail -n 1); \
	  errors=$$(grep -c '%Error' $$log); \
	  grep -E '^(ERROR|FREEING ERROR)' $$log | head -n 6; \
	  grep -E '^FREEING SUMMARY' $$log; \
	  [ "$$test" != freeing ] || grep -E '^FREEING CASES' $$log; \
	  echo "sim-freeing: $$run: $${bench:-no bench verdict}, $${freeing:-no freeing verdict}, exit $$code, simulator errors $$errors"; \
	  [ $$code -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && [ "$$freeing" = "FREEING PASS" ] \
	    && [ $$errors -eq 0 ] || status=1; \
	done; \
	echo "sim-freeing: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan shift flush of the layout netlist (Verilator)
# ------------------------------------------------------------------------------

# Cells come from the kit's typical Liberty files, read as behaviour. The
# clock gate and the SRAM take their own models from tb/models. Verilator has
# two states only, so an unknown flop loads a random value and shows up as a
# mismatch rather than as an X.

.PHONY: sim-scan

NETLIST       ?= build/flow/results/asap7/dsu/base_eco/6_final.v
SCAN_DIR      ?= build/scan
SCAN_LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS     := $(foreach vt,LVT RVT SLVT, \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
SCAN_MODELS   := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeregfile_128x64.sv

$(SCAN_DIR)/cells.v: tests/scan/scan_cells.tcl
	mkdir -p $(SCAN_DIR)
	yosys -q -l $(SCAN_DIR)/cells.log -c tests/scan/scan_cells.tcl -- $@.tmp $(SCAN_LIBS) \
	  || { tail -n 20 $(SCAN_DIR)/cells.log; echo "sim-scan: cell models not built"; exit 1; }
	mv $@.tmp $@

sim-scan: $(SCAN_DIR)/cells.v
	@test -f $(NETLIST) || { echo "sim-scan: no netlist $(NETLIST)"; exit 1; }
	@for model in $(SCAN_MODELS); do \
	  test -f $$model || { echo "sim-scan: no model $$model"; exit 1; }; \
	done
	rm -rf $(SCAN_DIR)/obj $(SCAN_DIR)/scan_chains.svh
	set -o pipefail; tclsh tests/scan/scan_trace.tcl $(NETLIST) $(SCAN_DIR)/scan_chains.svh \
	  | tee $(SCAN_DIR)/trace.log || { echo "sim-scan: chains not traced in $(NETLIST)"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --x-assign unique --x-initial unique --timescale 1ns/1ps -I$(SCAN_DIR) \
	  $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(NETLIST) tests/scan/dsu_scan_tb.sv \
	  --top-module dsu_scan_tb -Mdir $(SCAN_DIR)/obj -o Vdsu_scan_tb > $(SCAN_DIR)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(SCAN_DIR)/build.log; echo "sim-scan: build failed"; exit 1; }
	$(SCAN_DIR)/obj/Vdsu_scan_tb +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
	  > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(SCAN|chain)' $(SCAN_DIR)/sim.log | head -n 150; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log \
	  || { echo "sim-scan: fail, see $(SCAN_DIR)/sim.log"; exit 1; }
	@echo "sim-scan: pass, $(NETLIST)"

# ------------------------------------------------------------------------------
# Port comparison with release 1.5's RTL (poppy)
# ------------------------------------------------------------------------------

# Every bench run of the design description runs on release 1.5's RTL, taken
# from its commit, and on the RTL of this checkout, with a trace module bound
# into the top. Yosys reads the port list of each RTL, the two lists must be
# equal, and the trace module is generated from them. Runs go PORT_JOBS side
# by side, each cut at the bench's own time limit.

.PHONY: port-compare

PORT_DIR       ?= $(SIM_BUILD)/ports
PORT_RELEASE   ?= dc5f521
PORT_PERIOD_NS ?= 1.111
PORT_JOBS      ?= 4

PORT_BENCH     := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; \
                    print(b["top"], b["timescale"], b["seconds"], " ".join(b["files"]))')
PORT_TB_TOP    := $(word 1,$(PORT_BENCH))
PORT_TIMESCALE := $(word 2,$(PORT_BENCH))
PORT_SECONDS   ?= $(word 3,$(PORT_BENCH))
PORT_TB_FILES  := $(wordlist 4,$(words $(PORT_BENCH)),$(PORT_BENCH))
PORT_TOP       := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
PORT_CLOCK     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["port"])')

port-compare:
	@command -v git > /dev/null || { echo "port-compare: ERROR, no git to read release $(PORT_RELEASE)"; exit 1; }
	@git cat-file -e $(PORT_RELEASE)^{commit} 2> /dev/null \
	  || { echo "port-compare: ERROR, no commit $(PORT_RELEASE) in this checkout"; exit 1; }
	rm -rf $(PORT_DIR)
	mkdir -p $(PORT_DIR)/release $(PORT_DIR)/current
	git archive $(PORT_RELEASE) design.json | tar -x -C $(PORT_DIR)/release
	files=$$(cd $(PORT_DIR)/release && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  && git archive $(PORT_RELEASE) $$files | tar -x -C $(PORT_DIR)/release \
	  && printf '$(PORT_DIR)/release/%s\n' $$files > $(PORT_DIR)/release/rtl.f
	printf '%s\n' $(SIM_RTL) > $(PORT_DIR)/current/rtl.f
	@for side in release current; do \
	  yosys -q -l $(PORT_DIR)/$$side/ports.log \
	    -p "read_slang $$(tr '\n' ' ' < $(PORT_DIR)/$$side/rtl.f) $(SIM_MODELS) --top $(PORT_TOP); \
	        tee -q -o $(PORT_DIR)/$$side/ports.v portlist -m $(PORT_TOP)" \
	    || { tail -n 5 $(PORT_DIR)/$$side/ports.log; echo "port-compare: ERROR, no port list of the $$side RTL"; exit 1; }; \
	done
	python3 scripts/port_compare.py monitor $(PORT_CLOCK) $(PORT_DIR)/release/ports.v $(PORT_DIR)/current/ports.v \
	  $(PORT_DIR)/port_trace.sv
	python3 scripts/port_compare.py runs design.json $(PORT_DIR)/runs.txt
	for side in release current; do \
	  cat $(PORT_DIR)/$$side/rtl.f > $(PORT_DIR)/$$side/files.f; \
	  printf '%s\n' $(SIM_MODELS) $(PORT_TB_FILES) $(PORT_DIR)/port_trace.sv >> $(PORT_DIR)/$$side/files.f; \
	  sed "s/^/$$side /" $(PORT_DIR)/runs.txt; \
	done > $(PORT_DIR)/jobs.txt
	xargs -P $(PORT_JOBS) -L 1 bash -c 'side=$$0 name=$$1; shift; \
	  timeout $(PORT_SECONDS) poppy sim -f $(PORT_DIR)/$$side/files.f --timescale $(PORT_TIMESCALE) \
	    --top $(PORT_TB_TOP) --threads 1 --build-threads 1 "$$@" +period_ns=$(PORT_PERIOD_NS) \
	    +port_trace=$(PORT_DIR)/$$side/$$name.trace > $(PORT_DIR)/$$side/$$name.log 2>&1; \
	  echo $$? > $(PORT_DIR)/$$side/$$name.status' < $(PORT_DIR)/jobs.txt
	python3 scripts/port_compare.py compare $(PORT_DIR)

# ------------------------------------------------------------------------------
# Idle activity of a routed netlist (poppy)
# ------------------------------------------------------------------------------

# The cells are the scan flush's models. The netlist runs in two states from
# a random start, so that a register without a reset holds a value and no
# unknown can pass for a toggle. A value x or z left in the dump fails the run.

.PHONY: sim-idle

IDLE_NETLIST   ?= build/signoff/dsu_900/layout/final.v
IDLE_PERIOD_PS ?= 1111
IDLE_CYCLES    ?= 1000
IDLE_SIM_ARGS  ?= +sram_clocks_gated
IDLE_SIM_DIR   ?= build/power_idle/$(IDLE_PERIOD_PS)
IDLE_MODELS    := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeregfile_128x64.sv

sim-idle: $(SCAN_DIR)/cells.v
	@test -f $(IDLE_NETLIST) || { echo "sim-idle: no netlist $(IDLE_NETLIST)"; exit 1; }
	mkdir -p $(IDLE_SIM_DIR)
	rm -f $(IDLE_SIM_DIR)/idle.vcd
	poppy sim $(SCAN_DIR)/cells.v $(IDLE_MODELS) $(IDLE_NETLIST) tests/idle/dsu_idle_tb.sv \
	  --top dsu_idle_tb --timescale 1ns/1ps -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --two-state=random:$(SIM_SEED) --two-state-module dsu \
	  +period_ps=$(IDLE_PERIOD_PS) +idle_cycles=$(IDLE_CYCLES) +vcd=$(IDLE_SIM_DIR)/idle.vcd $(IDLE_SIM_ARGS) \
	  > $(IDLE_SIM_DIR)/sim.log 2>&1 \
	  || { tail -n 20 $(IDLE_SIM_DIR)/sim.log; echo "sim-idle: simulator failed"; exit 1; }
	grep '^IDLE' $(IDLE_SIM_DIR)/sim.log
	grep -q '^IDLE PASS' $(IDLE_SIM_DIR)/sim.log || { echo "sim-idle: no pass line"; exit 1; }
	@unknown=$$(sed -n '/^\$$enddefinitions/,$$p' $(IDLE_SIM_DIR)/idle.vcd | grep -c -E '^([xzXZ]|b[01]*[xzXZ])'); \
	[ "$$unknown" -eq 0 ] || { echo "sim-idle: $$unknown unknown values in the dump"; exit 1; }
	@echo "sim-idle: pass, $(IDLE_NETLIST) at $(IDLE_PERIOD_PS) ps"

# ------------------------------------------------------------------------------
# Directed wake, idle and reset runs against release 1.5's RTL (poppy)
# ------------------------------------------------------------------------------

# The review testbench drives each case file of tests/review with idle gaps,
# line modes, pauses and resets that the locked bench cannot express. Each
# run goes on release 1.5's RTL and on this checkout's, with the port
# comparison's trace bound into the top, and the traces are compared. A
# monitor bound on this checkout's side counts the gate events reached.

.PHONY: review-sims

REVIEW_DIR    ?= $(SIM_BUILD)/review
REVIEW_JOBS   ?= 4
REVIEW_PERIOD ?= 1.111
REVIEW_ROOT   := $(abspath $(REVIEW_DIR))

review-sims:
	@git cat-file -e $(PORT_RELEASE)^{commit} 2> /dev/null \
	  || { echo "review-sims: ERROR, no commit $(PORT_RELEASE) in this checkout"; exit 1; }
	rm -rf $(REVIEW_DIR)
	mkdir -p $(REVIEW_DIR)/release $(REVIEW_DIR)/current
	python3 tests/review/review_cases.py $(REVIEW_DIR)/cases
	git archive $(PORT_RELEASE) design.json | tar -x -C $(REVIEW_DIR)/release
	files=$$(cd $(REVIEW_DIR)/release && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  && git archive $(PORT_RELEASE) $$files | tar -x -C $(REVIEW_DIR)/release \
	  && printf '$(REVIEW_ROOT)/release/%s\n' $$files > $(REVIEW_DIR)/release/rtl.f
	printf '$(CURDIR)/%s\n' $(SIM_RTL) > $(REVIEW_DIR)/current/rtl.f
	@for side in release current; do \
	  yosys -q -l $(REVIEW_DIR)/$$side/ports.log \
	    -p "read_slang $$(tr '\n' ' ' < $(REVIEW_DIR)/$$side/rtl.f) $(SIM_MODELS) --top $(PORT_TOP); \
	        tee -q -o $(REVIEW_DIR)/$$side/ports.v portlist -m $(PORT_TOP)" \
	    || { tail -n 5 $(REVIEW_DIR)/$$side/ports.log; echo "review-sims: ERROR, no port list of the $$side RTL"; exit 1; }; \
	done
	python3 scripts/port_compare.py monitor $(PORT_CLOCK) $(REVIEW_DIR)/release/ports.v $(REVIEW_DIR)/current/ports.v \
	  $(REVIEW_DIR)/port_trace.sv
	for run in $(REVIEW_DIR)/cases/*.hex; do \
	  name=$$(basename $$run .hex); echo "$$name +cases=$(REVIEW_ROOT)/cases/$$name.hex"; \
	done > $(REVIEW_DIR)/runs.txt
	for side in release current; do \
	  cat $(REVIEW_DIR)/$$side/rtl.f > $(REVIEW_DIR)/$$side/files.f; \
	  printf '$(CURDIR)/%s\n' $(SIM_MODELS) tests/review/dsu_review_tb.sv >> $(REVIEW_DIR)/$$side/files.f; \
	  echo $(REVIEW_ROOT)/port_trace.sv >> $(REVIEW_DIR)/$$side/files.f; \
	  [ $$side = release ] || echo $(CURDIR)/tests/review/dsu_review_monitor.sv >> $(REVIEW_DIR)/$$side/files.f; \
	  sed "s/^/$$side /" $(REVIEW_DIR)/runs.txt; \
	done > $(REVIEW_DIR)/jobs.txt
	xargs -P $(REVIEW_JOBS) -L 1 bash -c 'side=$$0 name=$$1; shift; \
	  timeout 600 poppy sim -f $(REVIEW_DIR)/$$side/files.f --timescale 1ns/1ps \
	    --top dsu_review_tb --threads 1 --build-threads 1 "$$@" +period_ns=$(REVIEW_PERIOD) \
	    +port_trace=$(REVIEW_DIR)/$$side/$$name.trace > $(REVIEW_DIR)/$$side/$$name.log 2>&1; \
	  echo $$? > $(REVIEW_DIR)/$$side/$$name.status' < $(REVIEW_DIR)/jobs.txt
	@grep '^SUMMARY\|^MONITOR' $(REVIEW_DIR)/current/*.log | sed 's|^$(REVIEW_DIR)/current/||'
	python3 scripts/port_compare.py compare $(REVIEW_DIR) "collision:low SRAM read and written at one address"

# ------------------------------------------------------------------------------
# Scan patterns on a routed netlist (Verilator)
# ------------------------------------------------------------------------------

# The STIL file is expanded into tester cycles and applied to the routed
# netlist with the scan flush's cell models. It runs from two random starts,
# so that the SRAM contents, their read data and the spare flip-flops differ.
# The bad run flips one expected bit and must fail on that bit alone. The
# fault runs switch faults drawn per stratum into one netlist copy, and each
# must fail.

.PHONY: pattern-sim pattern-sim-bad pattern-faults pattern-stamps

STIL             ?= build/patterns/$(LAYOUT)/dsu.stil
PATTERN_FAULTS   ?= build/patterns/$(LAYOUT)/faults.txt
PATTERN_DIR      ?= build/patterns/$(LAYOUT)/sim
PATTERN_FLIP     ?= -1
PATTERN_STARTS   ?= 1 2
PATTERN_STRATA   ?= clock:4,se:4,scan:4,enable:2,other:6
PATTERN_SEED     ?= 1
PATTERN_STOP     ?= 10
PATTERN_JOBS     ?= 4
PATTERN_TIMEOUT  ?= 900

# NETLIST keeps sim-scan's default, release 1.6's layout, so the pattern
# runs take the layout's own netlist unless NETLIST is given.
PATTERN_NETLIST  := $(if $(filter command line environment override,$(origin NETLIST)),$(NETLIST),$(ECO_RESULTS)/6_final.v)

PATTERN_TB       := tests/patterns/dsu_pattern_tb.sv
PATTERN_BIN      := $(PATTERN_DIR)/obj/Vdsu_pattern_tb
PATTERN_VECTORS  := $(PATTERN_DIR)/vectors.txt
PATTERN_FAULT_DIR := $(PATTERN_DIR)/faults
PATTERN_RUN_ARGS := +verilator+rand+reset+2
PATTERN_VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
                      --x-assign unique --x-initial unique --timescale 1ns/1ps \
                      $(SCAN_DIR)/cells.v $(SCAN_MODELS)

# The stamps change only when another STIL file or netlist is named, so that
# a rerun on the same inputs reuses the vectors and the build.
pattern-stamps:

$(PATTERN_DIR)/stil.name: pattern-stamps
	@mkdir -p $(@D)
	@echo $(abspath $(STIL)) | cmp -s - $@ || echo $(abspath $(STIL)) > $@

$(PATTERN_DIR)/netlist.name: pattern-stamps
	@mkdir -p $(@D)
	@echo $(abspath $(PATTERN_NETLIST)) | cmp -s - $@ || echo $(abspath $(PATTERN_NETLIST)) > $@

$(PATTERN_VECTORS): $(STIL) tests/patterns/stil_vectors.py $(PATTERN_DIR)/stil.name
	python3 tests/patterns/stil_vectors.py $(STIL) $@.tmp
	mv $@.tmp $@

$(PATTERN_BIN): $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(PATTERN_NETLIST) $(PATTERN_TB) $(PATTERN_DIR)/netlist.name
	rm -rf $(PATTERN_DIR)/obj
	$(PATTERN_VERILATE) $(PATTERN_NETLIST) $(PATTERN_TB) --top-module dsu_pattern_tb \
	  -Mdir $(PATTERN_DIR)/obj -o Vdsu_pattern_tb > $(PATTERN_DIR)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(PATTERN_DIR)/build.log; echo "pattern-sim: build failed"; exit 1; }

pattern-sim: $(PATTERN_BIN) $(PATTERN_VECTORS)
	for start in $(PATTERN_STARTS); do \
	  { timeout $(PATTERN_TIMEOUT) $(PATTERN_BIN) +vectors=$(PATTERN_VECTORS) $(PATTERN_RUN_ARGS) +verilator+seed+$$start \
	      > $(PATTERN_DIR)/sim_$$start.log 2>&1; echo $$? > $(PATTERN_DIR)/sim_$$start.status; } & \
	done; \
	wait
	@status=0; \
	for start in $(PATTERN_STARTS); do \
	  grep -E '^(MISMATCH|PATTERNS)' $(PATTERN_DIR)/sim_$$start.log | head -n 21 | sed "s/^/start $$start: /"; \
	  [ "$$(cat $(PATTERN_DIR)/sim_$$start.status)" = 0 ] && grep -q '^PATTERNS PASS' $(PATTERN_DIR)/sim_$$start.log \
	    || { echo "pattern-sim: FAIL from random start $$start, see $(PATTERN_DIR)/sim_$$start.log"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1
	@echo "pattern-sim: pass from random starts $(PATTERN_STARTS), $(STIL) on $(PATTERN_NETLIST)"

# The flipped bit must be the only mismatch, at its own cycle and port.
pattern-sim-bad: $(PATTERN_BIN)
	set -o pipefail; python3 tests/patterns/stil_vectors.py $(STIL) $(PATTERN_DIR)/vectors_flip.txt \
	  --flip $(PATTERN_FLIP) | tee $(PATTERN_DIR)/flip.log
	timeout $(PATTERN_TIMEOUT) $(PATTERN_BIN) +vectors=$(PATTERN_DIR)/vectors_flip.txt $(PATTERN_RUN_ARGS) \
	  +verilator+seed+$(firstword $(PATTERN_STARTS)) > $(PATTERN_DIR)/sim_flip.log 2>&1; status=$$?; \
	grep -E '^(MISMATCH|PATTERNS)' $(PATTERN_DIR)/sim_flip.log | head -n 21; \
	read -r _ _ _ _ cycle _ pattern _ _ _ port _ < <(grep '^FLIP' $(PATTERN_DIR)/flip.log); \
	verdict=$$(grep '^PATTERNS' $(PATTERN_DIR)/sim_flip.log); \
	[ $$status -eq 0 ] && [ -n "$$cycle" ] \
	  && [[ "$$verdict" == "PATTERNS FAIL "*", 1 mismatches, first mismatch cycle $$cycle pattern $$pattern port $$port" ]] \
	  || { echo "pattern-sim-bad: FAIL, the flipped bit at cycle $${cycle:-?} port $${port:-?} was not the one mismatch"; exit 1; }
	@echo "pattern-sim-bad: pass, the flipped bit failed the run"

pattern-faults: $(PATTERN_VECTORS) $(SCAN_DIR)/cells.v
	rm -rf $(PATTERN_FAULT_DIR)
	mkdir -p $(PATTERN_FAULT_DIR)
	python3 tests/patterns/inject_faults.py inject $(PATTERN_NETLIST) $(PATTERN_FAULTS) \
	  $(PATTERN_FAULT_DIR)/netlist.v $(PATTERN_FAULT_DIR)/faults.list --cells $(SCAN_DIR)/cells.v $(SCAN_MODELS) \
	  --strata $(PATTERN_STRATA) --seed $(PATTERN_SEED) --classes DS,DC
	$(PATTERN_VERILATE) $(PATTERN_FAULT_DIR)/netlist.v $(PATTERN_TB) --top-module dsu_pattern_tb \
	  -Mdir $(PATTERN_FAULT_DIR)/obj -o Vdsu_pattern_tb > $(PATTERN_FAULT_DIR)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(PATTERN_FAULT_DIR)/build.log; echo "pattern-faults: build failed"; exit 1; }
	seq 0 $$(grep -c -v '^#' $(PATTERN_FAULT_DIR)/faults.list) | xargs -P $(PATTERN_JOBS) -I '{}' sh -c \
	  'timeout $(PATTERN_TIMEOUT) $(PATTERN_FAULT_DIR)/obj/Vdsu_pattern_tb +vectors=$(PATTERN_VECTORS) \
	     $(PATTERN_RUN_ARGS) +verilator+seed+$(firstword $(PATTERN_STARTS)) +fault={} +stop_after=$$([ {} -eq 0 ] && echo 0 || echo $(PATTERN_STOP)) \
	     > $(PATTERN_FAULT_DIR)/fault_{}.log 2>&1; true'
	python3 tests/patterns/inject_faults.py table $(PATTERN_FAULT_DIR)/faults.list $(PATTERN_FAULT_DIR) \
	  $(PATTERN_DIR)/fault_runs.txt
