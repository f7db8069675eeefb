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

# Slow corner timing views
foreach lib [kit_list lib_SS.txt] {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty $kit/lib/$macro.lib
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

read_sdc $::env(FUNC_SDC)

# Wire values
# Clock wires are priced as M5, where the tree will run, and not by the
# platform's mean of all layers. The platform leaves M8 and M9 without
# resistance, which stops IR analysis, so they take the extraction rules'
# values.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells the repairs may not pick, as in synthesis
set_dont_use $::env(DONT_USE_CELLS)

# Layers
# Signals stay on M7 and below, and M8 and M9 carry only the power grid.
if {[info exists stage_input]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
