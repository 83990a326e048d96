# Hand-off views: laypnr writes them from the routed database, openroad, sta and KLayout read them back

HANDOFF_DB ?= build/layout/results/asap7/razgrad_uoc/base/6_final.odb
HANDOFF_GDS ?= build/layout/final/6_final.gds
HANDOFF_DIR ?= build/handoff/razgrad_uoc
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF

# Kit views, from the checks include
handoff_libs = $(call asap7_cell_libs,$(1)) $(ASAP7_MACRO_LIBS)
handoff_tech_lef = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
handoff_rules = $(ASAP7_DIR)/rcx_patterns.rules

handoff_stem := $(HANDOFF_DIR)/razgrad_uoc
handoff_layout_views := $(handoff_stem).lef $(handoff_stem).v $(handoff_stem).sdc $(handoff_stem)_SS.spef
handoff_views := $(handoff_stem).gds $(handoff_layout_views) \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_stem)_$(corner).lib) \
  $(handoff_stem)_TT.spef $(handoff_stem)_FF.spef

.PHONY: handoff handoff-views handoff-check

handoff: handoff-check

handoff-views: $(handoff_views)

$(handoff_stem).gds: $(HANDOFF_GDS)
	mkdir -p $(dir $@)
	cp $< $@

# Abstract, netlist, parasitics and the functional constraints, in one session
$(handoff_layout_views) &: $(HANDOFF_DB) flow/write_views.tcl constraints/razgrad_uoc.sdc
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	VIEWS_DB=$(HANDOFF_DB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_SDC=constraints/razgrad_uoc.sdc \
	VIEWS_LIBS="$(call handoff_libs,SS)" VIEWS_RULES=$(handoff_rules) \
	  laypnr -threads $(HANDOFF_THREADS) -exit flow/write_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/views.log; exit 1; }

# The extraction rules hold a single model, so every corner reads the same parasitics.
$(handoff_stem)_TT.spef $(handoff_stem)_FF.spef: $(handoff_stem)_SS.spef
	cp $< $@

# The timing models read the constraints without their driving cells.
$(HANDOFF_WORK)/razgrad_uoc_model.sdc: constraints/razgrad_uoc.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# One session a corner, with only that corner's libraries loaded
$(handoff_stem)_%.lib: $(HANDOFF_DB) $(handoff_stem)_SS.spef $(HANDOFF_WORK)/razgrad_uoc_model.sdc \
  flow/write_timing_model.tcl
	VIEWS_DB=$(HANDOFF_DB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_CORNER=$* \
	VIEWS_SPEF=$(handoff_stem)_SS.spef VIEWS_SDC=$(HANDOFF_WORK)/razgrad_uoc_model.sdc \
	VIEWS_LIBS="$(call handoff_libs,$*)" \
	  laypnr -threads $(HANDOFF_THREADS) -exit flow/write_timing_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# Read-back of every view
# The netlist check fails on a loaded net without parasitics and on a constraint that matches nothing.
handoff-check: handoff-views
	CHECK_DIR=$(HANDOFF_DIR) CHECK_TECH_LEF=$(handoff_tech_lef) \
	  openroad -no_splash -no_init -threads 1 -exit flow/check_abstract.tcl > $(HANDOFF_WORK)/check_abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/check_abstract.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/check_abstract.log
	$(PYTHON) flow/check_gds.py $(handoff_stem).gds $(handoff_stem).lef
	CHECK_DIR=$(HANDOFF_DIR) CHECK_WORK=$(HANDOFF_WORK) \
	  sta -no_splash -exit flow/check_timing_models.tcl > $(HANDOFF_WORK)/check_models.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/check_models.log; exit 1; }
	cat $(HANDOFF_WORK)/check_models.log
	CHECK_DIR=$(HANDOFF_DIR) CHECK_LIBS="$(call handoff_libs,SS)" \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/check_netlist_views.tcl \
	  > $(HANDOFF_WORK)/check_netlist.log 2>&1 \
	  || { grep -v '^Warning 1212' $(HANDOFF_WORK)/check_netlist.log | tail -n 20; exit 1; }
	grep -v '^Warning 1212' $(HANDOFF_WORK)/check_netlist.log
	! grep -E 'not found' $(HANDOFF_WORK)/check_netlist.log
