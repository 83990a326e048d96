# Read-back of the abstract with the technology LEF

set design razgrad_uoc
set views $::env(CHECK_DIR)

read_lef $::env(CHECK_TECH_LEF)
read_lef $views/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef holds no macro $design"
}

# Pins against the ports of the netlist
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    incr signal_pins
  }
}
set port_bits 0
set file [open $views/$design.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?\S+;} $line -> kind range high low]} {
    incr port_bits [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
  }
}
close $file
if {$signal_pins != $port_bits} {
  error "$design.lef has $signal_pins signal pins, the netlist $port_bits port bits"
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  error "$design.lef has supply pins {$supply_pins}, expected VDD and VSS"
}

set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "%s: %.2f x %.2f um, %d signal pins, supplies %s, obstructions on %s" $design \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  $signal_pins [lsort $supply_pins] [lsort -unique $obstructed]]
