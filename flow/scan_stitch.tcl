# Scan chains by placement, each in one clock domain

set block [ord::get_db_block]

# Scan flops by clock and edge
# A flop with a scan input is a scan flop. Flops that clear asynchronously have none and stay out.
set domains {}
set domain_of {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    set domain "[get_name $clock] $edge"
    foreach register [all_registers -${edge}_clock $clock -edge_triggered] {
      set inst [$block findInst [get_full_name $register]]
      if {[$inst findITerm SI] eq "NULL"} continue
      if {[dict exists $domain_of [$inst getName]]} {
        utl::error FLW 930 "[$inst getName] is clocked from two domains."
      }
      dict set domain_of [$inst getName] $domain
      lassign [$inst getLocation] x y
      dict lappend domains $domain [list $inst $x $y]
    }
  }
}
set total [dict size $domain_of]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain_of [$inst getName]]} {
    utl::error FLW 931 "Scan flop [$inst getName] has no clock."
  }
}

# Chains per domain, in proportion to its flops
set chain_count $::env(SCAN_CHAINS)
set shares {}
dict for {domain flops} $domains {
  dict set shares $domain [expr {max(1, int(round(double($chain_count) * [llength $flops] / $total)))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]

# Order within a chain
# Chains are numbered from the largest domain down, so the core clock's chains come first and the
# fabric clock's last, as the constraints expect. The domain is cut into bands from south to
# north. Each chain runs east along the lower half of its band and back west along the upper
# half, so both of its ends lie near the west edge.
set sizes [lmap domain [dict keys $domains] {list $domain [llength [dict get $domains $domain]]}]
set chains {}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  set domain [lindex $entry 0]
  set count [dict get $shares $domain]
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * [llength $flops] / $count}]
    set last [expr {($band + 1) * [llength $flops] / $count - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 $middle-1]]
    set inward [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
    lappend chains [list $domain [lmap entry [concat $outward $inward] {lindex $entry 0}]]
  }
}

# No chain ends on a flop that captures from another domain
# Its scan output would carry a signal that can still be settling.
proc captures_across {inst domain_of} {
  set domain [dict get $domain_of [$inst getName]]
  set data_pin [get_pins [$inst getName]/D]
  foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set source [[ord::get_db_block] findInst [get_full_name [get_property $start instance]]]
    if {[dict exists $domain_of [$source getName]]
        && [dict get $domain_of [$source getName]] ne $domain} {
      return 1
    }
  }
  return 0
}
set chains [lmap chain $chains {
  lassign $chain domain members
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [captures_across [lindex $members $end] $domain_of]} {
    incr end -1
  }
  if {$end == 0} {
    utl::error FLW 932 "Every flop of a $domain chain captures from another domain."
  }
  list $domain [concat [lrange $members 0 $end-1] [lrange $members $end+1 end] [list [lindex $members $end]]]
}]

# Stitch
proc output_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}
set index 0
foreach chain $chains {
  lassign $chain domain members
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # The port's constant driver goes, with whatever fed only it.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set dead [list $old_net]
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set loaded [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} continue
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ni $dead} {
          lappend dead [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }

  utl::report "Scan chain $index: $domain, [llength $members] flops"
  incr index
}
