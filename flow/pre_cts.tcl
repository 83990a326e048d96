# SRAM clock pins off the tree, and wire values for the tree

# The tree builder gives the macros a tree of their own, balanced apart from the registers. The
# SRAM clock pins are taken off the clock net here and joined to the register tree after it is
# built, at a point that clocks them early (post_cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend ::sram_clocks $iterm
      $iterm disconnect
    }
  }
}
if {[llength $::sram_clocks] != 8} {
  utl::error FLW 940 "Expected eight SRAM clock pins, found [llength $::sram_clocks]."
}
utl::report "Clock tree: [llength $::sram_clocks] SRAM clock pins held back"

# Tree wires
# The platform estimates clock wires at 51 ohm/um. The tree runs mostly on M4 and M5, at about
# 20 ohm/um, so M5's values are used.
set_wire_rc -clock -layer M5
