# Razgrad-UOC on OpenROAD-flow-scripts, asap7
export DESIGN_NAME = razgrad_uoc
export PLATFORM = asap7
export NUM_CORES = 8

flow_dir := $(abspath $(dir $(DESIGN_CONFIG)))
project_dir := $(abspath $(flow_dir)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(project_dir)/build/synth/razgrad_uoc.v
export SDC_FILE ?= $(project_dir)/constraints/razgrad_uoc.sdc
# The flow drops SDC_FILE after synthesis. The clock tree hook reads the constraints again.
export CONSTRAINTS_SDC := $(SDC_FILE)
export POST_SYNTH_TCL = $(flow_dir)/post_synth.tcl

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Libraries and corners
# The first flavour gives the taps, ties and fill. The platform's own default corner is the fast one.
export ASAP7_USE_VT = LVT RVT SLVT

# Registers, latches and clock gates stay LVT, so repair may not swap them to another Vt. The
# platform sets this list after us, hence the override; its own entries are repeated here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
  DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline and every pin are release 1.1's, read from the committed abstract, so the block
# keeps its place in the core's floorplan. Utilization and aspect only size a first outline
# when no abstract is given.
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT_RATIO = 2
export RELEASED_ABSTRACT = $(project_dir)/views/frozen/razgrad_uoc.lef
export PRE_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_insert.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FOOTPRINT_TCL = $(flow_dir)/released_pins.tcl
export IO_CONSTRAINTS =
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/fixed_pins_place.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_PDN_TCL = $(flow_dir)/post_pdn.tcl

# Pins
# The fill bus needs 625 pins on each of the south and north edges within the centre channel,
# so pins may sit on neighbouring tracks.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
# A target density below the platform's keeps local density well under 70%, which leaves room
# for cell swaps and local repair in a later change to the frozen layout.
export SCAN_CHAINS = 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/post_global_place.tcl
export POST_RESIZE_TCL = $(flow_dir)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/post_detail_place.tcl

# Clock tree
# Registers, clock gates and tree buffers are LVT. The skew bound keeps the tree builder from
# spending skew on timing, so the port registers stay near the mean arrival.
export PRE_CTS_TCL = $(flow_dir)/pre_cts.tcl
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
# SRAM clock branch
# The trim aims the lead over the mean register arrival, from late arrivals in ps, at 30 to 50 at
# the slow and typical corners and 15 to 50 at the fast one. These targets sit well inside the
# windows that the SRAM pin timing allows and the arrival check holds (at least 34.9 ps inside at SS
# and TT, 3.4 ps at FF), and route-11 and eco-2 were trimmed to them. The flow times no typical corner.
# There the lead comes to 0.35 of the slow lead plus 0.65 of the fast one, within 0.5 ps on every
# branch that we measured. Each branch picks its tap with the first buffer, and then takes the
# size from the list that leaves the most margin to the three windows.
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export SRAM_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 30 50
export SRAM_CLOCK_FAST_LEAD = 15 50
export SRAM_CLOCK_TYPICAL_WEIGHT = 0.35
# The routed trim reads leads up to 2.2 ps longer than sign-off does, so it aims 2.5 ps above
# the lower ends of the windows.
export SRAM_CLOCK_EXTRACTION_GUARD = 2.5
# Timing is repaired in the hook, once the port budgets are read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Repair
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
# The flow drops HOLD_SLACK_MARGIN before detailed routing, so the routed repair has its own.
export ROUTED_HOLD_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/post_detail_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(flow_dir)/pre_final_report.tcl
