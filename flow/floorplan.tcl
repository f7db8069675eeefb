# Floorplan: core, macros, taps, pins, scan flops and power grid

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Core size
# The outline was fixed at the RTL freeze, so that repairs and ECOs never
# move the die. The frozen synthesis, 46,598 um2 of cells and macros at 57%
# starting utilization, gives a core of 5,915 sites by 948 rows, 1.25 times
# as wide as it is tall, inside a margin of four rows.
set site_width 0.054
set row_height 0.270
set core_margin 1.08
set core_sites 5915
set core_rows 948
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Macros
source [file dirname [info script]]/macros.tcl

# Taps and row cuts
# Rows are kept clear of each macro by its halo. Row pieces under 14 um are
# dropped, because tapcell gives them no tap and their cells would break the
# tap rule.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width 14

# Pins
source [file dirname [info script]]/pins.tcl

# Scan flops
source [file dirname [info script]]/scan_swap.tcl

# Power grid
source [file dirname [info script]]/pdn.tcl

write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
exit
