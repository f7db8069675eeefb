# Repair on the routed wires: setup where the detailed router's wires
# pushed it under a floor, and hold at FF, by buffers that move no cell
#
# The port budgets count from the registers that sign-off takes at each
# corner (flow/port_budgets.tcl), in this stage as in every repair before
# it. Release 1.2 counted them here alone, from a mixed SS and FF register
# before, and this stage then added 759 hold buffers; with the budgets
# counted alike from the first repair on, it only mends what the detailed
# router's wires changed against the global routes, if hold at FF falls
# under a floor there, and it reports how many buffers that took.

set stage_input 5_route
set fast_corner 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# The constraints on the built tree are read once the wires are extracted,
# so that the port budgets count from the registers nearest the mean on
# them (flow/port_budgets.tcl).
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "hold_eco: before the repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set cells_before [llength [$block getInsts]]

# Setup on the routed wires
# The detailed router's wires can cost a few picoseconds against the
# global routes that the last repair saw (on one layout of release 1.3,
# 7.6 ps on a credit input path, from +7.3 to -0.3 ps). Where setup at SS
# falls under the floor, the routed-timing repair sizes and buffers on the
# extracted wires, routes what it changed and extracts again, and keeps a
# round only if it gains. Hold is left to the step below.
set setup_floor 3.0
if {$setup_before < $setup_floor} {
  set_thread_count 8
  repair_routed_setup [expr {$setup_floor + 2.0}]
  extract_for_timing
  set hold_before [sta::worst_slack -min]
  puts [format "hold_eco: after the setup repair, %d cells more, setup %.1f ps, hold %.1f ps" \
    [expr {[llength [$block getInsts]] - $cells_before}] [sta::worst_slack -max] $hold_before]
}

# No hold repair where hold already meets the floor on the routed wires.
# The repair would otherwise still pad ends that meet hold narrowly,
# against coupling that no limit of the specification asks for: on the
# first layout of release 1.3, 250 buffers at a worst hold of +10.2 ps.
# The stage then passes the routed layout on as it stands.
set hold_floor 8.0
if {$hold_before >= $hold_floor} {
  write_db $pnr_dir/6_eco.odb
  if {$setup_before < $setup_floor} {
    detailed_route -output_drc $pnr_dir/6_eco.drc.rpt -verbose 1
    check_antennas -report_file $pnr_dir/6_eco.antenna.rpt
    write_db $pnr_dir/6_eco.odb
  } else {
    file copy -force $pnr_dir/5_route.drc.rpt $pnr_dir/6_eco.drc.rpt
    file copy -force $pnr_dir/5_route.antenna.rpt $pnr_dir/6_eco.antenna.rpt
  }
  puts [format "hold_eco: hold %.1f ps meets the floor of %.1f ps: 0 hold buffers added" $hold_before $hold_floor]
  exit
}

# Repair: only new hold buffers, placed into free sites; the cells already
# placed are locked while they are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin 8 -setup_margin 12 -skip_cell_moves -skip_size_down
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Nets whose pins changed lose their wires and are routed again
set changed [dict create]
foreach inst $added {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "hold_eco: [llength $added] cells added, [dict size $changed] nets routed again"

# The thread count is pinned, because the router's result depends on it.
set_thread_count 8
detailed_route -output_drc $pnr_dir/6_eco.drc.rpt -verbose 1
check_antennas -report_file $pnr_dir/6_eco.antenna.rpt

write_db $pnr_dir/6_eco.odb
extract_for_timing
puts [format "hold_eco: after the repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
exit
