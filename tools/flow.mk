# Synthesis, placement and their checks, with gatesyn, laypnr and eqcheck

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
# The plan file and what it reads; the 1.0 GHz grade names its own
PLAN_FILE ?= flow/plan.tcl
PLAN_INPUTS ?= $(PLAN_FILE)
# Synthesis reads the plan for its thresholds alone; a level whose layout plan changes often names a
# shorter plan here, so that a layout change does not synthesize again
SYNTH_PLAN_FILE ?= $(PLAN_FILE)
SYNTH_PLAN_INPUTS ?= $(PLAN_INPUTS)
# Where synthesis takes the RTL from: the committed files, or a patched copy (RTL_SOURCE)
RTL_SOURCE ?=
SYNTH_DIR ?= $(BUILD)/synth
PNR_DIR ?= $(BUILD)/pnr
STAMPS := $(PNR_DIR)/stamps
REPORTS := $(PNR_DIR)/reports
LOGS := $(PNR_DIR)/logs
NETLIST := $(PNR_DIR)/1_synth.v
TIMES := $(REPORTS)/times.txt

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/power.tcl flow/scan_swap.tcl flow/checks.tcl flow/pins_fixed.tcl $(PLAN_INPUTS)
GLOBAL_PLACE_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl \
                        flow/scan_order.tcl flow/reports.tcl flow/checks.tcl $(PLAN_INPUTS)
PLACE_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/detail_place.tcl flow/reports.tcl flow/checks.tcl $(PLAN_INPUTS)
CTS_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/cts.tcl flow/clock_reports.tcl flow/scan_order.tcl flow/checks.tcl \
               flow/reports.tcl $(PLAN_INPUTS)
CTS_REPAIR_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/cts_repair.tcl flow/clock_reports.tcl flow/scan_order.tcl \
                      flow/checks.tcl flow/reports.tcl $(PLAN_INPUTS)
RESET_DELAY_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/reset_delay.tcl flow/clock_reports.tcl flow/checks.tcl $(PLAN_INPUTS)
GLOBAL_ROUTE_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/global_route.tcl flow/clock_reports.tcl flow/checks.tcl \
                        flow/reports.tcl $(PLAN_INPUTS)
ROUTE_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/detail_route.tcl flow/checks.tcl $(PLAN_INPUTS)
FINAL_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/final.tcl flow/clock_reports.tcl flow/checks.tcl flow/reports.tcl $(PLAN_INPUTS)

.PHONY: synth floorplan global_place place cts global_route route final gds signoff-run routed-picture column-congestion ci-flow ci-eqcheck ci-early check-constraints \
        check-floorplan check-floorplan-fault picture FORCE

synth: $(NETLIST)
floorplan: $(PNR_DIR)/2_floorplan.odb
global_place: $(PNR_DIR)/3_global_place.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
global_route: $(PNR_DIR)/5_global_route.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

# Content stamps
# A stamp holds the hash of a step's inputs and changes only when their content does, so a step
# is redone for new content, never for a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Timed step: $(call timed,NAME,COMMAND,LOG)
define timed
	@mkdir -p $(REPORTS) $(LOGS)
	@set -o pipefail; start=$$(date +%s); \
	  $(2) 2>&1 | tee $(3) > /dev/null || { echo "$(1) failed, see $(3)"; tail -20 $(3); exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TIMES)
endef

# RTL snapshot
# Synthesis reads the RTL as committed at HEAD, so edits in progress in the work tree never reach
# the layout or the equivalence check.
RTL_SNAPSHOT := $(SYNTH_DIR)/head
SYNTH_RTL := $(addprefix $(RTL_SNAPSHOT)/,$(RTL_FILES))

$(STAMPS)/synth.sha: FORCE
	@mkdir -p $(sort $(dir $(SYNTH_RTL)))
	@for file in $(RTL_FILES); do $(if $(RTL_SOURCE),cat $(RTL_SOURCE)/$$file,git show HEAD:$$file) > $(RTL_SNAPSHOT)/$$file || exit 1; done
	$(call stamp,$(SYNTH_RTL) tools/synth.tcl $(FUNC_SDC) $(SYNTH_PLAN_INPUTS))

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/global_place.sha: $(PNR_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PNR_DIR)/2_floorplan.odb $(GLOBAL_PLACE_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/place.sha: $(PNR_DIR)/3_global_place.odb FORCE
	$(call stamp,$(PNR_DIR)/3_global_place.odb $(PLACE_SCRIPTS) $(FUNC_SDC))

# Synthesis
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call timed,synth,env PLAN=$(SYNTH_PLAN_FILE) gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(SYNTH_RTL),$(LOGS)/synth.log)
	cp $(SYNTH_DIR)/$(TOP).v $@

# Placement stages
LAYPNR = env SDC=$(FUNC_SDC) PLAN=$(PLAN_FILE) THREADS=$(THREADS) REPORTS=$(REPORTS) laypnr -exit

$(PNR_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call timed,floorplan,env NETLIST=$(NETLIST) OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  $(LAYPNR) flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(PNR_DIR)/3_global_place.odb: $(STAMPS)/global_place.sha
	$(call timed,global_place,env INPUT_DB=$(PNR_DIR)/2_floorplan.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v) $(LAYPNR) flow/global_place.tcl,$(LOGS)/3_global_place.log)

$(PNR_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(call timed,place,env INPUT_DB=$(PNR_DIR)/3_global_place.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v) $(LAYPNR) flow/detail_place.tcl,$(LOGS)/3_place.log)

# Clock tree, routing and final stages
# From the tree on, every stage times the slow and the fast corner, and reads the constraints with
# the tree built, so that port budgets count from the registers' mean clock arrival.
LAYPNR_BOTH = env CORNERS="slow fast" $(LAYPNR)
LAYPNR_TREE = env CORNERS="slow fast" CLOCK_TREE_BUILT=1 $(LAYPNR)

$(STAMPS)/cts.sha: $(PNR_DIR)/3_place.odb FORCE
	$(call stamp,$(PNR_DIR)/3_place.odb $(CTS_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/cts_repair.sha: $(PNR_DIR)/4_1_cts.odb FORCE
	$(call stamp,$(PNR_DIR)/4_1_cts.odb $(CTS_REPAIR_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/reset_delay.sha: $(PNR_DIR)/4_2_cts_repair.odb FORCE
	$(call stamp,$(PNR_DIR)/4_2_cts_repair.odb $(RESET_DELAY_SCRIPTS) $(SHIFT_SDC))

$(STAMPS)/global_route.sha: $(PNR_DIR)/4_cts.odb FORCE
	$(call stamp,$(PNR_DIR)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/route.sha: $(PNR_DIR)/5_global_route.odb FORCE
	$(call stamp,$(PNR_DIR)/5_global_route.odb $(ROUTE_SCRIPTS) $(FUNC_SDC))

$(STAMPS)/final.sha: $(PNR_DIR)/5_route.odb FORCE
	$(call stamp,$(PNR_DIR)/5_route.odb $(FINAL_SCRIPTS) $(FUNC_SDC))

$(PNR_DIR)/4_1_cts.odb: $(STAMPS)/cts.sha
	$(call timed,cts,env INPUT_DB=$(PNR_DIR)/3_place.odb OUTPUT_DB=$@ \
	  $(LAYPNR_BOTH) flow/cts.tcl,$(LOGS)/4_1_cts.log)

$(PNR_DIR)/4_2_cts_repair.odb: $(STAMPS)/cts_repair.sha
	$(call timed,cts_repair,env INPUT_DB=$(PNR_DIR)/4_1_cts.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v) $(LAYPNR_TREE) flow/cts_repair.tcl,$(LOGS)/4_2_cts_repair.log)

# The reset removal step times the shift mode, where the tester moves the resets with the clocks.
$(PNR_DIR)/4_cts.odb: $(STAMPS)/reset_delay.sha
	$(call timed,reset_delay,env INPUT_DB=$(PNR_DIR)/4_2_cts_repair.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v) CORNERS="slow fast" CLOCK_TREE_BUILT=1 SDC=$(SHIFT_SDC) PLAN=$(PLAN_FILE) THREADS=$(THREADS) \
	  REPORTS=$(REPORTS) laypnr -exit flow/reset_delay.tcl,$(LOGS)/4_cts.log)

$(PNR_DIR)/5_global_route.odb: $(STAMPS)/global_route.sha
	$(call timed,global_route,env INPUT_DB=$(PNR_DIR)/4_cts.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  $(LAYPNR_TREE) flow/global_route.tcl,$(LOGS)/5_global_route.log)

$(PNR_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(call timed,route,env INPUT_DB=$(PNR_DIR)/5_global_route.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  $(LAYPNR_TREE) flow/detail_route.tcl,$(LOGS)/5_route.log)

$(PNR_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(call timed,final,env INPUT_DB=$(PNR_DIR)/5_route.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v) OUTPUT_SPEF=$(@:.odb=.spef) $(LAYPNR_TREE) flow/final.tcl,$(LOGS)/6_final.log)

$(PNR_DIR)/4_cts.def $(PNR_DIR)/4_cts.v: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/5_global_route.def: $(PNR_DIR)/5_global_route.odb
$(PNR_DIR)/5_route.def: $(PNR_DIR)/5_route.odb
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

# GDS
# KLayout merges the routed DEF with the cells' layouts. The fakeregfile macros have no layout and
# stay as their LEF abstracts, which the decks take as black boxes.
PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The SLVT cells' views, for a layout that uses them
GDS_EXTRA_LEFS ?=
GDS_EXTRA_CELLS ?=
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
            asap7sc7p5t_28_R_1x_220121a.lef $(GDS_EXTRA_LEFS) fakeregfile_64x64.lef fakeregfile_128x64.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds $(GDS_EXTRA_CELLS))

$(STAMPS)/gds.sha: $(PNR_DIR)/6_final.def FORCE
	$(call stamp,$(PNR_DIR)/6_final.def scripts/def_to_gds.py)

$(PNR_DIR)/6_final.gds: $(STAMPS)/gds.sha
	$(call timed,gds,$(PYTHON) scripts/def_to_gds.py --def $(PNR_DIR)/6_final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty '^fakeregfile_' --out $@,$(LOGS)/6_gds.log)

# Sign-off of the final layout
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run.
SIGNOFF_RECORD ?=
signoff-run: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds a0-src
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Routed layout picture for the README
ROUTED_PICTURE ?= doc/routed.png
routed-picture: $(PNR_DIR)/6_final.def
	env QT_QPA_PLATFORM=offscreen DEF=$< EXTRA_LEFS="$(GDS_EXTRA_LEFS)" IMAGE=$(realpath $(PNR_DIR))/routed_full.png \
	  openroad -gui -exit flow/routed_picture.tcl
	magick $(PNR_DIR)/routed_full.png -resize 480x -colors 64 $(ROUTED_PICTURE)

# Global-route use over the macros, layer by layer, from the globally routed database
column-congestion: $(PNR_DIR)/5_global_route.odb
	env INPUT_DB=$< REPORTS=$(REPORTS) PLAN=$(PLAN_FILE) laypnr -exit flow/column_congestion.tcl > $(LOGS)/column_congestion.log 2>&1 \
	  || { tail -5 $(LOGS)/column_congestion.log; exit 1; }
	@tail -5 $(REPORTS)/column_congestion.txt

$(PNR_DIR)/2_floorplan.def: $(PNR_DIR)/2_floorplan.odb
$(PNR_DIR)/3_global_place.def $(PNR_DIR)/3_global_place.v: $(PNR_DIR)/3_global_place.odb
$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb

# Constraints in both modes on the placed design
check-constraints: $(PNR_DIR)/3_place.odb
	$(call timed,check_func,env INPUT_DB=$< SDC=$(FUNC_SDC) PLAN=$(PLAN_FILE) THREADS=$(THREADS) REPORTS=$(REPORTS) \
	  laypnr -exit flow/constraints.tcl,$(LOGS)/check_func.log)
	$(call timed,check_shift,env INPUT_DB=$< SDC=$(SHIFT_SDC) PLAN=$(PLAN_FILE) THREADS=$(THREADS) REPORTS=$(REPORTS) \
	  laypnr -exit flow/constraints.tcl,$(LOGS)/check_shift.log)

# Floorplan and scan check
check-floorplan: $(PNR_DIR)/3_place.def
	$(call timed,check_floorplan,python3 scripts/check_floorplan.py --def $< --plan flow/plan.tcl --stage placed --floorplan-report $(REPORTS)/floorplan.txt,$(LOGS)/check_floorplan.log)
	@cat $(LOGS)/check_floorplan.log

# The check must fail on a copy with one macro turned
check-floorplan-fault: $(PNR_DIR)/3_place.def
	@mkdir -p $(PNR_DIR)/fault
	sed -E '0,/(fakeregfile_64x64 \+ (FIXED|FIRM) \( -?[0-9]+ -?[0-9]+ \)) (N|FN) /s//\1 S /' $< > $(PNR_DIR)/fault/turned_macro.def
	@if python3 scripts/check_floorplan.py --def $(PNR_DIR)/fault/turned_macro.def --plan flow/plan.tcl --floorplan-report $(REPORTS)/floorplan.txt \
	    --stage placed > $(PNR_DIR)/fault/check.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a turned macro"; cat $(PNR_DIR)/fault/check.log; exit 1; fi
	@grep "FAIL macro orientation" $(PNR_DIR)/fault/check.log
	@echo "check-floorplan-fault: the check failed on the turned macro, as it must"

# Equivalence of the placed netlist and the RTL
# eqcheck refuses linked paths and inputs in its working folder, so it runs in the real build
# folder with its inputs one level below. Scan shift is held off and the scan outputs are compared
# on neither side.
EQ_DIR = $(realpath $(BUILD))/eqcheck
SS_VTS ?= LVT RVT
SS_LIBS = $(foreach vt,$(SS_VTS),$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

MACRO_LIBS = $(foreach macro,fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBS = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SS_LIBS) $(MACRO_LIBS)))]

ci-eqcheck: $(PNR_DIR)/3_place.v
	@test -n "$(realpath $(BUILD))" || { echo "ci-eqcheck: $(BUILD) does not resolve"; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in $(LOGS)
	$(call timed,eqcheck_ref,gatesyn ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL),$(LOGS)/eqcheck_ref.log)
	python3 scripts/remove_ports.py $< $(EQ_DIR)/in/placed.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	$(call timed,eqcheck,(cd $(EQ_DIR) && eqcheck --config job.yaml),$(LOGS)/eqcheck.log)
	@tail -5 $(LOGS)/eqcheck.log

# Sign-off's early checks on the placed DEF
ci-early: $(PNR_DIR)/3_place.def
	$(call timed,signoff_early,signoff run signoff/$(TOP).toml --early $<,$(LOGS)/signoff_early.log)
	@tail -3 $(LOGS)/signoff_early.log

ci-flow: $(PNR_DIR)/3_place.odb check-constraints check-floorplan check-floorplan-fault

# Layout picture for the README
# Cells show only at full width, so the picture is drawn large and then shrunk.
PLACED_PICTURE ?= doc/placed.png
picture: $(PNR_DIR)/3_place.def
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(realpath $(PNR_DIR))/placed_full.png openroad -gui -exit flow/picture.tcl
	magick $(PNR_DIR)/placed_full.png -resize 480x -colors 32 $(PLACED_PICTURE)

# Leakage at the typical corner, from the final database
# Typical libraries and default activity; the report gives the leakage and the cells of each threshold.
.PHONY: leakage
# The database is read as it stands, so that reading it never starts the flow.
leakage:
	@test -f $(PNR_DIR)/6_final.odb || { echo "leakage: no $(PNR_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	env INPUT_DB=$(PNR_DIR)/6_final.odb CORNERS=typical SDC=$(FUNC_SDC) PLAN=$(PLAN_FILE) THREADS=$(THREADS) \
	  REPORT=$(REPORTS)/leakage.txt \
	  laypnr -exit flow/leakage.tcl > $(LOGS)/leakage.log 2>&1 || { tail -20 $(LOGS)/leakage.log; exit 1; }
	@cat $(REPORTS)/leakage.txt
