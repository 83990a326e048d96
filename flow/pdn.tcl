# Supply grid: cell rails on M1 and M2, M5 straps over cells and macros, M8 and M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 and M7 carry no straps and stay free for the read buses and the fill bus. M9 straps are the
# block's supply pins. Every M5 to M8 via stack blocks the M6 and M7 tracks under its M8 strap,
# and over the macros M6 is the only free horizontal layer, so the M8 straps are kept narrow and
# far apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The thin M1 and M2 rails carry most of the static drop, so the M5 straps stand every 2.592 um
# (54 tracks, 48 sites). At the platform's 5.4 um the drop in the pair channels was near 4%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 0.288
# Each M5 to M8 via stack leaves an M6 pad as tall as the M8 strap is wide, and M6 takes no shape
# of 640 nm or more across (rule M6.W.2 of the DRC deck), so the M8 straps are 0.544 um wide.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 1.0 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the stacked V6 and V8 arrays at the rule deck's spacing, which the LEF
# understates.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# The core's M5 straps run on over every macro and take its M4 supply pins.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}

# The platform gives M8 and M9 no resistance, and drop analysis refuses such layers. These are
# the extraction rules' values, per micron.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
