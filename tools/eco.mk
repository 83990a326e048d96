# Late kit update by ECO: laypnr on the frozen routed database, under an updated copy of the kit
# Needs layout.mk (frozen layout), checks.mk (kit views) and handoff.mk (view scripts) first.

ECO_WORK ?= build/eco
ECO_FROZEN_DB ?= $(layout_results)/6_final.odb
ECO_FROZEN_SDC ?= $(layout_results)/6_final.sdc
ECO_FROZEN_DEF ?= $(layout_final)/6_final.def
ECO_THREADS ?= 8

eco_work := $(abspath $(ECO_WORK))
eco_kit := $(eco_work)/kit/asap7
eco_results := $(eco_work)/results/asap7/razgrad_uoc/eco
eco_reports := $(eco_work)/reports/asap7/razgrad_uoc/eco
eco_final := $(eco_work)/final
eco_flow := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(eco_work) FLOW_VARIANT=eco \
  FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(eco_kit) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  BANNED_CELLS_FILE=$(eco_kit)/banned_cells.txt

.PHONY: eco-kit eco-layout eco-check eco-checks eco-handoff

# Updated kit
# The installed kit stays as it is. The frozen build reads it, and the ECO reads this copy.
eco-kit: $(eco_kit)/banned_cells.txt

$(eco_kit)/banned_cells.txt: eco/update_kit.py
	mkdir -p $(eco_work)
	$(PYTHON) eco/update_kit.py --kit $(FLOW_HOME)/platforms/asap7 --out $(eco_kit) \
	  > $(eco_work)/kit.log 2>&1 || { cat $(eco_work)/kit.log; exit 1; }
	cat $(eco_work)/kit.log

# Routed ECO and the flow's finishing stages on its result
$(eco_results)/5_route.odb: $(ECO_FROZEN_DB) $(ECO_FROZEN_SDC) $(eco_kit)/banned_cells.txt eco/eco.tcl
	mkdir -p $(eco_results)
	cp $(ECO_FROZEN_DB) $(eco_results)/5_5_frozen.odb
	cp $(ECO_FROZEN_SDC) $(eco_results)/5_5_frozen.sdc
	rm -f $(eco_results)/6_*
	$(eco_flow) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco

$(eco_results)/6_final.gds: $(eco_results)/5_route.odb
	$(eco_flow) do-finish do-gds

# Hand-off copies, with the DEF's bracket escapes as for the frozen layout
eco-layout: $(eco_final)/6_final.def

$(eco_final)/6_final.def: $(eco_results)/6_final.gds
	mkdir -p $(eco_final)
	$(PYTHON) flow/escape_def_names.py $(eco_results)/6_final.def $(eco_final)/6_final.def
	cp $(eco_results)/6_final.gds $(eco_results)/6_final.v $(eco_reports)/eco_changes.tsv $(eco_final)/

# Changed-instance report against the frozen and the ECO layouts
eco-check: eco-layout
	$(PYTHON) eco/check_changes.py --frozen $(ECO_FROZEN_DEF) --eco $(eco_final)/6_final.def \
	  --changes $(eco_final)/eco_changes.tsv --banned $(eco_kit)/banned_cells.txt

# Hand-off views of the ECO build, as for the frozen one but from the updated kit's copy, whose
# extraction rules the ECO's sign-off configuration gives every corner. Paths stay relative, so
# that a copy of the project and its build writes into its own folder.
ECO_SIGNOFF_DIR ?= build/signoff/razgrad_uoc_eco

eco_handoff := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  ASAP7_DIR=$(ECO_WORK)/kit/asap7 HANDOFF_DB=$(ECO_WORK)/results/asap7/razgrad_uoc/eco/6_final.odb \
  HANDOFF_GDS=$(ECO_WORK)/final/6_final.gds HANDOFF_DEF=$(ECO_WORK)/final/6_final.def \
  HANDOFF_DIR=$(ECO_WORK)/handoff/razgrad_uoc HANDOFF_WORK=$(ECO_WORK)/handoff_work \
  HANDOFF_SIGNOFF=$(ECO_SIGNOFF_DIR) HANDOFF_COMMITTED=views/eco HANDOFF_TARGET=eco-handoff \
  $(foreach corner,SS TT FF,HANDOFF_RULES_$(corner)=$(ECO_WORK)/kit/asap7/rcx_patterns.rules)

eco_handoff_targets := eco-handoff-views eco-handoff-check eco-views \
  $(addprefix eco-handoff-check-,abstract gds models netlist netlist-views)

.PHONY: $(eco_handoff_targets)

eco-handoff: eco-layout
	$(eco_handoff) handoff

# The same without the ECO's own prerequisites, for a layout that is already built
$(eco_handoff_targets):
	$(eco_handoff) $(patsubst eco-%,%,$@)

# Project checks on the ECO layout: scan shift, SLVT share and clock arrivals, the last with the
# parasitics of the ECO's sign-off run
eco-checks: eco-layout
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) scan-shift vt-share clock-arrivals \
	  ASAP7_DIR=$(eco_kit) FINAL_DEF=$(eco_final)/6_final.def CHECKS_DIR=$(eco_work)/checks \
	  CLOCK_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics
