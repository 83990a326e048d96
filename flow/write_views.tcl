# Abstract, netlist, parasitics and constraints of the routed block

set design razgrad_uoc
set views $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Abstract
# Every layer that the block uses is blocked over the whole outline, so the top level routes
# nothing across the block.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlist
# Taps, fill and decaps have supply pins only, so they are left out, as in the flow's own netlist.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend supply_only [$master getName]
    }
  }
}
write_verilog -remove_cells $supply_only $views/$design.v

# Parasitics
# The technology LEF gives the cut layers no resistance, so they take the platform's values per
# via, in ohms, before extraction.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
dict for {layer ohms} $via_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/${design}_SS.spef

# Constraints, functional mode
# The port budgets count from the mean clock arrival of the routed tree. Written out, they become
# fixed delays against a reference register pin, so the file no longer needs the helper that the
# source constraints call. The usual form of the writer drops set_case_analysis, which holds
# scan_en at 0, so the compatible form is written.
read_spef $views/${design}_SS.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -compatible -digits 3 $views/$design.sdc
