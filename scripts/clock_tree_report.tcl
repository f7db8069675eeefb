# Clock tree report: what sets the latest arrival of clk at SS (or at the
# corner that CORNER names: SS, TT or FF)
#
# Reads a layout DEF as check_clock.tcl does (extracted wires when the clock
# is routed, derates off), and prints the earliest, mean and latest arrival
# of clk's ungated flops, gated flops (behind a clock gate) and macro clock
# pins; for the latest of each kind, each stage from the clk pin: cell,
# fan-out and pin spread (half-perimeter) of the net it drives, slew, delay
# and arrival; then the clock gates by master with their clock arrival and
# delay, and the tree's buffers by master.
# make clock_tree_report writes it for the final layout.

set kit $::env(KIT)
set def $::env(DEF)
set platform $::env(PLATFORM_DIR)
foreach lef [split [string trim [exec cat $kit/lef.txt]]] { read_lef $lef }
foreach macro [split [string trim [exec cat $kit/macros.txt]]] { read_lef $kit/lef/$macro.lef }
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [split [string trim [exec cat $kit/lib_$corner.txt]]] { read_liberty $lib }
foreach macro [split [string trim [exec cat $kit/macros.txt]]] { read_liberty $kit/lib/$macro.lib }
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  # An extraction of the same DEF from an earlier run is read again.
  set spef [file rootname $def].tree_report.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  puts "wires: extracted, corner $corner"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "wires: estimated, clock wires as M5, corner $corner"
}

# Half-perimeter of a net's pins, in um
proc net_hpwl {net} {
  global dbu
  set xs {}; set ys {}
  foreach p [$net getITerms] {
    lassign [$p getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  foreach b [$net getBTerms] {
    set box [$b getBBox]
    lappend xs [$box xCenter]; lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Driver instance of the net on a pin, walking back to the clk port
proc chain_to_root {pin_name} {
  global block
  set chain {}
  set iterm [$block findITerm $pin_name]
  while {1} {
    set net [$iterm getNet]
    set driver {}
    foreach p [$net getITerms] {
      if {[$p isOutputSignal]} { set driver $p }
    }
    if {$driver eq {}} break
    set inst [$driver getInst]
    set input {}
    foreach p [$inst getITerms] {
      if {[$p isInputSignal] && [$p getNet] ne "NULL" && \
          [[$p getNet] getSigType] ne "POWER" && [[$p getNet] getSigType] ne "GROUND"} {
        set mterm [[$p getMTerm] getName]
        if {$mterm in {A CLK}} { set input $p }
      }
    }
    set chain [linsert $chain 0 [list $inst $driver $input]]
    if {$input eq {}} break
    set iterm $input
  }
  return $chain
}

proc arrival_of {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}
proc slew_of {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] slew_max_rise]
}

proc print_path {title sink} {
  global block
  puts "\n$title: $sink"
  puts [format "  %-44s %-22s %5s %8s %8s %8s %8s" stage cell fanout hpwl_um slew_ps delay_ps arr_ps]
  set prev 0.0
  foreach item [chain_to_root $sink] {
    lassign $item inst out in
    set net [$out getNet]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set arr [arrival_of $out]
    set in_arr [expr {$in eq {} ? 0.0 : [arrival_of $in]}]
    puts [format "  %-44s %-22s %5d %8.1f %8.1f %8.1f %8.1f" \
      [string range [$inst getName] end-43 end] [[$inst getMaster] getName] $fanout \
      [net_hpwl $net] [slew_of $out] [expr {$arr - $in_arr}] $arr]
  }
  set sink_iterm [$block findITerm $sink]
  puts [format "  %-44s %-22s %5s %8s %8.1f %8s %8.1f" sink "" "" "" [slew_of $sink_iterm] "" [arrival_of $sink_iterm]]
}

# Sinks: flop clock pins and macro clock pins; gated or not by whether an
# ICG lies on their chain
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mname [$master getName]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
    set kind macro
  } elseif {[regexp {^(SDF|DFF)} $mname]} {
    set pin [$inst findITerm CLK]
    set kind flop
  } else continue
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set name [$inst getName]/[[$pin getMTerm] getName]
  set arr [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arr]} continue
  # pclk sinks are left out
  set clks [get_property [get_pins $name] clocks]
  if {[lsearch -exact [lmap c $clks {get_name $c}] clk] < 0} continue
  # gated: behind a clock gate other than the macro's own
  set gates 0
  foreach item [chain_to_root $name] {
    if {[string match ICG* [[[lindex $item 0] getMaster] getName]]} { incr gates }
  }
  if {$kind eq "flop"} {
    set kind [expr {$gates ? "gated flop" : "flop"}]
  }
  lappend rows [list $arr $kind $name]
}
set rows [lsort -real -index 0 $rows]
foreach kind {flop "gated flop" macro} {
  set sel [lmap r $rows {expr {[lindex $r 1] eq $kind ? $r : [continue]}}]
  if {![llength $sel]} { puts "$kind: none"; continue }
  set vals [lmap r $sel {lindex $r 0}]
  set mean [expr {[tcl::mathop::+ {*}$vals] / [llength $vals]}]
  puts [format "%-11s %6d sinks  earliest %6.1f  mean %6.1f  latest %6.1f ps  (%s)" $kind [llength $sel] \
    [lindex $vals 0] $mean [lindex $vals end] [lindex $sel end 2]]
}
set all [lmap r $rows {lindex $r 0}]
puts [format "all clk sinks %d: %.1f to %.1f ps" [llength $all] [lindex $all 0] [lindex $all end]]
foreach kind {"gated flop" flop macro} {
  set sel [lmap r $rows {expr {[lindex $r 1] eq $kind ? $r : [continue]}}]
  if {[llength $sel]} { print_path "latest $kind" [lindex $sel end 2] }
}

# Clock gates: count by master, arrival at CLK, gate delay, registers behind
puts "\nclock gates of clk (ICG cells): master, count, CLK arrival range, CLK->GCLK delay range"
set gates [dict create]
foreach inst [$block getInsts] {
  set mname [[$inst getMaster] getName]
  if {![string match ICG* $mname]} continue
  set clkpin [get_pins [$inst getName]/CLK]
  set a [get_property $clkpin arrival_max_rise]
  set g [get_property [get_pins [$inst getName]/GCLK] arrival_max_rise]
  if {![string is double -strict $a]} continue
  dict lappend gates $mname [list $a [expr {$g - $a}]]
}
dict for {m l} $gates {
  set as [lsort -real [lmap x $l {lindex $x 0}]]
  set ds [lsort -real [lmap x $l {lindex $x 1}]]
  puts [format "  %-22s %5d  CLK %6.1f..%6.1f  delay %5.1f..%5.1f ps" $m [llength $l] \
    [lindex $as 0] [lindex $as end] [lindex $ds 0] [lindex $ds end]]
}

# Tree buffers by master
puts "\nclock buffers by master"
set bufs [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match *clkload* [$inst getName]]} continue
  dict incr bufs [[$inst getMaster] getName]
}
dict for {m n} $bufs { puts [format "  %-24s %5d" $m $n] }
exit
