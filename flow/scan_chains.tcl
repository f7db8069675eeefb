# Scan chain procedures, for the stitch after global placement and again
# behind the clock tree
#
# Chains 0 to 15 hold the clk flops and chain 16 the pclk flops, so no chain
# crosses a clock domain. A chain runs from scan_in[i] through each flop's
# SI and QN to scan_out[i]. SDFH has only QN, so every stage inverts and
# shift patterns must allow for it.

# Spare flops are no part of any chain; is_spare tells them by name.
source [file dirname [info script]]/spares.tcl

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

# A port's buffer, if the port has one: the only load of an input port's
# net, or the driver of an output port's net
proc port_buffer {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach pin [$net getITerms] {
    if {[$port getIoType] eq "INPUT" ? [$pin isInputSignal] : [$pin isOutputSignal]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    return {}
  }
  set inst [[lindex $pins 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return $inst
  }
  return {}
}

# A chain runs from scan_in[i], or from its port buffer, to scan_out[i], or
# to its port buffer.
proc stitch_chain {index flops} {
  global block
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer $scan_in]
  set previous [expr {$buffer eq {} ? [$scan_in getNet] : [[$buffer findITerm Y] getNet]}]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set buffer [port_buffer $port]
  if {$buffer ne {}} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
  } else {
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    drop_dead_logic $old
  }
  puts "scan: chain $index holds [llength $flops] flops"
}

# Leaf order: behind a built tree the flops of each leaf net are taken
# together, so that neighbours on a chain share their clock edge and need
# no hold buffers. The leaf groups follow a snake over their centres.
proc leaf_order {flops} {
  global dbu
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set strip [expr {int(10.0 * $dbu)}]
  set keyed {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [inst_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set row [expr {$sum_y / [llength $members] / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[snake_order [lindex $item 2]]
  }
  return $order
}

# Chains undone: every scan input and scan_out port is freed, and the
# buffers that served only the chains go. The ports' own buffers stay.
proc unstitch_chains {} {
  global block
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
      [$inst findITerm SI] disconnect
    }
  }
  set kept {}
  foreach port [$block getBTerms] {
    if {![string match {scan_*} [$port getName]]} continue
    set buffer [port_buffer $port]
    if {$buffer ne {}} {
      lappend kept $buffer
      if {[string match {scan_out*} [$port getName]]} {
        [$buffer findITerm A] disconnect
      }
    } elseif {[string match {scan_out*} [$port getName]]} {
      $port disconnect
    }
  }
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || $inst in $kept || [is_spare $inst]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dropped
    }
  }
}

# Core chains, numbered west to east by the position of their scan_in pins
proc chain_ports {} {
  global block core_chains
  set pins {}
  for {set i 0} {$i < $core_chains} {incr i} {
    lassign [[$block findBTerm "scan_in\[$i\]"] getFirstPinLocation] found x y
    lappend pins [list $i $x]
  }
  return [lmap item [lsort -integer -index 1 $pins] {lindex $item 0}]
}

# Nets that only a flop's QN drives, left from an earlier stitch
proc drop_idle_scan_nets {} {
  global block
  foreach net [$block getNets] {
    if {[string match *_scan [$net getName]] && [llength [$net getBTerms]] == 0
        && [llength [$net getITerms]] == 1} {
      odb::dbNet_destroy $net
    }
  }
}
