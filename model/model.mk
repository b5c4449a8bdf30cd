# Protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_THREADS ?= 4

# Constant edits: a variant clears one fix, a configuration resizes a model
fix_off = s/^  FIX_$(1): true;/  FIX_$(1): false;/
LINES_CONFIG := s/^  LINES: 1;/  LINES: 2;/; s/^  SNOOPS: true;/  SNOOPS: false;/
PORTS_CONFIG := s/^  OTHER_FILLS: 0;/  OTHER_FILLS: 3;/; s/^  SNOOPS: true;/  SNOOPS: false;/

# Variants without one fix, and the error that each must report
MESSAGE_VARIANTS := R1 R4 R6 CASE1 CASE2_HOLD CASE2_ORDER WRITE_AFTER_REQUEST HIDE_BEFORE_DATA \
  HOLD_UNTIL_WRITE SNOOP_STALL
messages_R1 := deadlock
messages_R4 := second transaction with one transaction ID
messages_R6 := second transaction with one transaction ID
messages_CASE1 := line write without ownership
messages_CASE2_HOLD := stores to one byte made visible out of program order
messages_CASE2_ORDER := line write without ownership
messages_WRITE_AFTER_REQUEST := line write without ownership
messages_HIDE_BEFORE_DATA := line write without ownership
messages_HOLD_UNTIL_WRITE := answered written before the line write
messages_SNOOP_STALL := written answer passed over past the stall

PIPELINE_VARIANTS := R3_PENDING R3_SAME_CYCLE_HIT R3_MASK_WRITTEN R11 CASE3_STORE CASE3_FILL \
  FILL_PICK
pipeline_R3_PENDING := line write differs from the stores of its entry over the fill data
pipeline_R3_SAME_CYCLE_HIT := beat for a committed or free entry
pipeline_R3_MASK_WRITTEN := line write of a byte neither stored nor filled
pipeline_R11 := store-side mask row read at the edge it is written
pipeline_CASE3_STORE := store-side mask row read at the edge it is written
pipeline_CASE3_FILL := snoop-side mask row read at the edge it is written
pipeline_FILL_PICK := line write differs from the stores of its entry over the fill data
pipeline_ports_CASE5 := store beat displaced by a fill

.PHONY: model

# Check one model: check NAME SOURCE DEADLOCK EDITS EXPECTED. With an expected
# error, the model runs on one thread, so that its counterexample is the
# shortest and the same in every run, and must report that error.
model:
	@mkdir -p $(MODEL_BUILD)
	@check() { \
	  name=$$1; source=$$2; deadlock=$$3; edits=$$4; expected=$$5; \
	  build=$(MODEL_BUILD)/$$name; threads=$(MODEL_THREADS); \
	  echo "model $$name: generating the verifier"; \
	  sed "$$edits" $$source > $$build.m; \
	  if [ -n "$$edits" ] && cmp -s $$source $$build.m; then \
	    echo "model $$name: FAIL, the edit '$$edits' changed nothing"; return 1; \
	  fi; \
	  if [ -n "$$expected" ]; then threads=1; fi; \
	  rumur --deadlock-detection $$deadlock --colour off --threads $$threads --quiet \
	    --output $$build.c $$build.m || return 1; \
	  cc -O2 -mcx16 -o $$build $$build.c -lpthread || return 1; \
	  echo "model $$name: checking"; \
	  start=$$(date +%s%N); status=0; \
	  timeout $(MODEL_TIMEOUT) $$build > $$build.log 2>&1 || status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  seconds=$$(( tenths / 10 )).$$(( tenths % 10 )); \
	  explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$build.log \
	    | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'); \
	  found=$$(grep -A2 'error trace for the error' $$build.log | grep -v 'error trace' \
	    | grep -v '^[[:space:]]*$$' | head -1 | sed 's/^[[:space:]]*//'); \
	  uncovered=$$(grep -c 'not hit' $$build.log); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(MODEL_TIMEOUT) s"; return 1; \
	  fi; \
	  if [ -z "$$expected" ]; then \
	    if [ $$status -ne 0 ] || [ $$uncovered -ne 0 ] || ! grep -q 'No error found' $$build.log; then \
	      echo "model $$name: FAIL, exit $$status, $$uncovered covers not hit, $$found (see $$build.log)"; \
	      return 1; \
	    fi; \
	    echo "model $$name: pass, $$explored, $$seconds s"; \
	    return 0; \
	  fi; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$build.log; then \
	    echo "model $$name: FAIL, the variant found no error (exit $$status)"; return 1; \
	  fi; \
	  case "$$found" in \
	    *"$$expected"*) echo "model $$name: pass, fails as expected: $$found ($$explored, $$seconds s)";; \
	    *) echo "model $$name: FAIL, expected '$$expected', found '$$found'"; return 1;; \
	  esac; \
	}; \
	check messages model/messages.m stuck "" "" \
	$(foreach v,$(MESSAGE_VARIANTS),&& check messages_$(v) model/messages.m stuck \
	  "$(call fix_off,$(v))" "$(messages_$(v))") \
	&& check pipeline model/pipeline.m stuttering "" "" \
	$(foreach v,$(PIPELINE_VARIANTS),&& check pipeline_$(v) model/pipeline.m stuttering \
	  "$(call fix_off,$(v))" "$(pipeline_$(v))") \
	&& check pipeline_lines model/pipeline.m stuttering "$(LINES_CONFIG)" "" \
	&& check pipeline_ports model/pipeline.m stuttering "$(PORTS_CONFIG)" "" \
	&& check pipeline_ports_CASE5 model/pipeline.m stuttering \
	  "$(PORTS_CONFIG); $(call fix_off,CASE5)" "$(pipeline_ports_CASE5)" \
	&& echo "model: every model passes and every variant fails as expected"
