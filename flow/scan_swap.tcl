# Scan flops
#
# Every DFFHQN flop becomes the SDFH flop of the same drive and Vt.
# Asynchronous-reset flops have no scan twin, and synchronizer flops stay
# plain so that no chain passes through a crossing. Scan in and scan enable
# stay open until the chains are stitched after global placement, so that
# they do not pull on the placement. The scan flop has two more pins than
# the plain one, so the cell is made anew under the same name rather than
# swapped in place.

set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue
  if {[string match *sync* [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFHQN* $master] && ![string match DFFASRHQN* $master]} {
    puts "scan: [$inst getName] ($master) has no scan twin and stays off the chains"
    incr plain
  }
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept, $plain other flops off the chains"
