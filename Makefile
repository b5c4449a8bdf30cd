# Store MSHR unit build

SHELL := /bin/bash
TOP := store_mshr
BUILD := build
THREADS ?= 8

.PHONY: all ci ci-signoff sim model synth floorplan place cts route final views signoff clean

all: final

# tool rules and flow stages
include $(wildcard tools/*.mk)
include $(wildcard model/*.mk)

clean:
	rm -rf $(BUILD)/*

# Continuous integration
# Each sign-off run gets its own folder, because a run empties the folder that it writes.
# Coverage joined at the RTL freeze.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-signoff ci-flow ci-eqcheck ci-early
	@echo "ci: every step passed"

ci-signoff:
	@echo "ci: sign-off checks $(SIGNOFF_CI_CHECKS)"
	signoff run signoff/store_mshr.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci

# Full sign-off from a clean checkout
# Every stage is rebuilt to GDS and the views; the sign-off command and the own checks then run on the
# final layout, and the target fails if either fails.
signoff:
	$(MAKE) final gds views
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks BENCH_LOGS='$(BUILD)/signoff/full/bench/run.test=*.log' || status=1; \
	echo "signoff: make exits $$status"; exit $$status
