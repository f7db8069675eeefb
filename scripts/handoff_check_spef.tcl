# SPEF read back onto the routed block: every net with a load annotated

set kit $::env(KIT)
set corner $::env(CORNER)
set spef $::env(SPEF)

foreach lib [split [string trim [exec cat $kit/lib_[string toupper $corner].txt]]] {
  read_liberty $lib
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_liberty $kit/lib/$macro.lib
}
read_db $::env(PNR_DIR)/final.odb

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Header
set in [open $spef]
set header [read $in 4096]
close $in
if {![regexp {\*DESIGN "mersey_bvg"} $header]} {
  fail "header of $spef names no design mersey_bvg"
}
foreach unit {T_UNIT C_UNIT R_UNIT} {
  if {![regexp "\\*$unit \[0-9.\]+ \\w+" $header]} {
    fail "header of $spef has no $unit"
  }
}

read_spef $spef

# Annotation
# A driver whose net reaches no load has no wire to extract, so it counts
# only when its net has a load.
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unloaded 0
set listed 0
foreach line [split $report \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    continue
  }
  if {$line eq ""} continue
  set pin [get_pins -quiet $line]
  if {$pin eq ""} {
    set pin [get_ports -quiet $line]
  }
  if {$pin eq ""} {
    fail "unread line of the annotation report: $line"
    continue
  }
  incr listed
  set net [get_nets -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] == 0} {
    incr unloaded
    puts "unloaded driver without parasitics: $line"
  } else {
    fail "unannotated driver $line of net [get_full_name $net] with [expr {[llength $loads] + [llength $outputs]}] loads"
  }
}
if {![info exists unannotated] || ![info exists partial]} {
  fail "no counts in the annotation report"
} else {
  if {$partial} {
    fail "$partial drivers partially annotated"
  }
  if {$listed < $unannotated + $partial} {
    fail "the report counts [expr {$unannotated + $partial}] drivers and lists $listed"
  }
}

puts "handoff_check_spef: [expr {[info exists unannotated] ? $unannotated : "?"}] drivers without parasitics, $unloaded of them without loads"
if {$failures} {
  puts "handoff_check_spef: $corner failed, $failures failures"
  exit 1
}
puts "handoff_check_spef: $corner passed"
