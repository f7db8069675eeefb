# Hand-off timing at one corner: SPEF, Liberty abstract, clock insertion

set kit $::env(KIT)
set pnr_dir $::env(PNR_DIR)
set out_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set tag [string toupper $corner]

# Libraries of the corner
# Each corner has a session of its own, because with several corners loaded
# the fast view takes the slow corner's delays. The SRAMs have a typical
# view only, which serves every corner under the SDC's derate.
foreach lib [split [string trim [exec cat $kit/lib_$tag.txt]]] {
  read_liberty $lib
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_liberty $kit/lib/$macro.lib
}
read_db $pnr_dir/final.odb

# The functional SDC less its driving cells, which the model would count
# into every arc
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/mersey_bvg_$corner.spef
read_spef $out_dir/mersey_bvg_$corner.spef

# Timing abstract, with the SRAM caveat ahead of the library group
set model $out_dir/mersey_bvg_$corner.lib
write_timing_model -library_name mersey_bvg_$corner $model
set in [open $model]
set text [read $in]
close $in
set out [open $model w]
puts $out "/* Mersey-BVG timing abstract at $tag, from the routed block with extracted parasitics."
puts $out "   Paths through the SRAMs rest on their typical-only Liberty views under a 10% derate,"
puts $out "   so every figure that passes an SRAM is an estimate. */"
puts -nonewline $out $text
close $out

# Clock insertion delay, without derates, to every flop and SRAM clock pin
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
set out [open $out_dir/work/clock_$corner.txt w]
foreach {clock group sinks} [list \
  clk flops [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins] \
  clk macros $macro_pins \
  pclk flops [all_registers -edge_triggered -clock [get_clocks pclk] -clock_pins]] {
  set early {}
  set late {}
  foreach pin $sinks {
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  lassign [lindex [lsort -real -index 0 $early] 0] earliest earliest_pin
  lassign [lindex [lsort -real -index 0 $late] end] latest latest_pin
  puts $out [format "%s %s %s %d earliest %.1f %s latest %.1f %s" $corner $clock $group [llength $sinks] \
    $earliest $earliest_pin $latest $latest_pin]
}
close $out
puts [exec cat $out_dir/work/clock_$corner.txt]
