# Stage report: slack at SS, stage A, area and utilization

proc report_stage {stage} {
  global pnr_dir block dbu
  set file $pnr_dir/$stage.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]

  # Utilization as sign-off counts it: cells, taps and macros over the
  # core, without fill
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set spares 0
  set spare_area 0.0
  set flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} continue
    # Spare cells count in the area, as sign-off counts them, and apart
    # from the design's cells in every other figure
    if {[string match spare_g* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(SDF|DFF|ICG)} $name]} { incr flops }
  }

  set out [open $file w]
  puts $out "$stage"
  puts $out [format "worst setup slack  %8.1f ps" $wns]
  puts $out [format "total negative     %8.1f ps" $tns]
  puts $out [format "cells              %8d (%d flops and gates, %.1f%% SLVT)" $cells $flops [expr {100.0 * $slvt / $cells}]]
  puts $out [format "spare cells        %8d (%.0f um2)" $spares $spare_area]
  puts $out [format "cell area          %8.0f um2 with taps and spares" $cell_area]
  puts $out [format "macro area         %8.0f um2" $macro_area]
  puts $out [format "core area          %8.0f um2" $core_area]
  puts $out [format "utilization        %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $out

  # Worst paths
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay max -path_group clk -fields {fanout capacitance} -digits 1 >> $file

  # Stage A reads the working matrix, so every path from a matrix register
  # to a lane ends in stage A.
  set matrix [get_cells -hierarchical -filter "is_sequential == true" *matrix_slice*]
  if {[llength $matrix] == 0} {
    puts "report: no matrix registers found"
    return
  }

  # Worst slack by group
  set stage_a_regs [get_cells -hierarchical -filter "is_sequential == true" g_lane*stage_a*]
  set lane_input [get_cells -hierarchical -filter "is_sequential == true" g_lane*input_*]
  set lane_late [get_cells -hierarchical -filter "is_sequential == true" {g_lane*stage_b* g_lane*result*}]
  set elig_banks [get_cells -hierarchical {g_lane*u_elig*u_macro}]
  set sub_macros [get_cells -hierarchical {g_lane*u_sub*u_macro}]
  set store_macros [get_cells -hierarchical {u_level_store*u_macro}]
  set groups [list \
    "stage A from the matrix" [list -from $matrix -to $stage_a_regs] \
    "stage A from the lane input" [list -from $lane_input -to $stage_a_regs] \
    "stage B and rank" [list -to $lane_late] \
    "lane input register" [list -to $lane_input] \
    "eligibility bank inputs" [list -to $elig_banks] \
    "subscription macro inputs" [list -to $sub_macros] \
    "level-store macro inputs" [list -to $store_macros] \
    "matrix load" [list -to $matrix] \
    "input ports" [list -from [all_inputs]] \
    "output ports" [list -to [all_outputs]] \
  ]
  set out [open $file a]
  puts $out "group                           worst (ps)  failing ends  endpoint"
  foreach {name options} $groups {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 {*}$options]
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$options] 0]
    if {$worst eq ""} {
      puts $out [format "%-30s  %10s" $name "no path"]
      continue
    }
    puts $out [format "%-30s  %10.1f  %12d  %s" $name [sta::time_sta_ui [$worst slack]] [llength $ends] \
      [get_full_name [$worst pin]]]
  }
  puts $out ""
  puts $out "Stage A by lane, from [llength $matrix] matrix registers"
  foreach cell [get_cells -hierarchical -filter "is_sequential == true" g_lane*stage_a*] {
    if {[regexp {g_lane\[(\d+)\]} [get_full_name $cell] -> lane]} {
      lappend stage_a($lane) [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  puts $out "lane  registers  from matrix  from anywhere (ps)"
  foreach lane [lsort -integer [array names stage_a]] {
    set pins [concat {*}$stage_a($lane)]
    set from_matrix [lindex [find_timing_paths -from $matrix -to $pins -path_delay max -sort_by_slack] 0]
    set from_any [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0]
    puts $out [format "%4d  %9d  %11.1f  %13.1f" $lane [llength $stage_a($lane)] \
      [sta::time_sta_ui [$from_matrix slack]] [sta::time_sta_ui [$from_any slack]]]
  }
  puts $out ""
  close $out
  report_checks -path_delay max -from $matrix -path_group clk -group_path_count 8 -endpoint_path_count 1 \
    -format end >> $file
  report_checks -path_delay max -from $matrix -path_group clk -fields {fanout capacitance} -digits 1 >> $file
  puts [exec head -8 $file]
}

# Hold at FF by group, and the clock tree's latency, once a tree is built
proc report_hold {stage} {
  global pnr_dir
  set file $pnr_dir/$stage.rpt
  set macro_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
  set scan_pins [get_pins -hierarchical */SI]
  set out [open $file a]
  puts $out [format "worst hold slack    %8.1f ps" [sta::worst_slack -min]]
  puts $out [format "total hold negative %8.1f ps" [sta::total_negative_slack -min]]
  puts $out "hold group at FF                worst (ps)  failing ends  endpoint"
  foreach {name options} [list \
    "macro inputs" [list -to $macro_pins] \
    "scan inputs" [list -to $scan_pins] \
    "all ends" {} \
  ] {
    set ends [find_timing_paths -path_delay min -scenes ff -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 {*}$options]
    set worst [lindex [find_timing_paths -path_delay min -scenes ff -sort_by_slack {*}$options] 0]
    puts $out [format "%-30s  %10.1f  %12d  %s" $name [sta::time_sta_ui [$worst slack]] [llength $ends] \
      [get_full_name [$worst pin]]]
  }
  puts $out ""
  close $out
  report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $file
  report_clock_latency -clocks clk -scenes ss >> $file
  report_clock_latency -clocks clk -scenes ff >> $file
  report_clock_skew -clocks clk >> $file
}
