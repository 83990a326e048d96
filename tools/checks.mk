# Project checks beside the sign-off command

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_DIR ?= build/checks
RTL_FILES ?= rtl/uoc_pkg.sv $(filter-out rtl/uoc_pkg.sv,$(wildcard rtl/*.sv))
SRAM_MODELS ?= $(wildcard rtl/sram/*.sv)

# Kit views
# The SIMPLE RVT set ships twice at FF, and the flow uses the older one.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM := $(ASAP7_DIR)/lib/NLDM
ASAP7_MACRO_LIBS := $(ASAP7_NLDM)/fakeram7_64x256.lib $(ASAP7_NLDM)/fakeram7_256x256.lib
asap7_cell_libs = $(filter-out %250407.lib.gz,$(foreach family,SEQ INVBUF SIMPLE AO OA,\
  $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))))
ASAP7_LEFS := $(addprefix $(ASAP7_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_256x256.lef fakeram7_64x256.lef)

# The final layout, as the sign-off configuration names it
FINAL_DEF ?= build/layout/final/6_final.def

.PHONY: checks xprop scan-shift vt-share clock-arrivals banned-cells

# Every check runs even after one fails, and make then fails.
checks:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) xprop scan-shift vt-share clock-arrivals

# Four-state run of the RTL from power-up
XPROP_DIR ?= $(CHECKS_DIR)/xprop
XPROP_FILES ?= $(RTL_FILES) $(SRAM_MODELS) tests/xprop/ICGx2_ASAP7_75t_L.sv
XPROP_SEED ?= 1

xprop:
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_FILES) tests/xprop/razgrad_uoc_xprop_tb.sv > $(XPROP_DIR)/files.f
	poppy sim -f $(XPROP_DIR)/files.f --top razgrad_uoc_xprop_tb --seed $(XPROP_SEED) --threads 4 \
	  > $(XPROP_DIR)/sim.log 2>&1; status=$$?; log=$(XPROP_DIR)/sim.log; \
	  grep -E '^XPROP [0-9]' $$log | head -n 20; \
	  grep -E 'XPROP (activity|PASS|FAIL)' $$log || tail -n 20 $$log; \
	  grep -q '^XPROP PASS' $$log && exit $$status; exit 1

# Scan shift through every chain of the layout's netlist
# Cell models are written from the Liberty functions. Those leave out the clock gates, so the chain
# tracer writes them, with empty models of the tap cells.
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_LAYOUT ?= $(FINAL_DEF)
SCAN_NETLIST ?= $(SCAN_DIR)/$(basename $(notdir $(SCAN_LAYOUT))).v
SCAN_CHAINS ?= 32
SCAN_LIBS := $(call asap7_cell_libs,TT)

$(SCAN_DIR)/$(basename $(notdir $(SCAN_LAYOUT))).v: $(SCAN_LAYOUT)
	mkdir -p $(dir $@)
	NETLIST_LAYOUT=$< NETLIST_LEFS="$(ASAP7_LEFS)" NETLIST_FILE=$@ \
	  laypnr -exit scripts/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBS); write_verilog -noattr $@" > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --top razgrad_uoc --chains $(SCAN_CHAINS) \
	  --cell-models $(SCAN_DIR)/cells.v --liberty $(filter $(ASAP7_NLDM)/asap7sc7p5t_SEQ_%,$(SCAN_LIBS)) \
	  --out-chains $(SCAN_DIR)/chains.memh --out-models $(SCAN_DIR)/extra_cells.v > $(SCAN_DIR)/trace.log; \
	  status=$$?; tail -n 3 $(SCAN_DIR)/trace.log; exit $$status
	printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_DIR)/extra_cells.v $(SRAM_MODELS) $(SCAN_NETLIST) \
	  tests/scan/razgrad_uoc_scan_tb.sv > $(SCAN_DIR)/files.f
	poppy sim -f $(SCAN_DIR)/files.f --top razgrad_uoc_scan_tb --seed 1 --threads 4 \
	  +chains=$(SCAN_DIR)/chains.memh > $(SCAN_DIR)/sim.log 2>&1; status=$$?; log=$(SCAN_DIR)/sim.log; \
	  grep -E '^SCAN chain .*(cycle|FAIL)' $$log | head -n 40; \
	  grep -E 'SCAN (PASS|FAIL)' $$log || tail -n 20 $$log; \
	  grep -q '^SCAN PASS' $$log && exit $$status; exit 1

# No cell that the late kit update bans, for a layout under the updated kit (ASAP7_DIR)
banned-cells:
	$(PYTHON) scripts/check_banned_cells.py --def $(FINAL_DEF) --banned $(ASAP7_DIR)/banned_cells.txt

# SLVT share of the standard cells
VT_DEF ?= $(FINAL_DEF)
VT_MAX_PCT ?= 35

vt-share:
	$(PYTHON) scripts/check_vt_share.py --def $(VT_DEF) --lef $(ASAP7_LEFS) --max-pct $(VT_MAX_PCT)

# Clock arrivals at the registers and SRAMs, one session a corner, named as the sign-off run names them
# The routed layout takes the sign-off run's extracted parasitics. ASAP7 has one set of RC rules,
# so CLOCK_SPEF_FILE can give one SPEF for every corner instead. For a first look after the tree,
# set CLOCK_SPEF_DIR empty and the wires are estimated from placement.
CLOCK_DIR ?= $(CHECKS_DIR)/clocks
CLOCK_LAYOUT ?= $(FINAL_DEF)
CLOCK_SPEF_DIR ?= build/signoff/razgrad_uoc/parasitics
CLOCK_SPEF_FILE ?=
clock_spef = $(or $(CLOCK_SPEF_FILE),$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(1).spef))
CLOCK_CORNERS ?= SS TT FF
CLOCK_LIB_SS := $(call asap7_cell_libs,SS) $(ASAP7_MACRO_LIBS)
CLOCK_LIB_TT := $(call asap7_cell_libs,TT) $(ASAP7_MACRO_LIBS)
CLOCK_LIB_FF := $(call asap7_cell_libs,FF) $(ASAP7_MACRO_LIBS)

$(CLOCK_DIR)/%.csv: FORCE
	mkdir -p $(CLOCK_DIR)
	rm -f $@
	test -z "$(call clock_spef,$*)" || test -f $(call clock_spef,$*) \
	  || { echo "CLOCKS FAIL: no parasitics $(call clock_spef,$*)"; exit 1; }
	CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_LEFS="$(ASAP7_LEFS)" CLOCK_LIBS="$(CLOCK_LIB_$*)" \
	  CLOCK_SDC=constraints/razgrad_uoc.sdc CLOCK_RC=$(ASAP7_DIR)/setRC.tcl \
	  CLOCK_SPEF=$(call clock_spef,$*) CLOCK_CORNER=$* CLOCK_CSV=$@ \
	  laypnr -exit scripts/clock_arrivals.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(CLOCK_DIR)/$*.log; exit 1; }

# SRAM clock lead window at each corner, in ps, derived from the SRAM pin slacks of the
# depth-12 layout (Specification, SRAM clock lead window)
CLOCK_LEAD_SS ?= -37.3 152.3
CLOCK_LEAD_TT ?= -5.9 159.5
CLOCK_LEAD_FF ?= 12.8 163.6
CLOCK_PERIOD_PS ?= 1176

clock-arrivals: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).csv)
	$(PYTHON) scripts/check_clock_arrivals.py --arrivals $^ --corners $(CLOCK_CORNERS) \
	  --clock clk --period-ps $(CLOCK_PERIOD_PS) --macros 8 \
	  $(foreach corner,$(CLOCK_CORNERS),--lead-ps $(corner) $(CLOCK_LEAD_$(corner)))

.PHONY: FORCE
FORCE:
