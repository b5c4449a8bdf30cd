# Unit tests of the periphery units, in the simulator

UNIT_TESTS := reset_sync event_counters config_regs predictor
UNIT_SEED ?= 1

.PHONY: unit

unit:
	@failed=""; \
	for test in $(UNIT_TESTS); do \
	  echo "unit: running $$test"; \
	  timeout 10 poppy sim -f tests/unit/$$test.f --top $${test}_tb --timescale 1ns/1ps --seed $(UNIT_SEED) \
	    || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL:$$failed"; exit 1; fi; \
	echo "unit: PASS"
