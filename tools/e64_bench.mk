# The derivative's window probe on B1's function at 48 entries, in Poppy
# The probe is a part of the derivative's bench patch. CI runs it on B1's RTL, where it must pass, and on
# the same RTL with tests/cases/window_mutant.patch, which applies a down event only at the fallback's first
# data beat, where it must fail.

E64_WINDOW_BUILD := $(BUILD)/e64_window
E64_WINDOW_PATCHES := eco/revb_rtl.patch eco/revb_bench.patch eco/b1_rtl.patch eco/b1_bench.patch eco/e64_bench.patch \
  eco/fix_bench.patch eco/up_window_bench.patch
E64_WINDOW_THREADS ?= 2
E64_WINDOW_ARGS := +test=order_window +period_ns=1.111

.PHONY: e64-window-b1 e64-window-mutant

# Copy A0's sources and apply the patches; $(call e64_window_src,FOLDER,EXTRA PATCHES)
define e64_window_src
	@rm -rf $(1) && mkdir -p $(1)
	@git archive HEAD rtl tb | tar -x -C $(1)
	@for patch_file in $(E64_WINDOW_PATCHES) $(2); do \
	  patch -d $(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file > /dev/null \
	    || { echo "$@: $$patch_file does not apply"; exit 1; }; \
	done
	@printf "%s\n" $(abspath $(addprefix $(1)/,tb/store_mshr_ref.sv tb/store_mshr_tb.sv $(RTL_FILES)) $(TB_MODELS)) > $(1)/files.f
endef

# Run the probe and keep its log; the status of the simulator is left to the caller
define e64_window_run
	@echo "$@: order_window on $(2)"
	-poppy sim -f $(1)/files.f --top $(TB_TOP) --seed 1 --cache $(1)/cache --threads $(E64_WINDOW_THREADS) \
	  $(E64_WINDOW_ARGS) > $(1)/order_window.log 2>&1
endef

e64-window-b1:
	$(call e64_window_src,$(E64_WINDOW_BUILD)/b1,)
	$(call e64_window_run,$(E64_WINDOW_BUILD)/b1,B1 at 48 entries)
	@grep "unit out of reset with 48 entries" $(E64_WINDOW_BUILD)/b1/order_window.log > /dev/null \
	  || { echo "$@: the unit did not report 48 entries"; tail -5 $(E64_WINDOW_BUILD)/b1/order_window.log; exit 1; }
	@grep "order window, .*lookups before the window" $(E64_WINDOW_BUILD)/b1/order_window.log
	@last=$$(grep -v "^- " $(E64_WINDOW_BUILD)/b1/order_window.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|ERROR" $(E64_WINDOW_BUILD)/b1/order_window.log; then \
	  echo "$@: the probe failed on B1"; grep -m 5 "BENCH FAIL\|ERROR" $(E64_WINDOW_BUILD)/b1/order_window.log; exit 1; fi
	@echo "$@: the order-window probe passed on B1 at 48 entries"

e64-window-mutant:
	$(call e64_window_src,$(E64_WINDOW_BUILD)/mutant,tests/cases/window_mutant.patch)
	$(call e64_window_run,$(E64_WINDOW_BUILD)/mutant,B1 with the late down event)
	@if grep -v "^- " $(E64_WINDOW_BUILD)/mutant/order_window.log | tail -n 1 | grep -qx "BENCH PASS"; then \
	  echo "$@: the probe passed the mutant"; exit 1; fi
	@grep "ERROR .*order window, .*after the fallback request missed the down event" $(E64_WINDOW_BUILD)/mutant/order_window.log \
	  | head -2 | grep . || { echo "$@: no missed down event named"; tail -5 $(E64_WINDOW_BUILD)/mutant/order_window.log; exit 1; }
	@echo "$@: the probe failed on the mutant, as it must"
