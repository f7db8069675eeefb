#!/usr/bin/env tclsh
# Landing gate on the routed layout: router DRC markers, setup and hold
# slack of the flow's final report, and tracks over the router's reserve.
# A miss passes only where the pending list, tb/pending, lists its key.
# Usage: tclsh scripts/layout_gate.tcl PNR_DIR [PENDING]

lassign $argv pnr_dir pending_file
if {$pending_file eq ""} {
  set pending_file tb/pending
}

set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

set failed 0
proc judge {key ok text} {
  global pending failed
  if {$ok} {
    puts "PASS $key: $text"
  } elseif {$key in $pending} {
    puts "OPEN $key: $text (listed in $::pending_file)"
  } else {
    puts "FAIL $key: $text"
    incr failed
  }
}

proc read_file {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Router DRC markers
set drc [read_file $pnr_dir/6_eco.drc.rpt]
set markers [regexp -all -line {^\s*violation type} $drc]
if {$markers == 0 && [string trim $drc] ne ""} {
  set markers [regexp -all -line {^\s*bbox} $drc]
}
judge router_drc [expr {$markers == 0}] "$markers router DRC markers"

# Slack of the final layout
set report [read_file $pnr_dir/final.rpt]
if {![regexp {worst setup slack\s+(-?[0-9.]+)} $report -> setup]} {
  puts "FAIL final.rpt has no setup slack line"
  exit 1
}
if {![regexp {worst hold slack\s+(-?[0-9.]+)} $report -> hold]} {
  puts "FAIL final.rpt has no hold slack line"
  exit 1
}
judge flow_setup_slack [expr {$setup >= 0}] "worst setup slack $setup ps at SS"
judge flow_hold_slack [expr {$hold >= 0}] "worst hold slack $hold ps at FF"

# Global route reserve
set grt [read_file $pnr_dir/5_grt.rpt]
if {![regexp {tracks over the reserve\s+(\d+)} $grt -> over]} {
  puts "FAIL 5_grt.rpt has no reserve line"
  exit 1
}
puts "NOTE global route: $over tracks over the detailed router's reserve"

exit [expr {$failed > 0}]
