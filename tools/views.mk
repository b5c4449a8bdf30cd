# Hand-off views

VIEWS_DIR := $(PNR_DIR)/views

.PHONY: views

views: $(VIEWS_DIR)/$(TOP).lef

# Timing views, parasitics and abstract
# Each corner's timing view and parasitics come from a session that loads that corner alone, under
# constraints without the ports' driving cell. The abstract and the constraints come last.
VIEW_CORNERS := slow typical fast
VIEWS_SCRIPTS := flow/setup.tcl flow/plan.tcl flow/views.tcl

$(STAMPS)/views.sha: $(PNR_DIR)/6_final.odb FORCE
	$(call stamp,$(PNR_DIR)/6_final.odb $(VIEWS_SCRIPTS) $(FUNC_SDC))

$(VIEWS_DIR)/undriven.sdc: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/undriven.sdc
	$(call timed,views_$*,env INPUT_DB=$(PNR_DIR)/6_final.odb VIEWS=$(VIEWS_DIR) VIEW=timing CORNERS=$* \
	  CLOCK_TREE_BUILT=1 SDC=$< THREADS=$(THREADS) REPORTS=$(REPORTS) laypnr -exit flow/views.tcl,$(LOGS)/views_$*.log)

$(VIEWS_DIR)/$(TOP).lef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
	$(call timed,views_abstract,env INPUT_DB=$(PNR_DIR)/6_final.odb VIEWS=$(VIEWS_DIR) VIEW=abstract \
	  $(LAYPNR_TREE) flow/views.tcl,$(LOGS)/views_abstract.log)
