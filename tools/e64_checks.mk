# Own checks of the 64-entry derivative

E64_PINS ?= $(BUILD)/e64/pnr/views/store_mshr_pins.txt
E64_PINS_REFERENCE := views/b0/store_mshr_pins.txt
E64_DEF ?= $(BUILD)/e64/pnr/6_final.def
E64_PLACED_DEF ?= $(BUILD)/e64/pnr/3_place.def
E64_REPORTS ?= $(BUILD)/e64/pnr/reports
E64_CHECKS_DIR ?= $(BUILD)/e64/checks
E64_SIGNOFF_OUT ?= $(BUILD)/signoff/e64
E64_FAULT_PIN := st_req_valid

# The plan's outline: the die from the first synthesis at 48%, B0's region limit, and the ID register's 64
# entries in every bench log. The outline is fixed, so both checks hold the starting utilization to the
# plan's own setting, 0.490, that the cells of the current RTL give in it.
E64_TARGETS_FLAGS := --utilization hold --utilization-target 0.490 --utilization-tolerance 0.005 \
  --region-density 0.60 --die 144.558 187.920 --entries 64
E64_FLOORPLAN_FLAGS := --plan flow/plan.tcl flow/plan_e64.tcl --utilization 0.490 --region-density 0.60

.PHONY: e64-own-checks check-e64-pins check-e64-pins-fault check-e64-targets-fault check-e64-entries-fault \
  check-e64-utilization-fault check-e64-floorplan check-e64-floorplan-fault check-e64-spares check-e64-spares-fault

# Pin rows against B0
# Edge, order, name, direction and layer of every pin, and the distance from the south edge of the west
# and east pins, which keep B0's positions on the shorter sides.
check-e64-pins:
	@mkdir -p $(E64_CHECKS_DIR)/pins
	@echo "check-e64-pins: $(E64_PINS) against $(E64_PINS_REFERENCE)"
	@set -o pipefail; python3 scripts/check_pin_rows.py --built $(E64_PINS) --reference $(E64_PINS_REFERENCE) \
	  --positions sides | tee $(E64_CHECKS_DIR)/pins/check.log

# Fault twins
# The pin check must fail on a copy with one west pin moved by a track, naming that pin.
check-e64-pins-fault:
	$(call own_need,$(E64_PINS))
	@mkdir -p $(E64_CHECKS_DIR)/pins_fault
	python3 tests/cases/move_pin.py --pins $(E64_PINS) --pin $(E64_FAULT_PIN) --output $(E64_CHECKS_DIR)/pins_fault/moved.txt
	@if python3 scripts/check_pin_rows.py --built $(E64_CHECKS_DIR)/pins_fault/moved.txt --reference $(E64_PINS_REFERENCE) \
	    --positions sides --limit 0 > $(E64_CHECKS_DIR)/pins_fault/check.log 2>&1; then \
	  echo "check-e64-pins-fault: the check passed a moved pin"; exit 1; fi
	@grep -F "FAIL pin $(E64_FAULT_PIN): built " $(E64_CHECKS_DIR)/pins_fault/check.log \
	  || { echo "check-e64-pins-fault: no FAIL line for $(E64_FAULT_PIN)"; exit 1; }
	@grep "^PINS FAIL" $(E64_CHECKS_DIR)/pins_fault/check.log
	@echo "check-e64-pins-fault: the check failed on the moved pin, as it must"

# The targets check with the derivative's options must fail on a die one site wider and on a bench fixture
# with a late request.
check-e64-targets-fault:
	$(call own_need,$(E64_DEF))
	@mkdir -p $(E64_CHECKS_DIR)/fault_die
	python3 tests/cases/break_def.py --def $(E64_DEF) --die-grow 0.054 --output $(E64_CHECKS_DIR)/fault_die/broken.def
	@if python3 scripts/check_targets.py --def $(E64_CHECKS_DIR)/fault_die/broken.def --reports $(E64_REPORTS) \
	    --insertion tests/cases/targets/insertion_skewed.txt --bench-logs tests/cases/targets/bench_late_request.log \
	    --final $(E64_TARGETS_FLAGS) > $(E64_CHECKS_DIR)/fault_die/targets.log 2>&1; then \
	  echo "check-e64-targets-fault: the check passed a broken layout"; exit 1; fi
	@for line in "FAIL die size" "FAIL SLVT share" "FAIL cfg_clk insertion" "FAIL figure miss_to_request_cycles"; do \
	  grep "^$$line" $(E64_CHECKS_DIR)/fault_die/targets.log | head -1 \
	    || { echo "check-e64-targets-fault: no '$$line'"; exit 1; }; done
	@echo "check-e64-targets-fault: the check failed on the wider die and the planted misses, as it must"

# The targets check must fail on the bench log of a 48-entry build, naming the ID register's count
check-e64-entries-fault:
	$(call own_need,$(E64_DEF))
	@mkdir -p $(E64_CHECKS_DIR)/fault_entries
	@if python3 scripts/check_targets.py --def $(E64_DEF) --reports $(E64_REPORTS) \
	    --insertion tests/cases/targets/insertion_skewed.txt --bench-logs tests/cases/targets/bench_entries48.log \
	    $(E64_TARGETS_FLAGS) > $(E64_CHECKS_DIR)/fault_entries/targets.log 2>&1; then \
	  echo "check-e64-entries-fault: the check passed a 48-entry build"; exit 1; fi
	@grep "^FAIL ID entries: ID reports 48 entries" $(E64_CHECKS_DIR)/fault_entries/targets.log \
	  || { echo "check-e64-entries-fault: no FAIL line for the 48 entries"; exit 1; }
	@echo "check-e64-entries-fault: the check failed on the 48-entry build, as it must"

# The targets check must fail on an outline at 50% starting utilization
# The floorplan report of a copy of the reports gives 0.500 for the same core.
check-e64-utilization-fault:
	$(call own_need,$(E64_DEF))
	@rm -rf $(E64_CHECKS_DIR)/fault_utilization && mkdir -p $(E64_CHECKS_DIR)/fault_utilization
	@cp -r $(E64_REPORTS) $(E64_CHECKS_DIR)/fault_utilization/reports
	sed -i -E 's/^(starting utilization +)[0-9.]+$$/\10.500/' $(E64_CHECKS_DIR)/fault_utilization/reports/floorplan.txt
	@grep -q "^starting utilization *0.500$$" $(E64_CHECKS_DIR)/fault_utilization/reports/floorplan.txt \
	  || { echo "check-e64-utilization-fault: the report copy was not changed"; exit 1; }
	@if python3 scripts/check_targets.py --def $(E64_DEF) --reports $(E64_CHECKS_DIR)/fault_utilization/reports \
	    --insertion tests/cases/targets/insertion_skewed.txt --bench-logs '$(E64_SIGNOFF_OUT)/bench/run.test=*.log' \
	    $(E64_TARGETS_FLAGS) > $(E64_CHECKS_DIR)/fault_utilization/targets.log 2>&1; then \
	  echo "check-e64-utilization-fault: the check passed an outline at 50%"; exit 1; fi
	@grep "^FAIL starting utilization: 0.500" $(E64_CHECKS_DIR)/fault_utilization/targets.log \
	  || { echo "check-e64-utilization-fault: no FAIL line for the 50% outline"; exit 1; }
	@echo "check-e64-utilization-fault: the check failed on the outline at 50%, as it must"

# Floorplan and scan check of the placed derivative, with its outline's utilization and region limit
check-e64-floorplan:
	$(call own_need,$(E64_PLACED_DEF))
	@mkdir -p $(E64_CHECKS_DIR)/floorplan
	@set -o pipefail; python3 scripts/check_floorplan.py --def $(E64_PLACED_DEF) $(E64_FLOORPLAN_FLAGS) --stage placed \
	  --floorplan-report $(E64_REPORTS)/floorplan.txt | tee $(E64_CHECKS_DIR)/floorplan/check.log

# The check must fail on a copy with one macro turned
check-e64-floorplan-fault:
	$(call own_need,$(E64_PLACED_DEF))
	@mkdir -p $(E64_CHECKS_DIR)/floorplan_fault
	sed -E '0,/(fakeregfile_64x64 \+ (FIXED|FIRM) \( -?[0-9]+ -?[0-9]+ \)) (N|FN) /s//\1 S /' $(E64_PLACED_DEF) \
	  > $(E64_CHECKS_DIR)/floorplan_fault/turned_macro.def
	@if python3 scripts/check_floorplan.py --def $(E64_CHECKS_DIR)/floorplan_fault/turned_macro.def $(E64_FLOORPLAN_FLAGS) \
	    --stage placed --floorplan-report $(E64_REPORTS)/floorplan.txt > $(E64_CHECKS_DIR)/floorplan_fault/check.log 2>&1; then \
	  echo "check-e64-floorplan-fault: the check passed a turned macro"; exit 1; fi
	@grep "FAIL macro orientation" $(E64_CHECKS_DIR)/floorplan_fault/check.log
	@echo "check-e64-floorplan-fault: the check failed on the turned macro, as it must"

# Spare cells of the final layout, with the cluster table for metal-only changes
check-e64-spares:
	$(call own_need,$(E64_DEF))
	@mkdir -p $(E64_CHECKS_DIR)/spares
	@set -o pipefail; python3 scripts/check_spares.py --def $(E64_DEF) --table $(E64_CHECKS_DIR)/spares/clusters.txt \
	  | tee $(E64_CHECKS_DIR)/spares/check.log | grep -v "^PASS spare kinds"

# The spare check must fail on a copy with a cluster taken out, a spare flop cut from its chain, a gate
# output joined to a net and an input untied.
check-e64-spares-fault:
	$(call own_need,$(E64_DEF))
	@mkdir -p $(E64_CHECKS_DIR)/spares_fault
	python3 tests/cases/break_spares.py --def $(E64_DEF) --output $(E64_CHECKS_DIR)/spares_fault/broken.def
	@if python3 scripts/check_spares.py --def $(E64_CHECKS_DIR)/spares_fault/broken.def \
	    > $(E64_CHECKS_DIR)/spares_fault/check.log 2>&1; then \
	  echo "check-e64-spares-fault: the check passed the broken spares"; exit 1; fi
	@for line in "FAIL spare reach" "FAIL spare flops" "FAIL spare outputs" "FAIL spare inputs" "SPARES FAIL"; do \
	  grep "^$$line" $(E64_CHECKS_DIR)/spares_fault/check.log \
	    || { echo "check-e64-spares-fault: no '$$line'"; exit 1; }; done
	@echo "check-e64-spares-fault: the check failed on the broken spares, as it must"

# All of them, each run even when an earlier one fails
# The derivative's flow variables come first, because the views' stamp covers the plan inputs and the views
# would otherwise be rebuilt. The assignments after them win where both set a variable.
E64_CHECK_VARS = $(E64_FLOW_VARS) NETLIST=$(BUILD)/e64/pnr/6_final.v DEF=$(E64_DEF) BUILD=$(BUILD)/e64 \
  REV=e64 PNR_DIR=$(BUILD)/e64/pnr OWN_REPORTS=$(E64_REPORTS) FUNC_SDC=constraints/func.sdc \
  PLAN_FILE=flow/plan_e64.tcl BENCH_LOGS='$(E64_SIGNOFF_OUT)/bench/run.test=*.log' \
  TARGETS_FLAGS='$(E64_TARGETS_FLAGS)'

e64-own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory own-checks $(E64_CHECK_VARS) || failed="$$failed own-checks"; \
	for check in check-e64-pins check-e64-pins-fault check-e64-targets-fault check-e64-entries-fault \
	    check-e64-utilization-fault check-e64-floorplan \
	    check-e64-floorplan-fault check-e64-spares check-e64-spares-fault; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "e64-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "e64-own-checks: every check passed"
