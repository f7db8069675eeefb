Release 1.2
===========

Run: ``make release SIGNOFF_JOBS=6`` in a clean clone of commit ``6f80289``
with an empty build folder: kit, synthesis, layout to GDS (the hold ECO
stage ``6_eco`` of commit ``c64e8bb`` included), ``signoff run -j 6
--release``, the own checks, then ``make handoff`` and ``make -k
handoff_checks``. It began at 09:44 on 2026-12-24 and ended at 12:35
(exit 0, 2 hours 50 minutes; peak resident memory of one process 17.0
GB): synthesis and layout about 10 minutes, sign-off's last check
(routing) at 8,985 s, then the own checks, the hand-off views and their
checks. The commits since ``c64e8bb`` change only documents and tool
notes. The flow's report equals that of the layout on which sign-off's
slack check passed in run record *Release 1.2, first run* (114,250 cells,
flow setup +11.7 ps), and sign-off read the same setup and hold slack as
that partial run (+21.6 and +9.4 ps).

Release 1.2 is commit ``6f80289`` as built by this run; the figures below
and those of the README's release 1.2 column are this run's. The commit
that adds this record records the release; no tag marks it.

Sign-off's verdict
------------------

::

    SIGNOFF PASS mersey_bvg: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90152 die_area_um2=83004
             core_area_um2=81756 cell_area_um2=16422 wire_length_um=1.7741e+06 power_mw=140.2
             period_ns=0.711 setup_slack_ns=0.021647 hold_slack_ns=0.009351 timed_endpoints=77440
             exceptions=21 excepted_endpoints=1597 max_delays_ns=0.711 die_aspect=1.2458
    PASS  slack        48 of 48 items passed, 5233 s
    PASS  ir           2 of 2 items passed, 5360 s
    PASS  drc          3 of 3 items passed, 5517 s
            note: the deck ran on 172 of the die's 858 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5584 s
            note: survivor 96 (control), survivor 111 (control), as at 1.1
    PASS  routing      6 of 6 items passed, 8985 s
    PASS  record       18 of 18 items passed, 0 s

Every check that has something to judge passed: lock, rebuilt, size,
design, structure, bench, coverage, equiv, crossings, rtl, placement,
gatesim, lvs, grid, power, electrical, parasitics, slack, corners, macros,
ir, drc, mutants, exceptions, clocks, constrained, sdc, routing, goals
and record. ``tb/pending`` is empty. The record check compared the run's
figures with ``runs/signoff.csv``, which holds release 1.1's candidate
figures (run record *Release 1.1*); all 18 lie within its bounds (2%, or
2% of the period for a slack). The four checks without anything to judge
are those of 1.0 and 1.1.

Figures by mode and corner (sign-off slack, worst of each corner's timing
run, in ps):

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +21.6   +34.4
func   TT      +120.8  +19.4
func   FF      +167.4  +9.4
shift  SS      +56.9   +34.4
shift  TT      +238.1  +19.4
shift  FF      +330.9  +12.3
=====  ======  ======  ======

Worst paths
-----------

``python3 scripts/worst_paths.py`` on this run's timing reports (setup at
SS and hold at FF over both modes, a path that both modes report listed
once)::

    setup at SS
     Slack ps  Modes       Unit               Start -> end
         21.6  func        u_scheduler        u_scheduler.last_grant[5] -> u_scheduler.any_eligible D
         24.8  func        u_credit           cu_data[70] -> u_credit.head[70] D
         25.0  func        u_credit           cu_data[41] -> u_credit.head[41] D
         25.2  func        u_credit           cu_data[30] -> u_credit.head[30] D
         26.0  func        u_credit           cu_valid -> u_credit.head[73] D
    hold at FF
          9.4  func        u_ingress          bk_data[54] -> u_ingress.tail[54] D
         12.3  func,shift  u_level_store      u_level_store.g_macro[15].write_address[2] -> u_level_store.g_macro[15].write_address[3] SI
         12.6  func,shift  g_lane[1].u_lane   g_lane[1].u_lane.slot_mask[16] -> g_lane[1].u_lane.slot_mask[6] SI
         12.7  func,shift  g_lane[2].u_lane   g_lane[2].u_lane.input_elig[23] -> g_lane[2].u_lane.input_elig[12] SI
         12.8  func,shift  u_level_store      u_level_store.g_macro[13].matrix_slice[169] -> u_level_store.g_macro[13].matrix_slice[192] SI

What limits them. Setup: the scheduler's grant-to-eligible loop, then the
credit inputs into the credit head registers, which count from the mean
arrival and whose capture registers the tree clocks about 20 ps early on
their own leaves (run record *Release 1.2 trials*, finding 2); no lane
group enable is among the five any more (at 1.1 four of five were).
Hold: the worst end is a book input into an ingress tail register, which
the hold ECO padded to its 8 ps margin against the register that sign-off
takes at FF; the other four are scan hops from one flop's QN to its
neighbour's SI, padded by the flow to its 10 ps margin.

Own checks
----------

All passed::

    floorplan: all checks passed (utilization 60.7% of the core, outline, macros, pins, layers, 17 chains)
    insertion: latest 318.9 ps at g_lane[7].u_lane.g_group[0].stage_a_makers[45]/CLK, limit 380 ps;
               clk sinks 250.8 to 318.9 ps, macro clock pins 259.7 to 312.0 ps
    vt:        29204 SLVT of 114250 cells (25.6%), limit 32%; LVT 36869, RVT 48177
    layout gate: 0 router DRC markers, flow setup +11.7 ps at SS, hold +12.5 ps at FF;
                 global route 160 tracks over the detailed router's reserve
    SCAN PASS: 17 chains, 2016 shift cycles
    XCHECK PASS: no unknown control output after the core reset or the APB reset
    equivalence: build/pnr/final.v: exit 0 after 37 s (scan_en held at 0)

Hand-off views
--------------

``make handoff`` built every view into ``build/handoff`` from this run's
routed database, and each check passed::

    handoff_check_copies: 3 copies equal their sources
    handoff_check_lef: every port present with the layout's layer, shapes and edge
    handoff_check_liberty: 2818 arcs, largest difference 0.01 / 0.04 / 0.02 ps at inputs,
                           1.17 / 0.90 / 0.66 ps at outputs at SS / TT / FF (bound 2.0): passed
    handoff_check_netlist: 114290 cells alike in both, 817436 physical-only cells besides
    equivalence: build/handoff/mersey_bvg.v: exit 0 after 36 s
    handoff_check_spef: 0 drivers without parasitics at SS, TT and FF: passed
    handoff_check_scan: 17 chains and 16161 flops as traced, test settings as in the SDC

``make test_handoff_checks`` is not part of the release run; it runs in CI.
Clock insertion in the views (``build/handoff/work/clock_*.txt``, no
derate, counted from the block's clock pin):

======  =====  ============  ================  ================
Corner  Clock  Sinks         Release 1.2 (ps)  Release 1.1 (ps)
======  =====  ============  ================  ================
SS      clk    16,156 flops  216.5 to 295.9    268.6 to 357.4
SS      clk    40 SRAMs      223.6 to 284.7    277.9 to 321.5
SS      pclk   61 flops      141.9 to 150.5    143.9 to 155.8
TT      clk    16,156 flops  168.4 to 231.8    203.2 to 278.7
TT      clk    40 SRAMs      172.1 to 225.0    207.7 to 241.8
TT      pclk   61 flops      111.5 to 119.0    110.9 to 119.8
FF      clk    16,156 flops  143.1 to 201.8    166.5 to 234.6
FF      clk    40 SRAMs      144.8 to 193.5    168.3 to 197.9
FF      pclk   61 flops      95.2 to 102.6     91.5 to 100.3
======  =====  ============  ================  ================

Targets of release 1.2
----------------------

=======================================  =============  ===================  ==================================
Target (the project's own)               1.1            1.2 (this run)       State
=======================================  =============  ===================  ==================================
Insertion at most 361 ps                 377.3 ps       318.9 ps             met
Drop at most 2.7% per rail, main flow    2.87 / 2.62%   2.42 / 2.62%         met; no M7 strap, 160 tracks over
                                                                             the reserve (1.1: 228), bump file
                                                                             as built (CI's check)
Setup at SS at least +10 ps, both modes  +16.7 ps       +21.6 ps             met
Hold at FF at least +5 ps, both modes    +9.5 ps        +9.4 ps              met
Standard-cell power at most 38.9 mW      36.16 mW       35.99 mW             met
Cells not above 113,245                  113,245        114,250              open after three attempts (run
                                                                             record *Release 1.2 trials*,
                                                                             trials F, G and H)
SLVT share at most 32%                   24.3%          25.6%                met
Latency at most 15 cycles                11             11                   met, RTL and final netlist
No 256x64 instance                       none           none                 met
SIGNOFF PASS under the release bars      yes            yes                  met
=======================================  =============  ===================  ==================================

Power by group (``python3 scripts/power_groups.py`` on this run's
per-instance table, TT, workload run): 62.61 mW SRAM Liberty power, 15.87
mW synthesized cells, 9.87 mW clock tree (1,311 buffers), 9.56 mW repair
buffers (18,053), 0.22 mW hold buffers (4,253), 0.46 mW port, slew-repair
and remapped cells; 98.60 mW in the table, 35.99 mW of it standard cells,
plus 41.6 mW of SRAM figures, 140.2 mW. Static drop ``VDD`` 2.42% (16.9
mV) and ``VSS`` 2.62% (18.3 mV), both worst at lane SRAM supply pins of
the north row; maps in ``img/ir_vdd_12.png`` and ``img/ir_vss_12.png``
(``scripts/drop_map.py`` on this run's IR files). The layout picture
``img/routed_12.png`` is ``make pictures`` on this run's build folder.

Insertion by kind of sink
-------------------------

``make clock_tree_report CORNER=SS``, ``TT`` and ``FF`` on this run's
build folder (extracted wires, derates off, counted from the input of the
driving cell that the functional SDC puts on ``clk``, so 20 to 35 ps
above the views' table at SS). Earliest to latest, mean in brackets,
in ps; 1.1's from run record *Release 1.2 trials*:

======  =============  =========================  =========================
Corner  Sinks          Release 1.2                Release 1.1
======  =============  =========================  =========================
SS      1,468 flops    250.8 to 315.4 (292.2)     311.2 to 359.8 (328.7)
SS      14,648 gated   258.6 to 318.9 (289.6)     311.8 to 377.3 (334.9)
SS      40 SRAMs       259.7 to 312.0 (282.2)     317.8 to 349.3 (333.2)
TT      1,468 flops    186.6 to 243.4 (220.8)     227.6 to 257.0 (238.8)
TT      14,648 gated   192.5 to 240.4 (216.6)     227.6 to 284.4 (244.3)
TT      40 SRAMs       192.5 to 237.8 (213.9)     230.7 to 255.3 (241.6)
FF      1,468 flops    152.5 to 205.4 (182.8)     180.4 to 198.8 (188.0)
FF      14,648 gated   156.1 to 198.4 (177.5)     180.1 to 232.4 (193.4)
FF      40 SRAMs       156.3 to 198.1 (177.9)     181.4 to 203.2 (190.2)
======  =============  =========================  =========================

Gated flops are those behind one of the block's clock gates; each SRAM
has its own gate. The hold ECO added no clock cell, and these figures are
within 0.1 ps of trial F's.
