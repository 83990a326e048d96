include = "signoff/razgrad_uoc.limits.toml"
design = "design.json"

[vars]
synth = "build/synth"                   # the frozen synthesized netlist: the ECO changes no logic
layout = "build/layout"                 # the frozen layout's work folder, as LAYOUT_WORK
eco = "build/eco"                       # the ECO's work folder, as ECO_WORK

[files]
synth = "$synth/razgrad_uoc.v"
def = "$eco/final/6_final.def"
gds = "$eco/final/6_final.gds"

# The ECO swaps banned cells and repairs timing on the routed database. Swapped and added cells
# move, so placement, netlist and base layers are not held here, and the report of changed
# instances lists every such cell. The grid below M8 shares its layers with signal wires, so the
# project's check of that report compares the supply wiring on every layer instead.
[frozen]
start = "$layout/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the late kit update is taken by cell swaps and local repair on the frozen layout"

# The update raises the wire capacitance of M1 to M7 by 10% in the kit's extraction rules, and
# the timing of every corner is read from the updated copy of those rules.
[[corner]]
name = "SS"
role = "slow"
rcx = "$eco/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$eco/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$eco/kit/asap7/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/razgrad_uoc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/razgrad_uoc.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sram/fakeram7_256x256.sv"]

# Scan is stitched by the layout flow, so the RTL and the synthesized netlist have neither the
# chains nor the use of scan_in and scan_out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 32 scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite inputs that a single-word, non-bursting slave has no use for; CONTROL has seven bits"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle", "u_config_core.acknowledge_toggle"]
reason = "request and acknowledge toggles of the configuration channel, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the core-in-reset flag read by the AHB-Lite side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_index", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
reason = "request payload, held by the fabric side from its toggle until the acknowledge and captured under the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.snapshot"]
reason = "counter snapshot, held by the core side after its acknowledge and read under the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset input is asserted asynchronously into its synchronizer, which passes it to the logic at a clock edge and releases it after two; the core reset has a second chain, cleared at once, for lkp_ready and bld_ready"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_en holds both internal resets inactive in shift mode, so neither reset reaches a chain"

# Hand-off views of the ECO build, committed for chip integration and compared with those that
# 'make eco-handoff' builds
[[rebuilt]]
committed = "views/eco/razgrad_uoc.lef"
built = "$eco/handoff/razgrad_uoc/razgrad_uoc.lef"

[[rebuilt]]
committed = "views/eco/razgrad_uoc_*.lib"
built = "$eco/handoff/razgrad_uoc/razgrad_uoc_*.lib"

# Faults of the project's own checks on the ECO build
# Each build damages one built file of the copy (tests/faults/damage.py), and the command is the
# check that must catch it. The floorplan check belongs to the frozen build, whose floorplan the
# ECO keeps.
[[fault]]
name = "eco_change_not_reported"
build = "python3 tests/faults/damage.py drop-row --file build/eco/final/eco_changes.tsv --line 1"
command = "make eco-check -o eco-layout"
says = "and is not in the report"
needs = ["build/layout/final/6_final.def", "build/eco/final/6_final.def", "build/eco/final/eco_changes.tsv"]

[[fault]]
name = "eco_late_sram_clock"
build = "python3 tests/faults/damage.py swap-driver --def build/eco/final/6_final.def --sink 'g_bank[1].u_bank.tag_array.macro/clk' --master HB4xp67_ASAP7_75t_R"
command = "make clock-arrivals ASAP7_DIR=build/eco/kit/asap7 FINAL_DEF=build/eco/final/6_final.def CHECKS_DIR=build/eco/checks CLOCK_SPEF_FILE=build/eco/handoff/razgrad_uoc/razgrad_uoc_SS.spef"
says = "CLOCKS FAIL: SS: g_bank[1].u_bank.tag_array.macro/clk"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*",
         "build/eco/final/6_final.def", "build/eco/handoff/razgrad_uoc/razgrad_uoc_SS.spef"]

[[fault]]
name = "eco_scan_input_open"
build = "python3 tests/faults/damage.py disconnect --def build/eco/final/6_final.def --master SDFHx1_ASAP7_75t_L --pin SI"
command = "make scan-shift ASAP7_DIR=build/eco/kit/asap7 FINAL_DEF=build/eco/final/6_final.def CHECKS_DIR=build/eco/checks"
says = "SCAN FAIL"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*",
         "build/eco/final/6_final.def"]

[[fault]]
name = "eco_rvt_cells_as_slvt"
build = "python3 tests/faults/damage.py swap-flavour --def build/eco/final/6_final.def"
command = "make vt-share ASAP7_DIR=build/eco/kit/asap7 FINAL_DEF=build/eco/final/6_final.def"
says = "VT FAIL: SLVT share"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*",
         "build/eco/final/6_final.def"]

[[fault]]
name = "eco_abstract_pin_on_other_layer"
build = "python3 tests/faults/damage.py pin-layer --lef build/eco/handoff/razgrad_uoc/razgrad_uoc.lef --pin lkp_valid[0] --layer M9"
command = "make eco-handoff-check-abstract"
says = "VIEWS FAIL: pin lkp_valid[0] is on M9"
needs = ["build/eco/final/6_final.def"]

[[fault]]
name = "eco_gds_shape_off_outline"
build = "python3 tests/faults/damage.py stray-shape --gds build/eco/handoff/razgrad_uoc/razgrad_uoc.gds"
command = "make eco-handoff-check-gds"
says = "leaves the outline"
needs = ["build/eco/handoff/razgrad_uoc/razgrad_uoc.gds"]

[[fault]]
name = "eco_fast_model_with_slow_figures"
build = "python3 tests/faults/damage.py other-corner --lib build/eco/handoff/razgrad_uoc/razgrad_uoc_FF.lib --source build/eco/handoff/razgrad_uoc/razgrad_uoc_SS.lib"
command = "make -s eco-handoff-check-models CHECK_CORNERS=FF HANDOFF_FLAT_NETLIST=build/eco/handoff/razgrad_uoc/razgrad_uoc.v HANDOFF_FLAT_SPEF=build/eco/handoff/razgrad_uoc/razgrad_uoc_CORNER.spef"
says = "VIEWS FAIL: FF"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*",
         "build/eco/handoff/razgrad_uoc/razgrad_uoc_FF.lib", "build/eco/handoff/razgrad_uoc/razgrad_uoc_SS.lib",
         "build/eco/handoff/razgrad_uoc/razgrad_uoc.v", "build/eco/handoff/razgrad_uoc/razgrad_uoc_FF.spef"]

[[fault]]
name = "eco_parasitics_of_a_net_missing"
build = "python3 tests/faults/damage.py drop-net --spef build/eco/handoff/razgrad_uoc/razgrad_uoc_FF.spef"
command = "make -s eco-handoff-check-netlist-views NETLIST_VIEW_CORNERS=FF"
says = "VIEWS FAIL: netlist, parasitics or constraints unread at FF"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*",
         "build/eco/handoff/razgrad_uoc/razgrad_uoc.v", "build/eco/handoff/razgrad_uoc/razgrad_uoc_func.sdc", "build/eco/handoff/razgrad_uoc/razgrad_uoc_FF.spef"]
