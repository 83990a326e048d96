# Outline, macro columns and keep-outs of the bank floorplan

# The flow's timing repair at the end of this stage reads no don't-use list of its own, and would
# otherwise move registers to other flavours and reach barred cells.
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [$site getHeight]

# Area to place
# Flops count as the scan flops that replace them right after this step.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [string map {DFFHQN SDFH DFFLQN SDFL} [$master getName]]]
  set area [expr {[$twin getWidth] * [$twin getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
  } else {
    incr cell_area $area
  }
}

# Die and core
# The 2.16 um margin is a whole number of rows, sites and M4/M5 tracks, so the core corner, and
# the data macros that sit on it, are on every grid that matters.
set margin [expr {2160 * $dbu / 1000}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
# Die height H solves (aspect H - 2 margin) (H - 2 margin) = core area.
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]

# A build that must fit the released block's place in the core takes that block's outline from
# its abstract instead, whatever its own netlist's area.
if {[info exists ::env(RELEASED_ABSTRACT)] && $::env(RELEASED_ABSTRACT) ne ""} {
  set abstract [open $::env(RELEASED_ABSTRACT)]
  set found [regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read $abstract] -> width height]
  close $abstract
  if {!$found} {
    utl::error FLW 904 "No SIZE in $::env(RELEASED_ABSTRACT)."
  }
  set die_width [expr {int(round($width * $dbu))}]
  set die_height [expr {int(round($height * $dbu))}]
  if {($die_height - 2 * $margin) % $row_height != 0} {
    utl::error FLW 905 "The released outline does not hold whole rows."
  }
}
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom)}]
# The flow's floorplan step makes the die, the core and the rows from these two.
set ::env(DIE_AREA) [lmap value [list 0 0 $die_width $die_height] {expr {double($value) / $dbu}}]
set ::env(CORE_AREA) [lmap value [list $core_left $core_bottom $core_right $core_top] {expr {double($value) / $dbu}}]
utl::report "Floorplan: cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2,\
  macros [format %.0f [expr {$macro_area / $dbu / $dbu}]] um2,\
  die $::env(DIE_AREA), utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"

# Macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 4} {
    utl::error FLW 901 "Expected four instances of $master_name, found [llength $found]."
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set data_macros [instances_of fakeram7_256x256]
set tag_macros [instances_of fakeram7_64x256]
set macro_width [[[lindex $data_macros 0] getMaster] getWidth]
set data_height [[[lindex $data_macros 0] getMaster] getHeight]

# Columns, west to east
# Each bank pair is two macro columns around a 25 um pin channel. What is left over goes to
# the west strip, the centre channel and the east region as 20 : 40 : 72. Rows under 14 um get
# no taps, so a column that comes out narrower than 14 um of rows past its halos is widened at
# the cost of the east region.
set pair_channel [expr {25 * $dbu}]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set spare [expr {$core_right - $core_left - 2 * $pair_width}]
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set shortest_row [expr {14 * $dbu}]
set west_strip [expr {max($spare * 20 / 132, $shortest_row + $halo_x)}]
set centre_channel [expr {max($spare * 40 / 132, $shortest_row + 2 * $halo_x)}]
set east_region [expr {$spare - $west_strip - $centre_channel}]
if {$east_region < $shortest_row + $halo_x} {
  utl::error FLW 902 "The core is too narrow for the bank columns and rows of 14 um beside them."
}
utl::report "Columns: west strip [expr {$west_strip / $dbu}] um, centre channel\
  [expr {$centre_channel / $dbu}] um, east region [expr {$east_region / $dbu}] um"

# Macro grid: whole sites, and whole M4 and M5 tracks
set grid [expr {432 * $dbu / 1000}]
set column_left [list \
  [expr {$core_left + $west_strip}] \
  [expr {$core_left + $west_strip + $macro_width + $pair_channel}] \
  [expr {$core_left + $west_strip + $pair_width + $centre_channel}] \
  [expr {$core_left + $west_strip + $pair_width + $centre_channel + $macro_width + $pair_channel}]]

# Data macros on the south core edge, tags right above on the next grid line
# The first macro of each pair is mirrored so that both face their channel with their pins.
set tag_bottom [expr {int(ceil(double($core_bottom + $data_height) / $grid)) * $grid}]
foreach data $data_macros tag $tag_macros left $column_left orient {MY R0 MY R0} {
  set x [expr {int(round(double($left) / $grid)) * $grid}]
  foreach macro [list $data $tag] y [list $core_bottom $tag_bottom] {
    $macro setOrient $orient
    $macro setLocation $x $y
    $macro setPlacementStatus FIRM
    odb::dbBox_create $macro $halo_x $halo_y $halo_x $halo_y
  }
  odb::dbBlockage_create $block [expr {$x - $halo_x}] [expr {$core_bottom + $data_height}] \
    [expr {$x + $macro_width + $halo_x}] $tag_bottom
  utl::report "Bank column [$data getName] and [$tag getName] at x [expr {double($x) / $dbu}] um, $orient"
}
