# Global routing for the congestion map, overflow and timing on routed wires

set stage_input 2_place
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Routing resources
# Only a quarter of each layer's tracks is held back for the detailed
# router, as on the stock platform.
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $pnr_dir/3_grt.congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing

write_db $pnr_dir/3_grt.odb
write_def $pnr_dir/3_grt.def
write_guides $pnr_dir/3_grt.guide

source [file dirname [info script]]/report.tcl
report_stage 3_grt

# Overflow, summed from the congestion report
# The router lists at most 20,000 gcell edges, so a full list gives only a
# lower bound. The router's own total is in its log.
set overflow 0
set edges 0
set congestion [open $pnr_dir/3_grt.congestion.rpt]
while {[gets $congestion line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> tracks]} {
    incr overflow $tracks
    incr edges
  }
}
close $congestion
set out [open $pnr_dir/3_grt.rpt a]
set bound [expr {$edges >= 20000 ? "at least " : ""}]
puts $out [format "overflow           %8d tracks on %s%d gcell edges" $overflow $bound $edges]
close $out
puts "overflow: $overflow tracks on $bound$edges gcell edges"
exit
