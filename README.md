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

<img src="runs/img/routed_13.png" width="400" alt="Routed layout of Mersey-BVG">

The picture is the routed die of release 1.3, drawn with `flow/picture.tcl`
(signal wires hidden; `make pictures` draws it from `build/pnr`) from a
build of the layout inputs of commit `0b95905` whose DEF equals that of the
release 1.3 run (release 1.2's is `runs/img/routed_12.png`, 1.1's
`runs/img/routed_g.png`, 1.0's `runs/img/routed.png`). The 24 lane
macros form a row along the north edge, the 16 level-store macros stand in
two 2 x 4 groups against the west and east edges with their pins toward the
lanes, and the standard cells (blue, their M1 rails) fill the rest under the
M5 to M7 supply straps, which are twice as dense over the lane macro row
for `VDD` from 1.2 on.

## Targets and results

Release 1.3 is **signed off** and is the current release: `make release
SIGNOFF_JOBS=6` on a clean clone of commit `0b95905` with an empty build
folder gave SIGNOFF PASS under the release bars (30 checks passed, nothing
pending), every own check passed after it, and the hand-off views were
built and checked (run record *Release 1.3*, 1 hour 17 minutes).
Releases 1.2 (commit `6f80289`, run record *Release 1.2*), 1.1 (commit
`caa56f3`, run record *Release 1.1*) and 1.0 (commit `36977fd`, run record
*Release 1.0*, recorded by commit `923f3f1`) were signed off the same way.

Release 1.3 has the RTL and function of 1.1 and 1.2. It places `rst_n` on
M5 2.0 um west of `clk`, as the interface and the specification give it
(1.2 had it on the M5 track next to `clk`, where the pin placer put it),
and the floorplan check now refuses `rst_n` or `clk` more than one M5
track from its place. Its base holds 47 groups of spare cells within 30
um of every row site, with a scripted metal-only change stage and a
sign-off configuration of its own. Its flow's repairs count the port
budgets from the registers nearest the mean clock arrival at SS and FF on
the wires that each stage times, as sign-off does, so that no hold ECO
after routing is needed and the flow reads setup within about 6 ps of
sign-off, on the safe side. That settles the setup failure of the earlier
1.3 candidate (-4.4 ps at SS on four credit inputs, run record *Trial
metal-only change*): its stages had chosen their reference registers
before any wire was timed (run record *Release 1.3*).

The 1.3 column below is the release 1.3 run of `0b95905`, the 1.2 column the release 1.2 run of `6f80289`; release 1.0's figures are in run record *Release 1.0*.

| Target | Specification | 1.1 | 1.2 | 1.3 | Run | State at 1.3 |
|---|---|---|---|---|---|---|
| Scan time | at most 256 cycles | 256 | 256 | 256 | sign-off bench, workload run | met |
| Change-to-view latency | at most 15 cycles | 11 on RTL and final netlist | 11 on RTL and final netlist | 11 on RTL and final netlist | sign-off bench and gatesim | met |
| Cells | about 83,000 (ceiling 166,000) | 90,152 synthesized, 113,245 after routing | 90,152 synthesized, 114,250 after routing | 90,152 synthesized, 113,220 after routing, 893 spare cells apart | sign-off size, final netlist (fill and taps aside) | met |
| Withdrawn 256x64 shape | no instance | refused at link | refused at link | refused at link | `make test-withdrawn` | met |
| Setup at SS, 711 ps, 5% OCV | WNS >= 0 | +16.7 ps | +21.6 ps | +25.4 ps | sign-off slack | met |
| Hold at FF | WNS >= 0 | +9.5 ps | +9.4 ps | +9.6 ps | sign-off slack | met |
| Clock insertion delay | at most 380 ps | 377.3 ps latest (SS) | 318.9 ps latest (SS) | 331.1 ps latest (SS) | `make check_clock` | met, 48.9 ps to spare |
| Outline | 1.24 to 1.26 : 1, at most 83,010 um2, 57% at the start | 321.57 x 258.12 um, 83,004 um2, aspect 1.2458 | the same | the same | sign-off goals, `make check_floorplan` | met |
| Pin edges | as specified; `clk` and `rst_n` at one place each | 0 | 0 (`rst_n` on the track next to `clk`, not checked then) | 0 pins off their edge; `clk` and `rst_n` each within one M5 track of its place | `make check_floorplan` | met |
| SLVT share | at most 32% of cells | 24.3% | 25.6% | 27.3% | `make check_vt` | met |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7 | no signal above M7 | no signal above M7 | `make check_floorplan` | met |
| Router DRC | no marker | 0 | 0 | 0 | `make layout_gate`, sign-off routing | met |
| Scan | 16 core chains and one APB chain | 17 chains, 16,161 flops, shift passes | 17 chains, 16,161 flops, shift passes | 17 chains, 16,161 flops, shift passes; 94 spare flops on no chain | `make checks` | met |
| Equivalence | final netlist equals RTL | equivalent (scan held off) | equivalent (scan held off) | equivalent (scan held off) | `make checks`, sign-off equiv and rtl | met |
| IR drop, static | at most 3% per rail (aim 2.7%) | VDD 2.87%, VSS 2.62% | VDD 2.42%, VSS 2.62% | VDD 2.42%, VSS 2.61% | sign-off ir | met, both under the aim |
| Power | reported (at TT, workload run: SRAM Liberty power + SRAM figures of the limits + standard cells) | 140.4 mW: 62.6 + 41.6 + 36.2 mW | 140.2 mW: 62.6 + 41.6 + 36.0 mW | 140.8 mW: 62.6 + 41.6 + 36.6 mW | sign-off power, `scripts/power_groups.py` | reported |
| LVS, DRC, electrical | kit deck clean | pass | pass | pass (DRC on 172 of 858 windows) | sign-off lvs, drc, electrical | met |
| Coverage | 90% lines and branches | 99.4% lines, 99.5% branches | coverage check passed (RTL as at 1.1) | 99.4% lines, 99.5% branches (RTL as at 1.1) | sign-off coverage | met |
| Mutants | sign-off bars | 30 of 30 and 18 of 20 caught | mutants check passed, survivors 96 and 111 as at 1.1 | 30 of 30 and 18 of 20 caught, survivors 96 and 111 as at 1.1 | sign-off mutants | met |
| Hand-off views | each view built and checked | all six checks pass | all six checks pass | all six checks pass | `make handoff_checks`, `make test_handoff_checks` | met |

### Release 1.2 targets

These are the project's own figures; none of them is a sign-off limit.
Insertion is `make check_clock` (latest arrival at SS over every flop and
macro clock pin of `clk`, extracted wires, derates off). Standard-cell
power is sign-off's per-instance power table at TT on the workload run,
less the 40 SRAMs (`scripts/power_groups.py`). The 1.1 column is run
record *Release 1.1*, the 1.2 column run record *Release 1.2*; the
attempts behind 1.2 are in run records *Release 1.2 trials* (trials A to
I) and *Release 1.2, first run*, and those behind 1.1's in *Power
recovery for release 1.1* and *Supply drop: VDD straps over the lane row*.

| Target | 1.1 | 1.2 | State |
|---|---|---|---|
| Clock insertion, at most 361 ps | 377.3 ps | 318.9 ps | met |
| Static drop, at most 2.7% per rail, in the main flow's layout | 2.87% / 2.62% | 2.42% / 2.62% | met |
| no M7 signal track lost | yes | yes: the added straps are on M6 | met |
| no rise in global-route overflow against 1.1 | 228 tracks over the reserve | 160 | met |
| committed bump file equal to the built one | yes | yes (`make check_bumps` in CI, which passed on commit `6f80289`) | met |
| Setup WNS at SS, at least +10 ps, both modes | +16.7 ps | +21.6 ps (func), +56.9 ps (shift) | met |
| Hold WNS at FF, at least +5 ps, both modes | +9.5 ps | +9.4 ps (func), +12.3 ps (shift) | met |
| Standard-cell power, at most 38.9 mW | 36.16 mW | 35.99 mW | met |
| Cells after routing, not above 1.1's 113,245 | 113,245 | 114,250 | open at 1.2 after three attempts (trials F, G, H; best 112,553, trial G, whose overflow and setup rule it out); met at 1.3 (113,220) |
| Cells after routing, at most 105,000 (1.1's target) | 113,245 | 114,250 | open, as at 1.1 (best 111,804, release 1.1 trial B) |
| SLVT share, at most 32% | 24.3% | 25.6% | met |
| Latency on the final netlist, at most 15 cycles | 11 | 11 | met |
| No 256x64 instance | none | none | met |
| SIGNOFF PASS under the release bars | yes | yes | met |

Block power as sign-off reports it (`power_mw`) is the per-instance table
plus the limits' figure for each SRAM (16 x 1.5, 16 x 0.8 and 8 x 0.6 mW =
41.6 mW): for 1.0, 147.47 mW = 62.62 mW of SRAM Liberty power + 41.6 mW of
SRAM figures + 43.25 mW of standard cells; for 1.1, 140.37 mW = 62.61 mW +
41.6 mW + 36.16 mW; for 1.2, 140.2 mW = 62.61 mW + 41.6 mW + 35.99 mW
(15.87 mW synthesized cells, 9.87 mW clock tree, 9.56 mW repair buffers,
0.22 mW hold buffers and 0.46 mW port, slew and remapped cells).

What release 1.2 changed in the layout, in the clock tree stage, the
floorplan's grid and a hold ECO after routing (run records *Release 1.2
trials* and *Release 1.2, first run*): the tree's buffers and the macro
clock gates are SLVT, which alone took 58 ps off the latest arrival; each
lane group gate gets one buffer ahead of its clock pin, so that the gate
is clocked later and its enable gains the slack that the group registers'
outputs had (+38.1 ps at the enables in the flow, against +10.3 ps at
1.1; no group enable is among 1.2's five worst setup paths); the
registers that capture from `bk_*` and `cu_*` get leaf buffers of their
own, 20 ps before the mean arrival, since hold repair had padded those
inputs at FF with chains whose delay at SS set their setup (their hold
buffers fell from 1,182 to 488); the `VDD` straps over the lane macro row
are on by default; and a hold ECO at FF after routing counts the port
budgets from the register that sign-off takes at FF alone (759 hold
buffers, 1,385 nets routed again, 0 router DRC markers).

What limits the open one: the cells. Hold padding (4,253 buffers in 1.2,
759 of them from the ECO) is most of the difference to 1.1: at macro
inputs, at scan hops into the group registers, at the ingress anchors'
live registers, whose hold needs grow once global routing replaces the
estimated wires, and at the book and credit inputs against sign-off's FF
reference. Offering delay cells to hold repair met the count (112,553)
but crowded the routing (751 tracks over the reserve) and lost setup
(+2.8 ps in the flow); a smaller hold margin saved 34 buffers. The
105,000 target of 1.1 stays open for the reason given there: the
eligibility and matrix fan-out buffers, which the RTL freeze keeps.

### Release 1.3 targets

These are the project's own targets for 1.3; none is a sign-off limit. The
1.3 column is release 1.3's layout (run record *Release 1.3*: the release
run, and the own checks and stage reports of a build of the same inputs
whose DEF equals the release run's); the earlier 1.3 candidate, trial F of
run record *Release 1.3 trials*, is beside it.

| Target | 1.2 | Earlier 1.3 candidate | 1.3 | Run | State |
|---|---|---|---|---|---|
| Spare groups reach every row site within 30 um, with the specification's mix | no spares | 47 groups, farthest site 23.3 um | 47 groups of 19 cells (893), farthest site 23.3 um | `make check_spares` (in CI, refusal test too) | met |
| Post-route hold ECO at most 50 buffers, or gone | 759 | 0 | 0 (hold +10.1 ps after routing; the stage repairs hold only under +8 ps) | `make hold_buffer_report` | met |
| Hold buffers fewer than 1.2's | 4,253 | 4,223 | 3,397 (2,328 at the tree stage, 1,069 at routing) | `make hold_buffer_report` | met |
| Cells after routing, spares aside, not above 1.2's 114,250 | 114,250 | 114,768 | 113,220 | stage report `final.rpt` | met |
| Setup at SS at least +10 ps, hold at FF at least +5 ps, both modes | +21.6 / +9.4 ps | -4.4 ps setup (func) | +25.4 ps func and +83.3 ps shift; hold +9.6 ps in both | sign-off slack | met |
| Clock insertion at most 361 ps | 318.9 ps | 330.0 ps | 331.1 ps | `make check_clock` | met |
| Global-route overflow not above 1.2's 160 tracks | 160 | 191 | 923 | `5_grt.rpt` | open (below) |
| SLVT at most 32% | 25.6% | 25.5% | 27.3%, no spare SLVT | `make check_vt` | met |
| Static drop at most 2.7% per rail | 2.42% / 2.62% | 2.62% worst (trial change) | 2.42% / 2.61% | sign-off ir | met |
| Standard-cell power, spares included, at most 38.9 mW | 35.99 mW | 37.4 mW (trial change) | 36.61 mW | sign-off power, `scripts/power_groups.py` | met |
| Trial metal-only change signed off whole, `frozen` passing | none | SIGNOFF FAIL on the base's setup; `frozen` passed | not run: its patch names the nets of the earlier candidate (commit `95363c4`) | `signoff run signoff/mersey_bvg_eco.toml` | open |
| DRC draws of seeds 1 to 4 | none | not run | not run | `signoff run --only drc --seed N` | open |
| SIGNOFF PASS under the release bars | yes | not run | SIGNOFF PASS, 30 checks passed, nothing pending | `make release` | met |

The overflow is the global router's count of tracks over the quarter that
it holds back for the detailed router. It moves widely with small changes
ahead of it (160 to 2,230 over the trials of run record *Release 1.3
trials*): 949 on the layout with only `rst_n` moved, 923 with the port
budget change. The detailed router left no marker on either, and sign-off's
routing check passed.

Known weaknesses: two mutants of the lanes' clock enable survive in sign-off,
because they only clock idle lanes and change nothing at the ports, which is
all that the sign-off bench may look at. `make check_lane_clock` checks that
clock enable against the specification's rule inside the design in every
bench run, and refuses a lane clock that runs at every edge. The bench cannot
see a book change that no subscriber's view shows (below the fourth eligible
level). Timing through the SRAMs rests on their typical-only views with a 10%
derate.

## Releases

| Item | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Commit built | `36977fd` (layout inputs as at `d08094d`, RTL frozen at `b214a56`) | `caa56f3` (layout inputs as at `bedcf60`) | `6f80289` (RTL as at `bedcf60`, layout inputs as at `c64e8bb`) | `0b95905` (RTL as at `bedcf60`, layout inputs as at `6a1b72a`) |
| Commit that records it | `923f3f1` | the commit that adds run record *Release 1.1* | the commit that adds run record *Release 1.2* | the commit that adds run record *Release 1.3* |
| Rebuilding it | `make release` in a clean checkout of `36977fd` | `make release` in a clean checkout of `caa56f3` | `make release` in a clean checkout of `6f80289` | `make release` in a clean checkout of `0b95905` |
| Run | `make release SIGNOFF_JOBS=4`, clean clone, empty build folder, exit 0 | `make release SIGNOFF_JOBS=6`, clean clone, empty build folder, exit 0 | `make release SIGNOFF_JOBS=6`, clean clone, empty build folder, exit 0, 2 hours 50 minutes | `make release SIGNOFF_JOBS=6`, clean clone, empty build folder, exit 0, 1 hour 17 minutes |
| Sign-off | SIGNOFF PASS under `--release`, 30 checks passed, nothing pending | SIGNOFF PASS under `--release`, 30 checks passed, nothing pending | SIGNOFF PASS under `--release`, 30 checks passed, nothing pending | SIGNOFF PASS under `--release`, 30 checks passed, nothing pending |
| Own checks | floorplan, clock insertion, SLVT share, layout gate, scan shift, four-state, equivalence: all pass | the same seven checks: all pass | the same seven checks: all pass | the same seven checks: all pass |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at SS, TT and FF, SDC by mode, constraint notes, scan description: built, each check passes | the same views: built, each check passes | the same views: built, each check passes | the same views: built, each check passes |
| Power (`power_mw`, TT, workload run) | 147.5 mW, 43.3 mW of it standard cells | 140.4 mW, 36.2 mW of it standard cells | 140.2 mW, 36.0 mW of it standard cells | 140.8 mW, 36.6 mW of it standard cells |
| Run record | *Release 1.0* | *Release 1.1* | *Release 1.2* (the failed first run: *Release 1.2, first run*) | *Release 1.3* |
| Worst paths | five setup paths at SS and five hold paths at FF in run record *Release 1.0* (from a slack-only run on the rebuilt layout, equal figures) | the same in run record *Release 1.1* | five setup paths at SS and five hold paths at FF in run record *Release 1.2*, from the release run | five setup paths at SS and five hold paths at FF in run record *Release 1.3*, from the release run |
| Integration notes | *Mersey-BVG integration notes* (in `doc/`), with the pin map, clocks, resets, port budgets, supplies, scan and what is not signed off | the same notes, with 1.1's figures and 1.0's beside them, the power composition and the SRAM cells that the GDS holds as outlines | the same notes, with 1.2's figures and 1.1's beside them, and clock insertion by kind of sink and corner | the same notes, with 1.3's figures and 1.2's beside them, the new pin places and the spare cells |

No tag marks any release: each is named by the commit it was built from.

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
| `make final` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, repair after routing where setup or hold fall under a floor, fill and GDS |
| `make checks` | scan shift, four-state and equivalence checks of the final netlist |
| `make signoff` | the whole sign-off with `--record` and the own checks, from the committed files |
| `make release` | the whole sign-off under the release bars, then the hand-off views and their checks |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, SDC, constraint notes and scan description in `build/handoff` |
| `make handoff_checks` | one check for each hand-off view (`make test_handoff_checks` shows each refusing a broken copy) |
| `make check_floorplan` | the own check of outline, macros, pins, chains and layers |
| `make check_bumps` | the committed bump feed points that sign-off reads against the file that the floorplan writes |
| `make check_lane_clock` | the lanes' clock enable against the specification's rule in every bench run |
| `make clock_tree_report` | the clock tree stage by stage for the latest sinks, and its gates and buffers (`CORNER=TT` or `FF` for another corner) |
| `make pictures` | pictures of the placement, its congestion and the routed die |
| `make check_spares` | the spare cells' reach, mix, ties and Vt on the final layout (`make test_check_spares` shows it refusing a layout without one group) |
| `make eco PATCH=eco/NAME.tcl` | a metal-only change on the final layout, in `build/eco/NAME`; signed off by `signoff run signoff/mersey_bvg_eco.toml -D layout=build/eco/NAME`. The patch names the nets of the layout it was written for: `eco/trial_hold.tcl` runs at commit `95363c4` only |
| `make hold_buffer_report` | hold buffers of the final layout by stage and by where they sit |

`make ci` runs `signoff run signoff/mersey_bvg.toml --only
lock,design,bench,coverage,mutants`, the withdrawn-shape test, the lane clock
check, synthesis, the layout at full size through detailed routing, fill and
GDS, the floorplan, bump feed point, clock, SLVT-share, spare-cell and routed-layout checks, the scan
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
partial sign-off run. With the release 1.2 layout, a trial of commit
`8752f76` passed all 23 steps in 34 minutes beside release 1.2's first
run (its layout equal to that run's), one of commit `c64e8bb` (the hold
ECO stage added) passed all 23 in 25 minutes beside a sign-off slack run,
and CI passed on commit `6f80289`, release 1.2's, in 27 minutes.
With the spare check, its refusal test and the metal-only change stage
added (26 steps), a trial of commit `f6a3d0e` passed 25 steps in 36
minutes beside a sign-off run: the floorplan check counted the 94 spare
flops as scan flops off their chains, which commit `8d0cf87` mends (the
check then passed on the same layout); the trial change stage passed on
the clean build, so its patch fits the layout that CI built then. With
release 1.3's layout the trial patch no longer fits, and CI runs 25 steps
without it: a trial on a clean clone of commit `a375771` (layout inputs
equal to release 1.3's) passed all 25 in 12 minutes 31 seconds beside a
partial sign-off run, with a final DEF equal to the release run's, and
one of commit `f232dbb` (release 1.3 recorded) passed all 25 in 10
minutes 14 seconds with the machine to itself, with the same DEF.
`make signoff` and `make release` rebuild the layout and run the whole
sign-off; they run outside CI. The release 1.0 run took 3 hours 2 minutes
with four jobs (`make release SIGNOFF_JOBS=4`), 2 hours 39 of them in
sign-off; the release 1.1 run took 2 hours 59 minutes (about 2 hours 35 of them in sign-off) with six jobs, the release 1.2 run 2 hours 50 minutes with six jobs (sign-off's last check ended at 2 hours 30 minutes), and the release 1.3 run 1 hour 17 minutes with six jobs (sign-off's last check ended at 66 minutes), with only the hand-off views and clock reports of another build folder beside its first minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, and simulation models of the three SRAM shapes |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (functional, scan shift) |
| `flow/` | floorplan, power grid, scan, placement and routing scripts |
| `scripts/` | kit set-up, own checks, CI steps |
| `signoff/` | sign-off limits and configurations (base layout, metal-only change, shared settings) |
| `eco/` | patches of metal-only changes (the trial patch, for the layout of commit `95363c4`; neither the build nor CI runs it) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, tool versions |
| `tests/` | the lane clock checker, and test inputs written for the project's own checks (`tests/cases/`) |

## Open

The one list of open items is `tb/pending`. It is empty, as the release
bars need: the locked copy's row `*` is dropped, which the lock allows.
Release 1.3, the current release, has nothing open that sign-off judges.
These stand open against the project's own targets, with figures from
release 1.3's layout:

- Global-route overflow: 923 tracks over the reserve, against 1.2's 160
  (1.3's own target). The earlier 1.3 candidate reached 191 after trials C
  to F (run record *Release 1.3 trials*), and the figure moves widely with
  any change ahead of global routing: moving `rst_n` alone took it from
  191 to 949. Detailed routing left no marker, and sign-off's routing check
  passed.
- The trial metal-only change is not signed off on release 1.3: its patch
  names the nets and spares of the earlier candidate (commit `95363c4`),
  and no patch has been written for 1.3's layout. The stage and the
  sign-off configuration are as they were; the `frozen` check passed on
  the earlier candidate (run record *Trial metal-only change*).
- The DRC draws of seeds 1 to 4, which widen the share of the die's 858
  windows that sign-off's DRC samples, have not run on release 1.3 (the
  release run drew the default sample, which passed).
- Cells after routing: 1.1's target of 105,000 stays open (113,220 at
  1.3): at 1.0, 9,792 of the 16,126 repair buffers drove the eligibility
  bits (64 loads each) and the matrix bits (eight lanes across the die),
  and a cut needs a change of the lanes' stage A fan-out, which the RTL
  freeze keeps out. 1.2's target (not above 1.1's 113,245) is met at 1.3.
- Two clock-enable mutants survive in sign-off (the design review, item
  B12); `make check_lane_clock` covers the rule that they break.
- Timing and power through the SRAMs rest on their typical-only views and
  the limits' power figures, so they are estimates.
- The flow reads setup about 6 ps under sign-off at SS on release 1.3
  (+19.7 against +25.4 ps) and hold about 0.5 ps over it at FF (+10.1
  against +9.6 ps); the two timers extract the wires differently, so a
  layout that the flow leaves within a few picoseconds of a bar must be
  judged by sign-off's slack run.

The RTL was frozen at commit `b214a56` (see the specification, section RTL
freeze) for release 1.0. Commits `7873b0d` and `bedcf60` change the lane's
stage A for power, for the reason given in each commit and in the run
record *Power recovery for release 1.1*; equivalence, the bench, coverage
and mutants passed on that RTL in the release 1.1 run.
