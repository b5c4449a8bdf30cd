# 1.0 GHz speed grade of revision B: sources, synthesis, layout and views
# The grade is a new implementation from revision B's RTL, in B0's outline and pins. It runs the flow's
# own scripts and rules with its own settings: the grade's plan file, constraints, thresholds and
# build folder.

GRADE := 1ghz
GRADE_BUILD ?= $(BUILD)/grade
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/revb_rtl.patch eco/revb_bench.patch eco/fix_bench.patch eco/up_window_bench.patch $(wildcard eco/grade_1ghz_rtl.patch)
GRADE_SDC := constraints/func_1ghz.sdc
GRADE_PLAN := flow/plan_1ghz.tcl
GRADE_VTS := LVT RVT SLVT

.PHONY: grade-src grade-synth

# Copy the committed A0 sources and apply revision B's patches, then the grade's own
# Every hunk must apply exactly, and a reject stops the build.
grade-src:
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@git archive HEAD rtl tb | tar -x -C $(GRADE_SRC)
	@for patch_file in $(GRADE_PATCHES); do \
	  echo "grade-src: applying $$patch_file"; \
	  patch -d $(GRADE_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file \
	    || { echo "grade-src: $$patch_file does not apply to HEAD"; exit 1; }; \
	done
	@if find $(GRADE_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "grade-src: rejected hunks left in $(GRADE_SRC)"; exit 1; fi
	@echo "grade-src: $(GRADE_SRC) holds the 1.0 GHz grade on $$(git rev-parse --short HEAD)"

# Synthesis alone, for studies
grade-synth: grade-src
	@mkdir -p $(GRADE_BUILD)/synth_study
	env VTS="$(GRADE_VTS)" gatesyn tools/synth.tcl $(GRADE_BUILD)/synth_study $(GRADE_SDC) \
	  $(addprefix $(GRADE_SRC)/,$(RTL_FILES)) > $(GRADE_BUILD)/synth_study/synth.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/synth_study/synth.log; exit 1; }
	@cat $(GRADE_BUILD)/synth_study/results.txt

# Layout stages of the grade
# The flow's own rules run with the grade's folders, constraints, plan and patched RTL. Each stage is
# redone when its inputs' content changes, as in the flow.
GRADE_PNR := $(GRADE_BUILD)/pnr
GRADE_FLOW_VARS := PNR_DIR=$(GRADE_PNR) SYNTH_DIR=$(GRADE_BUILD)/synth FUNC_SDC=$(GRADE_SDC) \
  PLAN_FILE=$(GRADE_PLAN) PLAN_INPUTS="$(GRADE_PLAN) flow/plan.tcl views/b0/store_mshr_pins.txt" \
  RTL_SOURCE=$(GRADE_SRC) VIEW_VTS="$(GRADE_VTS)" GDS_EXTRA_LEFS=asap7sc7p5t_28_SL_1x_220121a.lef GDS_EXTRA_CELLS=asap7sc7p5t_28_SL_220121a.gds

.PHONY: grade-place grade-cts grade-global-route grade-final grade-gds grade-check-constraints

grade-place: grade-src
	$(MAKE) --no-print-directory place $(GRADE_FLOW_VARS)

grade-cts: grade-src
	$(MAKE) --no-print-directory cts $(GRADE_FLOW_VARS)

grade-global-route: grade-src
	$(MAKE) --no-print-directory global_route $(GRADE_FLOW_VARS)

grade-final: grade-src
	$(MAKE) --no-print-directory final $(GRADE_FLOW_VARS)

grade-gds: grade-src
	$(MAKE) --no-print-directory gds $(GRADE_FLOW_VARS)

grade-check-constraints: grade-src
	$(MAKE) --no-print-directory check-constraints $(GRADE_FLOW_VARS)

.PHONY: grade-column-congestion grade-routed-picture
grade-column-congestion:
	$(MAKE) --no-print-directory column-congestion $(GRADE_FLOW_VARS)

grade-routed-picture:
	$(MAKE) --no-print-directory routed-picture ROUTED_PICTURE=doc/routed_1ghz.png $(GRADE_FLOW_VARS)

# Hand-off views of the grade
.PHONY: grade-views grade-views-commit

grade-views:
	$(MAKE) --no-print-directory views REV=$(GRADE) $(GRADE_FLOW_VARS)

grade-views-commit:
	$(MAKE) --no-print-directory views-commit REV=$(GRADE) $(GRADE_FLOW_VARS)

# The grade's part of continuous integration
# Its lock, design and bench checks, then its synthesis, placement, constraint check and early
# sign-off on the placed layout. It runs beside A0's steps, on four threads of its own.
GRADE_CI_THREADS ?= 4

.PHONY: grade-ci

grade-ci: grade-src
	signoff run signoff/$(TOP)_$(GRADE).toml --only lock,design,bench --out $(BUILD)/signoff/ci_grade
	$(MAKE) --no-print-directory place check-constraints $(GRADE_PNR)/3_place.def $(GRADE_FLOW_VARS) THREADS=$(GRADE_CI_THREADS)
	@set -o pipefail; signoff run signoff/$(TOP)_$(GRADE).toml --early $(GRADE_PNR)/3_place.def > $(GRADE_PNR)/logs/signoff_early.log 2>&1 \
	  || { tail -20 $(GRADE_PNR)/logs/signoff_early.log; exit 1; }
	@tail -3 $(GRADE_PNR)/logs/signoff_early.log

# Equivalence of the grade's routed netlist and its RTL
# As for B0's ECO: scan shift held off, the scan outputs compared on neither side, and the SLVT
# libraries read with the others.
GRADE_EQ_DIR = $(realpath $(GRADE_BUILD))/eqcheck
GRADE_EQ_THREADS ?= 8

.PHONY: grade-eqcheck grade-eqcheck-run

grade-eqcheck: grade-src
	$(MAKE) --no-print-directory grade-eqcheck-run SS_VTS="$(GRADE_VTS)"

grade-eqcheck-run:
	@test -f $(GRADE_PNR)/6_final.v || { echo "grade-eqcheck: no $(GRADE_PNR)/6_final.v"; exit 1; }
	@test -n "$(realpath $(GRADE_BUILD))" || { echo "grade-eqcheck: $(GRADE_BUILD) does not resolve"; exit 1; }
	@rm -rf $(GRADE_EQ_DIR) && mkdir -p $(GRADE_EQ_DIR)/in $(GRADE_PNR)/logs
	gatesyn ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(GRADE_EQ_DIR)/in/ref.v $(addprefix $(GRADE_SRC)/,$(RTL_FILES)) > $(GRADE_PNR)/logs/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(GRADE_PNR)/logs/eqcheck_ref.log; exit 1; }
	python3 scripts/remove_ports.py $(GRADE_PNR)/6_final.v $(GRADE_EQ_DIR)/in/placed.v scan_out
	cp -r $(GRADE_BUILD)/synth/stages $(GRADE_EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(GRADE_EQ_THREADS)|" tools/eqcheck.yaml > $(GRADE_EQ_DIR)/job.yaml
	@set -o pipefail; start=$$(date +%s); (cd $(GRADE_EQ_DIR) && eqcheck --config job.yaml) > $(GRADE_PNR)/logs/eqcheck.log 2>&1; \
	  status=$$?; echo "grade-eqcheck: $$(( $$(date +%s) - start )) s, exit $$status"; tail -5 $(GRADE_PNR)/logs/eqcheck.log; exit $$status
