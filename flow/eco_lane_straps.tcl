# ECO on the routed layout: VDD straps on M6 over the lane macro row
#
# Adds, to 5_route.odb, the five VDD straps of flow/pdn.tcl's
# LANE_ROW_STRAPS option with their vias to the VDD M5 and M7 straps that
# cross them (drawing the VDD M7 straps on along their own tracks to the
# top new strap), takes the wires off every signal net that has an M6
# shape or an M5-M6 or M6-M7 via within the straps' spacing, or an M7
# shape where the M7 straps were drawn on, and routes those nets again.
# Cells and all other wires stay as they are. make lane_straps_eco runs it
# on a copy of the routed layout (flow/pnr.mk).

set stage_input 5_route
set fast_corner 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set m6 [$tech findLayer M6]
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set half_width 144
set keepout [expr {$half_width + 80}]

# The core grid's VDD straps: M5 and M7 x centres with their y spans, and
# the M6 straps' x extent
set m5 {}
set m7 {}
set m6_x0 {}
foreach sw [$vdd getSWires] {
  foreach box [$sw getWires] {
    if {[$box isVia]} continue
    set layer [[$box getTechLayer] getName]
    set xc [expr {([$box xMin] + [$box xMax]) / 2}]
    set tall [expr {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]}]
    if {$layer eq "M5" && $tall} { lappend m5 [list $xc [$box yMin] [$box yMax]] }
    if {$layer eq "M7"} { lappend m7 [list $xc [$box yMin] [$box yMax]] }
    if {$layer eq "M6" && $m6_x0 eq {}} { set m6_x0 [$box xMin]; set m6_x1 [$box xMax] }
  }
}
puts "eco: [llength $m5] VDD M5 and [llength $m7] VDD M7 strap pieces, M6 from $m6_x0 to $m6_x1"

# Strap positions, as flow/pdn.tcl computes them
set core [$block getCoreArea]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set lane_row_lly {}
foreach inst [$block getInsts] {
  if {[string match {g_lane*u_macro} [$inst getName]]} {
    set y [expr {double([[$inst getBBox] yMin]) / $dbu}]
    if {$lane_row_lly eq {} || $y < $lane_row_lly} { set lane_row_lly $y }
  }
}
set first [expr {ceil(($lane_row_lly - $core_lly - 5.4) / 10.8 - 1e-6)}]
set ys {}
for {set y [expr {$core_lly + 5.4 + 10.8 * $first}]} {$y + 0.144 <= $core_ury + 1e-6} {set y [expr {$y + 10.8}]} {
  lappend ys [expr {round($y * $dbu)}]
}
puts "eco: straps at y = $ys (dbu)"

set via56 [$block findVia via5_6_120_288_1_2_58_322]
set via67 [$block findVia via6_7_288_288_4_1_340_80]
if {$via56 eq "NULL" || $via67 eq "NULL"} { error "eco: the grid's via definitions are missing" }
# The M7 straps end at the last M6 strap that they meet; they are drawn on
# along their own tracks to the top new strap, as the grid generator does
# when the straps are part of the floorplan's grid.
set m7_top [expr {[lindex $ys end] + $half_width}]
set m7_extended {}
foreach strap $m7 {
  lassign $strap x y0 y1
  if {$y1 < $m7_top} {
    odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x - $half_width}] [expr {$y1 - $half_width}] \
      [expr {$x + $half_width}] $m7_top STRIPE
    lappend m7_extended [list $x $y1]
  }
}
set m7_ext {}
foreach strap $m7 {
  lassign $strap x y0 y1
  lappend m7_ext [list $x $y0 [expr {max($y1, $m7_top)}]]
}
set m7 $m7_ext
puts "eco: [llength $m7_extended] M7 straps drawn on to y = $m7_top"
set added_vias 0
foreach y $ys {
  odb::dbSBox_create $swire $m6 $m6_x0 [expr {$y - $half_width}] $m6_x1 [expr {$y + $half_width}] STRIPE
  foreach strap $m5 {
    lassign $strap x y0 y1
    if {$y >= $y0 && $y <= $y1} { odb::dbSBox_create $swire $via56 $x $y STRIPE; incr added_vias }
  }
  foreach strap $m7 {
    lassign $strap x y0 y1
    if {$y >= $y0 && $y <= $y1} { odb::dbSBox_create $swire $via67 $x $y STRIPE; incr added_vias }
  }
}
puts "eco: [llength $ys] straps and $added_vias vias added"

# Signal nets in the way
proc in_band {y0 y1} {
  global ys keepout
  foreach y $ys {
    if {$y1 > $y - $keepout && $y0 < $y + $keepout} { return 1 }
  }
  return 0
}
set touched {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  set hit 0
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set name [$via getName]
      if {![regexp {5.?6|6.?7} $name]} continue
    } elseif {[[$shape getTechLayer] getName] ne "M6"} {
      continue
    }
    if {[in_band [$shape yMin] [$shape yMax]]} { set hit 1; break }
  }
  if {!$hit} {
    # M7 wires or M6-M7 vias where the M7 straps were drawn on
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ne "M7"} continue
      foreach ext $m7_extended {
        lassign $ext x y1
        if {[$shape xMax] > $x - $keepout && [$shape xMin] < $x + $keepout \
              && [$shape yMax] > $y1 - $keepout && [$shape yMin] < $m7_top + $keepout} { set hit 1 }
      }
      if {$hit} break
    }
  }
  if {$hit} { lappend touched $net }
}
puts "eco: [llength $touched] signal nets routed again"
set out [open $pnr_dir/eco_nets.txt w]
foreach net $touched { puts $out [$net getName] }
close $out

global_route -start_incremental
foreach net $touched { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $pnr_dir/5_route.drc.rpt -verbose 1
check_antennas -report_file $pnr_dir/5_route.antenna.rpt
write_db $pnr_dir/5_route.odb
