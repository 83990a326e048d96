include = "signoff/razgrad_uoc.limits.toml"
design = "design.json"

[vars]
synth = "build/synth"                   # synthesis output folder, as SYNTH_DIR
layout = "build/layout"                 # the layout's work folder, as LAYOUT_WORK

[files]
synth = "$synth/razgrad_uoc.v"
def = "$layout/final/6_final.def"
gds = "$layout/final/6_final.gds"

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
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_en holds both internal resets inactive in shift mode, so neither reset reaches a chain"
