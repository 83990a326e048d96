# Late clock arrival at every register and SRAM clock pin, for one corner

# A final DEF needs the LEFs. A database of the flow holds them.
if {[file extension $::env(CLOCK_LAYOUT)] eq ".def"} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_LAYOUT)
} else {
  read_db $::env(CLOCK_LAYOUT)
}
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}

# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The routed database takes the extracted SPEF. After the tree alone, wires are estimated from
# placement with the platform's layer RC.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set csv [open $::env(CLOCK_CSV) w]
puts $csv "corner,clock,kind,master,pin,arrival_ps"

foreach clock [all_clocks] {
  puts $csv "$::env(CLOCK_CORNER),[get_name $clock],period,,,[get_property $clock period]"
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set master [[$inst getMaster] getName]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $csv [join [list $::env(CLOCK_CORNER) [join $clocks " "] $kind $master $name \
    [get_property $pin arrival_max_rise]] ","]
}
close $csv
