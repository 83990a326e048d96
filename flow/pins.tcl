# Pins by interface and edge

# Fill window: the centre channel, the widest gap between neighbouring data macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
set window {0 0}
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > [lindex $window 1] - [lindex $window 0]} {
    set window [list [lindex $west 1] [lindex $east 0]]
  }
}
lassign [lmap x $window {expr {double($x) / $dbu}}] window_west window_east
utl::report "Fill pin window from $window_west to $window_east um"

# Edges
set edges [list \
  left:* {lkp_* h* clk rst_n scan_*} \
  right:* {ren_* lsu_*} \
  top:0-$window_west {bld_*} \
  bottom:$window_west-$window_east {fill_in_*}]
set placed 0
foreach {region patterns} $edges {
  set ports [get_ports $patterns]
  set_io_pin_constraint -region $region -pin_names $ports
  incr placed [llength $ports]
}

# Fill bus straight across
# Each output bit sits right above its input bit, so the two stages run up one column of tracks.
set pairs {}
foreach port [get_ports fill_in_*] {
  set name [get_full_name $port]
  lappend pairs $name [string map {fill_in_ fill_out_} $name]
}
set_io_pin_constraint -mirrored_pins $pairs
incr placed [expr {[llength $pairs] / 2}]

set total [llength [$block getBTerms]]
if {$placed != $total} {
  utl::error FLW 903 "Pin constraints cover $placed of $total ports; give every interface an edge."
}
