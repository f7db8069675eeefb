# Pictures of a stage from its DEF: the layout and, where the global
# router wrote a congestion report, the routing demand with its overflow

set kit $::env(KIT)
set stage $::env(STAGE)
set pnr_dir $::env(BUILD)/pnr

foreach lef [split [string trim [exec cat $kit/lef.txt]]] {
  read_lef $lef
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_lef $kit/lef/$macro.lef
}
read_def $pnr_dir/$stage.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The viewer draws only once it is shown, so the views are handed to it
# as one script.
set views {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $pnr_dir/$stage.png
}
# The routed die: macros, cells and the supply straps, without the signal
# wires, which would cover everything else
if {$stage eq "final"} {
  set views {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Layers/M2" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.45 $pnr_dir/$stage.png
  }
}

# The router's congestion report becomes a set of markers, drawn over the
# routing demand of the placement.
set congestion $pnr_dir/$stage.congestion.rpt
if {[file exists $congestion]} {
  set boxes {}
  set report [open $congestion]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [format {{"shape": [{"type": "box", "points": [{"x": %s, "y": %s}, {"x": %s, "y": %s}]}]}} \
        $x0 $y0 $x1 $y1]
    }
  }
  close $report
  set markers $pnr_dir/$stage.overflow.json
  set out [open $markers w]
  puts $out "{\"Overflow\": {\"max_markers\": \"1000000\", \"violations\": \[[join $boxes ,]\]}}"
  close $out
  odb::dbMarkerCategory_fromJSON [[ord::get_db] getChip] $markers
  append views {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap RUDY rebuild
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::select_marker_category Overflow
    save_image -resolution 0.2 $pnr_dir/$stage.congestion.png
  }
}
gui::show $views false
exit
