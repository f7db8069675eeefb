# Mersey-BVG

Mersey-BVG is the credit-screened best-price view generator of our FX venue's
market-data ASIC, one block per shard of 32 currency pairs. It keeps a window
of 64 price levels per side for each pair, each level a 64-bit bitmap of the
makers quoting there, and for each of 2,048 subscribers a 64-bit eligibility
bitmap and a 32-bit subscription mask. A book change marks its pair and side
pending, and a scan then runs every subscriber past that side of the book,
eight lanes at a time, and sends each one its four best eligible levels and
the maker count at the best one. The block is flat on ASAP7 with 40 SRAM
macros, at 1.40625 GHz (711 ps), signed off at SS (0.63 V, 100 C) with FF for
hold. The eligibility store is banked on two 128x64 macros per lane, because
the current memory release withdrew the 256x64 shape.

<img src="runs/img/place_split.png" width="320" alt="Placed layout, split level store">

The picture is the first placement of the split floorplan (run record
`runs/02_first_placement.rst`): the level store stands in two 2 x 4 groups
against the west and east edges with their pins toward the lanes, and the 24
lane macros form a row along the north edge.

## Targets and results

Figures name the run and the commit of the RTL they come from. The design is
**not signed off**: no whole sign-off run exists yet, and the layout stops at
global routing without timing repair.

| Target | Specification | Measured | Run (RTL commit) | State |
|---|---|---|---|---|
| Scan time | at most 256 cycles | 256 | bench workload (80910b1) | met on RTL |
| Change-to-view latency | at most 15 cycles | 11 | bench latency (80910b1) | met on RTL; final netlist not run |
| Cells | about 83,000 (ceiling 166,000) | 86,944 synthesized | 01_first_synthesis (142d3ac) | met |
| Withdrawn 256x64 shape | no instance | refused at link | make test-withdrawn | met |
| Core clock, setup at SS | 711 ps, WNS >= 0 | -281.9 ps at global route, no repair | 02_first_placement (bb100f5) | open |
| Hold at FF | WNS >= 0 | not run | | open |
| Clock insertion delay | at most 380 ps | not run (no tree yet) | | open |
| Outline | 1.25 : 1 at 57% | 318.44 x 255.15 um, 60.7% after placement | 02_first_placement | met at placement |
| Pin edges | as specified | check passes | make check_floorplan | met |
| SLVT share | at most 32% of cells | 24.0% after placement | 02_first_placement | met at placement |
| Layers | signals M1 to M7 | check passes on settings | make check_floorplan | met at placement |
| IR drop | at most 3% per rail | not run | | open |
| DRC, LVS | kit deck clean | not run | | open |
| Mutants and coverage | sign-off bars | pass | signoff --only mutants,coverage (bb100f5) | met |

## Building

The project needs the installed ASAP7 kit and flow scripts (`$FLOW_HOME`),
the open tools (OpenROAD, OpenSTA, Yosys, Verilator, KLayout) and the sign-off
command `signoff`, which judges the design. Synthesis, placement and routing,
simulation and equivalence run on the tools listed in `tools/README.rst`,
which holds every tool command and option.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks below, ending in a pass/fail count |
| `make kit` | the run-time kit, without the withdrawn 256x64 shape |
| `make synth` | synthesis into `build/synth/mersey_bvg.v` |
| `make sim` | every bench run on RTL, in the four-state and two-state simulators |
| `make place grt` | floorplan, power grid, scan, placement and global routing |
| `make check_floorplan` | the own check of outline, macros, pins, chains and layers |

`make ci` runs `signoff run signoff/mersey_bvg.toml --only
lock,design,bench,coverage,mutants`, the withdrawn-shape test, synthesis, the
layout at full size through global routing, the floorplan check and its test
on two broken layouts, and `signoff run --early` on the placed design.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, and simulation models of the three SRAM shapes |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (functional, scan shift) |
| `flow/` | floorplan, power grid, scan, placement and routing scripts |
| `scripts/` | kit set-up, own checks, CI steps |
| `signoff/` | sign-off limits and configuration |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, tool versions |
| `tests/cases/` | test inputs written for the project's own checks |

## Open

- Timing repair, clock tree, routing, GDS and the whole sign-off run.
- Hold at FF, insertion delay, IR drop, DRC and LVS are not measured.
- The latency bound is measured on RTL only; the gate-level runs come with the
  routed netlist.
