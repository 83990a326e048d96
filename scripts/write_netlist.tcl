# Gate netlist of a placed or routed layout

if {[file extension $::env(NETLIST_LAYOUT)] eq ".def"} {
  foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
  }
  read_def $::env(NETLIST_LAYOUT)
} else {
  read_db $::env(NETLIST_LAYOUT)
}
write_verilog $::env(NETLIST_FILE)
