# Hand-off views of the routed block: LEF abstract and netlists

set pnr_dir $::env(PNR_DIR)
set out_dir $::env(HANDOFF_DIR)
read_db $pnr_dir/final.odb

# Abstract
# Every layer that the block uses is blocked over the whole die, because the
# chip routes nothing across it. The pins keep their own shapes.
write_abstract_lef -bloat_occupied_layers $out_dir/mersey_bvg.lef

# Netlists
# The logical netlist leaves out taps, fill and decaps, which have no
# function. The physical one keeps every cell and its supply pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/mersey_bvg.v
write_verilog -include_pwr_gnd $out_dir/mersey_bvg.phys.v
puts "handoff_layout: [llength $physical_only] physical-only masters left out of mersey_bvg.v"
