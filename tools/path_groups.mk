# Slack of named path groups, with laypnr

# Any level's placed or routed database: its plan, and its own parasitics where the final stage wrote
# them. A database from before the clock tree is timed with ideal clocks and wires estimated from
# placement.
PG_DB ?= $(PNR_DIR)/6_final.odb
PG_SPEF ?= $(wildcard $(PG_DB:.odb=.spef))
PG_PLAN ?= $(PLAN_FILE)
PG_SDC ?= $(FUNC_SDC)
PG_GROUPS ?=
PG_CORNERS ?= slow
PG_CLOCK_TREE_BUILT ?= $(if $(filter 1_% 2_% 3_%,$(notdir $(PG_DB))),0,1)
PG_THREADS ?= 4
# A wire stretch for a study of a larger region, with parasitics estimated from placement
PG_WIRE_SCALE ?=
PG_REPORT ?= $(BUILD)/path_groups/path_groups.txt
PG_LOG ?= $(basename $(PG_REPORT)).log

.PHONY: path-groups

# The database is only read, never built here, so that no stage of its level is redone.
path-groups:
	@test -f $(PG_DB) || { echo "path-groups: no database $(PG_DB)"; exit 1; }
	@test -z "$(PG_SPEF)" || test -f $(PG_SPEF) || { echo "path-groups: no parasitics $(PG_SPEF)"; exit 1; }
	@test -z "$(PG_WIRE_SCALE)" || test -z "$(PG_SPEF)" || { echo "path-groups: PG_WIRE_SCALE needs PG_SPEF empty"; exit 1; }
	@test -z "$(PG_GROUPS)" || test -f $(PG_GROUPS) || { echo "path-groups: no group file $(PG_GROUPS)"; exit 1; }
	@mkdir -p $(dir $(PG_REPORT))
	@echo "path-groups: $(PG_DB) with $(or $(PG_SPEF),parasitics from placement), plan $(PG_PLAN)"
	@set -o pipefail; start=$$(date +%s); \
	  env INPUT_DB=$(PG_DB) SPEF=$(PG_SPEF) SDC=$(PG_SDC) PLAN=$(PG_PLAN) GROUPS=$(PG_GROUPS) WIRE_SCALE=$(PG_WIRE_SCALE) REPORT=$(PG_REPORT) \
	    CORNERS="$(PG_CORNERS)" CLOCK_TREE_BUILT=$(PG_CLOCK_TREE_BUILT) THREADS=$(PG_THREADS) \
	    laypnr -exit flow/path_groups.tcl 2>&1 | tee $(PG_LOG) | grep '^path groups:' \
	    || { echo "path-groups: failed, see $(PG_LOG)"; tail -20 $(PG_LOG); exit 1; }; \
	  echo "path-groups: $$(( $$(date +%s) - start )) s, report $(PG_REPORT)"
	@cat $(PG_REPORT)
