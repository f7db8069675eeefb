Release 1.2 trials
==================

Trials A to I, on clock insertion, the lane group enables, the book and
credit input paths and the cells, on the way to release 1.2's own
targets: clock insertion at most 361 ps, the lane row straps in the main
flow, setup and hold margins kept, and no more cells than release 1.1.
Trial F is the layout of release 1.2's first run (run record *Release
1.2, first run*): that run's ``final.def`` equals trial F's byte for
byte. Release 1.2 (run record *Release 1.2*) is that layout with the hold
ECO stage.

How they were run: ``make final`` (eight threads) in separate checkouts of
commit ``0aaccf3`` with the changes below, each with its own build folder
holding copies of that commit's kit and synthesis. Trial A started from
release 1.1's floorplan and placement, trial B ran the whole flow with
``LANE_ROW_STRAPS=1``, and trials C to H started from trial B's floorplan
and placement, whose inputs they share. Setup, hold and the worst ends are
the flow's final report on extracted wires (``build/pnr/final.rpt``);
overflow is tracks over the global router's reserve (``5_grt.rpt``);
insertion is ``scripts/clock_tree_report.tcl`` on ``final.def``, which
measures as ``make check_clock`` does (extracted wires, derates off) and
read 377.3 ps on release 1.1, as its release run did. The group and port
slacks come from the flow's timer on extracted wires
(``find_timing_paths`` in the layout tool), with the flow's SDC. Sign-off's slack, IR and
power checks were not run on the trials: release 1.2's figures for them
are the release run's.

The clock tree of release 1.1
-----------------------------

Read from release 1.1's layout, rebuilt by ``make final`` from commit
``caa56f3`` (flow report equal to the release run's), with
``scripts/clock_tree_report.tcl``:

================  ======  ========  ======  ======
clk sinks         number  earliest  mean    latest
================  ======  ========  ======  ======
Ungated flops     1,468   311.2     328.7   359.8
Gated flops       14,648  311.8     334.9   377.3
Macro clock pins  40      317.8     333.2   349.3
================  ======  ========  ======  ======

What sets the latest arrival, at
``g_lane[0].u_lane.g_group[6].stage_a_makers[62]/CLK`` (stage: cell,
fan-out, pin spread of the net it drives, cell delay, arrival at its
output, in ps)::

    clk pin (its BUFx2 driving cell, 84 um to the root)            arrives  27.8
    clkbuf_0_clk            BUFx16f_L    1   85 um   32.7   60.5
    clkbuf_1_0__f_clk       BUFx16f_L    3  127 um   32.2  100.6
    clkbuf_leaf_0_clk       BUFx12f_L    3  188 um   34.4  143.2
    lane 0 pipe gate        ICGx5_SL     1    3 um   25.4  177.2
    lane subtree root       BUFx16f_L    5  123 um   28.6  205.9
    lane subtree leaf       BUFx6f_L     1   13 um   24.7  233.8
    group 6 gate            ICGx5_SL     1    1 um   20.0  255.0
    group subtree root      BUFx16f_L    8  126 um   28.6  283.6   (slew 57 ps)
    group subtree leaf      BUFx4_L      5   34 um   58.2  375.4
    sink                                                     377.3

The latest sinks sit behind two clock gates, the lane's pipeline gate and
the group gate, each with a subtree of its own; each LVT buffer level costs
25 to 35 ps and the net below the group subtree's root, eight loads over
126 um, adds 33 ps of wire before the last leaf, whose 58 ps come from that
net's 57 ps slew. The tree has 1,427 buffers (80 BUFx16f, 256 BUFx12f, 51
BUFx8, 763 BUFx6f, 277 BUFx4, all LVT) and 196 clock gates; the gates'
clock pins are reached from 77.6 to 326.4 ps, since the tree builder
clocks a gate earlier by the depth of the subtree behind it. The 40 macro
gates were LVT ICGx5s with 49 to 60 ps of delay. A lane group gate was
clocked about 85 ps before its 67 registers (its own delay and two buffer
levels), which is why its enable was 1.1's worst setup end.

Trials
------

=====  ====================================================================
Trial  Change
=====  ====================================================================
A      tree buffers SLVT (root BUFx16f, BUFx4 to BUFx12f), on 1.1's placement
B      A, with the lane row straps (``LANE_ROW_STRAPS=1``), whole flow
C      B, macro clock gates SLVT (ICGx5), a macro gate may take a tree
       buffer within 150 um (was 80), three balancing passes (was two)
D      C, one BUFx2 (LVT) ahead of each of the 64 lane group gates' clock
       pins; it also held a step meant to delay port capture registers
       clocked over 10 ps before the mean, which found none at the tree
       stage's estimate and changed nothing
E      D, the registers that capture from ``bk_*``, ``cu_*`` and
       ``vw_ready`` on leaf buffers of their own, one per 20 um square,
       hung where they are clocked 20 ps before the mean at SS
F      E without ``vw_ready``: release 1.2's layout
G      F, with the RVT delay cells HB1xp67 to HB4xp67 offered to hold repair
H      F, with a hold repair margin of 8 ps in place of 10
=====  ====================================================================

Setup and hold are the flow's, in ps; insertion is latest (earliest) in
ps for ungated flops, gated flops and macro clock pins; hold buffers are
cells named by hold repair.

=======================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Figure                   1.1       A         B         C         D         E         F         G         H
=======================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Insertion, flops         359.8     319.4     304.1     308.6     310.4     315.3     315.3     315.4     314.0
                         (311.2)   (262.8)   (263.2)   (251.7)   (250.3)   (252.9)   (250.8)   (249.6)   (248.6)
Insertion, gated flops   377.3     302.6     307.5     317.8     320.4     365.4     318.9     320.0     318.9
                         (311.8)   (263.0)   (261.2)   (261.0)   (258.4)   (261.6)   (258.6)   (259.1)   (258.2)
Insertion, macro pins    349.3     354.0     316.2     302.4     306.7     311.1     311.9     312.1     311.2
                         (317.8)   (263.9)   (262.9)   (261.5)   (260.8)   (262.7)   (259.7)   (259.0)   (258.7)
Setup WNS, SS            +8.0      +11.3     +9.9      +4.0      +14.2     +7.8      +12.5     +2.8      +7.0
Worst setup end          group 5   credit    group 1   group 7   credit    group 1   credit    group 6   any\_
                         makers    head      gate ENA  gate ENA  tail      gate ENA  head      makers    eligible
Group gate enables       +10.3     +12.2     +9.9      +4.0      +36.9     +7.8      +38.1     +19.0     +45.3
Group registers' inputs  +8.0      +20.3     +15.4     +14.0     +49.8     +17.6     +43.1     +2.8      +63.4
From group registers     +87.2     +98.4     +80.0     +86.0     +85.0     +67.3     +64.6     +78.2     +78.4
Worst bk/cu input path   +15.3     +11.3     +14.0     +4.1      +14.2     +38.7     +12.5     +17.6     +14.8
Hold WNS, FF             +9.4      +9.5      +9.0      +10.0     +10.7     -6.9      +8.6      +8.8      +9.9
Cells after routing      113,245   113,470   114,118   113,700   113,849   116,026   113,491   112,553   113,272
Hold buffers             3,130     2,923     4,280     4,159     4,289     5,900     3,494     2,783     3,460
Clock tree buffers       1,427     1,326     1,338     1,236     1,236     1,223     1,223     1,223     1,223
SLVT share               24.3%     24.9%     28.7%     27.5%     26.7%     21.2%     25.7%     22.6%     28.4%
Tracks over reserve      228       149       234       320       270       234       160       751       154
Router DRC markers       0         0         0         0         0         0         0         0         0
=======================  ========  ========  ========  ========  ========  ========  ========  ========  ========

Clock tree buffers count
cells named ``clkbuf*``; trials D to H add 64 group delay buffers and
trials E to H 24 to 26 port leaf buffers, named apart.

What each trial decided
-----------------------

- A: SLVT buffers take 58 ps off the latest flop (319.4 against 377.3 ps)
  at about 0.07 mW of leakage at TT (the tree's 1,400 buffers, from the
  kit's leakage values) and 0.6 points of SLVT share. The latest sinks
  are now macros of the outer lanes (354.0 ps): their LVT gates (49 to 60
  ps) found no tree buffer within 80 um early enough to balance them.
  Kept.
- B: the straps in the main flow, with A's tree. The layout's hold repair
  took 1,357 more buffers than A's (4,280), mostly at macro inputs (at
  the tree stage the lane macros came up to 48 ps after the registers) and at the credit and
  ingress input registers, and the group gate enables became the worst
  setup end (+9.9 ps). Kept, for the drop target; the rest answers its
  costs.
- C: SLVT macro gates with a wider reach bring the macros to within 21 ps
  of the registers' mean at the tree stage after three passes (48 ps after
  two) and insertion to 317.8 ps, but setup fell to +4.0 ps, at a group gate
  enable and at the credit head registers' inputs. Kept.
- D: the group gates' buffers answer finding 1 (below): enables +36.9 ps,
  the group registers' inputs +49.8 ps, paths from the group registers
  +85.0 ps, for 2.6 ps more insertion. Kept.
- E: the port capture leaves answer finding 2, but ``vw_ready`` also
  moved the view output registers (``u_merge.skid_data``), whose data come
  from the core: they took 1,774 hold buffers, hold failed at -6.9 ps and
  the skid registers became the latest sinks (365.4 ps). Dropped.
- F: E with the book and credit inputs only: their hold buffers fell from
  1,182 in D to 488, the worst input path reads +12.5 ps, and setup,
  hold, overflow (160, against 228 at 1.1) and insertion (318.9 ps) are
  within the targets. Cells stay 246 over 1.1's 113,245. Release 1.2's
  layout before the hold ECO.
- G: the delay cells cut hold buffers to 2,783 and cells to 112,553, under
  the cells target, but those cells' pins are hard to reach: overflow
  rose to 751 tracks, and setup fell to +2.8 ps at a group register's input.
  Dropped.
- H: a hold margin of 8 ps cuts 34 hold buffers and leaves 113,272 cells,
  27 over the target, with setup at +7.0 ps (``u_scheduler.any_eligible``).
  Dropped: it gives up margin on hold for no gain that settles the target.

Finding 1: group gate enables and insertion
-------------------------------------------

At 1.1 the group gate was clocked about 85 ps before the registers behind
it: its enable paths had the least setup slack, while paths starting at
the group registers had about 80 ps. Moving the gate up the tree (earlier)
would shorten the gated registers' insertion by as much as it takes from
the enables; moving it down (later) does the reverse. With the SLVT tree,
insertion had about 40 ps to spare against 361 ps, so trial D moves every
group gate down by one BUFx2 (about 30 to 35 ps at SS with the gate's pin
as its only load). The enables and the registers' inputs gain that much,
the paths from the registers lose it, and the three meet near the middle:

=======================  =================  =================
Flow, SS (ps)            trial C (before)   trial D (after)
=======================  =================  =================
Group gate enables       +4.0               +36.9
Group registers' inputs  +14.0              +49.8
From group registers     +86.0              +85.0
Latest gated flop        317.8              320.4
=======================  =================  =================

Paths, before (trial C) and after (trial D)::

    C  +4.0  ... -> g_lane[2].u_lane.g_group[7].u_group_gate.u_icg/ENA (ICGx2_SL)
    D +36.9  ... -> g_lane[7].u_lane.g_group[7].u_group_gate.u_icg/ENA
    D +49.8  ... -> g_lane[7].u_lane.g_group[0].stage_a_makers[59]/D
    D +85.0  g_lane[7] group registers -> g_lane[7].u_lane.stage_b_chunk_count[13][0]/D

In release 1.2 (trial F) the figures are +38.1, +43.1 and +64.6 ps, and
no group path is among the flow's five worst setup ends.

Finding 2: the book and credit input paths
------------------------------------------

The budgets of ``bk_*`` and ``cu_*`` count from a register clocked at the
mean arrival (sign-off's ``at_mean_arrival``), and the capture registers
of the credit and ingress units lie at the west edge, at the end of trunk
wires. A wire's delay is the same at SS and FF, while the cells' delay at
FF is about half; so the capture registers, level with the reference at
SS, were clocked 55 ps after it at FF (with the derates), and hold repair
padded those inputs with chains of buffers whose delay at SS is twice
their delay at FF. Trial C's worst input path shows it::

    cu_data[3] (in)                  arrives at 652.0 (reference 294.4 + 355 budget)
    hold45073 .. hold49026           six RVT BUFx2/BUFx4, 208 ps at SS
    u_credit._1163_ AO332x1          -> u_credit.head[3]/D at 951.8, required 955.9: +4.1 ps
    at FF: reference clocked at 158.2 ps, u_credit.tail[3] at 213.0 ps

So the input paths' setup was set by the hold padding, whose size follows
the capture registers' clock against the reference at FF, and that
changed with each tree and grid: 4.1 to 14.2 ps in trials A to D (15.3 ps
at 1.1, 7 to 17.5 ps over earlier layouts). Trial F gives these registers
leaf buffers of their own, hung on the ungated tree so that they are
clocked 20 ps before the mean at SS (-6.5 to +16.0 ps off that after two
passes, at the tree stage): less padding is needed at FF, and the loss at SS is smaller than
the padding it saves. Their hold buffers fell from 1,182 (trial D) to 488
(trial F), and the worst input path reads +12.5 ps (trial F), +17.6 ps
(G) and +14.8 ps (H): within about 5 ps across the three layouts with the
change, against 10 ps across A to D. Those three share trial B's grid;
on a grid without the lane row straps (trial I, below) the input paths
fell to +3.3 ps, so the change narrows the spread but does not fix it. Trial F's worst input path::

    cu_valid (in) at 685.5 (reference 325.0 + 355)
    rebuffer22029 BUFx5_SL (22 loads) ... u_credit._0835_ AO332x1, one hold BUFx4 (42.7 ps)
    -> u_credit.head[73]/D at 932.6, clocked from port_clk_leaf39214 at 270.8 ps (SS, early)
    required 945.2: +12.5 ps

The registers that ``vw_ready`` holds (trial E) take their data from the
core, so clocking them early cost far more hold padding than it saved;
they keep their leaves.

Trial I: release 1.2's flow on another grid
-------------------------------------------

To see whether the two fixes hold when the grid changes, ``make final
LANE_ROW_STRAPS=0`` ran on commit ``8752f76`` (release 1.2's flow without
the lane row straps, whole flow, eight threads, same kit and synthesis).
Flow figures, as in the table above:

==============================  ===========  ===========
Figure                          F (1.2)      I (no straps)
==============================  ===========  ===========
Setup WNS, SS                   +12.5        +3.3
Worst bk/cu input path          +12.5        +3.3
Group gate enables              +38.1        +34.8
Group registers' inputs         +43.1        +33.1
From group registers            +64.6        +71.1
Hold WNS, FF                    +8.6         +9.5
Hold buffers on port inputs     488          692
Cells after routing             113,491      114,745
Tracks over reserve             160          265
Latest clk sink (insertion)     318.9        323.5
==============================  ===========  ===========

The group gates' fix holds: enables and the registers' inputs keep over
30 ps. The input paths' fix does not: in trial I the port leaves landed
1.1 to 15.3 ps after their target at the tree stage (trial F: -6.5 to
+16.0 ps), hold repair padded ``cu_data[78]`` with two buffers ahead of its
AO32 and three behind it, and the worst input path fell to +3.3 ps::

    cu_data[78] (in) at 643.5; hold45388, hold45389 (BUFx4_R, 80.5 ps)
    u_credit._1108_ AO32x1; hold46894, hold47401, hold47681 (BUFx2_R, 87.4 ps)
    -> u_credit.tail[78]/D at 917.7, clocked from port_clk_leaf38837; required 921.0: +3.3 ps

So finding 2 stays open: the leaves' placement on the tree is coarse (one
tree buffer each, chosen by estimated arrival), and where they land late
the padding comes back. In trial I the third pass of the macro gate
balancing also ended worse than the second (the farthest macro +74.6 ps
against +28.4 ps at the tree stage), though the extracted latest macro pin
(321.8 ps) stays under the insertion target. Neither is in release 1.2's
layout, which is trial F's with the hold ECO.

Cells
-----

Trial F's layout has 113,491 cells, 246 over release 1.1's 113,245; with
the hold ECO, release 1.2 has 114,250 (run record *Release 1.2*).
Three attempts aimed at the cells within this release's changes: trial F's
port leaves (3,494 hold buffers against 4,289 in D, 113,491 cells), trial
G's delay cells (112,553 cells, the only one under the target, but 751
tracks over the reserve and +2.8 ps of setup), and trial H's smaller hold
margin (113,272). The target stays open with best 112,553 (trial G, not
usable) and 113,491 before the hold ECO; what limits it is hold padding (3,494
buffers): at macro inputs, scan hops into the group registers, and the
ingress anchors' live registers, whose hold needs grew once global
routing replaced the estimated wires: of trial F's hold cells, 1,176 were
added after the tree stage, 204 of them at those live registers.
