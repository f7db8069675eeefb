# Routing: global route, repair on its wires, detailed route

set stage_input 4_cts
set fast_corner 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source [file dirname [info script]]/vt_share.tcl
source [file dirname [info script]]/report.tcl

# Global route
# A quarter of each layer's tracks is held back for the detailed router.
# The first route only gives the repairs their wires, so it may end over
# that reserve. Nets are routed without weighting by slack: on one tree
# that weighting left 2,342 tracks over the reserve in place of 169, and
# the repairs on the unweighted routes met timing all the same.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -critical_nets_percentage 0
estimate_parasitics -global_routing

# Repair on routed wires
repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin 10
limit_slvt 0.32
detailed_placement

# Global route of the repaired design
# The repaired design is routed afresh and without -allow_congestion, so
# the router stops the stage if any gcell edge is left short of tracks.
# Edges that only eat into the reserve pass, and the report counts them.
global_route -congestion_report_file $pnr_dir/5_grt.congestion.rpt -verbose -critical_nets_percentage 0
estimate_parasitics -global_routing

write_db $pnr_dir/5_grt.odb
report_stage 5_grt
report_hold 5_grt
set overflow 0
set congestion [open $pnr_dir/5_grt.congestion.rpt]
while {[gets $congestion line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> tracks]} {
    incr overflow $tracks
  }
}
close $congestion
set out [open $pnr_dir/5_grt.rpt a]
puts $out "tracks over the reserve  $overflow"
close $out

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
