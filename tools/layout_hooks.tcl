# Layout commands of laypnr that OpenROAD lacks, behind procedures that the
# scripts in flow/ call. flow/pnr.mk names this file as LAYOUT_HOOKS.

# Wire estimates that foretell extraction by the kit's rules file. A later
# set_wire_rc or set_layer_rc replaces the rules again.
proc estimate_by_rules {rules} {
  set_extraction_rules_file $rules
}

# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Extraction of the routed wires, handed to the timer without a SPEF file
proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# Repair of slew, load and fanout. -case_ports takes in the nets of ports
# that a case analysis holds, scan_en among them, which repair_design
# otherwise leaves with all their loads.
proc repair_electrical {} {
  repair_design -case_ports
}

# Port buffers stay through the repairs, which otherwise take out one that
# does not pay for its delay.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Setup repair on the extracted wires of a routed layout: sizes and
# buffers, routes what changed, extracts again, and takes back a round
# that does not gain. Hold is left to the caller, and long nets are not
# moved to other layers.
proc repair_routed_setup {margin} {
  repair_routed_timing -rounds 3 -setup_margin $margin -skip_hold -skip_layers
}
