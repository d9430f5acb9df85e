# ==============================================================================
# flow.mk  Synthesis, layout and equivalence rules of the DSU
# ==============================================================================

FLOW_THREADS ?= 8
FLOW_VARIANT ?= base

# The layout's settings: flow/config.mk for release 1.6's layout, or a file
# that includes it and changes the floorplan, such as flow/compact.mk
FLOW_CONFIG  ?= flow/config.mk

# The functional SDC takes its period from the grade. The layout, its ECO,
# its views and the flow's reports are at the 900 MHz grade's 1111 ps.
export DSU_PERIOD_PS ?= 1111

FLOW_WORK    := $(abspath build/flow)
FLOW_REAL    := $(realpath build)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/dsu/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/dsu/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/dsu/$(FLOW_VARIANT)
# A layout synthesized at another period than the 900 MHz grade's keeps its
# synthesis in a folder of its own (SYNTH_TAG) and names its layout
# constraints (FLOW_SDC).
SYNTH_TAG    ?=
FLOW_SDC     ?= constraints/flow.sdc
SYNTH_WORK   := $(FLOW_WORK)/synth$(SYNTH_TAG)
ECO_VARIANT  := $(FLOW_VARIANT)_eco
ECO_RESULTS  := $(FLOW_WORK)/results/asap7/dsu/$(ECO_VARIANT)
ECO_REPORTS  := $(FLOW_WORK)/reports/asap7/dsu/$(ECO_VARIANT)
ECO_LOGS     := $(FLOW_WORK)/logs/asap7/dsu/$(ECO_VARIANT)
EQ_WORK      ?= $(FLOW_REAL)/eqcheck

ASAP7_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The layout constraints and the files that they source
SDC_FILES    := $(FLOW_SDC) constraints/clock.sdc constraints/func_ports.sdc

# Slow views of the three thresholds, the register file's view last
LIBS_SS      := $(foreach vt,LVT RVT SLVT, \
                  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LIB_SRAM     := $(ASAP7_LIBS)/fakeregfile_128x64.lib

# The layout's list, less the scan and clock gate cells that synthesis must
# not pick, and flip-flops of the LVT flavour only
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* \
                  DHL* DLL* DFF*_R DFF*_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
       OPENROAD_EXE=/usr/local/bin/laypnr HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl \
       SYNTH_NETLIST_FILES=$(SYNTH_WORK)/dsu.v \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# A constraint that names nothing is only a warning to the timer, so the
# logs of every step are searched for one after each stage.
define FLOW_LOG_CHECK
@status=0; grep -H -E '\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_LOGS)/*.log || status=$$?; \
if [ $$status -eq 0 ]; then echo "flow-logs: a constraint matches nothing"; exit 1; fi; \
if [ $$status -gt 1 ]; then echo "flow-logs: the logs in $(FLOW_LOGS) can't be read"; exit 1; fi; \
echo "flow-logs: every constraint matches"
endef

.PHONY: synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final \
        flow-logs flow-timing path-classes flow-picture flow-picture-routed flow-picture-vt equivalence equivalence-routed mutant-proofs early check-floorplan \
        check-floorplan-routed flow-clean flow-eco flow-eco-run flow-views

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_WORK)/dsu.v

$(SYNTH_WORK)/dsu.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_WORK)/stages
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(LIB_SRAM)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_STAGES=$(SYNTH_WORK)/stages SYNTH_REPORTS=$(SYNTH_WORK) \
	SYNTH_NETLIST=$(SYNTH_WORK)/dsu.v \
	gatesyn tools/synth.tcl > $(SYNTH_WORK)/synth.log 2>&1 || { tail -30 $(SYNTH_WORK)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_WORK)/synth.log

# The flow takes the netlist and the layout constraints as its synthesis
# results, so that its own synthesis step never runs. It is told that both
# are old (-o), so a new copy removes the database that they make, and every
# later stage is then rebuilt.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_WORK)/dsu.v
	@mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC_FILES)
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_SDC) $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

flow-floorplan: $(FLOW_INPUTS)
	$(ORFS) $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_LOG_CHECK)

flow-place: $(FLOW_INPUTS)
	$(ORFS) $(FLOW_RESULTS)/3_place.odb
	$(FLOW_LOG_CHECK)

flow-cts: $(FLOW_INPUTS)
	$(ORFS) $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_LOG_CHECK)

flow-grt: $(FLOW_INPUTS)
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_LOG_CHECK)

flow-route: $(FLOW_INPUTS)
	$(ORFS) $(FLOW_RESULTS)/5_route.odb
	$(FLOW_LOG_CHECK)

flow-final: $(FLOW_INPUTS)
	$(ORFS) finish
	$(FLOW_LOG_CHECK)

flow-logs:
	$(FLOW_LOG_CHECK)

# ------------------------------------------------------------------------------
# Equivalence of the placed and of the routed netlist
# ------------------------------------------------------------------------------

# eqcheck refuses inputs behind a symbolic link or in its own folder, so it
# runs in the real build folder with its inputs one folder below. The scan
# outputs exist only in the layout and are taken off both designs. The
# placed netlist is proved at every landing, and the released one (after
# the timing ECO) by equivalence-routed.
EQ_NETLIST ?= $(FLOW_RESULTS)/3_place.v
EQ_RTL     ?= $(RTL_FILES)
EQ_STAGES  ?= $(SYNTH_WORK)/stages

equivalence-routed:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_RESULTS)/6_final.v EQ_WORK=$(FLOW_REAL)/eqcheck-routed

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in
	gatesyn ref --top dsu $(addprefix --lib ,$(LIBS_SS) $(LIB_SRAM)) --remove-port scan_out --all-boxes \
	    --findings $(EQ_WORK)/in/ref.findings -o $(EQ_WORK)/in/ref.v $(EQ_RTL) \
	    > $(EQ_WORK)/ref.log 2>&1 || { tail -20 $(EQ_WORK)/ref.log; exit 1; }
	python3 tools/eqcheck/remove_port.py scan_out $< > $(EQ_WORK)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_WORK)/in/stages
	sed -e "s|@LIBERTY@|$(shell echo $(LIBS_SS) $(LIB_SRAM) | sed 's/ /, /g')|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
	    tools/eqcheck/dsu.yaml > $(EQ_WORK)/dsu.yaml
	cd $(EQ_WORK) && eqcheck --config dsu.yaml

# ------------------------------------------------------------------------------
# Adder mutants in their context
# ------------------------------------------------------------------------------

# Two mutants of the adder change no port of the DSU. Each is proved equal to
# the adder inside a wrapper that shows the outputs only where the design
# reads them, from reset on. MUTANT_CONTEXT=0 shows every output, for the run
# that must fail.
MUTANT_WORK    := $(FLOW_REAL)/mutants
MUTANT_CONTEXT ?= 1
MUTANT_PROOFS  ?= load_always:add_valid_context plus1_next:add_carry_context

mutant-proofs:
	@for proof in $(MUTANT_PROOFS); do \
	  mutant=$${proof%%:*}; wrapper=$${proof##*:}; \
	  tools/eqcheck/mutants/prove.sh $$mutant $$wrapper $(MUTANT_CONTEXT) \
	    $(MUTANT_WORK)/$$mutant-$(MUTANT_CONTEXT) $(FLOW_THREADS) $(LIBS_SS) || exit 1; \
	done

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------

EARLY_CONFIG ?= signoff/dsu.toml
CHECK_CONFIG ?= $(FLOW_CONFIG)

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(EARLY_CONFIG) --early $<

check-floorplan: $(FLOW_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_CONFIG="$(CHECK_CONFIG)" CHECK_STAGE=placed \
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# The released layout is the timing ECO's (variant base_eco). ROUTED_DEF
# names another.
ROUTED_DEF ?= $(ECO_RESULTS)/6_final.def

check-floorplan-routed: $(ROUTED_DEF)
	CHECK_DEF=$< CHECK_CONFIG="$(CHECK_CONFIG)" CHECK_STAGE=routed \
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# runs/layout.png is generated by this rule from the placed DEF, and
# runs/layout_routed.png from the released routed DEF (ROUTED_DEF).
flow-picture: $(FLOW_RESULTS)/3_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/runs/layout.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -threads 1 flow/picture.tcl

flow-picture-routed: $(ROUTED_DEF)
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/runs/layout_routed.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -threads 1 flow/picture.tcl

# runs/layout_vt.png is generated by this rule from the released routed DEF,
# with the SLVT cells in red.
flow-picture-vt: $(ROUTED_DEF)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture_cells.py $< $(CURDIR)/runs/layout_vt.png '.*_ASAP7_75t_SL$$' masters

# ------------------------------------------------------------------------------
# Timing reports of a saved stage
# ------------------------------------------------------------------------------

# make flow-timing REPORT_ODB=3_place.odb
REPORT_ODB ?= 3_place.odb

flow-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_ODB=$(REPORT_ODB) REPORT_CORNER=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_ODB=$(REPORT_ODB) REPORT_CORNER=fast
	@grep -h -A1 "worst slack\|^tns" $(FLOW_REPORTS)/timing_$(basename $(REPORT_ODB))_*.txt

# Worst setup slack of each class of functional paths of a saved stage, at
# the slow corner: make path-classes CLASS_ODB=4_cts.odb. A routed stage
# reads the parasitics in CLASS_SPEF.
CLASS_ODB   ?= 3_place.odb
CLASS_STAGE ?= placed
CLASS_SPEF  ?=
CLASS_LOG    = $(FLOW_REPORTS)/path_classes_$(basename $(notdir $(CLASS_ODB)))_$(DSU_PERIOD_PS).log

path-classes:
	@mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl CLASS_ODB=$(abspath $(FLOW_RESULTS)/$(CLASS_ODB)) \
	    CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(abspath $(CLASS_SPEF)) > $(CLASS_LOG) 2>&1 \
	  || { tail -n 20 $(CLASS_LOG); echo "path-classes: failed"; exit 1; }
	@sed -n '/^path classes/,/^worst endpoints/p' $(CLASS_LOG)
	@grep -A1 '^worst slack\|^tns' $(CLASS_LOG) | head -n 4
	@grep -q '^path_classes: done' $(CLASS_LOG)

# ------------------------------------------------------------------------------
# Clean build
# ------------------------------------------------------------------------------

# The stage rules follow the netlist and the constraints, not the hooks in
# flow/, so a sign-off build starts from nothing.
flow-clean:
	rm -rf $(SYNTH_WORK)
	rm -rf $(foreach variant,$(FLOW_VARIANT) $(FLOW_VARIANT)_round $(ECO_VARIANT), \
	         $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/dsu/$(variant)))

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------

# The repair reads sign-off's parasitics where the last sign-off run read
# this same routed DEF (by its hash in the run's report), else the flow's own
# extraction. Its database goes through the flow's final report and GDS step
# under a variant of its own.
ECO_SIGNOFF ?= build/signoff/dsu_900-routed
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
           FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_THREADS) \
           OPENROAD_EXE=/usr/local/bin/laypnr ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl

flow-eco: flow-final
	$(MAKE) --no-print-directory flow-eco-run

# The repair of a layout that the flow did not build, such as an earlier round
# of the ECO, given as FLOW_VARIANT
flow-eco-run:
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_*
	@def=$(FLOW_RESULTS)/6_final.def; \
	same=$$(python3 -c 'import hashlib, json, sys; \
	    inputs = json.load(open(sys.argv[1])).get("inputs", {}); \
	    print(int(hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() in inputs.values()))' \
	    $(ECO_SIGNOFF)/report.json $$def 2>/dev/null || echo 0); \
	if [ "$$same" = 1 ] && [ -s $(ECO_SIGNOFF)/parasitics/SS.spef ] && [ -s $(ECO_SIGNOFF)/parasitics/FF.spef ]; then \
	  echo "ECO_SPEF_SOURCE=sign-off ECO_SPEF_SLOW=$(abspath $(ECO_SIGNOFF))/parasitics/SS.spef ECO_SPEF_FAST=$(abspath $(ECO_SIGNOFF))/parasitics/FF.spef"; \
	else \
	  echo "ECO_SPEF_SOURCE=flow ECO_SPEF_SLOW=$(FLOW_RESULTS)/6_final.spef ECO_SPEF_FAST=$(FLOW_RESULTS)/6_final.spef"; \
	fi > $(ECO_REPORTS)/7_eco_inputs.txt
	@cat $(ECO_REPORTS)/7_eco_inputs.txt
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	    ECO_SOURCE=$(FLOW_RESULTS)/6_final.odb $$(cat $(ECO_REPORTS)/7_eco_inputs.txt)
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "flow-eco: no repaired database"; exit 1; }
	@grep -q '^\[ERROR' $(ECO_LOGS)/7_eco.log && { echo "flow-eco: errors in $(ECO_LOGS)/7_eco.log"; exit 1; } || true
	$(ORFS_ECO) do-6_report do-gds
	@cat $(ECO_REPORTS)/7_eco.txt

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds &:
	$(MAKE) --no-print-directory flow-eco

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are those of the layout of VIEW_VARIANT, by default the timing
# ECO's (base_eco). One session for each timing model and each mode's SDC:
# the first of each corner extracts, and the slow functional one also writes the abstract and
# the netlist. The LEF and the four models are committed in views/, so their
# headers name this target in place of the writer's build.
# The GDS copy has its date stamps cleared, so that every rebuild gives the
# same file, and the chain order is traced from the netlist.
VIEW_VARIANT ?= $(ECO_VARIANT)
VIEW_RESULTS := $(FLOW_WORK)/results/asap7/dsu/$(VIEW_VARIANT)
VIEW_REPORTS := $(FLOW_WORK)/reports/asap7/dsu/$(VIEW_VARIANT)
ORFS_VIEW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
            FLOW_VARIANT=$(VIEW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
            OPENROAD_EXE=/usr/local/bin/laypnr
VIEWS_BUILD ?= build/views
VIEW_TITLE  ?= dsu macro
VIEW_DIR   := $(abspath $(VIEWS_BUILD))
VIEW_FILES := dsu.gds dsu.lef dsu.v dsu_slow.lib dsu_fast.lib dsu_shift_slow.lib dsu_shift_fast.lib \
              dsu_slow.spef dsu_fast.spef dsu_func.sdc dsu_shift.sdc dsu_scan_chains.txt
VIEW_STEPS := slow:model:func fast:model:func slow:model:shift fast:model:shift slow:sdc:func slow:sdc:shift

flow-views: $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.gds
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	$(foreach step,$(VIEW_STEPS), \
	  $(ORFS_VIEW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=8_views_$(subst :,_,$(step)) \
	    VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) \
	    VIEW_CORNER=$(word 1,$(subst :, ,$(step))) VIEW_KIND=$(word 2,$(subst :, ,$(step))) \
	    VIEW_MODE=$(word 3,$(subst :, ,$(step))) \
	  || exit 1;)
	python3 flow/gds_dates.py $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/dsu.gds
	python3 flow/lef_keepout.py $(VIEW_DIR)/dsu.lef $(VIEW_DIR)/dsu.lef
	python3 flow/view_header.py $(VIEW_DIR)/dsu.lef "Abstract of the $(VIEW_TITLE)"
	python3 flow/view_header.py $(VIEW_DIR)/dsu_slow.lib "Timing model of the $(VIEW_TITLE) at SS"
	python3 flow/view_header.py $(VIEW_DIR)/dsu_fast.lib "Timing model of the $(VIEW_TITLE) at FF"
	python3 flow/view_header.py $(VIEW_DIR)/dsu_shift_slow.lib "Shift mode model of the $(VIEW_TITLE) at SS"
	python3 flow/view_header.py $(VIEW_DIR)/dsu_shift_fast.lib "Shift mode model of the $(VIEW_TITLE) at FF"
	tclsh tests/scan/scan_trace.tcl $(VIEW_DIR)/dsu.v $(VIEW_REPORTS)/8_views_chains.svh $(VIEW_DIR)/dsu_scan_chains.txt
	@for view in $(VIEW_FILES); do \
	  [ -s $(VIEW_DIR)/$$view ] || { echo "flow-views: $$view was not written"; exit 1; }; done
	@echo "flow-views: sha256 and path of each view"
	@sha256sum $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
