# Power estimate of a layout stage at TT, for judging layout changes
#
# STAGE names the saved stage (2_place, 3_grt, 4_cts, 5_grt, 5_route or
# final) and ACTIVITY a file of switching activity by pin name, as the
# sign-off's workload run writes it (activity/activity.tcl of a sign-off
# run). Pins that the file does not name, such as those of cells that the
# layout added since, take the activity that the timer propagates.
# The standard cells are summed by origin, as scripts/power_groups.py sums
# sign-off's table; the SRAMs are left out. Wires are estimated from the
# placement, from the global routes, or extracted from the detailed routes,
# as the stage has them.
#
# Clock gates that the file does not name can be given their enable's duty
# (GATE_PATTERN below). Everything here is an estimate: sign-off's power table
# on the final layout is the figure.

set kit $::env(KIT)
set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(BUILD)/pnr
set stage $::env(STAGE)

proc kit_list {name} {
  global kit
  return [split [string trim [exec cat $kit/$name]]]
}

foreach lib [kit_list lib_TT.txt] {
  read_liberty $lib
}
foreach macro [kit_list macros.txt] {
  read_liberty $kit/lib/$macro.lib
}
read_db $pnr_dir/$stage.odb
set ::clock_tree_built [expr {$stage ni {2_place 3_grt}}]
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $::env(LAYOUT_HOOKS)
estimate_by_rules $platform/rcx_patterns.rules
if {$stage in {5_route final}} {
  extract_for_timing
} elseif {$stage in {3_grt 5_grt}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The file sets pins by the timer's own call, which the layout tool names
# set_power_activity; its rates are per second, the density is per ns.
# Synthesis numbers the gates anew in each run, and pins that the file does
# not name take what the timer propagates, which reads far lower: compare
# only layouts of the netlist that the file was recorded on.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin rate duty} {
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port rate duty} {
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
source $::env(ACTIVITY)

# Clock gates added since the activity was recorded pass the share of
# their clock's edges at which their enable was high. GATE_PATTERN is a
# regular expression of the gate's name, and GATE_DUTY_PIN a name template
# of the file for the register that loads the same enable; %L and %G take
# the lane and group numbers that the pattern catches, and a QN pin counts
# as the complement.
if {[info exists ::env(GATE_PATTERN)]} {
  set gate_pattern $::env(GATE_PATTERN)
  set template $::env(GATE_DUTY_PIN)
  set gates 0
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {![regexp $gate_pattern $name -> lane group]} continue
    set key [string map [list %L $lane %G $group] $template]
    if {![info exists ::so::activity($key)]} {
      error "power_estimate: the activity file has no $key for $name"
    }
    set duty [lindex $::so::activity($key) 1]
    if {[string match *.QN $key]} {
      set duty [expr {1.0 - $duty}]
    }
    set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    set output_pin [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
    set rate [expr {[lindex [get_property $clock_pin activity] 0] * $duty}]
    sta::set_power_pin_activity $output_pin $rate 0.5
    incr gates
  }
  puts "power_estimate: $gates added clock gates set from their enables' registers"
}

set groups {
  {SRAM macros} {\.u_macro$}
  {repair buffers} {rebuffer\d+$}
  {hold buffers} {hold\d+$}
  {scan-enable tree} {scan_en_tree_}
  {clock tree buffers} {clkbuf_}
  {remapped gates} {remap\d+$}
  {output port buffers} {output\d+$}
  {input port buffers} {input\d+$}
  {slew repair buffers} {load_slew\d+$}
  {taps, end caps and fill} {^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_|FILLER_)}
  {synthesized cells} {.*}
}
set totals [dict create]
foreach {name pattern} $groups {
  dict set totals $name [list 0 0.0]
}
foreach inst [sta::network_leaf_instances] {
  set full [string map {\\ {}} [get_full_name $inst]]
  foreach {name pattern} $groups {
    if {[regexp $pattern $full]} break
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  lassign [dict get $totals $name] count sum
  dict set totals $name [list [incr count] [expr {$sum + $total}]]
}

# The timer gives power in the libraries' unit, mW for this kit.
set cells 0.0
set report [open $pnr_dir/$stage.power.rpt w]
puts $report "power estimate of $stage at TT, activity from $::env(ACTIVITY)"
foreach {name pattern} $groups {
  lassign [dict get $totals $name] count sum
  puts $report [format "%-26s %8d %9.2f mW" $name $count $sum]
  if {$name ne {SRAM macros}} {
    set cells [expr {$cells + $sum}]
  }
}
puts $report [format "%-26s %8s %9.2f mW" {standard cells} {} $cells]
close $report
puts [exec cat $pnr_dir/$stage.power.rpt]
