Power recovery for release 1.1
==============================

Aim: take back the standard-cell power and cells that the layout added to
release 1.0, and bring the static drop under 2.7% on each rail, keeping
every target of the requirements and a setup margin of +10 ps at SS and a
hold margin of +5 ps at FF. Standard-cell power is sign-off's per-instance
power table (TT, workload run) less the 40 SRAMs, summed by
``scripts/power_groups.py``. Release 1.0 (run record *Third whole
sign-off*) spent 43.25 mW there; the target is 38.9 mW.

Every trial below is a layout built with the flow's scripts in a build
folder of its own, judged by ``signoff run --only power,ir,slack`` (or a
larger set) with ``-D layout=`` on that folder. None of them is a whole
sign-off; the candidate's own run is named under Candidate.

Where 1.0's power went
----------------------

Read from 1.0's power table, its activity file and its routed netlist.

- Flip-flops drew 16.6 mW of internal power, 12.9 mW of it in the eight
  lanes: 7,232 plain flops there are clocked on 89% of the edges (the
  lane clock enable) at about 1.6 uW each, whatever their data do. Of
  these, the 4,096 stage A makers registers (512 per lane) change on 0.26%
  of edges, and their group had no hit in 53% to 91% of the clocked edges
  (the duty of ``stage_a_group_any``, by group), about 83% on average.
- Clock tree buffers drew 12.2 mW: 4.45 mW inside the 1,135 buffers (579
  of them BUFx12f) and 7.8 mW switching their nets, of which the 16,156
  register clock pins are about 6 mW. The tree builder aimed leaf slews at
  37.5 ps and gave 958 leaves for 16,156 sinks (17 on average, 64 at most).
- Repair buffers drew 9.2 mW. Traced back through buffers and inverters to
  the cell that drives each tree:

  =================================  =======  ========
  Source of the buffered net         Buffers  Power mW
  =================================  =======  ========
  lane input registers (eligibility)   4,995      6.74
  other lane nets                      2,367      1.11
  lane read bank select                   44      0.29
  credit record head                     965      0.20
  level-store matrix registers         4,797      0.02
  all others                           2,958      0.85
  =================================  =======  ========

  Each eligibility bit drives 64 AND gates (one per level), each matrix
  bit eight lanes across the die. The placer's timing-driven passes kept
  their repairs (+10.5% of cell area at the first pass); placement's
  ``repair_design`` then found 88 slew and 9 capacitance violations.

Trials
------

=====  =========================================================================
Trial  Change
=====  =========================================================================
A      1.0 netlist; global placement keeps none of its repairs
       (``-keep_resize_below_overflow 0``); placement stage only
B      1.0 netlist; scan-enable tree of BUFx12f leaves with up to 64 loads;
       bump rows shared by both nets, one through the middle of the lane macros
C      stage A group clock gates (array form, commit ``7873b0d``) with B's
       tree and bumps
D      C, with placement pricing registers' clock pins so that it lines them
       up behind their gates (the placer's ``-area_per_power 1``)
E      C, with a 55 ps clock-path slew limit for the tree builder; flow only
F      C's layout, bump rows shared along the top edge of the lane macros
G      candidate: group gates in register form (commit ``bedcf60``), B's tree,
       1.0's bump map
=====  =========================================================================

Figures of 1.0 are from the run record *Third whole sign-off*. Power is
sign-off's; cells are after routing, fill, taps and end caps aside; setup
and hold are sign-off's worst over the modes at SS and FF ("flow" marks the
flow's own report where sign-off was not run); drop is sign-off's IR check.

==========================  =======  ========  =======  ========  ========  ========  ========  ========
Figure                      1.0      A         B        C         D         E         F         G
==========================  =======  ========  =======  ========  ========  ========  ========  ========
Std-cell power (mW)         43.25    not run   42.90    38.02     36.80     not run   as C      36.16
 synthesized cells          21.13              21.29    15.76     15.72                         15.87
 clock tree buffers         12.23              11.46    10.68     9.84                          9.91
 repair buffers             9.21               9.34     10.67     10.42                         9.58
Cells after routing         112,356  109,826   111,804  116,831   117,417   117,223   as C      113,245
                                     (placed)
Clock tree buffers          1,135              915      2,244     1,570     1,723               1,427
Setup WNS, SS (ps)          +17.5    +11.0     +20.2    +18.2     -1.3      +0.8      as C      +16.7
                                     (flow)    (func)   (func)    (shift)   (flow)
Hold WNS, FF (ps)           +7.9     not run   +8.2     +8.2      +9.8      +9.6      as C      +9.5
                                                                            (flow)
Tracks over reserve         121      not run   93       233       190       329       as C      228
Router DRC markers          0        not run   0        0         0         0         as C      0
Drop VDD / VSS (%)          2.88 /   not run   2.83 /   not run   2.85 /    not run   3.51 /    2.87 /
                            2.60               3.11               3.18                2.60      2.62
Insertion, latest (ps)      338.7                       376.7                                   377.3
==========================  =======  ========  =======  ========  ========  ========  ========  ========

What each trial decided:

- A: no gain. With the placer's repairs left out, ``repair_design`` at
  placement inserted 10,928 buffers for 4,576 slew and 934 capacitance
  violations, and placement ended with more cells (109,826 against
  109,090) and less slack. The buffers come from the fan-out of the
  eligibility and matrix nets, not from the placer's way of adding them.
- B: the layout alone saves 0.35 mW and 552 cells (the scan-enable tree
  falls from 1,171 to 293 cells, other repairs take back a third of that).
  The bump map moves the VSS drop over the 3% limit (3.11%).
- C: the group gates save 5.4 mW of flop power and 1.6 mW of clock tree
  power, and pass the power target. Their enables are timed against the
  gates' clock pins, which the tree reaches about 120 ps before the
  registers behind them, so repairs add buffers there; the tree grows by
  1,100 buffers. Sign-off's RTL reader took the per-group writes of the
  two arrays as memories, which its mutant prover cannot model: mutants
  proved or set aside at 1.0 stayed survivors. Replaced by G.
- D: 1.2 mW less than C, but setup misses by 1.3 ps in the shift mode at
  bk_valid to ``u_ingress.tail[40]``. Dropped for the timing margin.
- E: 521 fewer clock buffers than C, but the flow's setup fell to +0.8 ps
  and the repairs added buffers elsewhere. Dropped before sign-off.
- F: VDD's drop rose to 3.51% at the subscription macros' pins (y = 234 um),
  21 um from the nearest VDD row. With B, three bump maps have been tried
  (1.0's checkerboard, a shared row through the lane macros, shared rows
  along their top); none brings both rails under 2.7%, and only 1.0's
  keeps both under 3%. The candidate keeps 1.0's map.

The flow's own estimates (``make power_estimate``, ``make
drop_estimate``) were tried for judging at placement. On 1.0's layout the
power estimate read 37.8 mW against sign-off's 43.25 mW, and it cannot
compare netlists whose gates synthesis numbered anew; the drop estimate
read 6.06% and 3.36% against 2.88% and 2.60%, and ranked B's bump map
better on VSS, which sign-off did not. Decisions above rest on sign-off's
figures only.

Candidate
---------

G is the RTL and flow of commit ``bedcf60`` with 1.0's bump map. Its layout
was built twice with ``make final``, on a checkout of ``bedcf60`` and on one
of ``9993eee`` (documents changed only); the two flow reports agree line for
line (113,245 cells, setup +8.0 ps). Sign-off's runs on G:

- on the first: ``signoff run --only lock,design,bench,coverage,mutants -j
  4``, and ``--only`` runs of size, placement, electrical, slack and power,
  with the own checks ``make check_clock check_vt layout_gate``; that
  machine was replaced before its IR and clock checks ended, and its run
  folders are gone;
- on the second: ``signoff run --record --only
  size,placement,routing,power,slack,constrained,exceptions,goals -j 6``
  (15:17 to 17:10), which renewed these checks' figures in
  ``runs/signoff.csv``, and ``signoff run --only ir -j 2`` beside it
  (15:18 to 15:53).

Results::

    PASS  size         2 of 2 items passed, 82 s
    PASS  placement    4 of 4 items passed, 150 s
    PASS  power        4 of 4 items passed, 2335 s
    PASS  slack        48 of 48 items passed, 3122 s
    PASS  constrained  19 of 19 items passed, 5588 s
    PASS  exceptions   3 of 3 items passed, 5587 s
    PASS  routing      6 of 6 items passed, 6590 s
    ERROR goals        3 of 5 items passed: the two bench goals have no
                       figure in a run without the bench (expected of --only)
    PASS  ir           2 of 2 items passed, 2119 s
          drop/VDD 2.866 % (at most 3), 20.1 mV at g_lane[1].u_lane.u_elig0.u_macro (64.905, 244.224)
          drop/VSS 2.6151 % (at most 3), 18.3 mV at g_lane[4].u_lane.u_sub.u_macro (194.685, 233.808)
    figures: synth_cells=90152 cell_area_um2=16346 wire_length_um=1.7829e+06
             power_mw=140.37 setup_slack_ns=0.016657 hold_slack_ns=0.009513
             timed_endpoints=77440 exceptions=21 excepted_endpoints=1597

    first layout: electrical 13 of 13; lock, design, bench (16 of 16),
    coverage (99.4% lines, 99.5% branches), mutants (30 of 30; 18 of 20 in
    control logic, 1 proved equivalent and 1 set aside in each draw as at
    1.0; survivors 96 and 111, the lanes' clock enable, as at 1.0): PASS

Drop maps of G (``scripts/drop_map.py`` on the IR run's pin voltages, with
the bumps of ``signoff/mersey_bvg.bumps.toml``; 0 to 35 mV): ``img/ir_vdd_g.png``
and ``img/ir_vss_g.png``. Both rails are worst at the SRAM supply pins of
the lane macro row, as at 1.0, and the figures are within 0.02 points of
1.0's. The standard cells draw about 7 mW less, but the worst pins are the
SRAMs' own, whose power G leaves as it was (62.61 mW against 62.62), at the
same distance from the bumps.

Power by origin on G (``scripts/power_groups.py`` on sign-off's table)::

    Group                         Cells  Dynamic mW  Leakage mW  Total mW
    SRAM macros                      40       57.46       5.156     62.61
    synthesized cells            88,268       15.55       0.316     15.87
    clock tree buffers            1,427        9.90       0.005      9.91
    repair buffers               17,728        9.45       0.127      9.58
    remapped gates                1,302        0.26       0.015      0.28
    output port buffers             478        0.26       0.000      0.26
    hold buffers                  3,130        0.14       0.000      0.14
    slew repair buffers             392        0.10       0.002      0.10
    input port buffers              227        0.02       0.000      0.02
    scan-enable tree                293        0.00       0.002      0.00
    all                                                             98.77

Worst paths on G (``scripts/worst_paths.py`` on sign-off's timing
reports; each report lists the five worst paths of each path group)::

    setup at SS
     Slack ps  Mode   End unit           Start -> end
         16.7  func   g_lane[0].u_lane   u_level_store.g_macro[3].matrix_slice[240] -> g_group[1].u_group_gate.u_icg
         19.6  func   g_lane[5].u_lane   input_elig[37] -> g_group[5].stage_a_makers[60]
         20.1  func   g_lane[7].u_lane   input_elig[0] -> g_group[3].u_group_gate.u_icg
         20.2  func   g_lane[1].u_lane   input_elig[38] -> g_group[3].u_group_gate.u_icg
         22.4  func   g_lane[2].u_lane   stage_b_chunk_count[13][0] -> result[33]
    hold at FF
          9.5  func   u_regs             wdata_q -> apb_rdata[0]   (shift: the same)
         10.1  func   u_ingress          g_anchor[27].shadow[3] -> g_anchor[24].shadow[22]   (shift: the same)
         10.2  func   u_ingress          g_anchor[2].shadow[30] -> g_anchor[13].live[30]

Setup is limited by the group gates' enables: the matrix broadcast and the
eligibility fan-out feed a 512-input OR per group, which must reach the
gate's enable pin before the gate's clock, about 120 ps ahead of the
registers behind it. Hold is limited by short register-to-register paths
on the scan chains' neighbours and the APB read register, padded to the
flow's 10 ps margin.

Own checks on G: ``make check_clock`` passes with the latest sink at 377.3
ps (a group-gated makers register in lane 0) against 380 ps, clk sinks
from 311.2 ps; ``make check_vt`` 24.3% SLVT; ``make layout_gate`` 0 router
DRC markers, flow setup +8.0 ps and hold +9.4 ps, 228 tracks over the
reserve. A clean-clone CI trial of ``bedcf60`` passed 21 of 21 steps in 23
minutes.

Targets of release 1.1 on G:

=======================================  =============  ==================  =================================
Target                                   1.0            G                   State
=======================================  =============  ==================  =================================
Standard-cell power at most 38.9 mW      43.25 mW       36.16 mW            met (-16.4%)
Cells after routing at most 105,000      112,356        113,245             open; best 111,804 (B)
Static drop at most 2.7% per rail        2.88 / 2.60%   2.87 / 2.62%        open; three maps tried
Setup at SS at least +10 ps              +17.5 ps       +16.7 ps            met
Hold at FF at least +5 ps                +7.9 ps        +9.5 ps             met
Insertion delay at most 380 ps           338.7 ps       377.3 ps            met, 2.7 ps to spare
SLVT share at most 32%                   25.5%          24.3%               met
Latency at most 15 cycles                11             11 (RTL only)       final netlist not run
No 256x64 instance                       none           none (kit list)     met
SIGNOFF PASS under the release bars      yes            not run             open
=======================================  =============  ==================  =================================

Not run on G: a whole sign-off (gatesim, equivalence, rtl, structure,
crossings, DRC, LVS, parasitics, SDC and the rest), the scan shift and
four-state checks of ``make checks``, and the hand-off views. The release
run of run record *Release 1.1*, on the same layout inputs, ran them all.
