# Hand-off views

# Revision and its final layout
# REV=a0 takes the layout of the frozen RTL, REV=b0 that of the ECO and REV=1ghz that of the 1.0 GHz
# grade (make grade-views); compact and compact_b1 those of the compact and its metal-only revision, and
# e64 that of the 64-entry derivative.
# The views are built from the final database as it stands, so run the flow or the ECO first: make
# views never starts it.
REV ?= a0
VIEWS_PNR_a0 := $(BUILD)/pnr
VIEWS_PNR_b0 := $(BUILD)/revb/pnr
VIEWS_PNR_1ghz := $(BUILD)/grade/pnr
VIEWS_PNR_compact := $(BUILD)/compact/pnr
VIEWS_PNR_compact_b1 := $(BUILD)/compact_b1/pnr
VIEWS_PNR_e64 := $(BUILD)/e64/pnr
VIEWS_PNR := $(if $(filter command line,$(origin PNR_DIR)),$(PNR_DIR),$(VIEWS_PNR_$(REV)))
VIEWS_DIR ?= $(VIEWS_PNR)/views
VIEWS_COMMITTED := views/$(REV)
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS_SCRIPTS := flow/setup.tcl flow/views.tcl tools/view_timing.tcl $(PLAN_INPUTS)
VIEWS_SDC_func := $(FUNC_SDC)
VIEWS_SDC_shift := $(SHIFT_SDC)
VIEWS_COMMIT_FILES := $(TOP).lef $(TOP)_pins.txt $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
VIEWS_ALL := $(VIEWS_COMMIT_FILES) $(TOP).v $(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
VIEWS_RUN = env INPUT_DB=$(VIEWS_PNR)/6_final.odb VIEWS=$(VIEWS_DIR) REV=$(REV) PLAN=$(PLAN_FILE) THREADS=$(THREADS) \
            REPORTS=$(VIEWS_DIR)/reports VIEW_TIMING_SETTINGS=tools/view_timing.tcl

.PHONY: views views-commit check-abstract check-abstract-fault

ifeq ($(filter a0 b0 1ghz compact compact_b1 e64,$(REV)),)
$(error REV must be a0, b0, 1ghz, compact, compact_b1 or e64, not '$(REV)')
endif

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_ALL))
	@cd $(VIEWS_DIR) && ls -l $(VIEWS_ALL) | awk '{ printf "views: %-24s %12d bytes\n", $$9, $$5 }'

# Timed view step: $(call views_step,NAME,COMMAND)
define views_step
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1) ($(REV))"
	@set -o pipefail; start=$$(date +%s); \
	  $(2) 2>&1 | tee $(VIEWS_LOGS)/$(1).log > /dev/null || { echo "views: $(1) failed, see $(VIEWS_LOGS)/$(1).log"; \
	  tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
	  echo "views: $(1) $$(( $$(date +%s) - start )) s"
endef

# Content stamp of the final layout
# The views follow the layout's content, not its date, and never trigger the flow that made it.
$(VIEWS_DIR)/stamps/layout.sha: FORCE
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.gds; do test -f $(VIEWS_PNR)/$$file \
	  || { echo "views: no $(VIEWS_PNR)/$$file; build the $(REV) layout first"; exit 1; }; done
	$(call stamp,$(addprefix $(VIEWS_PNR)/,6_final.odb 6_final.def 6_final.v 6_final.gds) $(VIEWS_SCRIPTS) \
	  scripts/pin_order.py $(FUNC_SDC) $(SHIFT_SDC))

# Timing views and parasitics
# Each corner's timing view and parasitics come from a session that loads that corner alone, under
# constraints without the ports' driving cell.
$(VIEWS_DIR)/undriven.sdc: $(VIEWS_DIR)/stamps/layout.sha
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_%.lib ;

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/undriven.sdc
	$(call views_step,timing_$*,$(VIEWS_RUN) VIEW=timing CORNERS=$* CLOCK_TREE_BUILT=1 SDC=$< \
	  laypnr -exit flow/views.tcl)

# Abstract, constraints and netlist
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/stamps/layout.sha
	$(call views_step,abstract,$(VIEWS_RUN) VIEW=abstract SDC=$(FUNC_SDC) laypnr -exit flow/views.tcl)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/stamps/layout.sha
	$(call views_step,constraints_$*,$(VIEWS_RUN) VIEW=constraints MODE=$* SDC=$(VIEWS_SDC_$*) \
	  CORNERS="slow fast" CLOCK_TREE_BUILT=1 laypnr -exit flow/views.tcl)

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/stamps/layout.sha
	cp $(VIEWS_PNR)/6_final.v $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/stamps/layout.sha
	cp $(VIEWS_PNR)/6_final.gds $@

# Pin order
$(VIEWS_DIR)/$(TOP)_pins.txt: $(VIEWS_DIR)/stamps/layout.sha
	python3 scripts/pin_order.py --def $(VIEWS_PNR)/6_final.def --revision $(REV) --output $@

# Copy the views that are committed
views-commit: views
	@mkdir -p $(VIEWS_COMMITTED)
	@for file in $(VIEWS_COMMIT_FILES); do cp $(VIEWS_DIR)/$$file $(VIEWS_COMMITTED)/$$file; \
	  echo "views-commit: $(VIEWS_COMMITTED)/$$file"; done

# Timing view check
# Each corner's view is compared, port by port, with the block's own timing from its netlist and
# parasitics, both counted from the clock pins. The level above derates the view's delay arcs as it
# derates its own cells, so the clock-to-output arcs are compared after the derates of the
# constraints. The view may be pessimistic by up to 15 ps, and optimistic by 2 ps at most.
ABSTRACT_DIR := $(VIEWS_DIR)/abstract
ABSTRACT_LIMITS := --load 5 --derate 0.95 1.05 --optimistic 2 --pessimistic 15
ABSTRACT_TABLES := $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT_DIR)/$(corner).tsv)
# The thresholds whose libraries the block's timing reads: every one that the layout uses
VIEW_VTS ?= LVT RVT

$(ABSTRACT_DIR)/%.tsv: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).v scripts/port_timing.tcl
	@mkdir -p $(ABSTRACT_DIR)
	@echo "check-abstract: block timing at the $* corner"
	@env CORNER=$* VTS="$(VIEW_VTS)" NETLIST=$(VIEWS_DIR)/$(TOP).v SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef SDC=$(VIEWS_DIR)/undriven.sdc \
	  BUDGET_SDC=$(FUNC_SDC) LOAD=5 WORK=$(ABSTRACT_DIR) OUTPUT=$@.new sta -no_init -exit scripts/port_timing.tcl > $(ABSTRACT_DIR)/$*.log 2>&1 \
	  || { echo "check-abstract: the timing session failed, see $(ABSTRACT_DIR)/$*.log"; tail -5 $(ABSTRACT_DIR)/$*.log; exit 1; }
	@grep "^port timing" $(ABSTRACT_DIR)/$*.log
	@mv $@.new $@

check-abstract: $(ABSTRACT_TABLES)
	@failed=""; for corner in $(VIEW_CORNERS); do \
	  python3 scripts/check_abstract.py --liberty $(VIEWS_DIR)/$(TOP)_$$corner.lib --ports $(ABSTRACT_DIR)/$$corner.tsv \
	    --corner $$corner $(ABSTRACT_LIMITS) | tee $(ABSTRACT_DIR)/$$corner.check; \
	  grep -qx "ABSTRACT PASS $$corner" $(ABSTRACT_DIR)/$$corner.check || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "check-abstract: FAIL at$$failed"; exit 1; fi; \
	echo "check-abstract: the $(REV) views agree with the block at every corner"

# The check must fail on a view with an optimistic setup arc and a missing hold arc
check-abstract-fault: $(ABSTRACT_DIR)/slow.tsv
	@mkdir -p $(ABSTRACT_DIR)/fault
	python3 tests/cases/break_liberty.py --liberty $(VIEWS_DIR)/$(TOP)_slow.lib --output $(ABSTRACT_DIR)/fault/broken.lib
	@if python3 scripts/check_abstract.py --liberty $(ABSTRACT_DIR)/fault/broken.lib --ports $< --corner slow \
	    $(ABSTRACT_LIMITS) > $(ABSTRACT_DIR)/fault/check.log 2>&1; then \
	  echo "check-abstract-fault: the check passed a damaged view"; exit 1; fi
	@for line in "FAIL slow st_req_valid setup: .* optimistic by" "FAIL slow snp_valid hold only in the block's timing" \
	    "ABSTRACT FAIL slow"; do \
	  grep "^$$line" $(ABSTRACT_DIR)/fault/check.log || { echo "check-abstract-fault: no '$$line'"; exit 1; }; done
	@echo "check-abstract-fault: the check failed on the damaged view, as it must"
