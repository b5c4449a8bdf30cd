# Revision B: functional ECO on A0's routed layout, with gatesyn, laypnr and eqcheck

# A0's layout and synthesized netlist are the start; B0's RTL comes from revb-src (revb.mk).
ECO_A0 ?= $(BUILD)/pnr
ECO_DIR ?= $(BUILD)/revb/pnr
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_B0_SYNTH ?= $(BUILD)/revb/synth/b0
ECO_B0_SRC ?= $(BUILD)/revb/src
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_THREADS ?= 4
ECO_LIMIT ?= 300
ECO_TIMES := $(ECO_REPORTS)/times.txt

ECO_LEFS := $(addprefix --lef $(ECO_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
            fakeregfile_64x64.lef fakeregfile_128x64.lef)
ECO_LIBS := $(foreach vt,LVT RVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
  --liberty $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
ECO_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/checks.tcl flow/eco.tcl flow/eco_procs.tcl

.PHONY: eco eco-synth eco-slack eco-scan eco-eqcheck

eco: $(ECO_DIR)/6_final.gds eco-slack

# Timed step: $(call eco_timed,NAME,COMMAND,LOG)
define eco_timed
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@set -o pipefail; start=$$(date +%s); \
	  $(2) 2>&1 | tee $(3) > /dev/null || { echo "$(1) failed, see $(3)"; tail -20 $(3); exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_TIMES)
endef

# B0 synthesis
# The netlist is copied only when its content changes, so that an unchanged RTL redoes no later step.
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: FORCE
	$(MAKE) --no-print-directory revb-synth
	@mkdir -p $(@D)
	@cmp -s $(ECO_B0_SYNTH)/store_mshr.v $@ || { cp $(ECO_B0_SYNTH)/store_mshr.v $@; echo "eco: new B0 netlist"; }

# Patch
# Registers pair by name or by function, and every changed register input, macro input and output
# port gets its B0 cone, cut where the A0 layout already has a net of the same function.
$(ECO_DIR)/eco_patch.txt: $(ECO_DIR)/1_synth.v $(ECO_A0)/1_synth.v $(ECO_A0)/6_final.v scripts/eco_diff.py scripts/netlist.py
	$(call eco_timed,eco_diff,python3 -u scripts/eco_diff.py --old $(ECO_A0)/1_synth.v --new $(ECO_DIR)/1_synth.v \
	  --layout $(ECO_A0)/6_final.v $(ECO_LEFS) $(ECO_LIBS) --limit $(ECO_LIMIT) --patch $@.new \
	  --report $(ECO_REPORTS)/eco_diff.txt,$(ECO_LOGS)/eco_diff.log)
	@mv $@.new $@
	@tail -3 $(ECO_LOGS)/eco_diff.log

# Layout ECO
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco_patch.txt $(ECO_A0)/6_final.odb $(ECO_SCRIPTS) constraints/func.sdc
	$(call eco_timed,eco_layout,env INPUT_DB=$(ECO_A0)/6_final.odb PATCH=$< OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v) OUTPUT_SPEF=$(@:.odb=.spef) CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  SDC=constraints/func.sdc THREADS=$(ECO_THREADS) REPORTS=$(ECO_REPORTS) laypnr -exit flow/eco.tcl,$(ECO_LOGS)/eco_layout.log)
	@cat $(ECO_REPORTS)/eco_counts.txt

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

# GDS, as for A0
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def scripts/def_to_gds.py
	$(call eco_timed,eco_gds,$(or $(PYTHON_EXE),python3) scripts/def_to_gds.py --def $< \
	  --tech $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef $(ECO_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef) \
	  $(addprefix --gds $(ECO_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds) \
	  --allow-empty '^fakeregfile_' --out $@,$(ECO_LOGS)/eco_gds.log)

# Slack before and after, each mode and corner from its own session on the extracted parasitics
ECO_SLACK_RUNS := a0_func a0_shift b0_func b0_shift

eco-slack: $(ECO_DIR)/6_final.odb
	@for run in $(ECO_SLACK_RUNS); do \
	  case $$run in a0_*) db=$(ECO_A0);; *) db=$(ECO_DIR);; esac; \
	  case $$run in *_shift) sdc=constraints/shift.sdc;; *) sdc=constraints/func.sdc;; esac; \
	  env INPUT_DB=$$db/6_final.odb SPEF=$$db/6_final.spef SDC=$$sdc REPORT=$(ECO_REPORTS)/slack_$$run.txt \
	    CORNERS="slow fast" CLOCK_TREE_BUILT=1 THREADS=$(ECO_THREADS) REPORTS=$(ECO_REPORTS) \
	    laypnr -exit flow/eco_slack.tcl > $(ECO_LOGS)/slack_$$run.log 2>&1 \
	    || { echo "eco-slack: $$run failed, see $(ECO_LOGS)/slack_$$run.log"; exit 1; }; \
	done
	@{ printf "%-6s %-8s %-6s %10s %10s %10s\n" mode corner check a0_wns_ps b0_wns_ps b0_failing; \
	  for mode in func shift; do \
	    paste $(ECO_REPORTS)/slack_a0_$$mode.txt $(ECO_REPORTS)/slack_b0_$$mode.txt | tail -n +2 | \
	      awk -v mode=$$mode '{ printf "%-6s %-8s %-6s %10s %10s %10s\n", mode, $$1, $$2, $$3, $$8, $$10 }'; \
	  done; } | tee $(ECO_REPORTS)/eco_slack.txt
	@if awk 'NR > 1 && $$5 < 0 { bad = 1 } END { exit !bad }' $(ECO_REPORTS)/eco_slack.txt; then \
	  echo "eco-slack: B0 misses timing"; exit 1; fi

# Scan shift on B0's netlist, chains traced from the netlist
# The checks take the layout as built and never rebuild it.
eco_need = @test -f $(1) || { echo "$@: no input $(1)"; exit 1; }

eco-scan:
	$(call eco_need,$(ECO_DIR)/6_final.v)
	$(MAKE) --no-print-directory check-scan NETLIST=$(ECO_DIR)/6_final.v BUILD=$(dir $(ECO_DIR))
	@cp $(dir $(ECO_DIR))checks/6_final/chains.txt $(ECO_REPORTS)/scan_chains.txt

# Equivalence of B0's layout netlist and B0's RTL
# As for A0, in the real build folder with the inputs one level below. B0's synthesis stages serve as
# hints: without them the search for the register pairing ran out of its budget.
ECO_EQ_DIR = $(realpath $(ECO_DIR))/eqcheck

eco-eqcheck:
	$(call eco_need,$(ECO_DIR)/6_final.v)
	@test -n "$(realpath $(ECO_DIR))" || { echo "eco-eqcheck: $(ECO_DIR) does not resolve"; exit 1; }
	@rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	$(call eco_timed,eco_eqcheck_ref,gatesyn ref --top $(TOP) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(ECO_EQ_DIR)/in/ref.v $(addprefix $(ECO_B0_SRC)/,$(RTL_FILES)),$(ECO_LOGS)/eco_eqcheck_ref.log)
	python3 scripts/remove_ports.py $(ECO_DIR)/6_final.v $(ECO_EQ_DIR)/in/placed.v scan_out
	cp -r $(ECO_B0_SYNTH)/stages $(ECO_EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(ECO_THREADS)|" tools/eqcheck.yaml > $(ECO_EQ_DIR)/job.yaml
	$(call eco_timed,eco_eqcheck,(cd $(ECO_EQ_DIR) && eqcheck --config job.yaml),$(ECO_LOGS)/eco_eqcheck.log)
	@tail -5 $(ECO_LOGS)/eco_eqcheck.log
