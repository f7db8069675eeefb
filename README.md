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

The picture is the placement of the split floorplan (run record
`runs/02_first_placement.rst`): the level store stands in two 2 x 4 groups
against the west and east edges with their pins toward the lanes, and the 24
lane macros form a row along the north edge.

## Targets and results

The design is **not yet signed off**. The second whole sign-off (record
`runs/09_second_signoff.rst`, `make signoff` on a clean clone of commit
`e1da955`) passed all 29 checks, LVS, DRC and IR drop included, and failed
only the pending row of the record file, which that run wrote; the file is now
committed and the row removed, and the next whole run has not been made. All
own checks passed after it. Figures below are from that run unless stated.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Scan time | at most 256 cycles | 256 | bench workload, sign-off bench | met |
| Change-to-view latency | at most 15 cycles | 11 on RTL; latency run passes on the final netlist | sign-off bench and gatesim | met |
| Cells | about 83,000 (ceiling 166,000) | 90,289 synthesized, 112,350 placed with buffers | `make synth`, final report | met |
| Withdrawn 256x64 shape | no instance | refused at link | `make test-withdrawn` | met |
| Setup at SS, 711 ps, 5% OCV | WNS >= 0 | +17.5 ps in sign-off (+10.6 ps in the flow) | 09_second_signoff | met (SRAM paths are estimates) |
| Hold at FF | WNS >= 0 | +7.9 ps in sign-off (+9.4 ps in the flow) | 09_second_signoff | met |
| Clock insertion delay | at most 380 ps | 344.4 ps latest (SRAM clock pin), spread 64.7 ps | `make check_clock` | met |
| Outline | 1.25 : 1 at 57% | 319.41 x 255.96 um, 60.5% after placement | `make check_floorplan` | met |
| Pin edges | as specified | 0 pins off their edge | `make check_floorplan` | met |
| SLVT share | at most 32% of cells | 25.5% | `make check_vt` | met |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7 | `make check_floorplan` | met |
| Router DRC | no marker | 0 | `make layout_gate` | met |
| Scan | 16 core chains and one APB chain | 17 chains, 16,161 flops, shift passes | `make checks` | met |
| Equivalence | final netlist equals RTL | equivalent (scan held off) | `make checks`, sign-off equiv and rtl | met |
| IR drop | at most 3% per rail | both rails pass | 09_second_signoff | met |
| Port buffers | every port buffered | all buffered | 09_second_signoff | met |
| LVS, DRC | kit deck clean | both pass | 09_second_signoff | met |
| Coverage | 90% lines and branches | 99.4% lines, 99.5% branches | sign-off coverage | met |
| Mutants | sign-off bars | 30 of 30 and 18 of 20 caught | sign-off mutants | met |

Known weaknesses: two mutants of the lanes' clock enable survive, because
they only clock idle lanes and change nothing at the ports. The bench cannot
see a book change that no subscriber's view shows (below the fourth eligible
level). Timing through the SRAMs rests on their typical-only views with a
10% derate.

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
| `make final` | floorplan, power grid, scan, placement, clock tree, routing, fill and GDS |
| `make checks` | scan shift, four-state and equivalence checks of the final netlist |
| `make signoff` | the whole sign-off and the own checks, from the committed files |
| `make check_floorplan` | the own check of outline, macros, pins, chains and layers |

`make ci` runs `signoff run signoff/mersey_bvg.toml --only
lock,design,bench,coverage,mutants`, the withdrawn-shape test, synthesis, the
layout at full size through detailed routing, fill and GDS, the floorplan,
clock and routed-layout checks with their tests on broken inputs, the scan
shift, four-state and equivalence checks of the final netlist with their
tests, and `signoff run --early` on the placed design. `make signoff`
rebuilds the layout and runs the whole sign-off and the own checks; it runs
outside CI.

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

- A whole sign-off run with the record file in place (expected SIGNOFF PASS).
- Release 1.0: `make handoff` builds and checks the views, but the release run
  and its record are not made. The Liberty abstract's clock-to-output arcs
  read up to 13.6 ps early at SS against the block's own timing.
- IR drop margin: the aim of 2.7% per rail was not measured separately.
- Two clock-enable mutants survive (design review B12).

The RTL is frozen at commit `b214a56` (see the specification, section RTL
freeze).
