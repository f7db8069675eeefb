# Power grid: M1/M2 rails, M5/M6 straps, M7 risers and an M8/M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 runs over the macros too, where it meets their M4 supply pins. M7
# carries only the risers between M6 and M8, since it is the top signal
# layer. They take 6.5% of its tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
# Lane macro row (LANE_ROW_STRAPS=1, the default from release 1.2):
# VDD straps on M6 every 5.4 um, not 10.8. The lane SRAMs' current reaches
# M6 only through the M5 straps that cross them, and with 10.8 um between
# VDD straps the M5 runs between them, and past the last one to the macros'
# top edge, set the block's worst VDD drop (the specification, section
# Below M8). The added straps lie halfway between the core pattern's VSS and
# VDD straps, from the row's south edge to the core's top.
if {[info exists ::env(LANE_ROW_STRAPS)] && $::env(LANE_ROW_STRAPS) eq "1"} {
  set lane_row_lly {}
  foreach inst [$block getInsts] {
    if {[string match {g_lane*u_macro} [$inst getName]]} {
      set y [expr {double([[$inst getBBox] yMin]) / $dbu}]
      if {$lane_row_lly eq {} || $y < $lane_row_lly} { set lane_row_lly $y }
    }
  }
  if {$lane_row_lly eq {}} { error "pdn: no lane macro found" }
  set lane_m6_first [expr {ceil(($lane_row_lly - $core_lly - 5.4) / 10.8 - 1e-6)}]
  set lane_m6_offset [expr {5.4 + 10.8 * $lane_m6_first}]
  set lane_m6_count [expr {int(floor(($core_ury - 0.144 - $core_lly - $lane_m6_offset) / 10.8 + 1e-6)) + 1}]
  puts "pdn: lane row from y = $lane_row_lly um, $lane_m6_count added VDD straps on M6 from offset $lane_m6_offset um"
  add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset $lane_m6_offset \
    -number_of_straps $lane_m6_count -nets VDD
}
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 5.4

# Vias
# Cut pitches above M6 are set by hand, because the default arrays break
# the via spacing rules of V6 to V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Bump feed points
source [file dirname [info script]]/bumps.tcl
