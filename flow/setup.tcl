# Libraries, design and constraints for one stage of the layout

set build $::env(BUILD)
set pnr_dir $build/pnr
set kit $::env(KIT)
set platform $::env(PLATFORM_DIR)
file mkdir $pnr_dir

proc kit_list {name} {
  global kit
  return [split [string trim [exec cat $kit/$name]]]
}

# Only the macros that the kit's list names are read, so a netlist that
# instances a withdrawn shape fails to link.
set kit_macros [kit_list macros.txt]

# Timing views
# Placement is timed at SS alone. From the clock tree on, hold is repaired
# at FF too, so a stage that sets fast_corner loads both. The macros have
# a typical view only, which serves both corners under the SDC's derate.
if {[info exists fast_corner]} {
  define_corners ss ff
  foreach lib [kit_list lib_SS.txt] {
    read_liberty -corner ss $lib
  }
  foreach lib [kit_list lib_FF.txt] {
    read_liberty -corner ff $lib
  }
  foreach macro $kit_macros {
    read_liberty -corner ss $kit/lib/$macro.lib
    read_liberty -corner ff $kit/lib/$macro.lib
  }
} else {
  foreach lib [kit_list lib_SS.txt] {
    read_liberty $lib
  }
  foreach macro $kit_macros {
    read_liberty $kit/lib/$macro.lib
  }
}

# Layout views, or the previous stage
if {[info exists stage_input]} {
  read_db $pnr_dir/$stage_input.odb
} else {
  foreach lef [kit_list lef.txt] {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef $kit/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design mersey_bvg
}

# With both corners loaded, port budgets count from the register that
# sign-off takes at each corner (flow/port_budgets.tcl).
if {[info exists fast_corner]} {
  source [file dirname [info script]]/port_budgets.tcl
}
read_sdc $::env(FUNC_SDC)

# Wire values
# Estimates follow the extraction rules, because the platform's mean
# values read the lane cluster's wires about 70 ps short of their global
# routes. The platform leaves M8 and M9 without resistance, which stops IR
# analysis, so they take the extraction rules' values. Any set_wire_rc or
# set_layer_rc after the rules would replace them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $::env(LAYOUT_HOOKS)
estimate_by_rules $platform/rcx_patterns.rules

# Cells the repairs may not pick, as in synthesis
# Scan flops are barred in synthesis only because the swap brings them in.
# Once they are in, the repairs may size them within LVT, which the matrix
# and lane input registers need for their fan-out.
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists stage_input]} {
  unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]
}

# Layers
# Signals stay on M7 and below, and M8 and M9 carry only the power grid.
if {[info exists stage_input]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
