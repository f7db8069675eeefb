# Floorplan and scan check of a placed design and the layout settings

set kit $::env(KIT)
set def $::env(DEF)
set limits $::env(LIMITS)
set flow_dir [file join [file dirname [info script]] .. flow]

foreach lef [split [string trim [exec cat $kit/lef.txt]]] {
  read_lef $lef
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_lef $kit/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Targets
# Placed utilization lies between the 57% that sizes the core and 70%, which
# leaves room for the clock tree and hold buffers. The halo and the pin
# channel are the floorplan's own, and the layers come from the limits.
set utilization_floor 57.0
set utilization_ceiling 70.0
set aspect_target 1.25
set halo 2.0
set pin_channel 6.0
set row_min 14.0
# clk at the middle of the north edge and rst_n 2.0 um west of it, both on
# M5 and each within one M5 track of its place (specification, section
# Pins)
set pin_layer M5
set rst_offset 2.0
set chain_count 17
set apb_chain 16
regexp {top_layer\s*=\s*"(M\d)"} [exec cat $limits] -> signal_top
regexp {top_supply_layer\s*=\s*"(M\d)"} [exec cat $limits] -> supply_top
set signal_top_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_top_level [[$tech findLayer $supply_top] getRoutingLevel]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# Utilization and outline
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
result utilization [expr {$utilization >= $utilization_floor && $utilization <= $utilization_ceiling}] \
  [format "%.1f%% of the core, allowed %.0f to %.0f%%" $utilization $utilization_floor $utilization_ceiling]
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - $aspect_target) <= 0.01}] \
  [format "core %.2f x %.2f um, width over height %.3f" $core_width $core_height $aspect]

# Macros: extent with halo, overlap and orientation
set store_top 0.0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set store_top [expr {max($store_top, $y1)}]
  }
  set inside [expr {$x0 - $halo >= $core_llx - 1e-3 && $y0 - $halo >= $core_lly - 1e-3
    && $x1 + $halo <= $core_urx + 1e-3 && $y1 + $halo <= $core_ury + 1e-3}]
  result "macro $name" $inside [format "at (%.2f %.2f) (%.2f %.2f), %s the core with its halo" \
    $x0 $y0 $x1 $y1 [expr {$inside ? "inside" : "not inside"}]]

  # Pins are on the left edge of the R0 view, so R0 faces west and MY east.
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    result "orientation $name" 0 "$orient, where the floorplan uses R0 and MY only"
    continue
  }
  if {$orient eq "R0"} {
    set channel [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1]
  } else {
    set channel [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1]
  }
  lassign $channel cx0 cy0 cx1 cy1
  set free [expr {$cx0 >= $core_llx && $cx1 <= $core_urx}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[um [$other_box xMin]] < $cx1 - 1e-3 && [um [$other_box xMax]] > $cx0 + 1e-3
        && [um [$other_box yMin]] < $cy1 - 1e-3 && [um [$other_box yMax]] > $cy0 + 1e-3} {
      set free 0
    }
  }
  result "orientation $name" $free "$orient, pins face [expr {$free ? "a free channel" : "a wall"}]"
}

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result "macro overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs of [llength $macros] macros"

# Keep-outs: no cell within the halo of a macro, no short row
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[um [$box xMax]] > [um [$m xMin]] - $halo + 1e-3 && [um [$box xMin]] < [um [$m xMax]] + $halo - 1e-3
        && [um [$box yMax]] > [um [$m yMin]] - $halo + 1e-3 && [um [$box yMin]] < [um [$m yMax]] + $halo - 1e-3} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies within the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
result keep-out [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
set short 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $row_min - 1e-3} {
    incr short
  }
}
result rows [expr {$short == 0}] "$short row pieces under $row_min um, which get no tap"

# Pin sides
set die_width [um [$die dx]]
set die_height [um [$die dy]]
proc pin_edge {bterm} {
  global die_width die_height
  set found [$bterm getFirstPinLocation]
  lassign $found ok x y
  set x [um $x]
  set y [um $y]
  set distances [list [list left $x] [list right [expr {$die_width - $x}]] \
    [list bottom $y] [list top [expr {$die_height - $y}]]]
  return [concat [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lassign [pin_edge $bterm] edge x y
  switch -glob $name {
    clk     -
    rst_n   { set ok [expr {$edge eq "top"}] }
    bk_*    -
    cu_*    { set ok [expr {$edge eq "left" && $y >= $store_top}] }
    vw_*    { set ok [expr {$edge eq "right"}] }
    apb_*   -
    pclk    -
    presetn -
    scan_*  { set ok [expr {$edge eq "bottom"}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced [format "%s on the %s edge at (%.2f %.2f)" $name $edge $x $y]
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"

# Pins with one place: the place, its tolerance of one track of their
# layer, and the layer
set track [um [[$tech findLayer $pin_layer] getPitch]]
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  lassign [pin_edge $bterm] edge x y
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [list $x [lsort -unique $layers]]
}
set clk_place [pin_place clk]
set rst_place [pin_place rst_n]
if {$clk_place eq {} || $rst_place eq {}} {
  result "pin places" 0 "clk or rst_n not found in the layout"
} else {
  lassign $clk_place clk_x clk_layers
  lassign $rst_place rst_x rst_layers
  set clk_target [expr {$die_width / 2}]
  set rst_target [expr {$clk_x - $rst_offset}]
  result "pin place clk" [expr {abs($clk_x - $clk_target) <= $track + 1e-6 && $clk_layers eq $pin_layer}] \
    [format "at x = %.3f um on %s, the middle of the north edge is %.3f um (tolerance %.3f um, %s)" \
      $clk_x [join $clk_layers ,] $clk_target $track $pin_layer]
  result "pin place rst_n" [expr {abs($rst_x - $rst_target) <= $track + 1e-6 && $rst_layers eq $pin_layer}] \
    [format "at x = %.3f um on %s, %.3f um west of clk, which asks for %.3f um (tolerance %.3f um, %s)" \
      $rst_x [join $rst_layers ,] [expr {$clk_x - $rst_x}] $rst_target $track $pin_layer]
}

# Routing layers of the flow and the layout
set settings {}
foreach script [glob -directory $flow_dir *.tcl] {
  foreach line [split [exec cat $script] \n] {
    if {[regexp {set_routing_layers\s+(.*)} $line -> options]} {
      foreach {option range} $options {
        lappend settings "$option $range ([file tail $script])"
        set top [lindex [split $range -] end]
        result "layers $option" [expr {[[$tech findLayer $top] getRoutingLevel] <= $signal_top_level}] \
          "$range in [file tail $script], signals up to $signal_top"
      }
    }
  }
}
result "layer settings" [expr {[llength $settings] > 0}] "[llength $settings] routing layer ranges in the flow"
# Signal wires are looked for in the DEF's own NETS section, which holds
# no supply wiring.
set high_signal 0
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_top_level} {
    lappend high_layers [$layer getName]
  }
}
set in_nets 0
set def_file [open $def]
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|FIXED|COVER|NEW) (\S+)} $line -> kind layer] && $layer in $high_layers} {
    incr high_signal
  }
}
close $def_file
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top_level} {
        incr high_signal
      }
    }
  }
}
result "signal layers" [expr {$high_signal == 0}] "$high_signal signal wires or pins above $signal_top"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set supply_ok [expr {"M8" in $supply_layers && "M9" in $supply_layers}]
foreach layer $supply_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $supply_top_level} {
    set supply_ok 0
  }
}
result "supply layers" $supply_ok "grid on $supply_layers, mesh on M8 and M9 up to $supply_top"

# Scan chains
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return {}
}

# The port at the root of a clock or enable net, through buffers and gates
proc root_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Nets reached from a net through buffers and inverters, which repair may
# have put on a chain
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    foreach pin [[lindex $nets $i] getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

set on_chain [dict create]
set chains 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    result "chain $index" 0 "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set bad {}
  set domain [expr {$index == $apb_chain ? "pclk" : "clk"}]
  while {1} {
    set reached [buffered_nets $net]
    set next {}
    foreach reached_net $reached {
      foreach pin [$reached_net getITerms] {
        if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
          set next [$pin getInst]
        }
      }
    }
    if {$next eq {} || [dict exists $on_chain $next]} break
    dict set on_chain $next $index
    lappend flops $next
    set name [$next getName]
    set master [[$next getMaster] getName]
    if {[string match *sync* $name] || [string match DFFASRHQN* $master] || ![string match SDFH* $master]} {
      lappend bad "$name ($master)"
    }
    set clock_port [root_port [[$next findITerm CLK] getNet]]
    if {$clock_port ne $domain} {
      lappend bad "$name (clocked from '$clock_port')"
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set ends [expr {$out ne "NULL" && [llength $flops] > 0 && [$out getNet] in $reached}]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
  set ok [expr {$ends && [llength $bad] == 0 && ![string match *sync* $last]}]
  if {$ok} {
    incr chains
  }
  result "chain $index" $ok "[llength $flops] $domain flops to [expr {$ends ? "scan_out\[$index\]" : "no scan_out"}], last $last[expr {[llength $bad] ? ", wrong: [lindex $bad 0]" : ""}]"
}
result "chain count" [expr {$chains == $chain_count}] "$chains good chains of $chain_count"

# Spare flops (instances spare_g*) stand outside the chains with SE tied
# low until a metal-only change takes one in; they are counted apart. One
# that is on a chain is held to the same rules as the design's flops.
set off_chain 0
set no_enable 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_g* [$inst getName]] && ![dict exists $on_chain $inst]} {
    incr spare_flops
    continue
  }
  if {![dict exists $on_chain $inst]} {
    incr off_chain
  }
  if {[root_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr no_enable
  }
}
result "full scan" [expr {$off_chain == 0}] "$off_chain scan flops on no chain, $spare_flops spare flops apart"
result "scan enable" [expr {$no_enable == 0}] "$no_enable scan flops whose SE is not driven from scan_en"

puts [expr {$failures ? "check_floorplan: $failures checks FAILED" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
