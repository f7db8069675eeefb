# Placement: global placement, scan chains, repair and legal placement

set stage_input 1_floorplan
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Global placement
# The cells fill about 40% of the free rows. The target density keeps the
# lane logic together while routability swells congested bins.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Scan chains
source [file dirname [info script]]/scan_stitch.tcl

# Repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
improve_placement
check_placement
global_connect

write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
write_verilog $pnr_dir/2_place.v

# Reports
source [file dirname [info script]]/report.tcl
report_stage 2_place
exit
