# Three broken copies of a placed design that the floorplan check must refuse

set kit $::env(KIT)
set out_dir $::env(OUT)
file mkdir $out_dir

foreach lef [split [string trim [exec cat $kit/lef.txt]]] {
  read_lef $lef
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Level-store macro 0 moved past the east edge of the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_macro\\?\[0\\?\]} [$inst getName]]} {
    set macro $inst
  }
}
set core [$block getCoreArea]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$core xMax] - [$box getDX] / 2}] $y
write_def $out_dir/macro_out.def

# The macro back in place, and rst_n on the M5 track next to clk, where an
# earlier layout had it
$macro setLocation $x $y
set rst_pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set rst_box [lindex [$rst_pin getBoxes] 0]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set rst_layer [$rst_box getTechLayer]
set rst_coords [list [$rst_box xMin] [$rst_box yMin] [$rst_box xMax] [$rst_box yMax]]
set shift [expr {[$clk_box xMin] - [$rst_layer getPitch] - [$rst_box xMin]}]
odb::dbBox_destroy $rst_box
lassign $rst_coords x0 y0 x1 y1
odb::dbBox_create $rst_pin $rst_layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
write_def $out_dir/rst_place.def

# rst_n back in place, and one view pin on the west edge
set rst_box [lindex [$rst_pin getBoxes] 0]
odb::dbBox_destroy $rst_box
odb::dbBox_create $rst_pin $rst_layer $x0 $y0 $x1 $y1
set pin [lindex [[$block findBTerm vw_valid] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set width [$pin_box getDX]
set height [$pin_box getDY]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer 0 [expr {$y - $height / 2}] $width [expr {$y + $height / 2}]
write_def $out_dir/pin_edge.def
exit
