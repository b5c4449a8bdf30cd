# Own checks: scan shift, reset X propagation, targets and the timing views

# Inputs
# NETLIST and DEF are taken from the command line only, because flow.mk already gives NETLIST to
# the synthesized netlist; without them the final layout is checked.
OWN_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/pnr/6_final.v)
OWN_DEF := $(if $(filter command line,$(origin DEF)),$(DEF),$(BUILD)/pnr/6_final.def)
OWN_DIR := $(BUILD)/checks
OWN_TAG := $(notdir $(basename $(OWN_NETLIST)))
OWN_DEF_TAG := $(notdir $(basename $(OWN_DEF)))
OWN_MACROS := fakeregfile_64x64 fakeregfile_128x64
OWN_MACRO_MODELS := $(foreach macro,$(OWN_MACROS),sim/$(macro).sv)
OWN_POPPY := poppy sim -nospecify --threads 4 --cache $(OWN_DIR)/cache
TARGETS_STAGE ?= final
BENCH_LOGS ?= $(BUILD)/signoff/store_mshr/bench/run.test=*.log
OWN_REPORTS ?= $(BUILD)/pnr/reports
# Extra options of the targets check, such as the 1.0 GHz grade's bounds
# A0's outline is given at its RTL-freeze size, so its starting utilization is recorded, not held to the
# 48% that sized it.
TARGETS_FLAGS ?= --utilization record

.PHONY: own-checks check-scan check-xprop check-targets check-scan-fault check-xprop-fault check-targets-fault

# Cell models: $(call own_cells,NETLIST,FOLDER)
own_cells = python3 scripts/cell_models.py --netlist $(1) --macros $(OWN_MACROS) --output $(2)/cells.v

# Scan shift: $(call own_scan,NETLIST,FOLDER)
# Shifting drives the macros' enables and addresses from scan data, so their models' collision
# assertions fire on traffic that means nothing; they are dropped for this run alone.
own_scan = python3 scripts/scan_chains.py --netlist $(1) --table $(2)/chains.txt --header $(2)/chains.svh && \
  $(call own_cells,$(1),$(2)) && \
  $(OWN_POPPY) --no-assert --top scan_shift_tb -I $(2) tests/scan/scan_shift_tb.sv $(1) $(2)/cells.v $(OWN_MACRO_MODELS) \
    2>&1 | tee $(2)/scan.log | grep "^scan shift\|^SCAN" && grep -qx "SCAN PASS" $(2)/scan.log

# Reset X propagation: $(call own_xprop,NETLIST,FOLDER)
own_xprop = $(call own_cells,$(1),$(2)) && \
  $(OWN_POPPY) --top reset_xprop_tb tests/gate/reset_xprop_tb.sv $(1) $(2)/cells.v $(OWN_MACRO_MODELS) \
    2>&1 | tee $(2)/xprop.log | grep "^reset xprop\|^XPROP" && grep -qx "XPROP PASS" $(2)/xprop.log

# Targets: $(call own_targets,DEF,FOLDER,INSERTION REPORT,BENCH LOGS,STAGE)
own_targets = python3 scripts/check_targets.py --def $(1) --reports $(OWN_REPORTS) --insertion $(3) \
  --bench-logs $(4) $(if $(filter final,$(5)),--final) $(TARGETS_FLAGS) 2>&1 | tee $(2)/targets.log

own_need = @test -f $(1) || { echo "$@: no input $(1)"; exit 1; }

check-scan:
	$(call own_need,$(OWN_NETLIST))
	@mkdir -p $(OWN_DIR)/$(OWN_TAG)
	@echo "check-scan: $(OWN_NETLIST)"
	@set -o pipefail; SECONDS=0; $(call own_scan,$(OWN_NETLIST),$(OWN_DIR)/$(OWN_TAG)); status=$$?; \
	  echo "check-scan: $$SECONDS s"; exit $$status

check-xprop:
	$(call own_need,$(OWN_NETLIST))
	@mkdir -p $(OWN_DIR)/$(OWN_TAG)
	@echo "check-xprop: $(OWN_NETLIST)"
	@set -o pipefail; SECONDS=0; $(call own_xprop,$(OWN_NETLIST),$(OWN_DIR)/$(OWN_TAG)); status=$$?; \
	  echo "check-xprop: $$SECONDS s"; exit $$status

check-targets:
	$(call own_need,$(OWN_DEF))
	@mkdir -p $(OWN_DIR)/$(OWN_DEF_TAG)
	@echo "check-targets: $(OWN_DEF), $(TARGETS_STAGE) stage"
	@set -o pipefail; SECONDS=0; \
	  env DEF=$(OWN_DEF) SDC=$(FUNC_SDC) REPORT=$(OWN_DIR)/$(OWN_DEF_TAG)/insertion.txt \
	    openroad -no_init -exit scripts/clock_insertion.tcl > $(OWN_DIR)/$(OWN_DEF_TAG)/insertion.log 2>&1 \
	    || { echo "check-targets: clock insertion run failed, see $(OWN_DIR)/$(OWN_DEF_TAG)/insertion.log"; exit 1; }; \
	  $(call own_targets,$(OWN_DEF),$(OWN_DIR)/$(OWN_DEF_TAG),$(OWN_DIR)/$(OWN_DEF_TAG)/insertion.txt,'$(BENCH_LOGS)',$(TARGETS_STAGE)); \
	  status=$$?; echo "check-targets: $$SECONDS s"; exit $$status

# Fault twins
# Each runs its check on a broken copy and passes only if the check fails there with the expected line.
check-scan-fault:
	$(call own_need,$(OWN_NETLIST))
	@mkdir -p $(OWN_DIR)/fault_cut $(OWN_DIR)/fault_hold
	python3 tests/cases/break_netlist.py cut-scan-link --netlist $(OWN_NETLIST) --output $(OWN_DIR)/fault_cut/netlist.v
	@if python3 scripts/scan_chains.py --netlist $(OWN_DIR)/fault_cut/netlist.v --table $(OWN_DIR)/fault_cut/chains.txt \
	    --header $(OWN_DIR)/fault_cut/chains.svh > $(OWN_DIR)/fault_cut/scan.log 2>&1; then \
	  echo "check-scan-fault: the tracer passed a cut chain"; exit 1; fi
	@grep "FAIL chain" $(OWN_DIR)/fault_cut/scan.log
	python3 tests/cases/break_netlist.py hold-scan-enable --netlist $(OWN_NETLIST) --output $(OWN_DIR)/fault_hold/netlist.v
	@set -o pipefail; if ( $(call own_scan,$(OWN_DIR)/fault_hold/netlist.v,$(OWN_DIR)/fault_hold) ) > /dev/null; then \
	  echo "check-scan-fault: the shift passed a flop held out of shift"; exit 1; fi
	@grep "FAIL" $(OWN_DIR)/fault_hold/scan.log
	@echo "check-scan-fault: the check failed on both broken chains, as it must"

check-xprop-fault:
	$(call own_need,$(OWN_NETLIST))
	@mkdir -p $(OWN_DIR)/fault_float
	python3 tests/cases/break_netlist.py float-output-register --port wr_valid --netlist $(OWN_NETLIST) \
	  --output $(OWN_DIR)/fault_float/netlist.v
	@set -o pipefail; if ( $(call own_xprop,$(OWN_DIR)/fault_float/netlist.v,$(OWN_DIR)/fault_float) ) > /dev/null; then \
	  echo "check-xprop-fault: the run passed an open register input"; exit 1; fi
	@grep "wr_valid .*FAIL" $(OWN_DIR)/fault_float/xprop.log
	@echo "check-xprop-fault: the check failed on the open register input, as it must"

check-targets-fault:
	$(call own_need,$(OWN_DEF))
	@mkdir -p $(OWN_DIR)/fault_targets
	python3 tests/cases/break_def.py --def $(OWN_DEF) --output $(OWN_DIR)/fault_targets/broken.def
	@set -o pipefail; if ( $(call own_targets,$(OWN_DIR)/fault_targets/broken.def,$(OWN_DIR)/fault_targets,\
	    tests/cases/targets/insertion_skewed.txt,tests/cases/targets/bench_late_request.log,final) ) > /dev/null; then \
	  echo "check-targets-fault: the check passed a broken layout"; exit 1; fi
	@for line in "FAIL SLVT share" "FAIL macro halo" "FAIL signal routing layers" "FAIL cfg_clk insertion" \
	    "FAIL figure miss_to_request_cycles"; do \
	  grep "^$$line" $(OWN_DIR)/fault_targets/targets.log | head -1 \
	    || { echo "check-targets-fault: no '$$line'"; exit 1; }; done
	@echo "check-targets-fault: the check failed on every planted miss, as it must"

# All of them, each run even when an earlier one fails
own-checks:
	@failed=""; for check in check-scan check-xprop check-targets check-abstract check-scan-fault check-xprop-fault check-targets-fault \
	    check-abstract-fault; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"
