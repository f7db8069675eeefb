# Scan chains by location, after the first global placement

source [file dirname [info script]]/scan_chains.tcl

# Core chains
foreach group [split_by_location [scan_flops clk] 4 4] port [chain_ports] {
  stitch_chain $port [snake_order $group]
}

# APB chain
stitch_chain $apb_chain [snake_order [scan_flops pclk]]

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    [$inst findITerm SE] connect $scan_enable
  }
}

# The placer's buffers and inverter pairs on scan_en go first, so that the
# tree below reaches every scan enable pin of flops and clock gates from
# the port. Left in, a placer buffer of the RVT drove the lane pipeline
# gates' SE pins with 410 ps of slew against 320.
set placer_cells {}
set leaves {}
set reached [list [list $scan_enable 0]]
while {[llength $reached]} {
  lassign [lindex $reached 0] net inverted
  set reached [lrange $reached 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend placer_cells $inst
      lappend reached [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
    } elseif {$inverted} {
      error "scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend leaves $pin
    }
  }
}
foreach pin $leaves {
  if {[$pin getNet] ne $scan_enable} {
    $pin disconnect
    $pin connect $scan_enable
  }
}
foreach inst $placer_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "scan: [llength $placer_cells] placer cells taken off scan_en"

# Scan enable tree
# Loads are split by location until each group has at most 24, and each
# group gets a buffer at its centre. The buffers are then the loads of the
# next level, up to the port. The tree's buffers are kept from the repairs,
# which see no timing on scan_en and sized one of them down to an RVT
# BUFx2 that drove 240 um with 430 ps of slew.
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

proc buffer_tree {net leaf_master leaf_limit trunk_master trunk_limit} {
  global block
  set net_name [$net getName]
  set buffers {}
  set level 0
  while {1} {
    if {$level == 0} {
      set master [[ord::get_db] findMaster $leaf_master]
      set limit $leaf_limit
    } else {
      set master [[ord::get_db] findMaster $trunk_master]
      set limit $trunk_limit
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads [concat [inst_centre [$pin getInst]] [list $pin]]
      }
    }
    if {[llength $loads] <= $limit} {
      break
    }
    set count 0
    foreach group [split_loads $loads $limit] {
      set name "${net_name}_tree_${level}_$count"
      # A cell and a net of one name break netlist readers downstream
      set buffer [odb::dbInst_create $block $master "${name}_buf"]
      lappend buffers $buffer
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

  # Root buffer at the port, so that the port's own driver sees one short
  # wire. Without it the port drove the top of the tree across the die
  # with 352 ps of slew at SS.
  set port [lindex [$net getBTerms] 0]
  lassign [$port getFirstPinLocation] found port_x port_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] "${net_name}_tree_root_buf"]
  lappend buffers $buffer
  set branch [odb::dbNet_create $block "${net_name}_tree_root"]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $branch
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
  puts "scan: $net_name drives one root buffer"

  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}

# Above the leaves the nets span a quarter of the die, where a BUFx4 with
# 16 loads still gave 388 ps of slew at SS, so the trunk takes BUFx12f with
# at most 12 loads. scan_en is held in both modes, so the tree has no timing
# to meet, only the slew limits. Leaves of BUFx4 with 24 loads took 1,024
# cells; BUFx12f leaves with up to 64 loads need a quarter of that.
buffer_tree $scan_enable BUFx12f_ASAP7_75t_L 64 BUFx12f_ASAP7_75t_L 12
