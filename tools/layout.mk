# Layout: OpenROAD-flow-scripts driven by laypnr, pictures by openroad

LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_NETLIST ?= build/synth/razgrad_uoc.v
LAYOUT_SDC ?= constraints/razgrad_uoc.sdc
LAYOUT_WORK ?= build/layout
LAYOUT_PICTURE ?= $(LAYOUT_WORK)/reports/asap7/razgrad_uoc/base/3_place.png

layout_work := $(abspath $(LAYOUT_WORK))
layout_results := $(layout_work)/results/asap7/razgrad_uoc/base
layout_lefs := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_256x256.lef fakeram7_64x256.lef)
layout_flow := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(layout_work) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(layout_results)/1_2_yosys.v -o $(layout_results)/1_2_yosys.sdc

.PHONY: layout-netlist layout-floorplan layout-global-place layout-place layout-picture layout-check layout-clean \
  layout-cts layout-global-route layout-route layout-eco layout-final layout-handoff layout-final-picture

# The flow's own synthesis step is skipped: the netlist and constraints are copied in its place.
# Make is told to take these copies as old, so a new netlist clears every stage after them.
layout-netlist:
	mkdir -p $(layout_results)
	if ! cmp -s $(LAYOUT_NETLIST) $(layout_results)/1_2_yosys.v \
	  || ! cmp -s $(LAYOUT_SDC) $(layout_results)/1_2_yosys.sdc; then \
	  rm -f $(layout_results)/[1-6]_*; \
	  cp $(LAYOUT_NETLIST) $(layout_results)/1_2_yosys.v; \
	  cp $(LAYOUT_SDC) $(layout_results)/1_2_yosys.sdc; \
	fi

layout-floorplan: layout-netlist
	$(layout_flow) floorplan

layout-global-place: layout-netlist
	$(layout_flow) $(layout_results)/3_3_place_gp.odb

layout-place: layout-netlist
	$(layout_flow) place

# The hooks in flow/ are no prerequisites of the flow's stages. After a hook changes, remove the
# results of its stage and of every later one, or make takes the old ones as current.
layout-cts: layout-netlist
	$(layout_flow) cts

layout-global-route: layout-netlist
	$(layout_flow) $(layout_results)/5_1_grt.odb

layout-route: layout-netlist
	$(layout_flow) route

# The routed ECO (flow/eco.tcl) stands in for the flow's copy of 5_3_fillcell.odb to 5_route.odb,
# so the finishing stages take the changed database. It runs again whenever the filled route is newer.
layout-eco: layout-netlist
	$(layout_flow) $(layout_results)/5_3_fillcell.odb $(layout_results)/5_route.sdc
	$(MAKE) --no-print-directory -f tools/layout.mk $(layout_results)/5_4_eco.odb

$(layout_results)/5_4_eco.odb: $(layout_results)/5_3_fillcell.odb flow/eco.tcl
	$(layout_flow) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(layout_results)/5_route.odb

layout-final: layout-eco
	$(layout_flow) finish

# The sign-off configuration reads the final DEF and GDS from one fixed folder.
# laypnr writes flattened names with plain brackets, and OpenROAD then pairs none of them with the
# parasitics that it extracts, so the DEF is handed over with those brackets escaped.
layout_final := $(layout_work)/final
layout-handoff: layout-final
	mkdir -p $(layout_final)
	python3 flow/escape_def_names.py $(layout_results)/6_final.def $(layout_final)/6_final.def
	cp $(layout_results)/6_final.gds $(layout_results)/6_final.v $(layout_final)/

layout-final-picture: layout-handoff
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(layout_lefs)" \
	PICTURE_DEF=$(layout_final)/6_final.def PICTURE_FILE=$(layout_final)/6_final.png \
	$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# With FLOORPLAN_ROUTED_DEF the check also counts the wires across each channel of the routed
# layout. CI runs it before routing, without one.
layout-check: layout-place
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --def $(layout_results)/3_5_place_dp.def --lef $(layout_lefs) \
	  $(if $(FLOORPLAN_ROUTED_DEF),--routed-def $(FLOORPLAN_ROUTED_DEF))

layout-picture: layout-place
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(layout_lefs)" \
	PICTURE_DEF=$(layout_results)/3_5_place_dp.def PICTURE_FILE=$(abspath $(LAYOUT_PICTURE)) \
	$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

layout-clean:
	rm -rf $(layout_work)/results $(layout_work)/logs $(layout_work)/reports $(layout_work)/objects
