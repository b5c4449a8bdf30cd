# Own checks of the compact derivative

COMPACT_PINS ?= $(BUILD)/compact/pnr/views/store_mshr_pins.txt
COMPACT_PINS_REFERENCE := views/b0/store_mshr_pins.txt
COMPACT_DEF ?= $(BUILD)/compact/pnr/6_final.def
COMPACT_PLACED_DEF ?= $(BUILD)/compact/pnr/3_place.def
COMPACT_REPORTS ?= $(BUILD)/compact/pnr/reports
COMPACT_CHECKS_DIR ?= $(BUILD)/compact/checks
COMPACT_SIGNOFF_OUT ?= $(BUILD)/signoff/compact
COMPACT_FAULT_PIN := st_req_valid

# The plan's outline: the die as given, its starting utilization and region limit
COMPACT_TARGETS_FLAGS := --utilization hold --utilization-target 0.615 --utilization-tolerance 0.01 \
  --region-density 0.65 --die 121.284 157.680
# The plan bounds each region at 65% before the tree, and the whole placed core, macros and spares included,
# at 66%: the macro columns count as full, so the core can pass a region's bound while every region is within
# it.
COMPACT_FLOORPLAN_FLAGS := --plan flow/plan.tcl flow/plan_compact.tcl --utilization 0.615 --region-density 0.65 \
  --core-density 0.66 --pending signoff/pending --pending-prefix compact_floorplan_

.PHONY: compact-own-checks check-compact-pins check-compact-pins-fault check-compact-targets-fault \
  check-compact-floorplan check-compact-floorplan-fault check-compact-spares check-compact-spares-fault

# Pin rows against B0
# Edge, order, name, direction and layer of every pin, and the distance from the south edge of the west
# and east pins, which keep B0's positions on the shorter sides.
check-compact-pins:
	@mkdir -p $(COMPACT_CHECKS_DIR)/pins
	@echo "check-compact-pins: $(COMPACT_PINS) against $(COMPACT_PINS_REFERENCE)"
	@set -o pipefail; python3 scripts/check_pin_rows.py --built $(COMPACT_PINS) --reference $(COMPACT_PINS_REFERENCE) \
	  --positions sides | tee $(COMPACT_CHECKS_DIR)/pins/check.log

# Fault twins
# The pin check must fail on a copy with one west pin moved by a track, naming that pin.
check-compact-pins-fault:
	$(call own_need,$(COMPACT_PINS))
	@mkdir -p $(COMPACT_CHECKS_DIR)/pins_fault
	python3 tests/cases/move_pin.py --pins $(COMPACT_PINS) --pin $(COMPACT_FAULT_PIN) --output $(COMPACT_CHECKS_DIR)/pins_fault/moved.txt
	@if python3 scripts/check_pin_rows.py --built $(COMPACT_CHECKS_DIR)/pins_fault/moved.txt --reference $(COMPACT_PINS_REFERENCE) \
	    --positions sides --limit 0 > $(COMPACT_CHECKS_DIR)/pins_fault/check.log 2>&1; then \
	  echo "check-compact-pins-fault: the check passed a moved pin"; exit 1; fi
	@grep -F "FAIL pin $(COMPACT_FAULT_PIN): built " $(COMPACT_CHECKS_DIR)/pins_fault/check.log \
	  || { echo "check-compact-pins-fault: no FAIL line for $(COMPACT_FAULT_PIN)"; exit 1; }
	@grep "^PINS FAIL" $(COMPACT_CHECKS_DIR)/pins_fault/check.log
	@echo "check-compact-pins-fault: the check failed on the moved pin, as it must"

# The targets check with the compact's options must fail on a die one site wider and on a bench fixture
# with a late request.
check-compact-targets-fault:
	$(call own_need,$(COMPACT_DEF))
	@mkdir -p $(COMPACT_CHECKS_DIR)/fault_die
	python3 tests/cases/break_def.py --def $(COMPACT_DEF) --die-grow 0.054 --output $(COMPACT_CHECKS_DIR)/fault_die/broken.def
	@if python3 scripts/check_targets.py --def $(COMPACT_CHECKS_DIR)/fault_die/broken.def --reports $(COMPACT_REPORTS) \
	    --insertion tests/cases/targets/insertion_skewed.txt --bench-logs tests/cases/targets/bench_late_request.log \
	    --final $(COMPACT_TARGETS_FLAGS) > $(COMPACT_CHECKS_DIR)/fault_die/targets.log 2>&1; then \
	  echo "check-compact-targets-fault: the check passed a broken layout"; exit 1; fi
	@for line in "FAIL die size" "FAIL SLVT share" "FAIL cfg_clk insertion" "FAIL figure miss_to_request_cycles"; do \
	  grep "^$$line" $(COMPACT_CHECKS_DIR)/fault_die/targets.log | head -1 \
	    || { echo "check-compact-targets-fault: no '$$line'"; exit 1; }; done
	@echo "check-compact-targets-fault: the check failed on the wider die and the planted misses, as it must"

# Floorplan and scan check of the placed compact, with its outline's utilization and region limit
check-compact-floorplan:
	$(call own_need,$(COMPACT_PLACED_DEF))
	@mkdir -p $(COMPACT_CHECKS_DIR)/floorplan
	@set -o pipefail; python3 scripts/check_floorplan.py --def $(COMPACT_PLACED_DEF) $(COMPACT_FLOORPLAN_FLAGS) --stage placed \
	  --floorplan-report $(COMPACT_REPORTS)/floorplan.txt | tee $(COMPACT_CHECKS_DIR)/floorplan/check.log

# The check must fail on a copy with one macro turned
check-compact-floorplan-fault:
	$(call own_need,$(COMPACT_PLACED_DEF))
	@mkdir -p $(COMPACT_CHECKS_DIR)/floorplan_fault
	sed -E '0,/(fakeregfile_64x64 \+ (FIXED|FIRM) \( -?[0-9]+ -?[0-9]+ \)) (N|FN) /s//\1 S /' $(COMPACT_PLACED_DEF) \
	  > $(COMPACT_CHECKS_DIR)/floorplan_fault/turned_macro.def
	@if python3 scripts/check_floorplan.py --def $(COMPACT_CHECKS_DIR)/floorplan_fault/turned_macro.def $(COMPACT_FLOORPLAN_FLAGS) \
	    --stage placed --floorplan-report $(COMPACT_REPORTS)/floorplan.txt > $(COMPACT_CHECKS_DIR)/floorplan_fault/check.log 2>&1; then \
	  echo "check-compact-floorplan-fault: the check passed a turned macro"; exit 1; fi
	@grep "FAIL macro orientation" $(COMPACT_CHECKS_DIR)/floorplan_fault/check.log
	@echo "check-compact-floorplan-fault: the check failed on the turned macro, as it must"

# Spare cells of the final layout, with the cluster table for metal-only changes
check-compact-spares:
	$(call own_need,$(COMPACT_DEF))
	@mkdir -p $(COMPACT_CHECKS_DIR)/spares
	@set -o pipefail; python3 scripts/check_spares.py --def $(COMPACT_DEF) --table $(COMPACT_CHECKS_DIR)/spares/clusters.txt \
	  | tee $(COMPACT_CHECKS_DIR)/spares/check.log | grep -v "^PASS spare kinds"

# The spare check must fail on a copy with a cluster taken out, a spare flop cut from its chain, a gate
# output joined to a net and an input untied.
check-compact-spares-fault:
	$(call own_need,$(COMPACT_DEF))
	@mkdir -p $(COMPACT_CHECKS_DIR)/spares_fault
	python3 tests/cases/break_spares.py --def $(COMPACT_DEF) --output $(COMPACT_CHECKS_DIR)/spares_fault/broken.def
	@if python3 scripts/check_spares.py --def $(COMPACT_CHECKS_DIR)/spares_fault/broken.def \
	    > $(COMPACT_CHECKS_DIR)/spares_fault/check.log 2>&1; then \
	  echo "check-compact-spares-fault: the check passed the broken spares"; exit 1; fi
	@for line in "FAIL spare reach" "FAIL spare flops" "FAIL spare outputs" "FAIL spare inputs" "SPARES FAIL"; do \
	  grep "^$$line" $(COMPACT_CHECKS_DIR)/spares_fault/check.log \
	    || { echo "check-compact-spares-fault: no '$$line'"; exit 1; }; done
	@echo "check-compact-spares-fault: the check failed on the broken spares, as it must"

# All of them, each run even when an earlier one fails
# The compact's flow variables come first, because the views' stamp covers the plan inputs and the views
# would otherwise be rebuilt. The assignments after them win where both set a variable.
COMPACT_CHECK_VARS = $(COMPACT_FLOW_VARS) NETLIST=$(BUILD)/compact/pnr/6_final.v DEF=$(COMPACT_DEF) BUILD=$(BUILD)/compact \
  REV=compact PNR_DIR=$(BUILD)/compact/pnr OWN_REPORTS=$(COMPACT_REPORTS) FUNC_SDC=constraints/func.sdc \
  PLAN_FILE=flow/plan_compact.tcl BENCH_LOGS='$(COMPACT_SIGNOFF_OUT)/bench/run.test=*.log' \
  TARGETS_FLAGS='$(COMPACT_TARGETS_FLAGS)'

compact-own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_VARS) || failed="$$failed own-checks"; \
	for check in check-compact-pins check-compact-pins-fault check-compact-targets-fault check-compact-floorplan \
	    check-compact-floorplan-fault check-compact-spares check-compact-spares-fault; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "compact-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "compact-own-checks: every check passed"
