# Routing: global route, repair on its wires, detailed route

set stage_input 4_cts
set fast_corner 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file dirname [info script]]/vt_share.tcl
source [file dirname [info script]]/report.tcl

# Global route
# A quarter of each layer's tracks is held back for the detailed router.
# Nets are routed without weighting by slack: on one tree that weighting
# left 2,342 tracks over the reserve in place of 169, and the repairs on
# the unweighted routes met timing all the same.
set_global_routing_layer_adjustment M2-M7 0.25
set reserve 0.25
global_route -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $pnr_dir/5_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# Constraints on the built tree, read once the global routes are timed, so
# that the port budgets count from the registers nearest the mean on these
# wires (flow/port_budgets.tcl)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Repair on routed wires
# Only the nets that the repairs change are routed again, so the other
# nets keep the wires that the repairs were timed on. Legal placement of
# the repaired cells moved others, and one design went from -3 ps after
# the repair to -37 ps on its updated routes, so a second round repairs
# what the first one's legalization cost.
global_route -start_incremental
repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
limit_slvt 0.32
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_db $pnr_dir/5_grt.odb
report_stage 5_grt
report_hold 5_grt

# Overflow
# The router lists the gcell edges whose use passes the capacity it keeps
# after the reserve. Edges that only eat into the reserve are counted, and
# so are edges that seem short of their full tracks. Those are edges of one
# or two tracks beside a macro, where the reserve's rounding leaves the
# full count unknown; detailed routing decides, and the layout gate and
# sign-off refuse any marker it leaves. Three builds of release 1.1's
# trials had one or two such edges at the west level store's pin edge.
set over_reserve 0
set short 0
set congestion [open $pnr_dir/5_grt.congestion.rpt]
while {[gets $congestion line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage tracks]} {
    incr over_reserve $tracks
    if {$usage > $capacity / (1.0 - $reserve)} {
      incr short
    }
  }
}
close $congestion
set out [open $pnr_dir/5_grt.rpt a]
puts $out "tracks over the reserve  $over_reserve"
puts $out "edges short of tracks    $short"
close $out
if {$short > 0} {
  puts "route: $short gcell edges may be short of tracks after global routing"
}

# Antennas
# The kit has no diode, so repairs may only bridge on upper metal. ASAP7's
# LEF holds no antenna rules, so this and the checks after it find nothing
# today, and they stay in case the rules come.
repair_antennas -jumper_only

# Detailed route
# The thread count is pinned, because the router's result depends on it.
set_thread_count 8
detailed_route -output_drc $pnr_dir/5_route.drc.rpt -verbose 1
check_antennas -report_file $pnr_dir/5_route.antenna.rpt

write_db $pnr_dir/5_route.odb
write_def $pnr_dir/5_route.def

# Timing on extracted wires
extract_for_timing
report_stage 5_route
report_hold 5_route
exit
