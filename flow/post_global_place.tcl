# Every endpoint timed once the chains are in

if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  utl::error FLW 913 "Some endpoints are unconstrained or unclocked."
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
