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

<img src="runs/img/routed.png" width="400" alt="Routed layout of Mersey-BVG">

The picture is the routed die that `make final` builds, drawn by `make
pictures` with `flow/picture.tcl` (signal wires hidden) from the layout of
the third whole sign-off, whose inputs release 1.0 shares. The 24 lane macros
form a row along the north edge, the 16 level-store macros stand in two
2 x 4 groups against the west and east edges with their pins toward the
lanes, and the standard cells (blue, their M1 rails) fill the rest under the
M5 to M7 supply straps.

## Targets and results

Release 1.0 is **signed off** and handed over. Release 1.1, which takes back
power that the layout added, is **not signed off yet**: its candidate (RTL of
commit `bedcf60`, the flow as it stands, run record *Power recovery for
release 1.1*) has been judged by sign-off's size, placement, routing, power,
slack, constraint and IR checks and by its function checks on a checkout's
layout, not by a whole or release run. The table after the release 1.0
results gives both.

Release 1.0 is signed off. `make release` on a clean clone of commit
`36977fd` with an empty build folder gave SIGNOFF PASS under the release
bars (30 checks passed, the record check among them; frozen, antenna, levels
and faults had nothing to judge), every own check passed after it, and the
hand-off views were built and each view's check passed (run record
*Release 1.0*). Figures below are from that run unless stated. They equal
those of the third whole sign-off (`make signoff` on commit `d08094d`, run
record *Third whole sign-off*); no input of the layout has changed since
that commit. Commit `923f3f1` records this release.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Scan time | at most 256 cycles | 256 | sign-off bench, workload run | met |
| Change-to-view latency | at most 15 cycles | 11 on RTL, 11 on the final netlist from all four starts | sign-off bench and gatesim | met |
| Cells | about 83,000 (ceiling 166,000) | 90,249 synthesized, 112,356 after routing (fill and taps aside) | sign-off size, final netlist | met |
| Withdrawn 256x64 shape | no instance | refused at link | `make test-withdrawn` | met |
| Setup at SS, 711 ps, 5% OCV | WNS >= 0 | +17.5 ps | sign-off slack | met (SRAM paths are estimates) |
| Hold at FF | WNS >= 0 | +7.9 ps | sign-off slack | met |
| Clock insertion delay | at most 380 ps | 338.7 ps latest (SS, derated), clk sinks spread 42.9 ps | `make check_clock` | met |
| Outline | 1.24 to 1.26 : 1, at most 83,010 um2, 57% at the start | 321.57 x 258.12 um, 83,004 um2, aspect 1.2458 | sign-off goals, `make check_floorplan` | met |
| Pin edges | as specified | 0 pins off their edge | `make check_floorplan` | met |
| SLVT share | at most 32% of cells | 25.5% | `make check_vt` | met |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7 | `make check_floorplan` | met |
| Router DRC | no marker | 0 | `make layout_gate` | met |
| Scan | 16 core chains and one APB chain | 17 chains, 16,161 flops, shift passes | `make checks` | met |
| Equivalence | final netlist equals RTL | equivalent (scan held off) | `make checks`, sign-off equiv and rtl | met |
| IR drop, static | at most 3% per rail (aim 2.7%) | VDD 2.88%, VSS 2.60% | sign-off ir | met, VDD over the aim |
| Power | reported | 147.5 mW at TT, workload run: 62.6 mW SRAM Liberty power, 41.6 mW SRAM figures of the limits, 43.3 mW standard cells | sign-off power, `scripts/power_groups.py` | reported |
| LVS, DRC, electrical | kit deck clean | pass | sign-off lvs, drc, electrical | met |
| Coverage | 90% lines and branches | 99.4% lines, 99.5% branches | sign-off coverage | met |
| Mutants | sign-off bars | 30 of 30 and 18 of 20 caught (two survivors, see below) | sign-off mutants | met |
| Hand-off views | each view built and checked | all six checks pass (release run), each refuses its broken copy (CI trial of `60021da`) | `make handoff_checks`, `make test_handoff_checks` | met |

### Release 1.1 targets

These are the project's own figures for release 1.1; none of them is a
sign-off limit. Standard-cell power is sign-off's per-instance power table
at TT on the workload run, less the 40 SRAMs (`scripts/power_groups.py`).
The 1.0 column is the run record *Third whole sign-off*, whose figures the
release run repeated; the candidate column is trial G of the run record
*Power recovery for release 1.1* (sign-off's checks named there, on the
layout of a checkout of `bedcf60`, no whole run).

| Target | 1.0 | 1.1 candidate (G) | State |
|---|---|---|---|
| Standard-cell power, at most 38.9 mW | 43.25 mW | 36.16 mW | met |
| Cells after routing, at most 105,000 | 112,356 | 113,245 | open after three attempts; best 111,804 (trial B) |
| Static drop, at most 2.7% per rail | 2.88% / 2.60% | 2.87% / 2.62% | open after three bump maps; best is 1.0's |
| Setup WNS at SS, at least +10 ps | +17.5 ps | +16.7 ps | met |
| Hold WNS at FF, at least +5 ps | +7.9 ps | +9.5 ps | met |
| Insertion delay, at most 380 ps | 338.7 ps | 377.3 ps | met, 2.7 ps to spare |
| SLVT share, at most 32% | 25.5% | 24.3% | met |
| Latency, at most 15 cycles | 11 | 11 on RTL (final netlist not run) | met on RTL |
| Mutants and coverage | 30/30, 18/20; 99.4% / 99.5% | 30/30, 18/20; 99.4% / 99.5% | met |
| SIGNOFF PASS under the release bars | yes | not run | open |

Block power as sign-off reports it (`power_mw`) is the per-instance table
plus the limits' figure for each SRAM (16 x 1.5, 16 x 0.8 and 8 x 0.6 mW =
41.6 mW): for 1.0, 147.47 mW = 62.62 mW of SRAM Liberty power + 41.6 mW of
SRAM figures + 43.25 mW of standard cells. For the candidate: 98.77 mW in the table (62.61 mW SRAM Liberty power, 36.16 mW standard cells) plus the same 41.6 mW.

What limits the open ones: the cells come mostly from buffers of the
eligibility and matrix fan-out (about 10,000 of the repair buffers), and the
group clock gates add repair and clock buffers for their early enables; the
drop on `VDD` sits at the SRAM supply pins of the lane macro row, and of the
bump maps tried only 1.0's keeps both rails under 3%.

Known weaknesses: two mutants of the lanes' clock enable survive in sign-off,
because they only clock idle lanes and change nothing at the ports, which is
all that the sign-off bench may look at. `make check_lane_clock` checks that
clock enable against the specification's rule inside the design in every
bench run, and refuses a lane clock that runs at every edge. The bench cannot
see a book change that no subscriber's view shows (below the fourth eligible
level). Timing through the SRAMs rests on their typical-only views with a 10%
derate.

## Release 1.0

| Item | Release 1.0 |
|---|---|
| Commit built | `36977fd` (layout inputs as at `d08094d`, RTL frozen at `b214a56`) |
| Commit that records it | `923f3f1` |
| Changed since `36977fd` | the CI steps and the content stamps' temporary files (`91aa472`, `60021da`), and documents; no input of the layout, sign-off or views |
| Run | `make release SIGNOFF_JOBS=4`, clean clone, empty build folder, exit 0 |
| Sign-off | SIGNOFF PASS under `--release`, 30 checks passed, nothing pending |
| Own checks | floorplan, clock insertion, SLVT share, layout gate, scan shift, four-state, equivalence: all pass |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at SS, TT and FF, SDC by mode, constraint notes, scan description: built, each check passes |
| Integration notes | *Mersey-BVG integration notes* (in `doc/`), with the pin map, clocks, resets, port budgets, supplies, scan and what is not signed off |
| Open | see Open below |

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
| `make signoff` | the whole sign-off with `--record` and the own checks, from the committed files |
| `make release` | the whole sign-off under the release bars, then the hand-off views and their checks |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC, constraint notes and scan description in `build/handoff` |
| `make handoff_checks` | one check for each hand-off view (`make test_handoff_checks` shows each refusing a broken copy) |
| `make check_floorplan` | the own check of outline, macros, pins, chains and layers |
| `make check_lane_clock` | the lanes' clock enable against the specification's rule in every bench run |
| `make pictures` | pictures of the placement, its congestion and the routed die |

`make ci` runs `signoff run signoff/mersey_bvg.toml --only
lock,design,bench,coverage,mutants`, the withdrawn-shape test, the lane clock
check, synthesis, the layout at full size through detailed routing, fill and
GDS, the floorplan, clock, SLVT-share and routed-layout checks, the scan
shift, four-state and equivalence checks of the final netlist, the hand-off
views and their checks, each own check with its test on a broken input, and
`signoff run --early` on the placed design. The function checks run beside
the kit, simulation and layout steps, and after the layout the early
sign-off and five lanes of own checks run side by side. A trial on a clean
clone of commit `60021da` passed all 21 steps in 25 minutes on 15 cores,
beside a whole sign-off run (layout done at 13 minutes, the last lane at 25),
and one of commit `923f3f1` passed all 21 in 24 minutes with the machine to
itself.
`make signoff` and `make release` rebuild the layout and run the whole
sign-off; they run outside CI. The release run took 3 hours 2 minutes
with four jobs (`make release SIGNOFF_JOBS=4`), 2 hours 39 of them in
sign-off.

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
| `tests/` | the lane clock checker, and test inputs written for the project's own checks (`tests/cases/`) |

## Open

The one list of open items is `tb/pending`. It is empty, as the release
bars need: the locked copy's row `*` is dropped, which the lock allows.
Release 1.1 is open until its release run (see its targets above). These
stand open at 1.0:

- Static drop: `VDD` reads 2.88%, within the 3% limit but over the 2.7% aim
  that keeps a margin for closure. Its worst point is an SRAM supply pin in
  the lane row at y = 244 um. The top `VDD` bump row is at y = 229 um, while
  `VSS` has one at y = 254 um. No change was tried.
- Two clock-enable mutants survive in sign-off (design review B12); `make
  check_lane_clock` covers the rule that they break.
- Timing and power through the SRAMs rest on their typical-only views and
  the limits' power figures, so they are estimates.
- The power of the added cells is known (run record *Third whole
  sign-off*) but not recovered in 1.0; the 1.1 candidate recovers part of it.

The RTL was frozen at commit `b214a56` (see the specification, section RTL
freeze) for release 1.0. Commits `7873b0d` and `bedcf60` change the lane's
stage A for power, for the reason given in each commit and in the run
record *Power recovery for release 1.1*.
