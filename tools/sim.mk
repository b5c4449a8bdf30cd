# Testbench runs in Poppy and in Verilator

TB_BUILD := $(BUILD)/tb
TB_TOP := store_mshr_tb
TB_FILES := tb/store_mshr_ref.sv tb/store_mshr_tb.sv
TB_RTL := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))
TB_MODELS := $(wildcard sim/*.sv)
TB_SOURCES := $(TB_FILES) $(TB_RTL) $(TB_MODELS)
BENCH_RUNS ?= workload latency commit snoop predictor fallback reset_core reset_cfg fill_pressure random \
              protocol snoop_stream
BENCH_RUNS_64 ?= fallback protocol
BENCH_PERIOD_NS ?= 1.111
TB_THREADS ?= 4
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) --top-module $(TB_TOP)

.PHONY: sim sim-verilator sim-entries64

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
