# Revision B sources, synthesis and testbench runs

REVB_BUILD ?= $(BUILD)/revb
REVB_SRC := $(REVB_BUILD)/src
REVB_BASE ?= HEAD
REVB_PATCHES := eco/revb_rtl.patch $(wildcard eco/revb_bench.patch) eco/fix_bench.patch eco/up_window_bench.patch
REVB_RTL := $(addprefix $(REVB_SRC)/,$(RTL_FILES))
REVB_SYNTH := $(REVB_BUILD)/synth
REVB_CPUS ?= 0-2

.PHONY: revb-src revb-synth revb-synth-a0

# Copy the committed A0 sources and apply the patches
# The copy comes from git, like the synthesis snapshot, so edits in progress never reach revision B.
# Every hunk must apply exactly, and a reject stops the build.
revb-src:
	@rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)
	@git archive $(REVB_BASE) rtl tb | tar -x -C $(REVB_SRC)
	@for patch_file in $(REVB_PATCHES); do \
	  echo "revb-src: applying $$patch_file"; \
	  patch -d $(REVB_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file \
	    || { echo "revb-src: $$patch_file does not apply to $(REVB_BASE)"; exit 1; }; \
	done
	@if find $(REVB_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "revb-src: rejected hunks left in $(REVB_SRC)"; exit 1; fi
	@echo "revb-src: $(REVB_SRC) holds revision B on $$(git rev-parse --short $(REVB_BASE))"

# Synthesize revision B, and A0 with the same settings for the difference
# The script's thread count is kept, so that the netlist is the one the A0 flow would give, and the
# run is held to three processors instead.
revb-synth: revb-src
	@mkdir -p $(REVB_SYNTH)/b0
	taskset -c $(REVB_CPUS) gatesyn tools/synth.tcl $(REVB_SYNTH)/b0 $(FUNC_SDC) $(REVB_RTL) > $(REVB_SYNTH)/b0/synth.log 2>&1 \
	  || { tail -20 $(REVB_SYNTH)/b0/synth.log; exit 1; }
	@cat $(REVB_SYNTH)/b0/results.txt

revb-synth-a0:
	@rm -rf $(REVB_SYNTH)/a0/head && mkdir -p $(REVB_SYNTH)/a0/head
	@git archive $(REVB_BASE) rtl | tar -x -C $(REVB_SYNTH)/a0/head
	taskset -c $(REVB_CPUS) gatesyn tools/synth.tcl $(REVB_SYNTH)/a0 $(FUNC_SDC) $(addprefix $(REVB_SYNTH)/a0/head/,$(RTL_FILES)) \
	  > $(REVB_SYNTH)/a0/synth.log 2>&1 || { tail -20 $(REVB_SYNTH)/a0/synth.log; exit 1; }
	@cat $(REVB_SYNTH)/a0/results.txt

# Revision B testbench
# The patched bench runs on the B0 copy under the B0 training rule, and on the A0 RTL under the A0 rule,
# which shows that its reference model holds both. Its predictor run goes on to the training cases.
REVB_TB_BUILD := $(REVB_BUILD)/tb
REVB_TB_FILES := $(REVB_SRC)/tb/store_mshr_ref.sv $(REVB_SRC)/tb/store_mshr_tb.sv
REVB_BENCH_RUNS ?= $(patsubst predictor,predictor_training,$(BENCH_RUNS))
REVB_A0_RTL := $(addprefix $(REVB_BUILD)/a0/,$(RTL_FILES))

.PHONY: sim-revb sim-revb-verilator sim-revb-a0

$(REVB_TB_BUILD)/poppy/b0.f: revb-src
	@mkdir -p $(@D)
	@printf "%s\n" $(abspath $(REVB_TB_FILES) $(REVB_RTL) $(TB_MODELS)) > $@

$(REVB_TB_BUILD)/poppy/a0.f: revb-src
	@mkdir -p $(@D)
	@rm -rf $(REVB_BUILD)/a0 && mkdir -p $(REVB_BUILD)/a0
	@git archive $(REVB_BASE) rtl | tar -x -C $(REVB_BUILD)/a0
	@printf "%s\n" $(abspath $(REVB_TB_FILES) $(REVB_A0_RTL) $(TB_MODELS)) > $@

sim-revb: $(REVB_TB_BUILD)/poppy/b0.f
	$(call run_bench,$(REVB_TB_BUILD)/poppy,$(REVB_BENCH_RUNS),poppy sim -f $< --top $(TB_TOP) --seed 1 \
	  --cache $(REVB_TB_BUILD)/poppy/cache_b0 --threads $(TB_THREADS) +rule=b0)

sim-revb-a0: $(REVB_TB_BUILD)/poppy/a0.f
	@mkdir -p $(REVB_TB_BUILD)/poppy/a0
	$(call run_bench,$(REVB_TB_BUILD)/poppy/a0,$(REVB_BENCH_RUNS),poppy sim -f $< --top $(TB_TOP) --seed 1 \
	  --cache $(REVB_TB_BUILD)/poppy/cache_a0 --threads $(TB_THREADS) +rule=a0)

sim-revb-verilator: $(REVB_TB_BUILD)/poppy/b0.f
	@mkdir -p $(REVB_TB_BUILD)/verilator
	@echo "bench: building revision B in Verilator"
	verilator $(VERILATOR_FLAGS) -Mdir $(REVB_TB_BUILD)/verilator -f $< > $(REVB_TB_BUILD)/verilator/build.log 2>&1 \
	  || (tail -20 $(REVB_TB_BUILD)/verilator/build.log; exit 1)
	$(call run_bench,$(REVB_TB_BUILD)/verilator,$(REVB_BENCH_RUNS),$(REVB_TB_BUILD)/verilator/V$(TB_TOP))

# Synthesize the predictor alone in both revisions, without timing, to size the change of its T1 step
REVB_PREDICTOR_FILES := rtl/sram_1r1w_128x64.sv rtl/store_predictor.sv
REVB_PREDICTOR_LIBS = $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib))

.PHONY: revb-synth-predictor

revb-synth-predictor: revb-src revb-synth-a0
	@mkdir -p $(REVB_SYNTH)/predictor
	@for rev in a0 b0; do \
	  if [ $$rev = a0 ]; then dir=$(REVB_SYNTH)/a0/head; else dir=$(REVB_SRC); fi; \
	  taskset -c $(REVB_CPUS) gatesyn --top store_predictor $(REVB_PREDICTOR_LIBS) --threads 3 --same-polarity \
	    --dont-use 'DFFHQx4_*' --dont-use 'SDFH*' -o $(REVB_SYNTH)/predictor/$$rev.v \
	    $(addprefix $$dir/,$(REVB_PREDICTOR_FILES)) > $(REVB_SYNTH)/predictor/$$rev.log 2>&1 \
	    || { tail -20 $(REVB_SYNTH)/predictor/$$rev.log; exit 1; }; \
	  echo "$$rev: $$(grep FLOW-040 $(REVB_SYNTH)/predictor/$$rev.log)"; \
	done

# Count the gates that feed only the registers new in B0
.PHONY: revb-cones

revb-cones: revb-synth revb-synth-a0
	python3 scripts/new_register_cones.py $(REVB_SYNTH)/a0/$(TOP).v $(REVB_SYNTH)/b0/$(TOP).v
