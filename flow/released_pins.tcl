# Pins of the released block, read from its abstract

# Each pin takes the layer and the rectangle that the released abstract gives it, to the database
# unit, so a build in the released outline plugs into the core's floorplan unchanged. place_pin
# centres a pin on a whole unit and moved the 69 nm edge pins by 1 nm, so the shapes are made
# directly. FIRM is DEF's FIXED, which the pin placer leaves alone.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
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
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 908 "Pin $pin of the released abstract is on unknown layer $name."
    }
  } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      utl::error FLW 906 "The released abstract has pin $pin, which this netlist lacks."
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {int(round($value * $dbu))}}]
    $bpin setPlacementStatus FIRM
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
