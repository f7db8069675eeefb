Release 1.1
===========

Run: ``make release SIGNOFF_JOBS=6`` in a clean clone of commit ``caa56f3``
with an empty build folder: kit, synthesis, layout to GDS, ``signoff run -j 6
--release``, the own checks, then ``make handoff`` and ``make -k
handoff_checks``. It began at 17:14 and ended at 20:13 (exit 0, 10,771 s):
synthesis and layout 12 minutes, sign-off about 9,300 s (155 minutes; its
last check, routing, ended at 9,271 s), own checks, hand-off views and
their checks 11 minutes. A clean-clone CI
trial of the same commit ran beside it for 31 minutes (21 of 21 steps
passed). The layout's inputs are those of commit ``bedcf60`` (the commits
since change documents, the recorded figures and the pending list), and
the flow's report of this run equals that of the power-recovery candidate G
line for line (113,245 cells, flow setup +8.0 ps).

Release 1.1 is commit ``caa56f3`` as built by this run; the figures below
and those of the README's release 1.1 column are this run's. The commit
that adds this record records the release; no tag marks it.

Sign-off's verdict
------------------

::

    SIGNOFF PASS mersey_bvg: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90152 die_area_um2=83004
             core_area_um2=81756 cell_area_um2=16346 wire_length_um=1.7829e+06 power_mw=140.37
             period_ns=0.711 setup_slack_ns=0.016657 hold_slack_ns=0.009513 timed_endpoints=77440
             exceptions=21 excepted_endpoints=1597 max_delays_ns=0.711 die_aspect=1.2458
    PASS  record       18 of 18 items passed, 0 s
    PASS  ir           2 of 2 items passed, 7940 s
    PASS  slack        48 of 48 items passed, 4388 s
    PASS  drc          3 of 3 items passed, 5526 s
    PASS  mutants      2 of 2 items passed, 5632 s
            note: survivor 96 (control): rtl/bvg_scheduler.sv:249: ... stuck at 1 ...
            note: survivor 111 (control): rtl/bvg_scheduler.sv:249: u_scheduler.input_valid stuck at 1 ...
    PASS  routing      6 of 6 items passed, 9271 s

The release bars held nothing open: ``tb/pending`` is empty, and every
check that has something to judge passed, the record check among them (all
18 recorded figures within 2% of ``runs/signoff.csv``, which the candidate's
``--record`` run wrote). The four checks without anything to judge are the
same as at 1.0.

Figures by mode and corner (sign-off slack, in ps):

=====  ======  =====  ============  ====  ===========
Mode   Corner  Setup  Output setup  Hold  Output hold
=====  ======  =====  ============  ====  ===========
func   SS      16.7   118.3         28.2  100.6
func   TT      115.0  193.7         15.2  66.5
func   FF      160.6  238.1         9.5   47.8
shift  SS      35.7   182.0         28.2  100.6
shift  TT      227.8  361.9         15.2  66.5
shift  FF      331.1  464.5         9.5   47.8
=====  ======  =====  ============  ====  ===========

Worst paths
-----------

``scripts/worst_paths.py`` on timing reports of this layout (each report
holds the five worst paths of each path group; setup at SS and hold at FF
over both modes, a path that both modes report listed once, register names
without synthesis's suffixes and the end with the pin that the path
reaches). The release run's folder is gone, so the reports were made again
by ``signoff run signoff/mersey_bvg.toml --only slack`` (sign-off 1.6d, four
jobs, 42 minutes) on the layout that ``make final`` rebuilt from commit
``caa56f3`` in a fresh build folder on 2026-12-23; its flow report equals
the release run's (113,245 cells, flow setup +8.0 ps), and the slack check
read the release figures exactly (setup 0.016657 ns, hold 0.009513 ns)::

    setup at SS
     Slack ps  Modes       Unit               Start -> end
         16.7  func        g_lane[0].u_lane   u_level_store.g_macro[3].matrix_slice[240] -> g_lane[0].u_lane.g_group[1].u_group_gate.u_icg ENA
         19.6  func        g_lane[5].u_lane   g_lane[5].u_lane.input_elig[37] -> g_lane[5].u_lane.g_group[5].stage_a_makers[60] D
         20.1  func        g_lane[7].u_lane   g_lane[7].u_lane.input_elig[0] -> g_lane[7].u_lane.g_group[3].u_group_gate.u_icg ENA
         20.2  func        g_lane[1].u_lane   g_lane[1].u_lane.input_elig[38] -> g_lane[1].u_lane.g_group[3].u_group_gate.u_icg ENA
         22.4  func        g_lane[2].u_lane   g_lane[2].u_lane.stage_b_chunk_count[13][0] -> g_lane[2].u_lane.result[33] D
    hold at FF
          9.5  func,shift  u_regs             u_regs.wdata_q -> u_regs.apb_rdata[0] SI
         10.1  func,shift  u_ingress          u_ingress.g_anchor[27].shadow[3] -> u_ingress.g_anchor[24].shadow[22] SI
         10.2  func,shift  u_ingress          u_ingress.g_anchor[2].shadow[30] -> u_ingress.g_anchor[13].live[30] SI
         10.3  func,shift  u_ingress          u_ingress.g_anchor[18].shadow[5] -> u_ingress.g_anchor[18].live[5] SI
         10.5  func,shift  u_ingress          u_ingress.g_anchor[0].shadow[26] -> u_ingress.g_anchor[2].shadow[1] SI

What limits them: four of the five setup paths end at a lane group's clock
gate or at a register behind it. A group's enable is the OR of its 512
eligibility and matrix terms, fed by the eligibility register fan-out and
the level-store matrix broadcast, and it must reach the gate's enable pin
before the gate's clock, which the tree delivers earlier than the
registers' clock. The fifth is stage B's chunk count into the lane result.
The five hold paths all end at a scan flop's scan input: they are hops of a
chain from one flop's QN to its neighbour's SI over a short wire, which
sign-off times in both modes. Hold repair pads them to the flow's 10 ps
margin in its own timing, and sign-off reads them up to 0.5 ps under it.

Other figures
-------------

Static drop ``VDD`` 2.87% (20.1 mV at ``g_lane[1].u_lane.u_elig0.u_macro``,
y = 244 um) and ``VSS`` 2.62% (18.3 mV at ``g_lane[4].u_lane.u_sub.u_macro``),
both against 3%; power 140.4 mW at TT on the workload run (62.61 mW SRAM
Liberty power, 41.6 mW SRAM figures of the limits, 36.16 mW standard cells,
by ``scripts/power_groups.py`` on the candidate's table, whose ``power_mw``
this run repeats); 99.4% of lines and 99.5% of branches covered; 30 of 30
mutants and 18 of 20 control mutants caught; change-to-view latency 11
cycles on the RTL and on the final netlist from all four starts of the
gate-level runs; 90,133 synthesized cells with buffers and ties aside
(90,152 recorded), 113,245 after routing; 0 router and 0 judged DRC markers
over 172 sampled windows. Drop maps: ``img/ir_vdd_g.png`` and
``img/ir_vss_g.png`` (from the candidate's IR run, whose figures this run
repeats).

Own checks
----------

All passed::

    floorplan: utilization 60.7% of the core, outline 319.41 x 255.96 um core,
               macros, orientation, keep-out, rows, pins, layers, 17 chains
    insertion: latest 377.3 ps at g_lane[0].u_lane.g_group[6].stage_a_makers[62]/CLK,
               limit 380 ps; clk sinks 311.2 to 377.3 ps, macro clock pins 317.8 to 349.3 ps
    vt:        27484 SLVT of 113245 cells (24.3%), limit 32%
    layout gate: 0 router DRC markers, flow setup +8.0 ps at SS, hold +9.4 ps at FF
    SCAN PASS: 17 chains, 2016 shift cycles
    XCHECK PASS: no unknown control output after the core reset or the APB reset
    equivalence: build/pnr/final.v: exit 0 after 47 s (scan_en held at 0)

Hand-off views
--------------

``make handoff`` built every view into ``build/handoff`` from the routed
database of this run, and each check passed::

    handoff_check_copies: 3 copies equal their sources
    handoff_check_lef: every port present with the layout's layer, shapes and edge
    handoff_check_liberty: 2818 arcs compared, largest difference 0.05 ps at inputs, 1.12 ps at outputs (bound 2.0): ss passed
    handoff_check_liberty: 2818 arcs compared, largest difference 0.03 ps at inputs, 0.67 ps at outputs (bound 2.0): tt passed
    handoff_check_liberty: 2818 arcs compared, largest difference 0.02 ps at inputs, 0.67 ps at outputs (bound 2.0): ff passed
    handoff_check_netlist: 113285 cells alike in both, 819994 physical-only cells besides
    equivalence: build/handoff/mersey_bvg.v: exit 0 after 46 s
    handoff_check_spef: 3 drivers without parasitics, 3 of them without loads; ss, tt, ff passed
    handoff_check_scan: 17 chains and 16161 flops as traced, test settings as in the SDC

``make test_handoff_checks`` ran in the CI trial of the same commit and
passed; the release run does not run it. Clock insertion in the views'
constraint notes (no derate): ``clk`` 268.6 to 357.4 ps at SS, 203.2 to
278.7 ps at TT and 166.5 to 234.6 ps at FF, the latest at a group-gated
makers register of lane 0.

The first 16 hex digits of the SHA-256 of the main views of this run:

=====================  ================
View                   SHA-256 (start)
=====================  ================
``mersey_bvg.gds``     5855550924d905a3
``mersey_bvg.lef``     b82465279843f37a
``mersey_bvg.v``       38bf2fe029acfec2
``mersey_bvg_ss.lib``  028d7fcae6d3b174
``mersey_bvg_tt.lib``  e0d0dbbeb0593508
``mersey_bvg_ff.lib``  ff3d2199941c244d
=====================  ================

Targets of release 1.1
----------------------

=======================================  =============  =============  =================================
Target (the project's own)               1.0            1.1            State
=======================================  =============  =============  =================================
Standard-cell power at most 38.9 mW      43.25 mW       36.16 mW       met (-16.4%)
Cells after routing at most 105,000      112,356        113,245        open after three attempts; best 111,804
Static drop at most 2.7% per rail        2.88 / 2.60%   2.87 / 2.62%   open after three bump maps
Setup at SS at least +10 ps              +17.5 ps       +16.7 ps       met
Hold at FF at least +5 ps                +7.9 ps        +9.5 ps        met
Insertion delay at most 380 ps           338.7 ps       377.3 ps       met, 2.7 ps to spare
SLVT share at most 32%                   25.5%          24.3%          met
Latency at most 15 cycles                11             11             met, RTL and final netlist
No 256x64 instance                       none           none           met
SIGNOFF PASS under the release bars      yes            yes            met
=======================================  =============  =============  =================================

The attempts behind the open ones are in run record *Power recovery for
release 1.1*.

What is open at 1.1
-------------------

- Cells after routing, 113,245 against 105,000: at 1.0, 9,792 of the
  16,126 repair buffers drove the eligibility bits (64 loads each) and the
  matrix bits (eight lanes across the die); placement without the placer's
  repairs, a lighter scan-enable tree and clock-pin pricing in placement
  did not bring the count down, and a change of that fan-out is an RTL
  change that this release does not make.
- ``VDD`` drop 2.87%, over the 2.7% target: the worst pins are the lane
  SRAMs' own, between bump rows at y = 229 um (``VDD``) and 254 um
  (``VSS``); the two other bump maps tried each moved a rail over 3%.
- Clock insertion has 2.7 ps to spare (1.0: 41.3 ps): the group clock gate
  adds a level on the makers registers' clock path.
- Two control mutants of the lanes' clock enable survive in sign-off, as at
  1.0; ``make check_lane_clock`` catches the change that they make.
- Timing and power through the SRAMs rest on their typical-only views and
  the limits' power figures, so they are estimates.
