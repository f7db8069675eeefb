# Scan chains by location, after the first global placement
#
# Chains 0 to 15 hold the clk flops and chain 16 the pclk flops, so no chain
# crosses a clock domain. A chain runs from scan_in[i] through each flop's
# SI and QN to scan_out[i]. SDFH has only QN, so every stage inverts and
# shift patterns must allow for it.

set core_chains 16
set apb_chain 16

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Snake order: strips of a few rows from south to north, each taken in the
# opposite direction to the one before, so a chain never doubles back far.
proc snake_order {flops} {
  global dbu
  set strip [expr {int(4 * 0.27 * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Split flops into a number of groups of equal size by location: columns
# by x, then each column into rows by y.
proc split_by_location {flops columns rows} {
  set keyed [lmap inst $flops {concat [inst_centre $inst] [list $inst]}]
  set by_x [lsort -integer -index 0 $keyed]
  set count [llength $by_x]
  set groups {}
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $by_x [expr {$c * $count / $columns}] [expr {($c + 1) * $count / $columns - 1}]]
    set by_y [lsort -integer -index 1 $column]
    set column_count [llength $by_y]
    for {set r 0} {$r < $rows} {incr r} {
      set part [lrange $by_y [expr {$r * $column_count / $rows}] [expr {($r + 1) * $column_count / $rows - 1}]]
      lappend groups [lmap item $part {lindex $item 2}]
    }
  }
  return $groups
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# A port net that is left without loads loses its driver too, and so on
# back to the tie cell.
proc drop_dead_logic {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} break
    odb::dbNet_destroy $net
    if {$driver eq {}} break
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set next [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

proc stitch_chain {index flops} {
  global block
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  drop_dead_logic $old
  puts "scan: chain $index holds [llength $flops] flops"
}

# Core chains, numbered west to east by the position of their scan_in pins
set groups [split_by_location [scan_flops clk] 4 4]
set pins {}
for {set i 0} {$i < $core_chains} {incr i} {
  lassign [[$block findBTerm "scan_in\[$i\]"] getFirstPinLocation] found x y
  lappend pins [list $i $x]
}
set ports [lmap item [lsort -integer -index 1 $pins] {lindex $item 0}]
foreach group $groups port $ports {
  stitch_chain $port [snake_order $group]
}

# APB chain
stitch_chain $apb_chain [snake_order [scan_flops pclk]]

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
  }
}

# Scan enable tree
# Loads are split by location until each group has at most 24, and each
# group gets a buffer at its centre. The buffers are then the loads of the
# next level, up to the port.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap item $loads {lindex $item 0}]
  set ys [lmap item $loads {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

proc buffer_tree {net master_name limit} {
  global block
  set net_name [$net getName]
  set master [[ord::get_db] findMaster $master_name]
  set level 0
  while {1} {
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads [concat [inst_centre [$pin getInst]] [list $pin]]
      }
    }
    if {[llength $loads] <= $limit} {
      puts "scan: $net_name drives [llength $loads] loads"
      break
    }
    set count 0
    foreach group [split_loads $loads $limit] {
      set name "${net_name}_tree_${level}_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set x 0
      set y 0
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $branch
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "scan: scan_en tree level $level has $count buffers"
    incr level
  }
}

buffer_tree $scan_enable BUFx4_ASAP7_75t_L 24
