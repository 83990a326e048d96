# SRAM clock branch, port budgets from the built tree, and repair at both corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints against the built tree
# Port budgets count from the mean arrival at the registers, which the constraints find once
# the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "No rising clk arrival at $pin_name in corner $corner."
  }
  return [expr {($early + $late) / 2.0}]
}

# Taps on the free-running tree
# A tap is the output of a tree buffer that reaches the clk port through buffers alone, so no
# clock gate stands between it and an SRAM.
proc reaches_port {inst port} {
  while {1} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      return 0
    }
    foreach bterm [$input_net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
}
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![reaches_port [$driver getInst] $clock_port]} continue
  set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [$driver getAvgXY] found x y
  lappend taps [list $net $x $y [rise_arrival $pin_name slow]]
}
if {![llength $taps]} {
  utl::error FLW 942 "The clk tree has no buffer outside the clock gates."
}

# SRAM clock branch
# Every fakeram input needs 50 ps of hold, so the SRAMs are clocked ahead of the registers
# rather than padding 2,120 macro inputs with hold buffers. Each SRAM clock pin gets a buffer of
# its own, fed from the tap whose arrival plus that buffer's delay comes closest to the lead.
# Distance costs 0.2 ps a micron, to keep the branch short.
set lead $::env(SRAM_CLOCK_LEAD)
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $lead}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_delay 20.0
foreach iterm $::sram_clocks {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set halo [expr {[[$macro getHalo] xMax] + $dbu}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }

  set branch_name "[$macro getName]_clock"
  set buffer [odb::dbInst_create $block $buffer_master "${branch_name}_buffer"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block $branch_name]
  $branch setSigType CLOCK
  $iterm connect $branch
  [$buffer findITerm Y] connect $branch
  set buffer_input [$buffer findITerm A]

  # Two rounds: the first with an assumed buffer delay, the second with the one measured.
  foreach round {1 2} {
    set best {}
    foreach tap $taps {
      lassign $tap net x y arrival
      set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival + $buffer_delay - $target) + 0.2 * $distance}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival]
      }
    }
    lassign $best cost net tap_arrival
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer_input connect $net
    estimate_parasitics -placement
    set sram_pin "[$macro getName]/[[$iterm getMTerm] getName]"
    set arrival [rise_arrival $sram_pin slow]
    set buffer_delay [expr {$arrival - $tap_arrival}]
  }
  utl::report "SRAM clock [$macro getName]: tap [$net getName],\
    [format %.1f [expr {$register_mean - $arrival}]] ps ahead of the registers at the slow corner"
}

# Lead at each corner
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set leads {}
  foreach iterm $::sram_clocks {
    set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend leads [expr {$mean - [rise_arrival $sram_pin $corner]}]
  }
  utl::report "SRAM clock lead at $corner: [format %.1f [tcl::mathfunc::min {*}$leads]] to\
    [format %.1f [tcl::mathfunc::max {*}$leads]] ps, register mean [format %.1f $mean] ps"
}

# The port budgets follow the finished tree.
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair, functional mode
repair_timing_helper

# Hold repair, shift mode
# Shift mode has clocks and case analysis of its own, so hold is repaired against its constraints
# too. Setup there has 10 ns to spare.
set ::SIGNOFF_MODE shift
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper -hold
unset ::SIGNOFF_MODE
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
file delete $report
report_worst_slack -max
report_worst_slack -min
report_tns >> $report
report_wns >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack >> $report
