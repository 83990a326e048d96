# Liberty timing model of the routed block at one corner

set design razgrad_uoc
set corner $::env(VIEWS_CORNER)

# Only this corner's libraries are loaded. With several corners in one session, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top level.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Timer settings of the tool that runs this script, from the make include
eval $::env(VIEWS_TIMER_SETTINGS)

# The constraints come without their driving cells, so that no driver on the clock port is
# counted into the arcs. The top level drives the port itself.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_OUT)
