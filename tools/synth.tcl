# Synthesis of razgrad_uoc at the slow corner

set out_dir $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(SYNTH_PLATFORM)]} {
    set platform $::env(SYNTH_PLATFORM)
}
file mkdir $out_dir

# Libraries
# The make include lists the slow-corner Liberty files in the order they must be read.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Barred cells
# The platform's fractional drives crowd the pins. Flops stay on rising-edge DFFHQN, which has a
# scan twin (SDFH), and DFFHQx4 has none. Latches, falling-edge flops and scan flops are left out.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF*}

# A build under the late kit update never uses the cells that the update bans.
if {[info exists ::env(SYNTH_BANNED)]} {
    set listing [open $::env(SYNTH_BANNED)]
    foreach line [split [read $listing] \n] {
        if {[string trim $line] ne ""} {
            lappend barred [lindex [split $line \t] 0]
        }
    }
    close $listing
}
set_dont_use $barred

# Design rules
# Registers are kept one to one with the RTL, with the RTL's polarity, so that the register-level
# equivalence checks pair them by name. Every module is built in place with the ports of the RTL,
# which costs about 2% of the cells and leaves each cell named by its unit.
set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}
set_keep_hierarchy -all -in_place

# Design
read_rtl -top razgrad_uoc {*}$::env(RTL_FILES)

# Constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/razgrad_uoc.sdc

# Synthesis margins
# A late derate 5% above the layout's leaves room for what placement and the clock tree lose.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# The port budgets count from the registers' mean clock arrival once the tree is built, but the
# estimate would start input paths at the clock source and hand them the whole tree depth. With no
# tree in the estimate the ports are timed as they will be. Clock gates are clocked ahead of their
# registers by the gate and its local tree, about 60 ps at the slow corner, which the gating check
# puts back.
set_layout_estimate -figures {latency 0}
set_clock_gating_check -setup 60

# Synthesis
synthesize -effort high -stages $out_dir/stages

# Netlist and reports
write_netlist -flat -paths $out_dir/razgrad_uoc.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_self_check > $out_dir/self_check.txt

# Cells by unit
# A unit is the first instance below the top whose name starts with u_, read from the written
# netlist because the paths of kept modules are whole only there.
set units {}
set netlist [open $out_dir/razgrad_uoc.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    set unit top
    set parts [split $name .]
    for {set level 0} {$level < [llength $parts] - 1} {incr level} {
        if {[string match u_* [lindex $parts $level]]} {
            set unit [join [lrange $parts 0 $level] .]
            break
        }
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 registers 0 area 0.0}
    }
    set figures [dict get $units $unit]
    dict incr figures cells
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr figures registers
    }
    set cell_area [get_property [get_lib_cells */$master] area]
    dict set figures area [expr {[dict get $figures area] + $cell_area}]
    dict set units $unit $figures
}
close $netlist
set report [open $out_dir/units.txt w]
puts $report [format "%-40s %8s %10s %10s" unit cells registers area_um2]
set totals {cells 0 registers 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
    set figures [dict get $units $unit]
    puts $report [format "%-40s %8d %10d %10.1f" $unit {*}[dict values $figures]]
    dict for {figure value} $figures {
        dict set totals $figure [expr {[dict get $totals $figure] + $value}]
    }
}
puts $report [format "%-40s %8d %10d %10.1f" total {*}[dict values $totals]]
close $report
