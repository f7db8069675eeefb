# Two broken copies of a placed design that the floorplan check must refuse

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

# The macro back in place, and one view pin on the west edge
$macro setLocation $x $y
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
