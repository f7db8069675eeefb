# Static drop estimate of a layout stage, for choosing the bump map
#
# STAGE names the saved stage, NET the supply net, POWER_TABLE a table of
# power by instance (power/instances.tsv of a sign-off run, total_w in
# watts), MACRO_MW the SRAM figures that the specification adds to each
# macro's own power ("master=mW ..."), and SOURCES the bump file that
# flow/bumps.tcl wrote. Instances that the table does not name draw
# nothing, so the table should come from a layout of the same netlist.
# Layers without a sheet resistance in the technology take M7's. The
# sign-off's IR run gives the figure; this only compares bump maps and
# grids on one layout.

set kit $::env(KIT)
set pnr_dir $::env(BUILD)/pnr
set stage $::env(STAGE)
set net_name $::env(NET)
set out $::env(OUT)
file mkdir $out

foreach lib [split [string trim [exec cat $kit/lib_TT.txt]]] {
  read_liberty $lib
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_liberty $kit/lib/$macro.lib
}
read_db $pnr_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set m7 [[$tech findLayer M7] getResistance]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getResistance] <= 0} {
    $layer setResistance $m7
  }
}

# Powers
set macro_mw [dict create]
foreach item $::env(MACRO_MW) {
  lassign [split $item =] master mw
  dict set macro_mw $master $mw
}
set table [open $::env(POWER_TABLE)]
gets $table header
set columns [split $header \t]
set name_column [lsearch $columns instance]
set power_column [lsearch $columns total_w]
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $table
set set_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set power [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {$power + 1e-3 * [dict get $macro_mw $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  incr set_count
}
puts "drop_estimate: $set_count instances given their power"

# Sources: the bump points of the net, as 1.6 um squares on its M9 straps
set list {}
foreach chunk [split [string map [list power.sources. \x01] [exec cat $::env(SOURCES)]] \x01] {
  if {[string match "$net_name =*" $chunk]} {
    set list $chunk
  }
}
if {$list eq {}} {
  error "drop_estimate: no sources of $net_name in $::env(SOURCES)"
}
set volts [expr {$net_name eq "VSS" ? 0.0 : 0.7}]
set vsrc [open $out/$net_name.vsrc w]
set points 0
foreach {-> x y} [regexp -all -inline {"M9", ([\d.]+), ([\d.]+)} $list] {
  puts $vsrc "$x, $y, 1.6, $volts"
  incr points
}
close $vsrc
puts "drop_estimate: $net_name fed at $points points"

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.0
  }
}
analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv
