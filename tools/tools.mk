# Synthesis (gatesyn), equivalence (eqcheck) and simulation (poppy), for the top Makefile

FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS ?= 8
RTL_FILES ?= rtl/uoc_pkg.sv $(filter-out rtl/uoc_pkg.sv,$(wildcard rtl/*.sv))
SRAM_MODELS ?= $(wildcard rtl/sram/*.sv)

# Slow-corner libraries
# LVT comes first, because the first library sets the units and gives the registers and clock
# gates. RVT and SLVT add combinational cells only, and the macros come last.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach vt,LVT RVT SLVT, \
	  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB)/fakeram7_64x256.lib \
	$(ASAP7_LIB)/fakeram7_256x256.lib

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/razgrad_uoc.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/razgrad_uoc.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(RTL_FILES)" FLOW_HOME=$(FLOW_HOME) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# Equivalence
# The reference is the RTL as read, nothing optimised. Each job runs in the real path of its
# folder with its inputs one folder below, and only exit 0 passes.
EQ_DIR ?= build/eq
EQ_REFERENCE := $(EQ_DIR)/reference/razgrad_uoc.v
EQ_SCAN_REFERENCE := $(EQ_DIR)/reference/razgrad_uoc_noscan.v
PLACED_DB ?= build/layout/results/asap7/razgrad_uoc/base/3_5_place_dp.odb
PLACED_NETLIST := $(EQ_DIR)/razgrad_uoc_placed.v

# Repair may resize registers into any flavour, so the placed job reads every sequential library.
PLACED_LIBS := $(SLOW_LIBS) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

define eq_reference
	mkdir -p $(dir $@)
	gatesyn ref --top razgrad_uoc $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings $@.found $(1) -o $@ $(RTL_FILES)
endef

$(EQ_REFERENCE): $(RTL_FILES)
	$(call eq_reference,)

$(EQ_SCAN_REFERENCE): $(RTL_FILES)
	$(call eq_reference,--remove-port scan_out)

.PHONY: eq eq-placed
eq: $(EQ_REFERENCE) $(SYNTH_NETLIST)
	python3 tools/eqcheck/prepare.py --template tools/eqcheck/synth.yaml --job-dir $(EQ_DIR)/synth \
	  --reference $(EQ_REFERENCE) --netlist $(SYNTH_NETLIST) --hints $(SYNTH_DIR)/stages \
	  $(addprefix --lib ,$(SLOW_LIBS))
	cd $$(realpath $(EQ_DIR)/synth) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log; exit $$status

$(PLACED_NETLIST): $(PLACED_DB)
	mkdir -p $(dir $@)
	PLACED_DB=$< PLACED_NETLIST=$@ laypnr -exit tools/eqcheck/export_netlist.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }

eq-placed: $(EQ_SCAN_REFERENCE) $(PLACED_NETLIST) | $(SYNTH_NETLIST)
	python3 tools/eqcheck/prepare.py --template tools/eqcheck/placed.yaml --job-dir $(EQ_DIR)/placed \
	  --reference $(EQ_SCAN_REFERENCE) --netlist $(PLACED_NETLIST) --remove-port scan_out \
	  --hints $(SYNTH_DIR)/stages $(addprefix --lib ,$(PLACED_LIBS))
	cd $$(realpath $(EQ_DIR)/placed) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log; exit $$status

# Simulation
# Four-state runs of the testbench, one a plusargs word, for example
# make sim SIM_ARGS="+test=workload +period_ns=1.176"
# The RTL instantiates LVT clock gates, and the kit has Verilog models of its RVT cells only, so
# the simulator reads a copy of those with the LVT names.
SIM_DIR ?= build/sim
SIM_TOP ?= razgrad_uoc_tb
SIM_FILES ?= $(filter %_pkg.sv,$(wildcard tb/*.sv)) $(filter-out %_pkg.sv,$(wildcard tb/*.sv))
SIM_ARGS ?=
SIM_SEED ?= 1
SIM_CELLS := $(SIM_DIR)/asap7_seq_lvt.v

$(SIM_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

.PHONY: sim
sim: $(SIM_CELLS)
	printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) $(SIM_FILES) > $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f -v $(SIM_CELLS) -nospecify --top $(SIM_TOP) --seed $(SIM_SEED) \
	  --threads $(TOOL_THREADS) $(SIM_ARGS)
