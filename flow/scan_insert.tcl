# Scan flops in place of the plain ones

# The scan twin of a flop has two more pins, so the master can't be swapped in place: each flop is
# rebuilt under its own name on the scan master, on the same nets.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept {}
set flop_names {}
foreach register [all_registers -edge_triggered] {
  lappend flop_names [get_full_name $register]
}
foreach name $flop_names {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [$db findMaster [string map {DFFHQN SDFH DFFLQN SDFL} [$master getName]]]
  if {$twin eq $master} {
    lappend kept "$name ([$master getName])"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

utl::report "Scan: $replaced flops replaced, [llength $kept] kept without a scan twin"
foreach entry $kept {
  utl::report "  kept $entry"
}
