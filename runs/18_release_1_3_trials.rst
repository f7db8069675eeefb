Release 1.3 trials
==================

Trials on the way to release 1.3's layout: spare cells in the base, the
flow's repairs counted from sign-off's reference registers, and the
post-route hold ECO of release 1.2 made unnecessary. The candidate is
trial F, whose layout inputs are those of commit ``e596366``. It was built
by ``make final`` in a copy of the working tree holding that commit's
layout inputs, and copied into this session's build folder; an earlier
build of the same flow that differed only in the names of the spares' tie
nets gave the same netlist and the same stage reports.

How they were run: ``make final`` at eight threads, in copies of the
working tree with the changes named below, each with its own build folder
holding copies of the same kit and synthesis (the RTL and synthesis are
those of release 1.2). All share one floorplan; E and F also C's
placement. Setup and hold are the flow's final report on
extracted wires (``build/pnr/final.rpt``, SS and FF loaded together,
port budgets as each trial counted them); overflow is tracks over the
global router's reserve (``5_grt.rpt``); cells leave out spares, fill,
taps and end caps, as the stage reports count them; hold buffers are
``make hold_buffer_report`` (cells named ``hold<N>``) by the stage that
added them. Sign-off was not run on the trials.

Hold repair against sign-off's references
-----------------------------------------

Release 1.2's repairs counted the port budgets from the register that the
SDC's ``at_mean_arrival`` picks with both corners loaded: the one whose
arrival lies nearest the mean at SS and at FF together. Sign-off times one
corner a session and takes the register nearest that corner's own mean. At
1.2 the two were about 12 ps apart at FF, 30 book and credit inputs missed
hold at FF in sign-off, and a hold ECO after routing added 759 buffers
against the FF register alone (run record *Release 1.2, first run*).

From this release every repair with both corners loaded counts the maximum
delays from the register nearest the mean at SS and the minimum delays
from the one nearest the mean at FF (``flow/port_budgets.tcl``, sourced
before the SDC). The flow logs the registers it takes; on the candidate::

    port_budgets: clk at ss counts from u_level_store.g_macro[8].matrix_slice[43]$_DFF_P_/CLK (mean 292.3 ps, 0.0 ps from it)
    port_budgets: clk at ff counts from u_ingress.g_anchor[13].shadow[18]$_SDFF_PP0_/CLK (mean 182.1 ps, 0.0 ps from it)
    port_budgets: pclk at ss counts from u_regs.apb_rdata[26]$_SDFF_PP0_/CLK (mean 140.5 ps, 0.2 ps from it)
    port_budgets: pclk at ff counts from u_regs.apb_rdata[30]$_DFF_P_/CLK (mean 92.2 ps, 0.0 ps from it)

A check in the layout tool on release 1.2's tree (its ``4_cts`` database)
showed that a ``-min`` delay with another reference pin replaces the one
before it and leaves the ``-max`` one alone, so the two references stand
side by side on each port.

The post-route stage then repairs hold only where hold at FF on the routed
wires falls under +8 ps, and setup only where it falls under +3 ps. The
hold repair would otherwise pad ends that already meet hold, for coupling
that no limit asks for: in trial A it added 250 buffers at a worst hold of
+10.2 ps.

Trials
------

A. Spares, first plan: 66 groups from a 40 um grid and farthest-site
   fill (reach 24 um from a group's centre), placed near their centres and
   legalized with the design, then fixed; references as above; clock tree
   skew bound 35 ps; hold ECO as at 1.2.
B. As A without spares (the references' effect alone).
C. Spares, final plan: 47 groups from a 36 um grid (reach 26 um), placed
   on legal sites and fixed before legalization; hold ECO only under +8 ps.
D. C with the placer's routes aimed at 85% of the tracks, not 90%.
E. C with a hold margin of 5 ps at the clock tree stage, not 10.
F. C with the clock tree's skew bound at 25 ps, not 35, and setup repair
   after routing under +3 ps: the candidate.

======================  =========  =========  =========  =========  =========  =========  =========
Figure                  1.2        A          B          C          D          E          F
======================  =========  =========  =========  =========  =========  =========  =========
Spare groups            none       66         none       47         47         47         47
Spare cells             none       1,254      none       893        893        893        893
Tracks over reserve     160        763        716        618        2,230      283        191
Cells after routing     114,250    114,120    114,651    115,669    121,745    115,711    114,768
Hold buffers, all       4,253      3,587      4,410      5,199      5,816      5,234      4,223
Hold buffers, tree      2,318      2,295      2,286      3,037      3,227      3,084      2,872
Hold buffers, routing   1,176      1,042      1,833      2,162      1,722      2,150      1,351
Hold bufs, after route   759        250        291        0          867        0          0
Setup, flow (ps)        +11.7      +7.8       +4.9       +3.9       +8.9       +4.1       +1.9
Hold, flow (ps)         +12.5      +11.3      +12.8      +10.3      +8.0       +9.0       +10.0
SLVT share              25.6%      24.5%      25.2%      22.6%      27.4%      23.8%      25.5%
======================  =========  =========  =========  =========  =========  =========  =========

Release 1.2's column is its release run's
layout (run record *Release 1.2*). A and B ran the hold ECO after routing
as 1.2 did, whatever the hold before it, and their cells and hold buffers
include its buffers. D's hold at FF after detailed routing was -3.3 ps,
under the +8 ps floor, so its stage after routing repaired it.

What each trial decided
-----------------------

- A: the first plan took 66 groups, since a 40 um grid leaves its squares'
  corners 28 um from the nearest candidate and the fill then doubled the
  groups in the open core. Its hold ECO padded 250 ends that met hold.
  Dropped for the plan below.
- B: without spares the overflow stays as high (716): the overflow is not
  the spares' doing. B's placement equals 1.2's (same stage report); the
  layouts part at the clock tree stage, whose repairs now count from the
  new references. The cluster of lane logic overflows in both, with about
  the same number of cells in it at the clock tree stage (30,534 in B
  against 30,718 at 1.2, in the square from 120 to 200 um by 60 to 160
  um); no count of cells there explains the difference.
- C: the final plan, with every group on legal sites and fixed before the
  design is legalized around it, and groups in the narrow channels split
  over neighbouring rows. The hold buffers rose to 5,199, 2,162 of them at
  routing. Kept as the base of D to F.
- D: routes aimed at 85% spread the cluster (as density 0.5 and 80% did in
  run record *Congestion and legalization at placement*) and raised the
  overflow to 2,230. Dropped.
- E: a smaller margin at the clock tree stage only moved the padding to
  the routing stage (5,234 hold buffers). Dropped.
- F: a skew bound of 25 ps left 1,469 ends under the hold margin at the
  tree stage against 1,716 at 35 ps, with the registers' latency at SS
  still 290 to 308 ps, and the routed layout needed 4,223 hold buffers,
  none after routing. The detailed router took the worst setup end, a
  credit input into ``u_credit.head[98]``, from +7.3 ps at global route to
  -0.3 ps; the setup repair after routing resized 26 cells and ended at
  +1.9 ps. Kept: the candidate.

The stage figures of F's layout, from ``make final`` in this session's
build folder: 114,768 cells and 893 spares; SLVT 25.5% (``make
check_vt``, spares apart, none SLVT); 191 tracks over the reserve; 0
router DRC markers (``make layout_gate``); the own checks (``make
checks``: scan shift through all 17 chains with 94 spare flops on none,
four-state reset check, equivalence) passed.

Spare plan
----------

``make check_spares`` on F's layout::

    spares: 47 groups, 893 cells, 118.5 um2
    spares by kind: sdfh 94, nand2 94, nor2 94, aoi21 47, oai21 47, aoi22 47, oai22 47, ao22 47, xor2 47, xnor2 47, inv 94, buf 94, tielo 47, tiehi 47
    spares against the design's 114768 cells (fill, taps, macros and spares aside): 0.78% of the cells, 0.71% of their 16580 um2
    farthest row site from a spare cell, every fourth row: 23.3 um
    row sites within 30 um of a spare cell: 2726157 of 2726157
    PASS spares

``runs/img/spares_13c.png`` draws them on F's layout with
``$PYTHON_EXE scripts/spare_map.py build/pnr/final.def``: rows in grey (the
SRAM macros are the gaps), spare cells in red, and a 30 um circle round
each group.

``make test_check_spares`` takes out the group farthest from the others
(group 45, 19 cells) and sees the check refuse the copy::

    FAIL reach: 39408 of 2726157 row sites lie farther than 30 um from every spare cell, the first at (319.81, 228.01) um

Hold buffers by where they sit
------------------------------

``make hold_buffer_report``; ports: a chain from an input port or to an
output port; scan hops: into a scan flop's SI; macro inputs: into an SRAM
pin; other: the rest, mostly flop D pins.

============================  =====  =========  ============  =====  =====
Layout, stage                 Ports  Scan hops  Macro inputs  Other  Total
============================  =====  =========  ============  =====  =====
1.2, clock tree stage         315    652        201           1,150  2,318
1.2, routing stage            96     377        14            689    1,176
1.2, hold ECO after routing   255    119        10            375    759
1.2, all                      666    1,148      225           2,214  4,253
F, clock tree stage           550    719        361           1,242  2,872
F, routing stage              164    340        55            792    1,351
F, after routing              0      0          0             0      0
F, all                        714    1,059      416           2,034  4,223
============================  =====  =========  ============  =====  =====

Counted from sign-off's FF register from the start, the ports take 48 more
buffers than at 1.2 in all, at the tree and routing stages rather than in
an ECO, and the macro inputs 191 more; the scan hops and flop inputs take
fewer.

Open
----

- Overflow: 191 tracks over the reserve against 1.2's 160. Trials A to E
  read 283 to 2,230; the overflow follows where the repairs put their
  wires in the lane cluster, which moves with every change to the tree or
  the repairs, and no trial found a cause that a setting removes.
- Cells: 114,768 against 1.2's 114,250 (518 over). The hold padding is
  most of the difference between trials, and it follows the tree.
- Setup in the flow is +1.9 ps on a credit input; sign-off read 1.2's
  credit inputs about 12 ps better than the flow did (+24.8 ps against
  +12.5 ps), but that flow counted from the mixed register. The whole
  sign-off of the trial metal-only change on F (run record *Trial
  metal-only change*) read -4.4 ps there: F misses setup on four credit
  inputs, and release 1.3 needs a mended base.
