# Pins of the released block, read from its abstract

# Each pin takes the layer and the rectangle that the released abstract gives it, so a build in
# the released outline plugs into the core's floorplan unchanged. The pins are fixed, so the pin
# placer leaves them alone.
set block [ord::get_db_block]
set abstract [open $::env(RELEASED_ABSTRACT)]
set pin ""
set placed 0
while {[gets $abstract line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      utl::error FLW 906 "The released abstract has pin $pin, which this netlist lacks."
    }
    place_pin -pin_name $pin -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
    set pin ""
  }
}
close $abstract

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  utl::error FLW 907 "The released abstract places $placed of the $signals signal pins."
}
utl::report "Released pins: $placed placed from $::env(RELEASED_ABSTRACT)"
