# Spare cells for metal-only changes
#
# Sourced by the placement stage after global placement. Groups of spare
# cells are spread so that every standard-cell row site lies within reach
# of one, and each group holds the kinds of cell that a change to the
# scheduler, credit path, merge or APB registers would take (see the
# specification, section "Spare cells and metal-only changes").
#
# Every spare instance is named spare_g<group>_<kind>_<index>; the group's
# tie cells are spare_g<group>_tielo and spare_g<group>_tiehi and drive
# the nets spare_g<group>_tie0 and spare_g<group>_tie1 (a cell and a net
# of one name break netlist readers). Inputs are tied, outputs are left open, and
# the flops' D, SI, SE and CLK are tied low so that they never toggle and
# stay outside the scan chains. Nothing else in the flow may take a cell of
# that name: the scan procedures and the reports skip them by name.

# Kinds and counts in each group, all LVT: no spare is SLVT. The kit has
# no two-input multiplexer; an AO22 with a spare inverter on the select
# makes one.
set spare_kinds {
  sdfh  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L  1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx4f_ASAP7_75t_L  2
}

# Inputs that take the tie-high net; all others take the tie-low net. A
# NAND or AND-OR input held high and a NOR or OR-AND input held low keep
# the spare's output at a fixed level either way; the split only gives each
# group a driven net of each value for the change that needs one.
set spare_high_inputs {nand2 aoi21 aoi22 ao22}

# Reach
# Groups are planned so that no sampled row site is more than 26 um from a
# group's centre. The check of the built layout allows 30 um from the
# nearest spare cell; a group stands from about 4.7 um left of its
# centre to 4.7 um right of it, in one row where it fits and in the
# nearest rows where it does not, and the other 4 um are for the group's
# shift past a tap or into a neighbouring row. The plan starts from a
# 36 um grid of candidates, whose squares' corners lie 25.5 um from the
# nearest candidate, and adds a group at the site farthest from any group
# until all lie within reach: that fills the edges and channels that the
# grid misses.
set spare_plan_reach 26.0
set spare_grid_pitch 36.0

proc is_spare {inst} {
  return [string match spare_g* [$inst getName]]
}

# Row sites sampled every 2 um along every fourth row, as {x y} in um
proc spare_sample_sites {} {
  global block dbu
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {int(round([$box yMin] / (0.27 * $dbu))) % 4 != 0} continue
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
      lappend points [list $x $y]
    }
    lappend points [list [expr {$x1 - 0.5}] $y]
  }
  return $points
}

proc spare_plan {} {
  global block dbu spare_plan_reach spare_grid_pitch
  set points [spare_sample_sites]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]

  # Candidates on the grid, each moved to the nearest sampled site within
  # half a pitch
  set centres {}
  for {set gy [expr {$y0 + $spare_grid_pitch / 2}]} {$gy < $y1} {set gy [expr {$gy + $spare_grid_pitch}]} {
    for {set gx [expr {$x0 + $spare_grid_pitch / 2}]} {$gx < $x1} {set gx [expr {$gx + $spare_grid_pitch}]} {
      set best {}
      set best_distance [expr {$spare_grid_pitch / 2}]
      foreach point $points {
        lassign $point x y
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      if {$best ne {}} {
        lappend centres $best
      }
    }
  }
  set from_grid [llength $centres]

  # Distance of each sampled site to its nearest centre
  set nearest {}
  foreach point $points {
    lassign $point x y
    set d 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set d [expr {min($d, hypot($x - $cx, $y - $cy))}]
    }
    lappend nearest $d
  }

  # Farthest site first, until every site is within reach
  while {1} {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach d $nearest {
      if {$d > $worst} {
        set worst $d
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $spare_plan_reach} break
    set centre [lindex $points $worst_index]
    lappend centres $centre
    lassign $centre cx cy
    set updated {}
    foreach point $points d $nearest {
      lassign $point x y
      lappend updated [expr {min($d, hypot($x - $cx, $y - $cy))}]
    }
    set nearest $updated
  }
  puts [format "spares: %d groups, %d from the %.0f um grid and %d added, %d sampled sites within %.1f um" \
    [llength $centres] $from_grid $spare_grid_pitch [expr {[llength $centres] - $from_grid}] \
    [llength $points] $worst]
  return $centres
}

proc spare_connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $term connect $net
}

# Fixed cells (taps and end caps) and placement blockages by row, as
# {xMin xMax} in database units
proc spare_obstacles {} {
  global block
  set obstacles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP ENDCAP_TOPLEFT ENDCAP_TOPRIGHT}
        && ![is_spare $inst]} continue
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # The placement blockages, the macros' pin escape strips among them, are
  # kept free of spares too.
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
      dict lappend obstacles [$box yMin] [list [$area xMin] [$area xMax]]
    }
  }
  return $obstacles
}

# Legal places for a group's cells, side by side from about the centre less
# half the group's width: as many as fit between taps, blockages and the
# row's ends in the row nearest the centre, the rest in the next nearest
# rows within 6 um, as in the narrow channels beside the level-store
# macros. Returns {inst row x ...} or an error.
proc spare_group_sites {cx cy cells obstacles} {
  global block dbu
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$cx < [$box xMin] - 20 * $dbu || $cx > [$box xMax] + 20 * $dbu} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$distance > 6 * $dbu} continue
    lappend rows [list $distance $row]
  }
  set remaining $cells
  set result {}
  foreach item [lsort -integer -index 0 $rows] {
    set row [lindex $item 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    # Free spans of the row between its ends and the obstacles on it
    set blocked [expr {[dict exists $obstacles [$box yMin]] ? [dict get $obstacles [$box yMin]] : {}}]
    set spans {}
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend spans [list $x [expr {min($x0, [$box xMax])}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
      lappend spans [list $x [$box xMax]]
    }
    # The span nearest the centre that holds the next cell
    set first_width [[[lindex $remaining 0] getMaster] getWidth]
    set best {}
    set best_distance 1e18
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $first_width} continue
      set distance [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0)}]
      if {$distance < $best_distance} {
        set best $span
        set best_distance $distance
      }
    }
    if {$best eq {}} continue
    lassign $best x0 x1
    set width 0
    foreach inst $remaining {
      incr width [[$inst getMaster] getWidth]
    }
    # On the site grid: rounded down, unless that falls before the span
    set x [expr {min($cx - $width / 2, $x1 - min($width, $x1 - $x0))}]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    if {$x < $x0} {
      set x [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
    }
    set placed 0
    foreach inst $remaining {
      set cell_width [[$inst getMaster] getWidth]
      if {$x + $cell_width > $x1} break
      lappend result $inst $row $x
      incr x $cell_width
      incr placed
    }
    set remaining [lrange $remaining $placed end]
    if {![llength $remaining]} {
      return $result
    }
  }
  error "spares: the rows near ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) do not hold a group"
}

# Creates the groups at the planned centres, on legal sites, fixed (FIRM, written as FIXED in DEF). The design's cells that
# stand there are moved by the next legalization.
proc create_spares {} {
  global block dbu spare_kinds spare_high_inputs
  set db [ord::get_db]
  set group 0
  set created 0
  set obstacles [spare_obstacles]
  foreach centre [spare_plan] {
    lassign $centre cx cy
    set prefix [format "spare_g%02d" $group]
    set low_net [odb::dbNet_create $block ${prefix}_tie0]
    set high_net [odb::dbNet_create $block ${prefix}_tie1]
    set cells {}
    set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
    spare_connect $tie_low L $low_net
    set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${prefix}_tiehi]
    spare_connect $tie_high H $high_net
    foreach {kind master_name count} $spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name in the libraries"
      }
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
        foreach term [$master getMTerms] {
          if {[$term getSigType] in {POWER GROUND}} continue
          if {[$term getIoType] ne "INPUT"} continue
          set net [expr {$kind in $spare_high_inputs ? $high_net : $low_net}]
          spare_connect $inst [$term getName] $net
        }
        lappend cells $inst
        # Each tie cell in the middle of the cells it ties
        if {[llength $cells] == 8} {
          lappend cells $tie_low $tie_high
        }
      }
    }
    foreach {inst row x} [spare_group_sites [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}] $cells $obstacles] {
      set y [[$row getBBox] yMin]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend obstacles $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
    incr created [llength $cells]
    incr group
  }
  puts "spares: $created cells in $group groups"
}

# Kept from the repairs: a step may size, remove or rebuild a cell put in
# by hand unless it is marked so, once it is wired.
proc keep_spares {} {
  global block
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# The spares stand fixed from their creation, so no legalization moves
# them away from the sites the plan reached; this proc only checks that
# they still are.
proc fix_spares {} {
  global block
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [$inst getPlacementStatus] ne "FIRM"} {
      error "spares: [$inst getName] is no longer fixed"
    }
  }
}
