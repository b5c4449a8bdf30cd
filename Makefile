# Store MSHR unit build

SHELL := /bin/bash
TOP := store_mshr
BUILD := build
THREADS ?= 8

.PHONY: all ci ci-a0 ci-signoff ci-revb signoff-revb signoff-grade sim model synth floorplan place cts route final views signoff clean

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

# A0's steps and B0's checks run in turn; the 1.0 GHz grade's, the compact derivative's and B1's steps run
# beside them on the free cores, and the 64-entry derivative's after them. B1's and the derivative's benches
# each compile to C++ that took up to 7 GB, and side by side with the rest they ran out of memory.
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=recurse ci-a0 grade-ci compact-ci compact-b1-ci
	$(MAKE) --no-print-directory e64-ci
	@mkdir -p $(BUILD) && $(MAKE) --no-print-directory check-requirements-fault
	@echo "ci: every step passed"

ci-a0: ci-signoff ci-flow ci-eqcheck ci-early ci-revb

ci-signoff: a0-src
	@echo "ci: sign-off checks $(SIGNOFF_CI_CHECKS)"
	signoff run signoff/store_mshr.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci

# Full sign-off from a clean checkout
# All six levels are rebuilt: A0 to GDS and the views, B0 as the ECO of A0's routed layout, the 1.0 GHz
# grade from B0's RTL in B0's outline, the compact derivative from B0's RTL in its own outline, B1 as the
# metal-only ECO of the compact's routed layout, and the 64-entry derivative from B1's RTL in its own
# outline. Three builds go side by side, each on a third of the cores, and the 64-entry derivative follows
# the grade. The thread count is pinned, so that a rebuild repeats exactly. The sign-off command then runs
# on each level in turn, and each level's own checks beside the next level's run; the target fails if any
# of them fails. The sign-off runs go one after the other:
# side by side they outgrew the machine's 47 GB and one was killed.
REVB_OUT := $(BUILD)/signoff/revb
GRADE_OUT := $(BUILD)/signoff/grade
COMPACT_OUT := $(BUILD)/signoff/compact
E64_OUT := $(BUILD)/signoff/e64
SIGNOFF_BUILD_THREADS ?= 5

# Cores of each sign-off run
# With every core, B1's run alone outgrew the machine's 47 GB and was killed.
SIGNOFF_JOBS ?= 8

.PHONY: check-requirements check-requirements-fault signoff-build signoff-build-b0 signoff-build-grade signoff-build-compact \
        signoff-compact signoff-e64

SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_STEPS := so-a0 so-b0 so-grade so-compact so-compact-b1 so-e64 oc-a0 oc-b0 oc-grade oc-compact oc-compact-b1 \
  oc-e64

signoff: check-requirements
	$(MAKE) signoff-build
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j2 --output-sync=recurse signoff-steps
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo "not run"); \
	  echo "signoff: $$step $$result"; [ "$$result" = pass ] || status=1; done; \
	echo "signoff: make exits $$status"; exit $$status

# Checking steps
# The six sign-off runs go one after the other (so-*), each after the one before; each level's own
# checks (oc-*) start once its sign-off run has written the bench logs that they read, beside the next
# sign-off run. Every step writes pass or fail into $(SIGNOFF_STATUS), so a failure stops no other step.
# $(call signoff_step,NAME,COMMANDS)
define signoff_step
	@echo "signoff: $(1) starts at $$(date +%H:%M:%S)"
	@if { $(2); }; then echo pass > $(SIGNOFF_STATUS)/$(1); else echo fail > $(SIGNOFF_STATUS)/$(1); fi
	@echo "signoff: $(1) $$(cat $(SIGNOFF_STATUS)/$(1)) at $$(date +%H:%M:%S)"
endef

.PHONY: signoff-steps $(SIGNOFF_STEPS)
signoff-steps: $(SIGNOFF_STEPS)

so-a0:
	$(call signoff_step,so-a0,$(MAKE) signoff-run)
so-b0: so-a0
	$(call signoff_step,so-b0,$(MAKE) signoff-revb)
so-grade: so-b0
	$(call signoff_step,so-grade,$(MAKE) signoff-grade)
so-compact: so-grade
	$(call signoff_step,so-compact,$(MAKE) signoff-compact)
so-compact-b1: so-compact
	$(call signoff_step,so-compact-b1,$(MAKE) signoff-compact-b1)
so-e64: so-compact-b1
	$(call signoff_step,so-e64,$(MAKE) signoff-e64)

oc-a0: so-a0
	$(call signoff_step,oc-a0,$(MAKE) own-checks BENCH_LOGS='$(BUILD)/signoff/full/bench/run.test=*.log')
oc-b0: so-b0
	$(call signoff_step,oc-b0,$(MAKE) eco-scan && $(MAKE) eco-eqcheck && $(MAKE) own-checks NETLIST=$(BUILD)/revb/pnr/6_final.v \
	  DEF=$(BUILD)/revb/pnr/6_final.def BUILD=$(BUILD)/revb REV=b0 PNR_DIR=$(BUILD)/revb/pnr OWN_REPORTS=$(BUILD)/pnr/reports \
	  BENCH_LOGS='$(REVB_OUT)/bench/run.test=*.log')
oc-grade: so-grade
	$(call signoff_step,oc-grade,$(MAKE) grade-eqcheck && $(MAKE) grade-own-checks)
oc-compact: so-compact
	$(call signoff_step,oc-compact,$(MAKE) compact-eqcheck && $(MAKE) compact-own-checks)
oc-compact-b1: so-compact-b1
	$(call signoff_step,oc-compact-b1,$(MAKE) compact-b1-eqcheck && $(MAKE) compact-b1-own-checks)
oc-e64: so-e64
	$(call signoff_step,oc-e64,$(MAKE) e64-eqcheck && $(MAKE) e64-own-checks)

# The layouts and views of all six levels, three builds side by side
# Each build's steps go in turn, since the views never start the flow that they read. B1 follows the
# compact, whose routed database it starts from.
signoff-build:
	$(MAKE) -j3 --output-sync=recurse signoff-build-b0 signoff-build-grade signoff-build-compact THREADS=$(SIGNOFF_BUILD_THREADS)

signoff-build-b0:
	$(MAKE) final gds
	$(MAKE) views
	$(MAKE) eco
	$(MAKE) views REV=b0

signoff-build-grade:
	$(MAKE) grade-gds
	$(MAKE) grade-views
	$(MAKE) e64-gds
	$(MAKE) e64-views

signoff-build-compact:
	$(MAKE) compact-gds
	$(MAKE) compact-views
	$(MAKE) compact-b1-gds
	$(MAKE) compact-b1-views

# The Python packages that the ECO imports, checked before anything is built
check-requirements:
	@python3 scripts/check_requirements.py

# The check must fail on a requirements file whose pin no installed package meets
check-requirements-fault:
	@mkdir -p $(BUILD); if python3 scripts/check_requirements.py --requirements tests/cases/requirements_unmet.txt > $(BUILD)/requirements_fault.log 2>&1; then \
	  echo "check-requirements-fault: the check passed an unmet requirement"; exit 1; fi
	@grep "pip install -r tests/cases/requirements_unmet.txt" $(BUILD)/requirements_fault.log
	@echo "check-requirements-fault: the check failed on the unmet requirement, as it must"

# Sign-off of the 64-entry derivative
signoff-e64:
	$(MAKE) --no-print-directory e64-gds
	signoff run signoff/$(TOP)_e64.toml --out $(E64_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Sign-off of the compact derivative
signoff-compact:
	$(MAKE) --no-print-directory compact-gds
	signoff run signoff/$(TOP)_compact.toml --out $(COMPACT_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Sign-off of the 1.0 GHz grade
signoff-grade:
	$(MAKE) --no-print-directory grade-gds
	signoff run signoff/$(TOP)_1ghz.toml --out $(GRADE_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Sign-off of revision B
signoff-revb: $(BUILD)/revb/pnr/6_final.odb $(BUILD)/revb/pnr/6_final.gds
	signoff run signoff/$(TOP)_revb.toml --out $(REVB_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Revision B's lock, design and bench checks for CI
ci-revb:
	$(MAKE) --no-print-directory revb-src
	signoff run signoff/$(TOP)_revb.toml --only lock,design,bench --out $(BUILD)/signoff/ci_revb
