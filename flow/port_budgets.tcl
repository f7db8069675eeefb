# Port budgets counted from sign-off's reference registers
#
# The SDC counts each port's budget from the register nearest the mean
# clock arrival (at_mean_arrival). With one corner loaded, as sign-off
# times each corner in a session of its own, that is the register nearest
# that corner's mean. With both corners loaded, as the flow repairs from
# the clock tree on, it is one register near the mean at SS and FF
# together, which on release 1.2's layout sat about 12 ps from sign-off's
# FF register at FF, so the flow's hold repair and sign-off disagreed on
# the book and credit inputs.
#
# Sourced before the SDC in a stage that loads both corners. Each
# set_input_delay or set_output_delay that names a reference pin then
# counts its maximum delay from the register nearest the mean at SS, as
# sign-off's setup check at SS does, and its minimum delay from the one
# nearest the mean at FF, as its hold check at FF does. A call with neither
# -min nor -max becomes one of each. The registers are found once a
# session, at the first such call, from the built tree; before the tree
# the SDC names no reference pin and nothing changes. Each stage therefore
# reads the SDC with the tree built only once the wires that it times are
# in place (estimated, global routes or extracted), so that the registers
# are those nearest the mean on those wires.
#
# Macro clock pins are no sinks of the tree for sign-off, which leaves them
# out of the mean and never takes one as the reference; nor does this.
#
# Hold at SS and setup at FF are then counted from the other corner's
# register; sign-off checks them too, and both had tens of picoseconds to
# spare in release 1.2 (run record "Release 1.2").

namespace eval ::port_budgets {
  variable references
  array set references {}
  variable setup_corner ss
  variable hold_corner ff
}

# The register clock pin nearest the mean arrival of the clock at a
# corner, ties broken by name as sign-off breaks them
proc ::port_budgets::reference {clock corner} {
  variable references
  if {[info exists references($clock,$corner)]} {
    return $references($clock,$corner)
  }
  set latencies [::clock_arrival::sinks $clock]
  if {![dict exists $latencies $corner]} {
    error "port_budgets: no register latencies of $clock at $corner"
  }
  set pins {}
  set block [ord::get_db_block]
  dict for {pin latency} [dict get $latencies $corner] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    dict set pins $pin $latency
  }
  if {![dict size $pins]} {
    error "port_budgets: no register of $clock at $corner outside the macros"
  }
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin latency} $pins {
    list [expr {abs($latency - $mean)}] [get_full_name $pin] $pin
  }]
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  set references($clock,$corner) [lindex $chosen 2]
  puts [format "port_budgets: %s at %s counts from %s (mean %.1f ps, %.1f ps from it)" \
    $clock $corner [lindex $chosen 1] $mean [lindex $chosen 0]]
  return [lindex $chosen 2]
}

# The call again with the reference pin of the corner that checks its side
proc ::port_budgets::split {command arguments} {
  variable setup_corner
  variable hold_corner
  set at [lsearch -exact $arguments -reference_pin]
  set clock_at [lsearch -exact $arguments -clock]
  if {$at < 0 || $clock_at < 0} {
    return [uplevel 2 [list ::port_budgets::$command {*}$arguments]]
  }
  set clock [get_name [lindex [get_clocks [lindex $arguments $clock_at+1]] 0]]
  set has_min [expr {[lsearch -exact $arguments -min] >= 0}]
  set has_max [expr {[lsearch -exact $arguments -max] >= 0}]
  set sides {}
  if {$has_max || !$has_min} { lappend sides -max $setup_corner }
  if {$has_min || !$has_max} { lappend sides -min $hold_corner }
  set rest [lsearch -all -inline -not -exact [lreplace $arguments $at $at+1] -min]
  set rest [lsearch -all -inline -not -exact $rest -max]
  foreach {side corner} $sides {
    uplevel 2 [list ::port_budgets::$command {*}$rest $side -reference_pin [reference $clock $corner]]
  }
}

if {[info procs ::port_budgets::set_input_delay] eq ""} {
  rename ::set_input_delay ::port_budgets::set_input_delay
  rename ::set_output_delay ::port_budgets::set_output_delay
  proc ::set_input_delay {args} { ::port_budgets::split set_input_delay $args }
  proc ::set_output_delay {args} { ::port_budgets::split set_output_delay $args }
}
