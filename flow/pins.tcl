# Pin placement by edge
#
# Pins go only where no macro stands near the edge. The free stretches of
# each edge are worked out from the placed macros.

set pin_depth 12.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Free stretches of one edge, as {begin end} pairs along it
proc free_stretches {edge} {
  global block dbu halo pin_depth die_width die_height
  if {$edge in {left right}} {
    set length $die_height
  } else {
    set length $die_width
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu - $halo}]
    set y0 [expr {double([$box yMin]) / $dbu - $halo}]
    set x1 [expr {double([$box xMax]) / $dbu + $halo}]
    set y1 [expr {double([$box yMax]) / $dbu + $halo}]
    switch $edge {
      left   { if {$x0 < $pin_depth} { lappend taken [list $y0 $y1] } }
      right  { if {$x1 > $die_width - $pin_depth} { lappend taken [list $y0 $y1] } }
      bottom { if {$y0 < $pin_depth} { lappend taken [list $x0 $x1] } }
      top    { if {$y1 > $die_height - $pin_depth} { lappend taken [list $x0 $x1] } }
    }
  }
  set free {}
  set begin $pin_depth
  foreach span [lsort -real -index 0 $taken] {
    lassign $span start end
    if {$start > $begin} {
      lappend free [list $begin $start]
    }
    set begin [expr {max($begin, $end)}]
  }
  if {$begin < $length - $pin_depth} {
    lappend free [list $begin [expr {$length - $pin_depth}]]
  }
  return $free
}

# The free stretch of an edge that lies nearest a point along it, cut to
# the part above or beyond a given start
proc stretch_near {edge point {start 0.0}} {
  set best {}
  set best_distance 1e9
  foreach span [free_stretches $edge] {
    lassign $span begin end
    set begin [expr {max($begin, $start)}]
    if {$end - $begin < 5.0} continue
    set distance [expr {$point < $begin ? $begin - $point : ($point > $end ? $point - $end : 0.0)}]
    if {$distance < $best_distance} {
      set best [list $begin $end]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "pins: no free stretch on the $edge edge"
  }
  return $best
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc constrain_pins {patterns edge span} {
  lassign $span begin end
  set_io_pin_constraint -pin_names [port_names $patterns] \
    -region [format "%s:%.2f-%.2f" $edge $begin $end]
}

# Book changes and credit updates, west above the level store
set middle_y [expr {$die_height / 2}]
constrain_pins {bk_* cu_*} left [stretch_near left $die_height [expr {$store_top + $halo}]]

# Views, east
constrain_pins {vw_*} right [stretch_near right $middle_y]

# APB and scan, south near the middle
set middle_x [expr {$die_width / 2}]
constrain_pins {apb_* pclk presetn scan_*} bottom [stretch_near bottom $middle_x]

# Clock at the middle of the north edge, and the reset 2.0 um west of the
# clock as placed, both on M5 (specification, section Pins). place_pin puts
# each on the M5 track nearest the point, and place_pins leaves them there.
set rst_offset 2.0
place_pin -pin_name clk -layer M5 -location [list $middle_x $die_height] -force_to_die_boundary
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clk_x - $rst_offset}] $die_height] \
  -force_to_die_boundary
set rst_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
puts [format "pins: clk at x = %.3f um, rst_n at x = %.3f um, %.3f um west of it" $clk_x \
  [expr {([$rst_box xMin] + [$rst_box xMax]) / 2.0 / $dbu}] \
  [expr {$clk_x - ([$rst_box xMin] + [$rst_box xMax]) / 2.0 / $dbu}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
