# Testbench runs in Poppy and in Verilator

TB_BUILD := $(BUILD)/tb
TB_TOP := store_mshr_tb
A0_SRC := $(BUILD)/a0/src
A0_PATCHES := eco/fix_bench.patch eco/up_window_bench.patch
TB_FILES := $(A0_SRC)/tb/store_mshr_ref.sv $(A0_SRC)/tb/store_mshr_tb.sv
TB_RTL := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))
TB_MODELS := $(wildcard sim/*.sv)
TB_SOURCES := $(TB_FILES) $(TB_RTL) $(TB_MODELS)
BENCH_RUNS ?= workload latency_and_full_after_fill commit_and_up_window_under_load snoop predictor fallback reset_core_and_reset_short_pulse \
              reset_cfg_and_reset_read_edge fill_pressure random_and_fill_stream_order \
              protocol_and_window_under_load snoop_stream_and_reset_glitch
BENCH_RUNS_64 ?= fallback protocol
BENCH_PERIOD_NS ?= 1.111
TB_THREADS ?= 4
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) --top-module $(TB_TOP)

.PHONY: a0-src sim sim-verilator sim-entries64

# A0's testbench: the committed one with the bench patch of the defect runs, as at the other levels
# Every hunk must apply exactly, and a reject stops the build. The copy is made beside the old one and
# replaces it only when its content differs, so that a run still reading the old copy is not disturbed.
a0-src:
	@rm -rf $(A0_SRC).new && mkdir -p $(A0_SRC).new
	@git archive HEAD tb | tar -x -C $(A0_SRC).new
	@for patch_file in $(A0_PATCHES); do \
	  echo "a0-src: applying $$patch_file"; \
	  patch -d $(A0_SRC).new -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file \
	    || { echo "a0-src: $$patch_file does not apply to HEAD"; exit 1; }; \
	done
	@if find $(A0_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "a0-src: rejected hunks left in $(A0_SRC).new"; exit 1; fi
	@if diff -rq $(A0_SRC).new $(A0_SRC) > /dev/null 2>&1; then rm -rf $(A0_SRC).new; \
	else rm -rf $(A0_SRC) && mv $(A0_SRC).new $(A0_SRC); fi
	@echo "a0-src: $(A0_SRC) holds A0's testbench on $$(git rev-parse --short HEAD)"

$(TB_FILES) &: tb/store_mshr_ref.sv tb/store_mshr_tb.sv $(A0_PATCHES)
	@$(MAKE) --no-print-directory a0-src

# Run every plusargs set of a bench binary and judge each log by its last line. Verilator's own closing
# report lines start with "- " and are left out.
define run_bench
	@fail=0; for run in $(2); do \
	  log=$(1)/$$run.log; start=$$(date +%s.%N); \
	  $(3) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|ERROR" $$log; then \
	    printf "bench %-14s pass  %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "bench %-14s FAIL  %6.2f s  (%s)\n" $$run $$seconds $$log; grep -m 3 "BENCH FAIL\|%Error\|ERROR" $$log; fail=1; \
	  fi; \
	done; exit $$fail
endef

$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_SOURCES) $(wildcard design.json)
	@mkdir -p $(@D)
	@echo "bench: building in Verilator"
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) $(abspath $(TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

$(TB_BUILD)/verilator64/V$(TB_TOP): $(TB_SOURCES) $(wildcard design.json)
	@mkdir -p $(@D)
	@echo "bench: building in Verilator with ENTRIES at 64"
	verilator $(VERILATOR_FLAGS) -DBENCH_ENTRIES=64 -Mdir $(@D) $(abspath $(TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

sim-verilator: $(TB_BUILD)/verilator/V$(TB_TOP)
	$(call run_bench,$(TB_BUILD)/verilator,$(BENCH_RUNS),$<)

sim-entries64: $(TB_BUILD)/verilator64/V$(TB_TOP)
	$(call run_bench,$(TB_BUILD)/verilator64,$(BENCH_RUNS_64),$<)

$(TB_BUILD)/poppy/files.f: $(TB_SOURCES) $(wildcard design.json)
	@mkdir -p $(@D)
	@printf "%s\n" $(abspath $(TB_SOURCES)) > $@

sim: $(TB_BUILD)/poppy/files.f
	$(call run_bench,$(TB_BUILD)/poppy,$(BENCH_RUNS),poppy sim -f $< --top $(TB_TOP) --seed 1 --cache $(TB_BUILD)/poppy/cache --threads $(TB_THREADS))
