# Constraints: every name matches and every endpoint is timed

# The constraints are read again with each query that finds nothing recorded. The flow's own copy
# is written out by the timer, so later stages never see such a name.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [format {
    set found [::unchecked_%1$s {*}$args]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::unmatched [list %1$s {*}$args]
    }
    return $found
  } $query]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename ::$query ""
  rename ::unchecked_$query ::$query
}
foreach entry $::unmatched {
  utl::warn FLW 911 "Constraint query matches nothing: $entry"
}
if {[llength $::unmatched]} {
  utl::error FLW 912 "[llength $::unmatched] constraint queries match nothing."
}

if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  utl::error FLW 913 "Some endpoints are unconstrained or unclocked."
}
