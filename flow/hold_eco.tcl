# Hold at FF against sign-off's reference register: an ECO on the routed
# layout
#
# The port budgets count from a register clocked at the mean arrival
# (at_mean_arrival). With both corners loaded, the flow takes one register
# near the mean at SS and FF together; sign-off loads one corner at a time
# and takes, at FF, the register nearest FF's own mean. On release 1.2's
# first layout the two were about 12 ps apart at FF, and 30 book and credit
# inputs that the flow held at over +8 ps missed hold by up to 3.2 ps in
# sign-off. This stage adds to every port's minimum delay the same budget
# counted from the register nearest the mean at FF, repairs hold on the
# routed wires without moving any cell, and routes the changed nets again.

set stage_input 5_route
set fast_corner 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_for_timing

# The register nearest the mean clock arrival at FF alone, as sign-off
# takes it in its FF session
set latencies [::clock_arrival::sinks clk]
if {![dict exists $latencies ff]} {
  error "hold_eco: no register latencies at FF"
}
set ff_latencies [dict get $latencies ff]
set ff_mean [::clock_arrival::mean $ff_latencies]
set ranked [lmap {pin latency} $ff_latencies {
  list [expr {abs($latency - $ff_mean)}] [get_full_name $pin] $pin
}]
set ff_reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
puts [format "hold_eco: mean arrival at FF %.1f ps, reference %s" $ff_mean [get_full_name $ff_reference]]

# The hold budgets again, from that register. -add_delay keeps the SDC's
# own, so each port's hold is checked against both references.
set core_at_ff [list -clock clk -reference_pin $ff_reference]
set_input_delay {*}$core_at_ff -min 0 -add_delay \
  [get_ports {bk_valid bk_data[*] cu_valid cu_data[*] vw_ready}]
set_output_delay {*}$core_at_ff -min 0 -add_delay \
  [get_ports {bk_ready cu_ready vw_valid vw_data[*]}]
puts [format "hold_eco: hold at FF before the repair %.1f ps" [sta::worst_slack -min]]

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
