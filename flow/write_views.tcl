# Abstract and netlist of the routed block

set design razgrad_uoc
set views $::env(VIEWS_DIR)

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
