# Mersey-BVG sign-off configuration: a metal-only change of the base layout
#
# The same limits, bump file and shared settings as the base's
# configuration; the layout is the change's own folder, which `make eco
# PATCH=eco/NAME.tcl` writes (build/eco/NAME), and [frozen] compares it
# with the base's routed layout in build/pnr, which the change only reads.
include = ["signoff/mersey_bvg.limits.toml", "signoff/mersey_bvg.bumps.toml", "signoff/mersey_bvg.common.toml"]
design = "design.json"

# The change's folder; -D layout=build/eco/NAME points the run at another
# patch
[vars]
layout = "build/eco/trial_hold"

# A patch that changes no function keeps the synthesized netlist as the
# reference of the equivalence checks.
[files]
synth = "build/synth/mersey_bvg.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# What a metal-only change keeps from the base: the same cells in the same
# places, fill included (base_layers); the ports, their pin shapes, order
# and edges, and the die and core (ports, pins, pin_order, outline); the
# function, where only buffers, inverter pairs and the like may differ
# (logic); and the clock tree's cells, places and sinks (clock_tree), since
# a change at this level takes no spare flop onto a clock. The supplies on
# M8 and M9 and their vias keep every shape; signal wiring on M1 to M7 and
# its vias may change.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on spare cells: the base layers, ports, outline, function and clock tree stay; only signal metal M1 to M7 and its vias change"
