# Final layout: fill, checks and the views that leave the flow

set stage_input 6_eco
set fast_corner 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fill
# Each gap takes a filler of its neighbours' Vt, so the implant layers
# stay whole, and all three Vts are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v

# Timing on extracted wires, with the constraints on the built tree read
# once the wires are extracted, so that the port budgets count from the
# registers nearest the mean on them (flow/port_budgets.tcl)
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source [file dirname [info script]]/report.tcl
report_stage final
report_hold final
exit
