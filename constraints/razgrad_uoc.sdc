# Razgrad-UOC constraints, in ps and fF

# Modes
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "razgrad_uoc.sdc: unknown mode '$mode', expected func or shift"
}

# Core period of the build
# The released builds run clk at 1,176 ps and the speed grade at 1,000 ps. The build sets
# CORE_PERIOD, as a Tcl or an environment variable, and every crossing bound follows it.
set func_core_period 1176
if {[info exists ::env(CORE_PERIOD)]} {
    set func_core_period $::env(CORE_PERIOD)
}
if {[info exists ::CORE_PERIOD]} {
    set func_core_period $::CORE_PERIOD
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period $func_core_period
    set fabric_period 2500
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan enable
if {$mode eq "func"} {
    # Functional operation never raises scan_en. It reaches lkp_ready and bld_ready through the
    # reset that drops them, a port-to-port path that no single cycle could hold.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The tester holds scan_en high for the whole shift, which opens every clock gate and keeps
    # both internal resets released.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]

# Port budgets
# Delays count from the mean clock arrival at the registers once the tree is built. In shift mode
# every port gets 4 ns.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

if {$mode eq "func"} {
    array set input_budget {lookup 470 build 530 rename 640 lsu 640 fill 470 ahb 1250 other 640}
    array set output_budget {lookup 590 build 590 rename 590 fill 470 ahb 1250 other 590}
} else {
    foreach interface {lookup build rename lsu fill ahb other} {
        set input_budget($interface) 4000
        set output_budget($interface) 4000
    }
}

# Lookup, west edge
set lookup_inputs [get_ports {lkp_valid lkp_addr lkp_flush lkp_resume}]
set lookup_outputs [get_ports {lkp_ready lkp_miss_valid lkp_miss_addr}]
set_input_delay {*}$core -max $input_budget(lookup) $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set_output_delay {*}$core -max $output_budget(lookup) $lookup_outputs
set_output_delay {*}$core -min 0 $lookup_outputs

# Build, north edge
set build_inputs [get_ports {bld_valid bld_thread bld_addr bld_count bld_uops}]
set_input_delay {*}$core -max $input_budget(build) $build_inputs
set_input_delay {*}$core -min 0 $build_inputs
set_output_delay {*}$core -max $output_budget(build) [get_ports bld_ready]
set_output_delay {*}$core -min 0 [get_ports bld_ready]

# Rename, east edge
set rename_outputs [get_ports {ren_valid ren_thread ren_uops}]
set_input_delay {*}$core -max $input_budget(rename) [get_ports ren_ready]
set_input_delay {*}$core -min 0 [get_ports ren_ready]
set_output_delay {*}$core -max $output_budget(rename) $rename_outputs
set_output_delay {*}$core -min 0 $rename_outputs

# Load-store unit, east edge
set lsu_inputs [get_ports {lsu_l1_miss lsu_l2_miss lsu_inv_valid lsu_inv_thread}]
set_input_delay {*}$core -max $input_budget(lsu) $lsu_inputs
set_input_delay {*}$core -min 0 $lsu_inputs

# Fill bus, in on the south edge and out on the north edge
set fill_inputs [get_ports {fill_in_valid fill_in_data fill_in_addr fill_in_ecc}]
set fill_outputs [get_ports {fill_out_valid fill_out_data fill_out_addr fill_out_ecc}]
set_input_delay {*}$core -max $input_budget(fill) $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max $output_budget(fill) $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# AHB-Lite, west edge
set ahb_inputs [get_ports {hsel haddr htrans hwrite hsize hburst hprot hwdata hready}]
set ahb_outputs [get_ports {hreadyout hrdata hresp}]
set_input_delay {*}$fabric -max $input_budget(ahb) $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $output_budget(ahb) $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan, west edge
# Chain 31 holds the hclk registers and chains 0 to 30 the clk registers, so each scan port is
# timed against the clock of its own chain.
set fabric_chain 31
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain != $fabric_chain} {
        lappend core_scan_inputs "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max $input_budget(other) [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $output_budget(other) [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max $input_budget(other) [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max $output_budget(other) [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# Clock crossings
# clk and hclk are asynchronous. Every path between them ends on a synchronizer or carries data
# that the handshake holds stable, so each is bounded to one core period and not checked for hold.
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and hresetn assert asynchronously and are released through each domain's reset
# synchronizer, so they are bounded to one core period and not checked for hold.
set_max_delay $func_core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
