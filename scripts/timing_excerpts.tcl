# Worst paths by group and SRAM pin slacks, on a sign-off run's netlist, constraints and parasitics

foreach library $::env(EXCERPT_LIBS) {
  read_liberty $library
}
read_verilog $::env(EXCERPT_NETLIST)
link_design $::env(EXCERPT_TOP)

# The sign-off run writes its constraints in ns and fF, and reads the parasitics after them.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(EXCERPT_SDC)
read_spef $::env(EXCERPT_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps

report_parasitic_annotation
puts "EXCERPT corner $::env(EXCERPT_CORNER)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Registers and SRAMs
set macros [get_cells -filter "ref_name =~ $::env(EXCERPT_MACRO_CELLS)"]
set macro_names {}
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}
set registers {}
foreach cell [all_registers -cells] {
  if {![dict exists $macro_names [get_full_name $cell]]} {
    lappend registers $cell
  }
}
puts "EXCERPT cells [llength $registers] registers, [llength $macros] macros"

proc excerpt {side name args} {
  puts "EXCERPT begin $side $name"
  report_checks -path_delay $side -format full_clock_expanded -digits 2 {*}$args
  puts "EXCERPT end"
}

# Worst path of each group
if {$::env(EXCERPT_SETUP)} {
  excerpt max registers_to_registers -from $registers -to $registers
  excerpt max inputs_to_registers -from [all_inputs -no_clocks] -to $registers
  excerpt max registers_to_outputs -from $registers -to [all_outputs]
  excerpt max into_srams -to $macros
  excerpt max out_of_srams -from $macros
}
if {$::env(EXCERPT_HOLD)} {
  excerpt min all_paths
}

# Core reset, from the synchronizer's plain second stage to its loads and the fill gate
set core_reset [get_cells u_core_reset.second_stage*]
if {[llength $core_reset] != 1} {
  error "[llength $core_reset] cells match u_core_reset.second_stage*, expected one"
}
if {$::env(EXCERPT_SETUP)} {
  excerpt max core_reset -from $core_reset
  excerpt max fill_gate_enable -from $core_reset -to [get_pins u_fill_stage.second_gate.gate/ENA]
}
if {$::env(EXCERPT_HOLD)} {
  excerpt min core_reset -from $core_reset
  excerpt min fill_gate_enable -from $core_reset -to [get_pins u_fill_stage.second_gate.gate/ENA]
}

# SRAM pin slacks and clock lead
# Only paths between the SRAMs and registers count. On a path from an SRAM back into an SRAM
# (the tag read-modify-write) the lead moves launch and capture alike. A -from filter of every
# register took two minutes a query, so the worst few paths to each pin are read instead and
# those that start or end on an SRAM are dropped. The lead is read on late arrivals, as the
# clock arrival check reads it.
proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [dict exists $::macro_names [get_full_name [$pin instance]]]
}

proc worst_slack_of {side args} {
  set worst ""
  set pin ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 8 \
                 -unique_paths_to_endpoint {*}$args] {
    if {[on_macro [get_property $end startpoint]] && [on_macro [get_property $end endpoint]]} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set pin [get_full_name [get_property $end endpoint]]
    }
  }
  # At TT every one of the worst few paths into two tag macros' write data was the
  # read-modify-write, so the registers and inputs are asked for by name there. It is slow, and
  # needed only where the quick query leaves nothing.
  if {$worst eq "" && [lsearch -exact $args -to] >= 0} {
    foreach end [find_timing_paths -path_delay $side -from [concat $::registers [all_inputs -no_clocks]] \
                   -group_path_count 1 -endpoint_path_count 1 {*}$args] {
      set worst [get_property $end slack]
      set pin [get_full_name [get_property $end endpoint]]
    }
  }
  if {$worst eq ""} {
    return [list none -]
  }
  return [list $worst $pin]
}

if {$::env(EXCERPT_SRAM)} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[dict exists $macro_names [get_full_name [$pin instance]]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  puts "EXCERPT register_mean $count $mean"

  foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin ""
    set address {}
    set data {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set pin_name [lindex [split [get_full_name $pin] /] end]
      if {$pin_name eq $::env(EXCERPT_MACRO_CLOCK)} {
        set clock_pin $pin
      } elseif {[string match $::env(EXCERPT_MACRO_DATA) $pin_name]} {
        lappend data $pin
      } else {
        lappend address $pin
      }
    }
    if {$clock_pin eq "" || ![llength $address] || ![llength $data]} {
      error "$name: no clock, address or data pins"
    }
    set lead [expr {$mean - [get_property $clock_pin arrival_max_rise]}]
    puts "EXCERPT sram $name lead $lead\
      address_setup [worst_slack_of max -to $address]\
      data_setup [worst_slack_of max -to $data]\
      input_hold [worst_slack_of min -to [concat $address $data]]\
      read_setup [worst_slack_of max -from $macro]\
      read_hold [worst_slack_of min -from $macro]"
  }
}
puts "EXCERPT done"
