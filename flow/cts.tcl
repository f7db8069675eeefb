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

set macro_gate_master [get_lib_cells */ICGx5_ASAP7_75t_SL]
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
# platform's mean of all layers. Buffers are SLVT: LVT buffers gave 377 ps
# of insertion at 1.1 against the 380 ps cap, and the tree's 1,400 buffers
# add about 0.07 mW of leakage at TT and 1.3 points of SLVT share as SLVT.
# The skew bound is 25 ps: with hold counted from sign-off's FF register,
# a bound of 35 ps left 1,716 ends under the hold margin at this stage and
# 5,199 hold buffers in the routed layout, and 25 ps left 1,469 and 4,223,
# with the registers' latency at SS within 290 to 308 ps either way (run
# record "Release 1.3 trials").
set_wire_rc -clock -layer M5
build_clock_tree 25 -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

foreach {pin net} $macro_clocks {
  $pin connect $net
}
estimate_by_rules $platform/rcx_patterns.rules
estimate_parasitics -placement

# Macro branches
# The tree saw each macro gate as a register, so a macro is clocked later
# than the registers that talk to it by its gate and the net behind it,
# about 90 ps for a lane macro whose clock pin lies 45 um above the rows.
# Each macro gate's clock input moves to the tree buffer within 150 um that
# comes earlier by that much, less what the wire to the gate adds, taken
# as 0.15 ps/um. Two more passes correct what the first one left. Within
# 80 um, the outer lanes' macros found no buffer early enough.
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
  set reach [expr {150 * $dbu}]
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
  set worst 0.0
  foreach {pin net} $macro_clocks {
    set late [expr {[arrival $pin] - $target}]
    if {abs($late) > abs($worst)} { set worst $late }
  }
  puts [format "cts: %d macro gates moved on the tree, the farthest macro %+.1f ps from the registers" $moved $worst]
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
balance_macro_gates $target

# Lane group gates
# A lane group's gate stands ahead of its 67 registers and the two buffer
# levels that the tree builds below it, so it is clocked about 85 ps before
# them, and its enable had the least setup slack (+9.9 ps in the flow, with
# the SLVT tree and the lane row straps), while paths from the group's
# registers had +80 ps. One buffer ahead of each gate's clock pin clocks
# the gate and its registers later by the buffer's delay: that much slack
# moves from the registers' outputs to the enable and to their inputs.
set group_delay_cell [get_lib_cells */BUFx2_ASAP7_75t_L]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match *u_group_gate.u_icg [$inst getName]]} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $group_delay_cell -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name group_clk_delay -net_name group_clk_delay
  incr moved_gates
}
if {$moved_gates != 64} {
  error "cts: $moved_gates lane group gates found, 64 expected"
}
estimate_parasitics -placement

# Port capture registers
# The input budgets count from the registers' mean clock arrival. The
# registers that capture from bk_* and cu_* lie at the core's west edge,
# at the end of trunk wires whose delay shrinks less at FF than the cells'
# delay does: with the SLVT tree they were clocked up to 55 ps after the
# reference register at FF, with the derates, while level with it at SS.
# Hold repair then padded their inputs with chains of up to six buffers,
# whose delay at SS set the setup paths of those inputs and whose number
# moved with every layout. Each 20 um square of them now gets a leaf
# buffer of its own, hung on the ungated tree where it clocks them 20 ps
# before the mean at SS, so that less padding is needed at FF. The view
# registers that vw_ready holds are left where they are: their data comes
# from the core, and clocked early they took 1,500 more hold buffers.
set port_lead 20.0
set port_leaf_cell [get_lib_cells */BUFx6f_ASAP7_75t_SL]
set arrivals {}
foreach pin [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins] {
  if {![string match *u_macro/* [get_full_name $pin]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set port_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $port_lead}]

set ungated_nets [dict create]
foreach inst [ungated_tree_buffers] {
  dict set ungated_nets [[[$inst findITerm Y] getNet] getName] 1
}
set port_regs [dict create]
foreach pin [get_fanout -from [get_ports {bk_valid bk_data[*] cu_valid cu_data[*]}] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
  set inst [$block findInst [get_full_name $cell]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  # Only registers on the ungated tree: one behind a clock gate keeps it.
  if {![dict exists $ungated_nets [[$clock_pin getNet] getName]]} continue
  dict set port_regs [$inst getName] $inst
}
set squares [dict create]
set square [expr {20 * $dbu}]
foreach inst [dict values $port_regs] {
  lassign [$inst getLocation] x y
  dict lappend squares "[expr {$x / $square}] [expr {$y / $square}]" $inst
}
set port_leaves {}
dict for {key members} $squares {
  for {set first 0} {$first < [llength $members]} {incr first 24} {
    set part [lrange $members $first [expr {$first + 23}]]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach inst $part {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [$inst getName]/CLK]
    }
    set location [list [expr {$sum_x / [llength $part] / $dbu}] [expr {$sum_y / [llength $part] / $dbu}]]
    insert_buffer -buffer_cell $port_leaf_cell -load_pins $pins -load_pins_on_diff_nets \
      -location $location -buffer_name port_clk_leaf -net_name port_clk_leaf
    set leaf [[driver_pin [[[lindex $part 0] findITerm CLK] getNet]] getInst]
    lappend port_leaves $leaf
  }
}
estimate_parasitics -placement

# Each leaf's input moves to the ungated tree buffer within 150 um whose
# arrival, with 0.15 ps/um of wire, brings the leaf's registers nearest
# the target; two passes.
proc balance_port_leaves {leaves target} {
  global dbu
  set tree_buffers {}
  foreach inst [ungated_tree_buffers] {
    set output [$inst findITerm Y]
    lassign [$inst getLocation] x y
    lappend tree_buffers [list [arrival $output] $x $y [$output getNet]]
  }
  set reach [expr {150 * $dbu}]
  set worst 0.0
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    set sinks {}
    foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$pin isInputSignal]} { lappend sinks [arrival $pin] }
    }
    set late [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks] - $target}]
    set wanted [expr {[arrival $input] - $late}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set best {}
    set best_error 1e9
    foreach buffer $tree_buffers {
      lassign $buffer buffer_arrival x y buffer_net
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance > $reach} continue
      set error [expr {abs($buffer_arrival + 0.15 * $distance / $dbu - $wanted)}]
      if {$error < $best_error} {
        set best $buffer_net
        set best_error $error
      }
    }
    if {$best ne {} && $best ne [$input getNet]} {
      $input disconnect
      $input connect $best
    }
  }
  estimate_parasitics -placement
  set spread {}
  foreach leaf $leaves {
    foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$pin isInputSignal]} { lappend spread [expr {[arrival $pin] - $target}] }
    }
  }
  set spread [lsort -real $spread]
  puts [format "cts: %d port capture registers on %d leaves, %+.1f to %+.1f ps from their target" \
    [llength $spread] [llength $leaves] [lindex $spread 0] [lindex $spread end]]
}
balance_port_leaves $port_leaves $port_target
balance_port_leaves $port_leaves $port_target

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
