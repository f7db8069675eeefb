# Placement: global placement, scan chains, repair and legal placement

set stage_input 1_floorplan
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Pin escape strips
# Each level-store macro has 512 data pins on the lower 32 um of its pin
# edge, one on every M4 track. Soft blockages keep cells out of a strip
# along that edge, so the pins reach their vias before the wires meet
# cells. With them the overflow at the inner columns' edges fell from 187
# to 45 tracks.
set strip [expr {int(4.0 * $dbu)}]
set halo_width [expr {int(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $halo_width}]
  } else {
    set x [expr {[$box xMin] - $halo_width - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x [$box yMin] [expr {$x + $strip}] [$box yMax]]
  $blockage setSoft
}

# Global placement
# The cells fill about 40% of the free rows. The target density keeps the
# lane logic together, and a lower or higher one gave more overflow. The
# placer swells cells where routes would fill more than 90% of the tracks,
# not 100%, because the lane cluster then ended with 114 tracks of
# overflow in place of 436.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -routability_target_rc_metric 0.9

# Spare cells
# Created once the design's cells have places, so that the groups take
# sites among them and not the placer's spreading room; kept from the
# repairs, and fixed once legal.
source [file dirname [info script]]/spares.tcl
create_spares
keep_spares

# Scan chains
source [file dirname [info script]]/scan_stitch.tcl

# Port buffers
# Every port that switches gets a buffer of its own, which sign-off asks,
# and the later repairs must leave them. One run lost the buffer of
# cu_data[116] to the repairs.
buffer_ports
keep_port_buffers

# Electrical repair and legal placement
# Cells are legalized and their wire length improved before the timing
# repair. Legalizing after it lost 57 ps on a long broadcast of the credit
# path, because the wire length pass moves cells without regard to slack.
estimate_parasitics -placement
repair_electrical
detailed_placement
fix_spares
improve_placement
estimate_parasitics -placement

# Setup repair at SS
# The func SDC is read with its derates and uncertainty, so the repair
# works against what sign-off will see, less the clock tree.
repair_timing -setup

# SLVT share
source [file dirname [info script]]/vt_share.tcl
limit_slvt 0.32

# Legal placement of the repaired cells
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
write_verilog $pnr_dir/2_place.v

# Reports
source [file dirname [info script]]/report.tcl
report_stage 2_place
exit
