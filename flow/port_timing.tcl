# Setup, hold and clock-to-output at every port of the block, flat or through its timing model

set design razgrad_uoc

foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}

# The model is timed as one instance in a wrapper with the block's own ports.
if {$::env(PORTS_MODEL) ne ""} {
  set wrapper $::env(PORTS_WORK)/${design}_wrapper.v
  set names {}
  set declarations {}
  set connections {}
  set file [open $::env(PORTS_NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> kind range name]} {
      lappend names $name
      lappend declarations "  $kind $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $file
  if {[llength $declarations] == 0} {
    error "$::env(PORTS_NETLIST) declares no ports"
  }
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_wrapper
} else {
  read_verilog $::env(PORTS_NETLIST)
  link_design $design
  read_spef $::env(PORTS_SPEF)
}

# Port constraints
# Every port delay is 0 against the clock of its interface, with no uncertainty. An input's setup
# is then the period less its slack, its hold the negative of its early slack, and an output's
# clock-to-output the period less its slack (early: its early slack). Both resets assert
# asynchronously and are left out.
set periods {clk 1176 hclk 2500}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group hclk
set_case_analysis 0 [get_ports scan_en]

# Sign-off's drivers, loads and derates, in both runs
# In the model the derates fall on the clock-to-output arcs alone, which carry none of their own
# because the top level derates them as it derates its cells. The setup and hold arcs already hold
# the block's derates, and a delay derate leaves timing checks alone.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]

# AHB-Lite and the fabric's scan chain 31 are on hclk, every other port on clk
set skipped {clk hclk rst_n hresetn}
set fabric_ports [lmap port [get_ports {h* scan_in[31] scan_out[31]}] {get_full_name $port}]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  set clock [expr {$name in $fabric_ports ? "hclk" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    lappend ports [list $name input $clock]
  } else {
    set_output_delay 0 -clock $clock $port
    lappend ports [list $name output $clock]
  }
}

# One line a port: late and early figures in ps, or none where no path is timed. A slack of
# exactly 0 can also mean an unread input or an undriven output, so such a port is looked at again.
proc figure {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  if {$slack == 0} {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $through $port -path_delay $side]] == 0} {
      return none
    }
  }
  return $slack
}

proc port_figures {ports directions} {
  global periods
  set lines {}
  foreach entry $ports {
    lassign $entry name direction clock
    if {$direction ni $directions} {
      continue
    }
    set period [dict get $periods $clock]
    set port [get_ports $name]
    set late [figure $port max]
    set early [figure $port min]
    if {$late ne "none"} {
      set late [format %.2f [expr {$period - $late}]]
    }
    if {$early ne "none"} {
      set early [format %.2f [expr {$direction eq "input" ? -$early : $early}]]
    }
    lappend lines "$name\t$direction\t$clock\t$late\t$early"
  }
  return $lines
}

set lines [port_figures $ports {input output}]

set file [open $::env(PORTS_TSV) w]
puts $file "port\tdirection\tclock\tlate_ps\tearly_ps"
puts $file [join $lines "\n"]
close $file
puts "wrote [llength $lines] ports to $::env(PORTS_TSV)"
