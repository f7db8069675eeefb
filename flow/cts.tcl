# Clock tree: one tree for clk from its north pin, one for pclk, then
# setup and hold repair at SS and FF

set stage_input 2_place
set fast_corner 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macro clock gates
# Each macro's gate moves to the row nearest the macro's clock pin, so that
# the short net behind it stays short when the tree is built, and it is
# sized for the pin's 25 fF and up to 45 um of wire. An ICGx1 there gave
# 310 ps of slew at the pin and 150 ps of delay, and an ICGx4 still 100 ps
# of slew at SS, against ASAP7's 60 ps limit on clock slew at TT.
proc nearest_row_point {x y} {
  global block
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1000)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

set macro_gate_master [get_lib_cells */ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate {}
  foreach net_pin [[$pin getNet] getITerms] {
    if {[$net_pin isOutputSignal]} {
      set gate [$net_pin getInst]
    }
  }
  if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [$inst getName] does not come from a clock gate"
  }
  lassign [$pin getAvgXY] found x y
  lassign [nearest_row_point $x $y] x y
  $gate setLocation $x $y
  replace_cell [get_cells [$gate getName]] $macro_gate_master
}
detailed_placement

# Macro clock pins
# Every macro is clocked from its own gate. The tree builder would give
# the macros a tree of their own, clocked apart from the registers that
# talk to them, so their clock pins leave the gate outputs while the tree
# is built. Put back after it, they hang behind the same gates on the
# register tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [$pin getNet]
  $pin disconnect
}

# Tree
# Clock wires are priced as M5, where the trunks run, and not by the
# platform's mean of all layers. Buffers are LVT like the flops.
set_wire_rc -clock -layer M5
build_clock_tree 35 -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

foreach {pin net} $macro_clocks {
  $pin connect $net
}
estimate_by_rules $platform/rcx_patterns.rules
estimate_parasitics -placement

# Macro branches
# The tree saw each macro gate as a register, so a macro is clocked later
# than the registers that talk to it by its gate and the net behind it,
# about 90 ps for a lane macro whose clock pin lies 45 um above the rows.
# Each macro gate's clock input moves to the tree buffer within 80 um that
# comes earlier by that much, less what the wire to the gate adds, taken
# as 0.15 ps/um. A second pass corrects what the first one left.
proc arrival {pin} {
  return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
}

proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return {}
}

# Only buffers between the clk pin and the first clock gate may take a
# macro gate. A buffer below another gate would clock the macro only while
# that gate is open.
proc ungated_tree_buffers {} {
  global block
  set buffers {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

proc balance_macro_gates {target} {
  global block dbu macro_clocks
  set tree_buffers {}
  foreach inst [ungated_tree_buffers] {
    set output [$inst findITerm Y]
    lassign [$inst getLocation] x y
    lappend tree_buffers [list [arrival $output] $x $y [$output getNet]]
  }
  set reach [expr {80 * $dbu}]
  set moved 0
  foreach {pin net} $macro_clocks {
    set gate [[driver_pin $net] getInst]
    set clock_pin [$gate findITerm CLK]
    set late [expr {[arrival $pin] - $target}]
    if {abs($late) < 5.0} continue
    set wanted [expr {[arrival $clock_pin] - $late}]
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    set best_error 1e9
    foreach buffer $tree_buffers {
      lassign $buffer buffer_arrival x y buffer_net
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance > $reach} continue
      set error [expr {abs($buffer_arrival + 0.15 * $distance / $dbu - $wanted)}]
      if {$error < $best_error} {
        set best $buffer_net
        set best_error $error
      }
    }
    if {$best ne {} && $best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  puts "cts: $moved macro gates moved on the tree"
}

set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins] {
  if {![string match *u_macro/* [get_full_name $pin]]} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "cts: registers of clk at %.1f ps on average" $target]
balance_macro_gates $target
balance_macro_gates $target

# Scan chains behind the tree
# Stitched by location before the tree existed, neighbours on a chain often
# hang on different gated branches, and 5,576 ends missed hold at FF, most
# of them scan inputs. The chains are stitched again, leaf net by leaf net.
source [file dirname [info script]]/scan_chains.tcl
unstitch_chains
foreach group [split_by_location [scan_flops clk] 4 4] port [chain_ports] {
  stitch_chain $port [leaf_order $group]
}
stitch_chain $apb_chain [leaf_order [scan_flops pclk]]
drop_idle_scan_nets
estimate_parasitics -placement

# Constraints on the built tree
# Port budgets count from the mean arrival at the registers, which the SDC
# takes from the tree once it is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing -setup
repair_timing -hold -hold_margin 10

# SLVT share
source [file dirname [info script]]/vt_share.tcl
limit_slvt 0.32

# Legal placement
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_db $pnr_dir/4_cts.odb
write_def $pnr_dir/4_cts.def

# Reports
source [file dirname [info script]]/report.tcl
report_stage 4_cts
report_hold 4_cts
exit
