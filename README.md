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

<img src="runs/img/routed_g.png" width="400" alt="Routed layout of Mersey-BVG">

The picture is the routed die that `make final` builds, drawn by `make
pictures` with `flow/picture.tcl` (signal wires hidden) from the layout of
the power-recovery candidate, whose inputs release 1.1 shares (release 1.0's
is `runs/img/routed.png`). The 24 lane macros
form a row along the north edge, the 16 level-store macros stand in two
2 x 4 groups against the west and east edges with their pins toward the
lanes, and the standard cells (blue, their M1 rails) fill the rest under the
M5 to M7 supply straps.

## Targets and results

Release 1.1 is **signed off**: `make release SIGNOFF_JOBS=6` on a clean
clone of commit `caa56f3` with an empty build folder gave SIGNOFF PASS under
the release bars (30 checks passed, the record check among them; frozen,
antenna, levels and faults had nothing to judge), every own check passed
after it, and the hand-off views were built and each view's check passed
(run record *Release 1.1*). It takes back 7.1 mW of the standard cells'
power that release 1.0 spent, keeping every target of the specification;
its own targets for cells and drop stay open (see Open).
The commit that adds that record records the release. Figures in the 1.1
columns below are from that run.

Release 1.0 stays as it was: `make release` on a clean clone of commit
`36977fd` with an empty build folder gave SIGNOFF PASS under the release
bars, every own check passed after it, and the hand-off views were built
and checked (run record *Release 1.0*); commit `923f3f1` records it. Its
figures equal those of the third whole sign-off (`make signoff` on commit
`d08094d`, run record *Third whole sign-off*).

| Target | Specification | 1.0 | 1.1 | Run | State at 1.1 |
|---|---|---|---|---|---|
| Scan time | at most 256 cycles | 256 | 256 | sign-off bench, workload run | met |
| Change-to-view latency | at most 15 cycles | 11 on RTL and final netlist | 11 on RTL and final netlist | sign-off bench and gatesim | met |
| Cells | about 83,000 (ceiling 166,000) | 90,249 synthesized, 112,356 after routing | 90,152 synthesized, 113,245 after routing | sign-off size, final netlist (fill and taps aside) | met |
| Withdrawn 256x64 shape | no instance | refused at link | refused at link | `make test-withdrawn` | met |
| Setup at SS, 711 ps, 5% OCV | WNS >= 0 | +17.5 ps | +16.7 ps | sign-off slack | met (SRAM paths are estimates) |
| Hold at FF | WNS >= 0 | +7.9 ps | +9.5 ps | sign-off slack | met |
| Clock insertion delay | at most 380 ps | 338.7 ps latest (SS, derated) | 377.3 ps latest (SS, derated) | `make check_clock` | met |
| Outline | 1.24 to 1.26 : 1, at most 83,010 um2, 57% at the start | 321.57 x 258.12 um, 83,004 um2, aspect 1.2458 | the same | sign-off goals, `make check_floorplan` | met |
| Pin edges | as specified | 0 pins off their edge | 0 | `make check_floorplan` | met |
| SLVT share | at most 32% of cells | 25.5% | 24.3% | `make check_vt` | met |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7 | no signal above M7 | `make check_floorplan` | met |
| Router DRC | no marker | 0 | 0 | `make layout_gate`, sign-off routing | met |
| Scan | 16 core chains and one APB chain | 17 chains, 16,161 flops, shift passes | 17 chains, 16,161 flops, shift passes | `make checks` | met |
| Equivalence | final netlist equals RTL | equivalent (scan held off) | equivalent (scan held off) | `make checks`, sign-off equiv and rtl | met |
| IR drop, static | at most 3% per rail (aim 2.7%) | VDD 2.88%, VSS 2.60% | VDD 2.87%, VSS 2.62% | sign-off ir | met, VDD over the aim |
| Power | reported | 147.5 mW at TT, workload run: 62.6 mW SRAM Liberty power + 41.6 mW SRAM figures of the limits + 43.3 mW standard cells | 140.4 mW: 62.6 mW SRAM Liberty power + 41.6 mW SRAM figures + 36.2 mW standard cells | sign-off power, `scripts/power_groups.py` | reported |
| LVS, DRC, electrical | kit deck clean | pass | pass | sign-off lvs, drc, electrical | met |
| Coverage | 90% lines and branches | 99.4% lines, 99.5% branches | 99.4% lines, 99.5% branches | sign-off coverage | met |
| Mutants | sign-off bars | 30 of 30 and 18 of 20 caught | 30 of 30 and 18 of 20 caught (survivors 96 and 111, see below) | sign-off mutants | met |
| Hand-off views | each view built and checked | all six checks pass | all six checks pass; each refuses its broken copy (CI trial of `caa56f3`) | `make handoff_checks`, `make test_handoff_checks` | met |

### Release 1.1 targets

These are the project's own figures for release 1.1; none of them is a
sign-off limit. Standard-cell power is sign-off's per-instance power table
at TT on the workload run, less the 40 SRAMs (`scripts/power_groups.py`).
The 1.0 column is the run record *Third whole sign-off*, whose figures the
1.0 release run repeated; the 1.1 column is the release run of run record
*Release 1.1*. The attempts behind it are in run records *Power recovery
for release 1.1* (trials A to G) and *Supply drop: VDD straps over the lane
row* (trial H).

| Target | 1.0 | 1.1 | State |
|---|---|---|---|
| Standard-cell power, at most 38.9 mW | 43.25 mW | 36.16 mW | met (-16.4%) |
| Cells after routing, at most 105,000 | 112,356 | 113,245 | open after three attempts; best 111,804 (trial B) |
| Static drop, at most 2.7% per rail | 2.88% / 2.60% | 2.87% / 2.62% | open at 1.1 after three attempts (two bump maps, trial H's straps, which meet it at 2.42% / 2.61% but leave setup at +7.2 ps); the same straps added by ECO (trial H2) meet it at 2.51% / 2.62% with 1.1's timing, not released |
| Setup WNS at SS, at least +10 ps | +17.5 ps | +16.7 ps | met |
| Hold WNS at FF, at least +5 ps | +7.9 ps | +9.5 ps | met |
| Insertion delay, at most 380 ps | 338.7 ps | 377.3 ps | met, 2.7 ps to spare |
| SLVT share, at most 32% | 25.5% | 24.3% | met |
| Latency on the final netlist, at most 15 cycles | 11 | 11 (RTL and final netlist) | met |
| No 256x64 instance | none | none | met |
| SIGNOFF PASS under the release bars | yes | yes | met |

Block power as sign-off reports it (`power_mw`) is the per-instance table
plus the limits' figure for each SRAM (16 x 1.5, 16 x 0.8 and 8 x 0.6 mW =
41.6 mW): for 1.0, 147.47 mW = 62.62 mW of SRAM Liberty power + 41.6 mW of
SRAM figures + 43.25 mW of standard cells; for 1.1, 140.37 mW = 62.61 mW +
41.6 mW + 36.16 mW. Of the 7.1 mW saved, the synthesized cells give 5.3 mW
(the lane groups' clock gates hold the group registers when the group has
no hit) and the clock tree 2.3 mW, while the repair buffers take 0.4 mW
more (`scripts/power_groups.py` on both runs' tables).

What limits the open ones: the cells come mostly from buffers of the
eligibility and matrix fan-out (9,792 of the 16,126 repair buffers at 1.0),
and the group clock gates add repair and clock buffers for their early
enables; the drop on `VDD` sits at the SRAM supply pins of the lane macro
row, whose current reaches M6 through thin M5 straps with 10.8 um between
`VDD`'s M6 straps. Trial H's straps halve that spacing over the row and
meet the drop target on both rails, but that layout's repairs left the
credit and ingress input paths at +7.2 ps of setup, under the +10 ps
target, so 1.1 keeps its grid. Added to 1.1's routed layout by ECO (trial
H2), the straps meet the drop target and leave setup, hold, cells and
power as at 1.1 in sign-off's IR and slack checks; no whole sign-off has
judged that layout yet.

Known weaknesses: two mutants of the lanes' clock enable survive in sign-off,
because they only clock idle lanes and change nothing at the ports, which is
all that the sign-off bench may look at. `make check_lane_clock` checks that
clock enable against the specification's rule inside the design in every
bench run, and refuses a lane clock that runs at every edge. The bench cannot
see a book change that no subscriber's view shows (below the fourth eligible
level). Timing through the SRAMs rests on their typical-only views with a 10%
derate.

## Releases

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Commit built | `36977fd` (layout inputs as at `d08094d`, RTL frozen at `b214a56`) | `caa56f3` (layout inputs as at `bedcf60`) |
| Commit that records it | `923f3f1` | the commit that adds run record *Release 1.1* |
| Rebuilding it | `make release` in a clean checkout of `36977fd` | `make release` in a clean checkout of `caa56f3` |
| Run | `make release SIGNOFF_JOBS=4`, clean clone, empty build folder, exit 0 | `make release SIGNOFF_JOBS=6`, clean clone, empty build folder, exit 0 |
| Sign-off | SIGNOFF PASS under `--release`, 30 checks passed, nothing pending | SIGNOFF PASS under `--release`, 30 checks passed, nothing pending |
| Own checks | floorplan, clock insertion, SLVT share, layout gate, scan shift, four-state, equivalence: all pass | the same seven checks: all pass |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at SS, TT and FF, SDC by mode, constraint notes, scan description: built, each check passes | the same views: built, each check passes |
| Power (`power_mw`, TT, workload run) | 147.5 mW, 43.3 mW of it standard cells | 140.4 mW, 36.2 mW of it standard cells |
| Run record | *Release 1.0* | *Release 1.1* |
| Worst paths | five setup paths at SS and five hold paths at FF in run record *Release 1.0* (from a slack-only run on the rebuilt layout, equal figures) | the same in run record *Release 1.1* |
| Integration notes | *Mersey-BVG integration notes* (in `doc/`), with the pin map, clocks, resets, port budgets, supplies, scan and what is not signed off | the same notes, now with 1.1's figures and 1.0's beside them, the power composition and the SRAM cells that the GDS holds as outlines |

No tag marks either release: each is named by the commit it was built from.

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
| `make check_bumps` | the committed bump feed points that sign-off reads against the file that the floorplan writes |
| `make lane_straps_eco` | trial H2: the routed layout with VDD straps over the lane row added by ECO, in `build/lane_straps` (not released) |
| `make check_lane_clock` | the lanes' clock enable against the specification's rule in every bench run |
| `make pictures` | pictures of the placement, its congestion and the routed die |

`make ci` runs `signoff run signoff/mersey_bvg.toml --only
lock,design,bench,coverage,mutants`, the withdrawn-shape test, the lane clock
check, synthesis, the layout at full size through detailed routing, fill and
GDS, the floorplan, bump feed point, clock, SLVT-share and routed-layout checks, the scan
shift, four-state and equivalence checks of the final netlist, the hand-off
views and their checks, each own check with its test on a broken input, and
`signoff run --early` on the placed design. The function checks run beside
the kit, simulation and layout steps, and after the layout the early
sign-off and five lanes of own checks run side by side. A trial on a clean
clone of commit `60021da` passed all 21 steps in 25 minutes on 15 cores,
beside a whole sign-off run (layout done at 13 minutes, the last lane at 25),
one of commit `923f3f1` passed all 21 in 24 minutes with the machine to
itself, and one of commit `caa56f3` passed all 21 in 31 minutes beside the
release 1.1 run. With the bump feed point check and its test added, a trial
of commit `c3e96c3` passed all 23 steps in 26 minutes beside a sign-off IR
run and a layout run, and one of commit `048015d` (the straps' layout
option and ECO stage added, both off in CI) all 23 in 31 minutes beside a
partial sign-off run.
`make signoff` and `make release` rebuild the layout and run the whole
sign-off; they run outside CI. The release 1.0 run took 3 hours 2 minutes
with four jobs (`make release SIGNOFF_JOBS=4`), 2 hours 39 of them in
sign-off; the release 1.1 run took 2 hours 59 minutes (about 2 hours 35 of them in sign-off) with six jobs.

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
Nothing that sign-off judges is open. These stand open at 1.1, with their
figures from the release 1.1 run:

- Cells after routing: 113,245 against the project's target of 105,000 for
  1.1, open after three attempts (placement without the placer's repairs,
  a lighter scan-enable tree, placement that prices clock pins; best
  111,804). At 1.0, 9,792 of the 16,126 repair buffers drove the eligibility
  bits (64 loads each) and the matrix bits (eight lanes across the die); a
  cut needs a change of the lanes' stage A fan-out, which the RTL freeze
  keeps out of this release.
- Static drop: `VDD` reads 2.87% and `VSS` 2.62%, within the 3% limit but
  `VDD` over the 2.7% target. Its worst point is an SRAM supply pin in the
  lane row at y = 244 um, between bump rows at y = 229 um (`VDD`) and 254
  um (`VSS`). Two other bump maps were tried for 1.1; each moved the other
  rail over 3%, so 1.0's map stays. The cause below the bumps is the M5
  run from the lane SRAMs to `VDD`'s M6 straps, 10.8 um apart, with the
  last one 8.2 um below the macros' top edge. `make final
  LANE_ROW_STRAPS=1` adds `VDD` M6 straps over the row (trial H): 2.42% /
  2.61% in sign-off's IR check, no M7 strap and no overflow, but setup at
  SS fell to +7.2 ps at the credit unit's input paths and cells rose to
  114,369, so it is not in release 1.1. `make lane_straps_eco` adds the
  same straps to 1.1's routed layout in `build/lane_straps` (trial H2):
  2.51% / 2.62%, setup +16.7 ps and hold +9.5 ps as at 1.1, same cells and
  power, clock insertion 373.9 ps; sign-off's grid, LVS, DRC, power,
  electrical and parasitics checks pass on it, its routing and clocks
  checks were stopped unfinished. It is not released, because no whole
  sign-off and no hand-off view check has judged it (run record *Supply
  drop: VDD straps over the lane row*).
- Clock insertion: 377.3 ps against 380 ps, 2.7 ps to spare (1.0 had 41.3
  ps). The lane group clock gates put another gate level on the makers
  registers' clock path.
- Two clock-enable mutants survive in sign-off (the design review, item
  B12); `make check_lane_clock` covers the rule that they break.
- Timing and power through the SRAMs rest on their typical-only views and
  the limits' power figures, so they are estimates.

The RTL was frozen at commit `b214a56` (see the specification, section RTL
freeze) for release 1.0. Commits `7873b0d` and `bedcf60` change the lane's
stage A for power, for the reason given in each commit and in the run
record *Power recovery for release 1.1*; equivalence, the bench, coverage
and mutants passed on that RTL in the release 1.1 run.
