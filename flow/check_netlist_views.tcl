# Worst setup and hold of the hand-off netlist with its parasitics and constraints at one corner

set design razgrad_uoc
set views $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# Every net with a load must find its parasitics in the file. Outputs that drive nothing (the
# carry of some adders, the unused bits of a tag row) and inputs that nothing reads have no
# wire, or no net at all, and are passed over.
read_spef $views/${design}_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # A driver is a cell pin, or an input port, whose net has the port's name.
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "no parasitics: $name, a driver that the netlist does not have"
    incr missing
    continue
  }
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "no parasitics: $name"
    incr missing
  }
}
puts "$missing loaded nets without parasitics"
if {$missing} {
  error "${design}_$corner.spef misses $missing loaded nets"
}

read_sdc $views/${design}_func.sdc
check_setup -verbose

set file [open $::env(CHECK_RESULT) w]
puts $file "setup_ps\t[sta::format_time [sta::worst_slack_cmd max] 3]"
puts $file "hold_ps\t[sta::format_time [sta::worst_slack_cmd min] 3]"
close $file
report_worst_slack -max
report_worst_slack -min
