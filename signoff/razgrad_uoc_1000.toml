include = "signoff/razgrad_uoc_1000.limits.toml"
design = "designs/razgrad_uoc_1000.json"

[vars]
grade = "build/grade"                   # the grade's work folder, as GRADE_WORK
eco = "build/eco"                       # the updated kit's copy lies in the ECO's work folder

[files]
synth = "$grade/synth/razgrad_uoc.v"
def = "$grade/final/6_final.def"
gds = "$grade/final/6_final.gds"

# The grade is laid out under the updated kit, whose extraction rules raise the wire capacitance
# of M1 to M7 by 10%, and every corner reads them.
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

# One set of constraints serves every build, and the grade sets its core period.
[[mode]]
name = "func"
sdc = ["constraints/razgrad_uoc.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/razgrad_uoc.sdc"]
vars = { CORE_PERIOD = "1000" }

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

# Hand-off views of the grade, committed for chip integration and compared with those that
# 'make grade-handoff' builds
[[rebuilt]]
committed = "views/grade/razgrad_uoc.lef"
built = "$grade/handoff/razgrad_uoc/razgrad_uoc.lef"

[[rebuilt]]
committed = "views/grade/razgrad_uoc_*.lib"
built = "$grade/handoff/razgrad_uoc/razgrad_uoc_*.lib"

# Faults of the project's own checks on the grade
# Each build damages one built file of the copy (tests/faults/damage.py), and the command is the
# check that must catch it.
[[fault]]
name = "grade_pin_moved"
build = "python3 tests/faults/damage.py shift-pin --lef build/grade/handoff/razgrad_uoc/razgrad_uoc.lef --pin bld_addr[0]"
command = "make grade-outline"
says = "OUTLINE FAIL: pin bld_addr[0]"
needs = ["build/grade/handoff/razgrad_uoc/razgrad_uoc.lef"]

[[fault]]
name = "grade_banned_cell"
build = "python3 tests/faults/damage.py swap-driver --def build/grade/final/6_final.def --sink 'g_bank[1].u_bank.tag_array.macro/clk' --master HB4xp67_ASAP7_75t_R"
command = "make grade-banned-cells"
says = "BANNED FAIL: 1 instances"
needs = ["build/eco/kit/asap7/banned_cells.txt", "build/grade/final/6_final.def"]

[[fault]]
name = "grade_late_sram_clock"
build = "python3 tests/faults/damage.py swap-driver --def build/grade/final/6_final.def --sink 'g_bank[1].u_bank.tag_array.macro/clk' --master HB4xp67_ASAP7_75t_R"
command = "make grade-clock-arrivals CLOCK_SPEF_FILE=build/grade/handoff/razgrad_uoc/razgrad_uoc_SS.spef"
says = "CLOCKS FAIL: SS: g_bank[1].u_bank.tag_array.macro/clk"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*",
         "build/grade/final/6_final.def", "build/grade/handoff/razgrad_uoc/razgrad_uoc_SS.spef"]

[[fault]]
name = "grade_scan_input_open"
build = "python3 tests/faults/damage.py disconnect --def build/grade/final/6_final.def --master SDFHx1_ASAP7_75t_L --pin SI"
command = "make grade-scan-shift"
says = "SCAN FAIL"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*", "build/grade/final/6_final.def"]

[[fault]]
name = "grade_rvt_cells_as_slvt"
build = "python3 tests/faults/damage.py swap-flavour --def build/grade/final/6_final.def"
command = "make grade-vt-share"
says = "VT FAIL: SLVT share"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*", "build/grade/final/6_final.def"]

[[fault]]
name = "grade_abstract_pin_on_other_layer"
build = "python3 tests/faults/damage.py pin-layer --lef build/grade/handoff/razgrad_uoc/razgrad_uoc.lef --pin lkp_valid[0] --layer M9"
command = "make grade-handoff-check-abstract"
says = "VIEWS FAIL: pin lkp_valid[0] is on M9"
needs = ["build/grade/final/6_final.def"]

[[fault]]
name = "grade_gds_shape_off_outline"
build = "python3 tests/faults/damage.py stray-shape --gds build/grade/handoff/razgrad_uoc/razgrad_uoc.gds"
command = "make grade-handoff-check-gds"
says = "leaves the outline"
needs = ["build/grade/handoff/razgrad_uoc/razgrad_uoc.gds"]

[[fault]]
name = "grade_fast_model_with_slow_figures"
build = "python3 tests/faults/damage.py other-corner --lib build/grade/handoff/razgrad_uoc/razgrad_uoc_FF.lib --source build/grade/handoff/razgrad_uoc/razgrad_uoc_SS.lib"
command = "make -s grade-handoff-check-models CHECK_CORNERS=FF HANDOFF_FLAT_NETLIST=build/grade/handoff/razgrad_uoc/razgrad_uoc.v HANDOFF_FLAT_SPEF=build/grade/handoff/razgrad_uoc/razgrad_uoc_CORNER.spef"
says = "VIEWS FAIL: FF"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*",
         "build/grade/handoff/razgrad_uoc/razgrad_uoc_FF.lib", "build/grade/handoff/razgrad_uoc/razgrad_uoc_SS.lib",
         "build/grade/handoff/razgrad_uoc/razgrad_uoc.v", "build/grade/handoff/razgrad_uoc/razgrad_uoc_FF.spef"]

[[fault]]
name = "grade_parasitics_of_a_net_missing"
build = "python3 tests/faults/damage.py drop-net --spef build/grade/handoff/razgrad_uoc/razgrad_uoc_FF.spef"
command = "make -s grade-handoff-check-netlist-views NETLIST_VIEW_CORNERS=FF"
says = "VIEWS FAIL: netlist, parasitics or constraints unread at FF"
needs = ["build/eco/kit/asap7/lib/NLDM/*", "build/eco/kit/asap7/lef/*",
         "build/grade/handoff/razgrad_uoc/razgrad_uoc.v", "build/grade/handoff/razgrad_uoc/razgrad_uoc_func.sdc", "build/grade/handoff/razgrad_uoc/razgrad_uoc_FF.spef"]
