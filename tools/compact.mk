# Compact derivative of revision B: sources, synthesis, layout and views
# The compact derivative is a new implementation from revision B's RTL at 900 MHz, in a die of 80% of
# B0's area with B0's pins. It runs the flow's own scripts and rules with its own settings: the
# compact's plan file, its pin plan and its build folder. Synthesis reads B0's plan, whose thresholds
# the compact keeps, so that a change of the layout plan does not synthesize again.

COMPACT := compact
COMPACT_BUILD ?= $(BUILD)/compact
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_PATCHES := eco/revb_rtl.patch eco/revb_bench.patch eco/fix_bench.patch eco/up_window_bench.patch $(wildcard eco/compact_rtl.patch)
COMPACT_PLAN := flow/plan_compact.tcl
COMPACT_PIN_PLAN := flow/compact_pins.txt
COMPACT_VTS ?= LVT RVT

.PHONY: compact-src compact-synth compact-pin-plan check-compact-pin-plan

# Copy the committed A0 sources and apply revision B's patches, then the compact's own
# Every hunk must apply exactly, and a reject stops the build.
compact-src:
	@rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	@git archive HEAD rtl tb | tar -x -C $(COMPACT_SRC)
	@for patch_file in $(COMPACT_PATCHES); do \
	  echo "compact-src: applying $$patch_file"; \
	  patch -d $(COMPACT_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file \
	    || { echo "compact-src: $$patch_file does not apply to HEAD"; exit 1; }; \
	done
	@if find $(COMPACT_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "compact-src: rejected hunks left in $(COMPACT_SRC)"; exit 1; fi
	@echo "compact-src: $(COMPACT_SRC) holds the compact derivative on $$(git rev-parse --short HEAD)"

# Pin plan
# The committed pin plan is generated from B0's pin order by scripts/compact_pins.py; CI checks that
# it is the one the script gives.
compact-pin-plan:
	python3 scripts/compact_pins.py --reference views/b0/store_mshr_pins.txt --plan $(COMPACT_PLAN) --output $(COMPACT_PIN_PLAN)

check-compact-pin-plan:
	@mkdir -p $(COMPACT_BUILD)
	python3 scripts/compact_pins.py --reference views/b0/store_mshr_pins.txt --plan $(COMPACT_PLAN) --output $(COMPACT_BUILD)/compact_pins.txt
	@cmp $(COMPACT_BUILD)/compact_pins.txt $(COMPACT_PIN_PLAN) \
	  || { echo "check-compact-pin-plan: $(COMPACT_PIN_PLAN) is not what scripts/compact_pins.py gives"; exit 1; }
	@echo "check-compact-pin-plan: $(COMPACT_PIN_PLAN) is up to date"

# Layout stages of the compact derivative
# The flow's own rules run with the compact's folders, plan and patched RTL. Each stage is redone when
# its inputs' content changes, as in the flow.
COMPACT_PNR := $(COMPACT_BUILD)/pnr
COMPACT_FLOW_VARS = PNR_DIR=$(COMPACT_PNR) SYNTH_DIR=$(COMPACT_BUILD)/synth FUNC_SDC=constraints/func.sdc \
  PLAN_FILE=$(COMPACT_PLAN) PLAN_INPUTS="$(COMPACT_PLAN) flow/plan.tcl $(COMPACT_PIN_PLAN)" \
  SYNTH_PLAN_FILE=flow/plan.tcl SYNTH_PLAN_INPUTS=flow/plan.tcl \
  RTL_SOURCE=$(COMPACT_SRC) VIEW_VTS="$(COMPACT_VTS)" \
  $(if $(filter SLVT,$(COMPACT_VTS)),GDS_EXTRA_LEFS=asap7sc7p5t_28_SL_1x_220121a.lef GDS_EXTRA_CELLS=asap7sc7p5t_28_SL_220121a.gds)

COMPACT_STAGES := synth floorplan global_place place cts global_route route final gds check-constraints \
  column-congestion
.PHONY: $(addprefix compact-,$(COMPACT_STAGES)) compact-routed-picture compact-picture

$(addprefix compact-,$(COMPACT_STAGES)): compact-%: compact-src
	$(MAKE) --no-print-directory $* $(COMPACT_FLOW_VARS)

compact-picture:
	$(MAKE) --no-print-directory picture PLACED_PICTURE=$(COMPACT_BUILD)/placed.png $(COMPACT_FLOW_VARS)

compact-routed-picture:
	$(MAKE) --no-print-directory routed-picture ROUTED_PICTURE=doc/routed_compact.png $(COMPACT_FLOW_VARS)

# Hand-off views of the compact derivative
.PHONY: compact-views compact-views-commit

compact-views:
	$(MAKE) --no-print-directory views REV=$(COMPACT) $(COMPACT_FLOW_VARS)

compact-views-commit:
	$(MAKE) --no-print-directory views-commit REV=$(COMPACT) $(COMPACT_FLOW_VARS)

# The compact's part of continuous integration
# Its lock, design and bench checks, the pin plan, then its synthesis, placement, constraint check,
# floorplan check and early sign-off on the placed layout.
COMPACT_CI_THREADS ?= 4

.PHONY: compact-ci

compact-ci: compact-src check-compact-pin-plan
	signoff run signoff/$(TOP)_$(COMPACT).toml --only lock,design,bench --out $(BUILD)/signoff/ci_compact
	$(MAKE) --no-print-directory place check-constraints $(COMPACT_PNR)/3_place.def $(COMPACT_FLOW_VARS) THREADS=$(COMPACT_CI_THREADS)
	$(MAKE) --no-print-directory check-compact-floorplan check-compact-floorplan-fault
	@set -o pipefail; signoff run signoff/$(TOP)_$(COMPACT).toml --early $(COMPACT_PNR)/3_place.def > $(COMPACT_PNR)/logs/signoff_early.log 2>&1 \
	  || { tail -20 $(COMPACT_PNR)/logs/signoff_early.log; exit 1; }
	@tail -3 $(COMPACT_PNR)/logs/signoff_early.log

# Equivalence of the compact's routed netlist and its RTL
# As for the grade: scan shift held off and the scan outputs compared on neither side.
COMPACT_EQ_DIR = $(realpath $(COMPACT_BUILD))/eqcheck
COMPACT_EQ_THREADS ?= 8

.PHONY: compact-eqcheck compact-eqcheck-run

compact-eqcheck: compact-src
	$(MAKE) --no-print-directory compact-eqcheck-run SS_VTS="$(COMPACT_VTS)"

compact-eqcheck-run:
	@test -f $(COMPACT_PNR)/6_final.v || { echo "compact-eqcheck: no $(COMPACT_PNR)/6_final.v"; exit 1; }
	@test -n "$(realpath $(COMPACT_BUILD))" || { echo "compact-eqcheck: $(COMPACT_BUILD) does not resolve"; exit 1; }
	@rm -rf $(COMPACT_EQ_DIR) && mkdir -p $(COMPACT_EQ_DIR)/in $(COMPACT_PNR)/logs
	gatesyn ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(COMPACT_EQ_DIR)/in/ref.v $(addprefix $(COMPACT_SRC)/,$(RTL_FILES)) > $(COMPACT_PNR)/logs/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(COMPACT_PNR)/logs/eqcheck_ref.log; exit 1; }
	python3 scripts/remove_ports.py $(COMPACT_PNR)/6_final.v $(COMPACT_EQ_DIR)/in/placed.v scan_out
	cp -r $(COMPACT_BUILD)/synth/stages $(COMPACT_EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(COMPACT_EQ_THREADS)|" tools/eqcheck.yaml > $(COMPACT_EQ_DIR)/job.yaml
	@set -o pipefail; start=$$(date +%s); (cd $(COMPACT_EQ_DIR) && eqcheck --config job.yaml) > $(COMPACT_PNR)/logs/eqcheck.log 2>&1; \
	  status=$$?; echo "compact-eqcheck: $$(( $$(date +%s) - start )) s, exit $$status"; tail -5 $(COMPACT_PNR)/logs/eqcheck.log; exit $$status

# Cell area of each module, for the region plan
# A study synthesis of the compact's RTL that keeps the modules (tools/synth.tcl with MODULE_AREAS=1);
# scripts/module_areas.py sums them by the region each module's logic belongs to.
.PHONY: compact-module-areas
compact-module-areas: compact-src
	@mkdir -p $(COMPACT_BUILD)/module_areas
	env MODULE_AREAS=1 PLAN=flow/plan.tcl gatesyn tools/synth.tcl $(COMPACT_BUILD)/module_areas $(FUNC_SDC) \
	  $(addprefix $(COMPACT_SRC)/,$(RTL_FILES)) > $(COMPACT_BUILD)/module_areas/synth.log 2>&1 \
	  || { tail -20 $(COMPACT_BUILD)/module_areas/synth.log; exit 1; }
	python3 scripts/module_areas.py $(COMPACT_BUILD)/module_areas/cells_by_module.txt | tee $(COMPACT_BUILD)/module_areas/regions.txt
