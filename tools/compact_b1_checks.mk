# Own checks of revision B1

COMPACT_B1_DEF ?= $(BUILD)/compact_b1/pnr/6_final.def
COMPACT_B1_BINDING ?= $(BUILD)/compact_b1/eco/binding.txt
COMPACT_B1_CHECKS_DIR ?= $(BUILD)/compact_b1/checks
COMPACT_B1_SPARES_FAULT = $(COMPACT_B1_CHECKS_DIR)/spares_fault

.PHONY: check-compact-b1-spares check-compact-b1-spares-fault

# Spares used and left by the metal-only change, against its binding table
# The reach rule stays as for the compact, because the clusters do not move.
check-compact-b1-spares:
	$(call own_need,$(COMPACT_B1_DEF))
	$(call own_need,$(COMPACT_B1_BINDING))
	@mkdir -p $(COMPACT_B1_CHECKS_DIR)/spares
	@set -o pipefail; python3 scripts/check_spares.py --def $(COMPACT_B1_DEF) --used --binding $(COMPACT_B1_BINDING) \
	  --table $(COMPACT_B1_CHECKS_DIR)/spares/clusters.txt | tee $(COMPACT_B1_CHECKS_DIR)/spares/check.log \
	  | grep -v "^PASS spare kinds"

# Fault twin
# The check must fail on a copy where a used gate's input is back on its tie net and an unused gate of
# the same master takes that design net, naming both inputs.
check-compact-b1-spares-fault:
	$(call own_need,$(COMPACT_B1_DEF))
	$(call own_need,$(COMPACT_B1_BINDING))
	@mkdir -p $(COMPACT_B1_SPARES_FAULT)
	@set -o pipefail; python3 tests/cases/break_spares.py --used --def $(COMPACT_B1_DEF) \
	  --output $(COMPACT_B1_SPARES_FAULT)/broken.def | tee $(COMPACT_B1_SPARES_FAULT)/break.log
	@if python3 scripts/check_spares.py --def $(COMPACT_B1_SPARES_FAULT)/broken.def --used \
	    --binding $(COMPACT_B1_BINDING) > $(COMPACT_B1_SPARES_FAULT)/check.log 2>&1; then \
	  echo "check-compact-b1-spares-fault: the check passed the swapped inputs"; exit 1; fi
	@used=$$(sed -n 's/^break spares: used gate \([^ ]*\) input \([^ ]*\) .*/\1\/\2/p' $(COMPACT_B1_SPARES_FAULT)/break.log); \
	unused=$$(sed -n 's/^break spares: unused gate \([^ ]*\) input \([^ ]*\) .*/\1\/\2/p' $(COMPACT_B1_SPARES_FAULT)/break.log); \
	test -n "$$used" -a -n "$$unused" || { echo "check-compact-b1-spares-fault: no broken inputs named"; exit 1; }; \
	grep "^FAIL spare used gates: .*'$$used on spare_[0-9]*_low_[0-9]*'" $(COMPACT_B1_SPARES_FAULT)/check.log \
	  || { echo "check-compact-b1-spares-fault: no FAIL line for $$used"; exit 1; }; \
	grep "^FAIL spare unused gates: .*'$$unused on " $(COMPACT_B1_SPARES_FAULT)/check.log \
	  || { echo "check-compact-b1-spares-fault: no FAIL line for $$unused"; exit 1; }
	@grep "^SPARES FAIL" $(COMPACT_B1_SPARES_FAULT)/check.log
	@echo "check-compact-b1-spares-fault: the check failed on the swapped inputs, as it must"
