# Speed grade 1000: gatesyn and laypnr on the frozen RTL at 1,000 ps under the updated kit
# Needs tools.mk (synthesis), layout.mk, checks.mk, handoff.mk and eco.mk (the updated kit) first.

GRADE_WORK ?= build/grade
GRADE_PERIOD_PS := 1000
GRADE_THREADS ?= 8

grade_work := $(abspath $(GRADE_WORK))
grade_synth := $(GRADE_WORK)/synth
grade_netlist := $(grade_synth)/razgrad_uoc.v
grade_results := $(grade_work)/results/asap7/razgrad_uoc/grade
grade_reports := $(grade_work)/reports/asap7/razgrad_uoc/grade
grade_final := $(grade_work)/final

# Synthesis against the updated kit's Liberty, with its banned cells barred
grade_libs := $(patsubst $(FLOW_HOME)/platforms/asap7/%,$(eco_kit)/%,$(SLOW_LIBS))

.PHONY: grade-synth grade-netlist grade-place grade-cts grade-global-route grade-route grade-final \
  grade-layout grade-check

grade-synth: $(grade_netlist)

$(grade_netlist): tools/synth.tcl constraints/razgrad_uoc.sdc $(RTL_FILES) $(eco_kit)/banned_cells.txt
	mkdir -p $(grade_synth)
	SYNTH_DIR=$(grade_synth) SYNTH_THREADS=$(TOOL_THREADS) CORE_PERIOD=$(GRADE_PERIOD_PS) \
	SYNTH_LIBS="$(grade_libs)" SYNTH_PLATFORM=$(eco_kit) SYNTH_BANNED=$(eco_kit)/banned_cells.txt \
	RTL_FILES="$(RTL_FILES)" FLOW_HOME=$(FLOW_HOME) \
	  gatesyn --run-record $(grade_synth)/run.json tools/synth.tcl > $(grade_synth)/synth.log 2>&1 \
	  || { tail -n 30 $(grade_synth)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(grade_synth)/synth.log

# Layout
# The flow reads the updated kit's copy, and flow/grade.mk holds what the grade changes.
grade_flow := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/grade.mk) WORK_HOME=$(grade_work) FLOW_VARIANT=grade \
  FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(eco_kit) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(GRADE_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(grade_netlist)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(grade_results)/1_2_yosys.v -o $(grade_results)/1_2_yosys.sdc

grade-netlist: $(grade_netlist) $(eco_kit)/banned_cells.txt
	mkdir -p $(grade_results)
	if ! cmp -s $(grade_netlist) $(grade_results)/1_2_yosys.v \
	  || ! cmp -s $(LAYOUT_SDC) $(grade_results)/1_2_yosys.sdc; then \
	  rm -f $(grade_results)/[1-6]_*; \
	  cp $(grade_netlist) $(grade_results)/1_2_yosys.v; \
	  cp $(LAYOUT_SDC) $(grade_results)/1_2_yosys.sdc; \
	fi

grade-place: grade-netlist
	$(grade_flow) place

grade-cts: grade-netlist
	$(grade_flow) cts

grade-global-route: grade-netlist
	$(grade_flow) $(grade_results)/5_1_grt.odb

grade-route: grade-netlist
	$(grade_flow) $(grade_results)/5_3_fillcell.odb $(grade_results)/5_route.sdc

# The routed repair of the released build (flow/eco.tcl) runs here too, in place of the flow's
# copy of the filled route.
$(grade_results)/5_4_eco.odb: $(grade_results)/5_3_fillcell.odb flow/eco.tcl
	$(grade_flow) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(grade_results)/5_route.odb

grade-final: grade-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(grade_results)/5_4_eco.odb
	$(grade_flow) finish

grade-layout: grade-final
	mkdir -p $(grade_final)
	$(PYTHON) flow/escape_def_names.py $(grade_results)/6_final.def $(grade_final)/6_final.def
	cp $(grade_results)/6_final.gds $(grade_results)/6_final.v $(grade_final)/

# Hand-off views of the grade, as for the released builds, from the updated kit's copy and with
# the grade's core period in the constraints
GRADE_SIGNOFF_DIR ?= build/signoff/razgrad_uoc_1000

grade_handoff := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CORE_PERIOD=$(GRADE_PERIOD_PS) \
  ASAP7_DIR=$(ECO_WORK)/kit/asap7 HANDOFF_DB=$(GRADE_WORK)/results/asap7/razgrad_uoc/grade/6_final.odb \
  HANDOFF_GDS=$(GRADE_WORK)/final/6_final.gds HANDOFF_DEF=$(GRADE_WORK)/final/6_final.def \
  HANDOFF_DIR=$(GRADE_WORK)/handoff/razgrad_uoc HANDOFF_WORK=$(GRADE_WORK)/handoff_work \
  HANDOFF_SIGNOFF=$(GRADE_SIGNOFF_DIR) HANDOFF_COMMITTED=views/grade HANDOFF_TARGET=grade-handoff \
  HANDOFF_PERIOD_PS=$(GRADE_PERIOD_PS) \
  $(foreach corner,SS TT FF,HANDOFF_RULES_$(corner)=$(ECO_WORK)/kit/asap7/rcx_patterns.rules)

grade_handoff_targets := grade-handoff-views grade-handoff-check grade-views \
  $(addprefix grade-handoff-check-,abstract gds models netlist netlist-views)

.PHONY: grade-handoff grade-outline $(grade_handoff_targets)

grade-handoff: grade-layout
	$(grade_handoff) handoff
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-outline

# The same without the layout's prerequisites, for a grade that is already built
$(grade_handoff_targets):
	$(grade_handoff) $(patsubst grade-%,%,$@)

# Outline and pins of the grade's abstract against the released block's
grade-outline:
	mkdir -p $(GRADE_WORK)/handoff_work
	$(PYTHON) flow/check_abstract.py --lef $(GRADE_WORK)/handoff/razgrad_uoc/razgrad_uoc.lef \
	  --released views/frozen/razgrad_uoc.lef --report $(GRADE_WORK)/handoff_work/check_outline.txt

# Project checks on the grade: no banned cell, scan shift, SLVT share and clock arrivals, the
# last with the parasitics of the grade's sign-off run and its own lead windows, derived from
# the SRAM pin slacks of run grade-3 (Specification, Speed grade 1000) and rounded inward
GRADE_CLOCK_LEAD_SS ?= -34.0 139.0
GRADE_CLOCK_LEAD_TT ?= -6.0 158.5
GRADE_CLOCK_LEAD_FF ?= 13.1 163.3

grade_checks := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  CORE_PERIOD=$(GRADE_PERIOD_PS) CLOCK_PERIOD_PS=$(GRADE_PERIOD_PS) \
  ASAP7_DIR=$(ECO_WORK)/kit/asap7 FINAL_DEF=$(GRADE_WORK)/final/6_final.def CHECKS_DIR=$(GRADE_WORK)/checks \
  CLOCK_SPEF_DIR=$(GRADE_SIGNOFF_DIR)/parasitics \
  $(foreach corner,SS TT FF,CLOCK_LEAD_$(corner)="$(GRADE_CLOCK_LEAD_$(corner))")

grade_check_targets := grade-banned-cells grade-scan-shift grade-vt-share grade-clock-arrivals

.PHONY: grade-checks $(grade_check_targets)

grade-checks: grade-layout
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(grade_check_targets)

# Each alone, without the layout's prerequisites
$(grade_check_targets):
	$(grade_checks) $(patsubst grade-%,%,$@)

# Floorplan and scan targets on the grade's placement. The grade inherits the released build's
# floorplan settings, so the check reads them from the released configuration.
.PHONY: grade-check
grade-check: grade-place
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	  --def $(grade_results)/3_5_place_dp.def --lef $(layout_lefs) \
	  $(if $(wildcard $(grade_final)/6_final.def),--routed-def $(grade_final)/6_final.def)
