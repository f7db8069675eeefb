# Clock tree check: insertion delay at SS to every register and macro clock pin

set kit $::env(KIT)
set def $::env(DEF)
set platform $::env(PLATFORM_DIR)

# The specification's limit on insertion delay at SS, in ps
if {![info exists insertion_limit]} {
  set insertion_limit 380.0
}

foreach lef [split [string trim [exec cat $kit/lef.txt]]] {
  read_lef $lef
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_lef $kit/lef/$macro.lef
}
foreach lib [split [string trim [exec cat $kit/lib_SS.txt]]] {
  read_liberty $lib
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_liberty $kit/lib/$macro.lib
}
read_def $def
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The limit is on the tree's own delay. OCV is margin for the timing
# checks, so the derates come off here.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Wires: extracted once the clock is routed, else estimated with clock
# wires on M5 like the tree builder
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  # The timer takes extracted wires only through a SPEF file.
  set spef [file rootname $def].clock_check.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set wires extracted
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires estimated
}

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

# Sinks: the clock pins of every flop and macro. Clock gates are reached
# earlier on purpose and are left out.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    dict set sinks [get_full_name $pin] $pin
  }
}
set sinks [dict values $sinks]

set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    result "sink [get_full_name $pin]" 0 "no clock arrival"
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set registers [llength $arrivals]
lassign [lindex $arrivals end] latest latest_pin

puts "clock sinks at SS, $wires wires, $registers sinks"
puts "latest arrivals:"
foreach item [lrange $arrivals end-4 end] {
  puts [format "  %7.1f ps  %s" {*}$item]
}

set late [llength [lmap item $arrivals {expr {[lindex $item 0] > $insertion_limit ? 1 : [continue]}}]]
result insertion [expr {$late == 0}] \
  [format "latest %.1f ps at %s, limit %.0f ps, %d sinks over it" $latest $latest_pin $insertion_limit $late]

set macro_arrivals [lmap item $arrivals {expr {[string match */clk [lindex $item 1]] ? [lindex $item 0] : [continue]}}]
if {[llength $macro_arrivals] > 0} {
  puts [format "macro clock pins: %d, %.1f to %.1f ps" [llength $macro_arrivals] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

# Skew of clk, as the spread of its sinks' arrivals. It is reported, and
# the setup and hold checks judge it.
set core_arrivals [lsort -real [lmap pin [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins] {
  get_property $pin arrival_max_rise
}]]
puts [format "clk sinks from %.1f to %.1f ps, spread %.1f ps" [lindex $core_arrivals 0] \
  [lindex $core_arrivals end] [expr {[lindex $core_arrivals end] - [lindex $core_arrivals 0]}]]

puts [expr {$failures ? "check_clock: $failures checks FAILED" : "check_clock: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
