# Constraints of one mode, as timed on the routed block

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the mean clock arrival of the routed tree. Written out, they become
# fixed delays against a reference register pin, so the file no longer needs the helper that the
# source constraints call. The usual form of the writer drops set_case_analysis, which holds
# scan_en in both modes, so the compatible form is written.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -compatible -digits 3 $::env(VIEWS_OUT)
