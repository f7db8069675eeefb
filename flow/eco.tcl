# Metal-only change: a patch on the routed base, with spare cells only
#
# Reads the base's final database, applies the patch (a Tcl file of
# eco_* calls below, naming which spare cells take which nets), routes the
# nets whose pins changed, and writes the database, DEF and netlist into
# the change's own folder. No cell is added, removed or moved: the patch
# may only rewire pins, and the stage stops if any instance's place,
# master or count differs afterwards. Signal wiring stays on M2 to M7 as
# in the base (flow/setup.tcl); M8 and M9 carry only the supplies, which
# the stage does not touch, nor the pins or the outline. The flow has no
# metal fill, and its filler cells stay where they are, since no cell
# moves.
#
# Environment: as the other stages, plus ECO_DIR (the change's folder)
# and PATCH (the patch file). The base's folder is build/pnr, which the
# stage only reads.

set stage_input final
set fast_corner 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set report [open $eco_dir/eco.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# The base as read: every instance's master and place
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Patch procedures
# Every net whose pins change is recorded, and only those are routed
# again.
set eco_changed [dict create]
set eco_taken {}

proc eco_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_mark {net} {
  global eco_changed
  if {$net ne "NULL"} {
    dict set eco_changed [$net getName] $net
  }
}

# A spare cell to be used. Its inputs stay on the tie nets until
# eco_connect moves them; an input the change does not need stays tied.
proc eco_take_spare {name} {
  global eco_taken
  if {![string match spare_g* $name]} {
    error "eco: $name is no spare cell"
  }
  set inst [eco_inst $name]
  $inst setDoNotTouch 0
  lappend eco_taken $name
  return $inst
}

# Moves one pin of an instance onto a net, which may be a new one
proc eco_connect {inst_name pin_name net_name} {
  global block
  set inst [eco_inst $inst_name]
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  # The spares' tie nets, and any other net kept from the repairs, are
  # kept again once the pin has moved.
  set old [$pin getNet]
  eco_mark $old
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $kept
  eco_mark $net
}

# Timing of named pins, before and after
proc eco_slacks {tag pins} {
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    say [format "%s %-60s setup %7.1f ps  hold %7.1f ps" $tag $pin_name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

# The constraints on the built tree are read once the wires are extracted,
# so that the port budgets count from the registers nearest the mean on
# them (flow/port_budgets.tcl).
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
say [format "base: setup %.1f ps, hold %.1f ps (both corners loaded)" [sta::worst_slack -max] [sta::worst_slack -min]]

# The patch sets eco_reason and eco_ends (the pins whose slack it is
# for), and defines eco_patch, which makes its connections.
set eco_ends {}
set eco_reason {}
source $::env(PATCH)
say "patch: $::env(PATCH)"
say "reason: $eco_reason"
eco_slacks before $eco_ends
eco_patch

# No cell added, removed, resized or moved
set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_places $name] || [dict get $base_places $name] ne $now} {
    incr moved
    say "eco: $name differs from the base"
  }
}
if {$moved || $count != [dict size $base_places]} {
  error "eco: $moved instances differ from the base, $count against [dict size $base_places]"
}

# The taken spares are kept from any later step, as before
foreach name $eco_taken {
  [eco_inst $name] setDoNotTouch 1
}

# Routing of the changed nets
# Their wires go, and global and detailed routing take them in again; the
# other nets keep their wires unless the detailed router must move one to
# make room, which it may do on M2 to M7 only.
global_route -start_incremental
foreach net [dict values $eco_changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
say "eco: [llength $eco_taken] spare cells taken, [dict size $eco_changed] nets routed again: [lsort [dict keys $eco_changed]]"

# The thread count is pinned, because the router's result depends on it.
set_thread_count 8
detailed_route -output_drc $eco_dir/eco.drc.rpt -verbose 1
check_antennas -report_file $eco_dir/eco.antenna.rpt
global_connect

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_for_timing
eco_slacks after $eco_ends
say [format "eco: setup %.1f ps, hold %.1f ps (both corners loaded)" [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
exit
