# Revision B1 of the compact derivative: sources, synthesis, metal-only ECO, checks and views
# B1 adds CTRL.base_rule to the compact. Its RTL and bench are the compact's with eco/b1_rtl.patch and
# eco/b1_bench.patch applied after revision B's patches, in build/compact_b1/src.

COMPACT_B1 := compact_b1
COMPACT_B1_BUILD ?= $(BUILD)/compact_b1
COMPACT_B1_SRC := $(COMPACT_B1_BUILD)/src
COMPACT_B1_PATCHES := eco/revb_rtl.patch eco/revb_bench.patch eco/b1_rtl.patch $(wildcard eco/b1_bench.patch) \
  eco/fix_bench.patch eco/up_window_bench.patch

.PHONY: compact-b1-src

# Copy the committed A0 sources and apply revision B's patches, then B1's
# Every hunk must apply exactly, and a reject stops the build. The copy is made beside the old one and
# replaces it only when its content differs, so that a run still reading the old copy is not disturbed.
compact-b1-src:
	@rm -rf $(COMPACT_B1_SRC).new && mkdir -p $(COMPACT_B1_SRC).new
	@git archive HEAD rtl tb | tar -x -C $(COMPACT_B1_SRC).new
	@for patch_file in $(COMPACT_B1_PATCHES); do \
	  echo "compact-b1-src: applying $$patch_file"; \
	  patch -d $(COMPACT_B1_SRC).new -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file \
	    || { echo "compact-b1-src: $$patch_file does not apply to HEAD"; exit 1; }; \
	done
	@if find $(COMPACT_B1_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "compact-b1-src: rejected hunks left in $(COMPACT_B1_SRC).new"; exit 1; fi
	@if diff -rq $(COMPACT_B1_SRC).new $(COMPACT_B1_SRC) > /dev/null 2>&1; then rm -rf $(COMPACT_B1_SRC).new; \
	else rm -rf $(COMPACT_B1_SRC) && mv $(COMPACT_B1_SRC).new $(COMPACT_B1_SRC); fi
	@echo "compact-b1-src: $(COMPACT_B1_SRC) holds revision B1 on $$(git rev-parse --short HEAD)"

# Synthesis of B1's RTL
# The resynthesized RTL gives the changed points of the ECO and the reference netlist of the sign-off
# equivalence check. The netlist is copied only when its content changes, so that later steps are redone
# for new content alone.
COMPACT_B1_SYNTH := $(COMPACT_B1_BUILD)/synth
COMPACT_B1_PNR := $(COMPACT_B1_BUILD)/pnr
COMPACT_B1_ECO := $(COMPACT_B1_BUILD)/eco
COMPACT_B1_REPORTS := $(COMPACT_B1_PNR)/reports
COMPACT_B1_LOGS := $(COMPACT_B1_PNR)/logs
COMPACT_B1_START := $(BUILD)/compact/pnr
COMPACT_B1_THREADS ?= 8

.PHONY: compact-b1-synth compact-b1-eco compact-b1-gds

compact-b1-synth: $(COMPACT_B1_PNR)/1_synth.v

$(COMPACT_B1_PNR)/1_synth.v: FORCE
	$(MAKE) --no-print-directory compact-b1-src
	@mkdir -p $(COMPACT_B1_SYNTH) $(@D)
	env PLAN=flow/plan.tcl gatesyn tools/synth.tcl $(COMPACT_B1_SYNTH) $(FUNC_SDC) $(addprefix $(COMPACT_B1_SRC)/,$(RTL_FILES)) \
	  > $(COMPACT_B1_SYNTH)/synth.log 2>&1 || { tail -20 $(COMPACT_B1_SYNTH)/synth.log; exit 1; }
	@cmp -s $(COMPACT_B1_SYNTH)/$(TOP).v $@ || { cp $(COMPACT_B1_SYNTH)/$(TOP).v $@; echo "compact-b1-synth: new netlist"; }

# Timed ECO step: $(call b1_timed,NAME,COMMAND,LOG)
define b1_timed
	@mkdir -p $(COMPACT_B1_REPORTS) $(COMPACT_B1_LOGS)
	@set -o pipefail; start=$$(date +%s); \
	  $(2) 2>&1 | tee $(3) > /dev/null || { echo "$(1) failed, see $(3)"; tail -20 $(3); exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_B1_REPORTS)/times.txt
endef

# Changed points
# The registers whose inputs differ between the compact's synthesis and B1's, found by function.
$(COMPACT_B1_ECO)/stamps/diff.sha: $(COMPACT_B1_PNR)/1_synth.v FORCE
	$(call stamp,$(COMPACT_B1_PNR)/1_synth.v $(COMPACT_B1_START)/1_synth.v $(COMPACT_B1_START)/6_final.v \
	  scripts/eco_diff.py scripts/netlist.py)

$(COMPACT_B1_ECO)/diff.txt: $(COMPACT_B1_ECO)/stamps/diff.sha
	$(call b1_timed,b1_diff,python3 -u scripts/eco_diff.py --old $(COMPACT_B1_START)/1_synth.v --new $(COMPACT_B1_PNR)/1_synth.v \
	  --layout $(COMPACT_B1_START)/6_final.v $(ECO_LEFS) $(ECO_LIBS) --limit 300 --patch $(COMPACT_B1_ECO)/synthesis_cones.txt \
	  --report $@.new,$(COMPACT_B1_LOGS)/b1_diff.log)
	@mv $@.new $@

# Taps: nets of the compact's layout proven equal to the change's inputs
$(COMPACT_B1_ECO)/stamps/taps.sha: FORCE
	$(call stamp,$(COMPACT_B1_START)/6_final.v $(COMPACT_B1_START)/6_final.def scripts/eco_taps.py scripts/eco_diff.py \
	  scripts/netlist.py)

$(COMPACT_B1_ECO)/taps.txt: $(COMPACT_B1_ECO)/stamps/taps.sha
	$(call b1_timed,b1_taps,python3 -u scripts/eco_taps.py --layout $(COMPACT_B1_START)/6_final.v \
	  --def $(COMPACT_B1_START)/6_final.def $(ECO_LEFS) $(ECO_LIBS) --output $@.new,$(COMPACT_B1_LOGS)/b1_taps.log)
	@mv $@.new $@

# Binding of the change to free spares
$(COMPACT_B1_ECO)/stamps/bind.sha: $(COMPACT_B1_ECO)/taps.txt $(COMPACT_B1_ECO)/diff.txt FORCE
	$(call stamp,$(COMPACT_B1_ECO)/taps.txt $(COMPACT_B1_ECO)/diff.txt eco/b1_change.v eco/b1_points.txt \
	  scripts/eco_bind.py $(COMPACT_B1_START)/6_final.v $(COMPACT_B1_START)/6_final.def)

$(COMPACT_B1_ECO)/patch.txt: $(COMPACT_B1_ECO)/stamps/bind.sha
	$(call b1_timed,b1_bind,python3 -u scripts/eco_bind.py --change eco/b1_change.v --points eco/b1_points.txt \
	  --taps $(COMPACT_B1_ECO)/taps.txt --changed $(COMPACT_B1_ECO)/diff.txt --layout $(COMPACT_B1_START)/6_final.v \
	  --def $(COMPACT_B1_START)/6_final.def $(ECO_LEFS) --patch $@.new --table $(COMPACT_B1_ECO)/binding.txt,$(COMPACT_B1_LOGS)/b1_bind.log)
	@mv $@.new $@

# Layout ECO on the compact's final database
# A database is saved after the wiring and after the routing (stages/); the stage fails if any cell was
# added, removed, resized or moved.
COMPACT_B1_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/plan_compact.tcl flow/checks.tcl flow/eco_procs.tcl \
  flow/clock_reports.tcl flow/eco_b1.tcl $(FUNC_SDC)

$(COMPACT_B1_PNR)/stamps/eco.sha: $(COMPACT_B1_ECO)/patch.txt FORCE
	$(call stamp,$(COMPACT_B1_ECO)/patch.txt $(COMPACT_B1_START)/6_final.odb $(COMPACT_B1_START)/6_final.spef \
	  $(COMPACT_B1_SCRIPTS))

$(COMPACT_B1_PNR)/6_final.odb: $(COMPACT_B1_PNR)/stamps/eco.sha
	@mkdir -p $(COMPACT_B1_PNR)/stages
	$(call b1_timed,b1_layout,env INPUT_DB=$(COMPACT_B1_START)/6_final.odb INPUT_SPEF=$(COMPACT_B1_START)/6_final.spef \
	  PATCH=$(COMPACT_B1_ECO)/patch.txt STAGE_DIR=$(COMPACT_B1_PNR)/stages OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v) OUTPUT_SPEF=$(@:.odb=.spef) CORNERS="slow fast" CLOCK_TREE_BUILT=1 SDC=$(FUNC_SDC) \
	  PLAN=flow/plan_compact.tcl THREADS=$(COMPACT_B1_THREADS) REPORTS=$(COMPACT_B1_REPORTS) laypnr -exit flow/eco_b1.tcl,\
	  $(COMPACT_B1_LOGS)/b1_layout.log)
	@cat $(COMPACT_B1_REPORTS)/b1_counts.txt $(COMPACT_B1_REPORTS)/b1_summary.txt

$(COMPACT_B1_PNR)/6_final.def $(COMPACT_B1_PNR)/6_final.v $(COMPACT_B1_PNR)/6_final.spef: $(COMPACT_B1_PNR)/6_final.odb

compact-b1-eco: $(COMPACT_B1_PNR)/6_final.odb

# GDS, as for the compact
$(COMPACT_B1_PNR)/stamps/gds.sha: $(COMPACT_B1_PNR)/6_final.odb FORCE
	$(call stamp,$(COMPACT_B1_PNR)/6_final.def scripts/def_to_gds.py)

$(COMPACT_B1_PNR)/6_final.gds: $(COMPACT_B1_PNR)/stamps/gds.sha
	$(call b1_timed,b1_gds,$(or $(PYTHON_EXE),python3) scripts/def_to_gds.py --def $(COMPACT_B1_PNR)/6_final.def \
	  --tech $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef $(ECO_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef) \
	  $(addprefix --gds $(ECO_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds) \
	  --allow-empty '^fakeregfile_' --out $@,$(COMPACT_B1_LOGS)/b1_gds.log)

compact-b1-gds: $(COMPACT_B1_PNR)/6_final.gds

# Hand-off views of B1
# The compact's flow variables come first and B1's folder after them, so that B1's wins.
COMPACT_B1_VIEW_VARS = $(COMPACT_FLOW_VARS) REV=$(COMPACT_B1) PNR_DIR=$(COMPACT_B1_PNR)

.PHONY: compact-b1-views compact-b1-views-commit

compact-b1-views:
	$(MAKE) --no-print-directory views $(COMPACT_B1_VIEW_VARS)

compact-b1-views-commit:
	$(MAKE) --no-print-directory views-commit $(COMPACT_B1_VIEW_VARS)

# Equivalence of B1's routed netlist and B1's RTL
# As for the compact: scan shift held off and the scan outputs compared on neither side. B1's synthesis
# stages serve as hints. The two spare flops keep their spare names in the layout, so a copy of the netlist
# gives them the names that synthesis gave their registers, with nothing else changed; without it the
# search for the register pairing ran out of its budget.
COMPACT_B1_EQ_DIR = $(realpath $(COMPACT_B1_BUILD))/eqcheck

.PHONY: compact-b1-eqcheck

compact-b1-eqcheck: compact-b1-src
	@test -f $(COMPACT_B1_PNR)/6_final.v || { echo "compact-b1-eqcheck: no $(COMPACT_B1_PNR)/6_final.v"; exit 1; }
	@test -d $(COMPACT_B1_SYNTH)/stages || { echo "compact-b1-eqcheck: no $(COMPACT_B1_SYNTH)/stages; run make compact-b1-synth"; exit 1; }
	@test -n "$(realpath $(COMPACT_B1_BUILD))" || { echo "compact-b1-eqcheck: $(COMPACT_B1_BUILD) does not resolve"; exit 1; }
	@rm -rf $(COMPACT_B1_EQ_DIR) && mkdir -p $(COMPACT_B1_EQ_DIR)/in $(COMPACT_B1_LOGS)
	gatesyn ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(COMPACT_B1_EQ_DIR)/in/ref.v $(addprefix $(COMPACT_B1_SRC)/,$(RTL_FILES)) > $(COMPACT_B1_LOGS)/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(COMPACT_B1_LOGS)/eqcheck_ref.log; exit 1; }
	python3 scripts/remove_ports.py $(COMPACT_B1_PNR)/6_final.v $(COMPACT_B1_EQ_DIR)/unnamed.v scan_out
	python3 scripts/rename_registers.py --points eco/b1_points.txt --synthesis $(COMPACT_B1_PNR)/1_synth.v \
	  --netlist $(COMPACT_B1_EQ_DIR)/unnamed.v --output $(COMPACT_B1_EQ_DIR)/in/placed.v
	cp -r $(COMPACT_B1_SYNTH)/stages $(COMPACT_B1_EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(COMPACT_EQ_THREADS)|" tools/eqcheck.yaml > $(COMPACT_B1_EQ_DIR)/job.yaml
	@set -o pipefail; start=$$(date +%s); (cd $(COMPACT_B1_EQ_DIR) && eqcheck --config job.yaml) > $(COMPACT_B1_LOGS)/eqcheck.log 2>&1; \
	  status=$$?; echo "compact-b1-eqcheck: $$(( $$(date +%s) - start )) s, exit $$status"; tail -5 $(COMPACT_B1_LOGS)/eqcheck.log; exit $$status

# Sign-off of B1
COMPACT_B1_OUT := $(BUILD)/signoff/compact_b1

.PHONY: signoff-compact-b1

signoff-compact-b1:
	$(MAKE) --no-print-directory compact-b1-gds
	signoff run signoff/$(TOP)_$(COMPACT_B1).toml --out $(COMPACT_B1_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# B1's part of continuous integration
# Its lock, design, bench, coverage and mutant checks. The ECO stage needs the compact's routed database,
# which CI does not build, so it runs in make signoff.
.PHONY: compact-b1-ci

compact-b1-ci: compact-b1-src
	signoff run signoff/$(TOP)_$(COMPACT_B1).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_compact_b1

# Own checks of B1
# The compact's checks on B1's netlist, layout and views. The placement and its floorplan reports are the
# compact's, which the frozen check holds unchanged, so the targets check reads the compact's reports and
# the floorplan check is not repeated.
COMPACT_B1_CHECKS_DIR := $(BUILD)/compact_b1/checks
COMPACT_B1_CHECK_VARS = $(COMPACT_FLOW_VARS) NETLIST=$(COMPACT_B1_PNR)/6_final.v DEF=$(COMPACT_B1_PNR)/6_final.def \
  BUILD=$(BUILD)/compact_b1 REV=$(COMPACT_B1) PNR_DIR=$(COMPACT_B1_PNR) OWN_REPORTS=$(COMPACT_REPORTS) FUNC_SDC=constraints/func.sdc \
  PLAN_FILE=flow/plan_compact.tcl BENCH_LOGS='$(COMPACT_B1_OUT)/bench/run.test=*.log' TARGETS_FLAGS='$(COMPACT_TARGETS_FLAGS)'
COMPACT_B1_PIN_VARS = COMPACT_PINS=$(COMPACT_B1_PNR)/views/$(TOP)_pins.txt COMPACT_CHECKS_DIR=$(COMPACT_B1_CHECKS_DIR)

.PHONY: compact-b1-own-checks check-compact-b1-views check-compact-b1-views-fault

# Abstract and pin rows against the compact's
# A metal-only change keeps the block's outline, pins and blockages, so B1's abstract and pin rows must
# equal the compact's committed ones but for the first line, which names the revision.
compact_b1_same = for view in $(TOP).lef $(TOP)_pins.txt; do \
  if tail -n +2 $(1)/$$view | cmp -s - <(tail -n +2 views/compact/$$view); then echo "PASS $$view equals the compact's"; \
  else echo "FAIL $$view differs from the compact's"; status=1; fi; done

check-compact-b1-views:
	$(call own_need,$(COMPACT_B1_PNR)/views/$(TOP).lef)
	@mkdir -p $(COMPACT_B1_CHECKS_DIR)/views
	@set -o pipefail; status=0; { $(call compact_b1_same,$(COMPACT_B1_PNR)/views); exit $$status; } | tee $(COMPACT_B1_CHECKS_DIR)/views/check.log

# The check must fail on an abstract with one pin shape moved
check-compact-b1-views-fault:
	$(call own_need,$(COMPACT_B1_PNR)/views/$(TOP).lef)
	@mkdir -p $(COMPACT_B1_CHECKS_DIR)/views_fault
	cp $(COMPACT_B1_PNR)/views/$(TOP)_pins.txt $(COMPACT_B1_CHECKS_DIR)/views_fault/
	awk '!done && /^ *RECT/ { $$2 = $$2 + 0.001; done = 1 } { print }' $(COMPACT_B1_PNR)/views/$(TOP).lef \
	  > $(COMPACT_B1_CHECKS_DIR)/views_fault/$(TOP).lef
	@if ( status=0; $(call compact_b1_same,$(COMPACT_B1_CHECKS_DIR)/views_fault); exit $$status ) \
	    > $(COMPACT_B1_CHECKS_DIR)/views_fault/check.log 2>&1; then \
	  echo "check-compact-b1-views-fault: the check passed a moved pin shape"; exit 1; fi
	@grep "^FAIL $(TOP).lef differs" $(COMPACT_B1_CHECKS_DIR)/views_fault/check.log
	@echo "check-compact-b1-views-fault: the check failed on the moved pin shape, as it must"

# All of them, each run even when an earlier one fails
compact-b1-own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory own-checks $(COMPACT_B1_CHECK_VARS) || failed="$$failed own-checks"; \
	for check in check-compact-pins check-compact-pins-fault; do \
	  $(MAKE) --no-print-directory $$check $(COMPACT_B1_PIN_VARS) || failed="$$failed $$check"; done; \
	for check in check-compact-b1-views check-compact-b1-views-fault check-compact-b1-spares check-compact-b1-spares-fault; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "compact-b1-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "compact-b1-own-checks: every check passed"

# Layout picture of B1 with the rerouted nets alone, north half of the die
.PHONY: compact-b1-picture

compact-b1-picture: $(COMPACT_B1_PNR)/6_final.odb
	python3 scripts/def_keep_nets.py --def $(COMPACT_B1_PNR)/6_final.def --nets $(COMPACT_B1_REPORTS)/b1_rerouted.txt \
	  --output $(COMPACT_B1_PNR)/rerouted.def
	env QT_QPA_PLATFORM=offscreen DEF=$(COMPACT_B1_PNR)/rerouted.def IMAGE=$(realpath $(COMPACT_B1_PNR))/rerouted_full.png \
	  openroad -gui -exit flow/eco_b1_picture.tcl > $(COMPACT_B1_LOGS)/picture.log 2>&1 || { tail -5 $(COMPACT_B1_LOGS)/picture.log; exit 1; }
	magick $(COMPACT_B1_PNR)/rerouted_full.png -resize 600x -colors 64 doc/routed_compact_b1.png
