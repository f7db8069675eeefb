Supply drop: VDD straps over the lane row
=========================================

Trial H, the third attempt at the release 1.1 target of a static drop of
at most 2.7% on each rail, after the two bump maps of run record *Power
recovery for release 1.1* (trials B and F). It meets the drop target on
both rails, but costs 9.5 ps of the setup margin (sign-off +7.2 ps against
the target of at least +10 ps) and 1,124 cells, so release 1.1 keeps its
grid and the target stays open at 1.1. Trial H2 adds the same straps to
release 1.1's routed layout by ECO: it meets the drop target with 1.1's
timing, cells and power unchanged in sign-off's IR and slack checks, but
no whole sign-off has judged it, so it is not released.

Cause
-----

Sign-off's IR check was run again on release 1.1's layout (``signoff run
signoff/mersey_bvg.toml --only ir``, sign-off 1.6d, on the layout that
``make final`` rebuilt from commit ``caa56f3``, 41 minutes); it read the
release figures (``VDD`` 2.87%, 20.1 mV, ``VSS`` 2.62%, 18.3 mV). Its
segment currents (``ir/VDD.current.csv``) over the worst macro,
``g_lane[1].u_lane.u_elig0.u_macro`` (x 56.5 to 73.3 um, y 233.4 to 255.0
um), show the path of its current: from the macro's M4 supply pins up the
0.12 um M5 straps that cross it, into the only two ``VDD`` M6 straps over
it (y = 236.0 and 246.8 um), and through the one ``VDD`` M7 riser that
crosses the macro (x = 63.2 um, 1.1 mA through each of its two M6 to M7
vias) to M8 and M9. With ``VDD``'s M6 straps 10.8 um apart, each M5 strap
carries its share of the macro's current up to 5.4 um, and over the top
8.2 um of the macro (from 246.8 um to its edge at 255.0 um) it runs on
with no ``VDD`` M6 strap above it. ``VSS`` has its last M6 strap at 252.2
um, 2.8 um from that edge, which is why it reads less there. The
specification, section Below M8, foresaw this: the M5 runs past the last
M6 strap dominate the drop below M8 over the lane tiles, and M6 straps
every 5.4 um for each net bring them down.

Change
------

``flow/pdn.tcl`` with ``LANE_ROW_STRAPS=1`` (``make final
LANE_ROW_STRAPS=1``; off by default, so the released layout is unchanged):
five more ``VDD`` straps on M6, 0.288 um wide, at y = 211.68 + 10.8 k um
(k = 0 to 4), halfway between the core pattern's ``VSS`` and ``VDD``
straps, from the lane row's south edge to the core's top, over the full
core width. The grid generator puts 295 more M5 to M6 and 145 more M6 to M7
vias on them, and draws the ``VDD`` M7 straps on along their own tracks
from y = 250.28 to 255.02 um to meet the top one. No M7 strap is added (59
M7 straps before and after, on the same tracks), and the bump file that
the floorplan writes has the same checksum as the committed one.

Results
-------

The layout was built from commit ``c3e96c3``'s files with the change made
by hand in a separate checkout; ``make floorplan LANE_ROW_STRAPS=1`` on the
commit that adds this record writes the same floorplan DEF (its comment
lines aside), and the default writes release 1.1's, so ``make final LANE_ROW_STRAPS=1``
rebuilds the trial. It was judged by sign-off's IR and
slack checks alone (``--only ir``, 37 minutes, and ``--only slack``, 47
minutes, each with four jobs and with other runs beside them) and by the
flow's report and the layout gate. Power is ``scripts/power_groups.py`` on
each IR run's instance power table (TT, workload run), less the 40 SRAMs.

=====================================  ================  ================
Figure                                 1.1 (G)           H
=====================================  ================  ================
Drop ``VDD`` (sign-off)                2.87% (20.1 mV)   2.42% (16.9 mV)
Drop ``VSS`` (sign-off)                2.62% (18.3 mV)   2.61% (18.3 mV)
Setup WNS at SS (sign-off)             +16.7 ps          +7.2 ps
Hold WNS at FF (sign-off)              +9.5 ps           +8.7 ps
Flow setup / hold                      +8.0 / +9.4 ps    +6.4 / +9.4 ps
Cells after routing                    113,245           114,369
 hold buffers                          3,130             4,314
 clock tree buffers                    1,427             1,534
SLVT share                             24.3%             19.1%
Standard-cell power                    36.16 mW          35.77 mW
Tracks over the router's reserve       228               124
Router DRC markers                     0                 0
=====================================  ================  ================

Both rails now meet 2.7%: the worst ``VDD`` pin is the same macro, 3.2 mV
better, and ``VSS`` is now the worse rail, unchanged at the subscription
macro of lane 4. Drop maps: ``img/ir_vdd_h.png`` and ``img/ir_vss_h.png``
(``scripts/drop_map.py``, 0 to 35 mV, as for G).

The setup margin went to the input ports, not to the lane row: the five
worst setup paths at SS are ``cu_valid`` and ``cu_data[89]`` into the
credit unit's head registers (+7.2, +8.1 and +10.3 ps), ``bk_valid`` into
the ingress tail (+9.7 ps) and stage B's chunk count into a lane result
(+12.0 ps). These are the port-budget paths that limited the first
layouts (run records *First whole sign-off* and *Release 1.0*); the
straps change only M6 over the lane row, and the difference comes from
the repairs, which the changed routing steered elsewhere (1,184 more hold
buffers). The five worst hold paths are scan-chain hops into SI, as at
1.1 (+8.7 ps at the worst, in ingress).

Decision
--------

Not adopted for 1.1: the setup margin target (at least +10 ps at SS) is
missed, and cells rise further from the 105,000 target. The drop target
therefore stays open at 1.1 after three attempts (two bump maps and these
straps). The straps themselves cost no M7 track and no overflow, and they
meet the target on both rails; taking them into a later release this way
needs the credit and ingress input paths' setup margin back first. Trial
H2 below adds them to the routed layout instead.

Trial H2: the straps by ECO on the routed layout
------------------------------------------------

``make lane_straps_eco`` (``flow/eco_lane_straps.tcl``) copies release
1.1's routed database (``5_route.odb`` of the default layout) into
``build/lane_straps`` and adds the same five ``VDD`` M6 straps, with 256 M5
to M6 and 145 M6 to M7 vias, and the ``VDD`` M7 straps drawn on to the top
strap as the grid generator draws them. It takes the wires off the 174
signal nets that have an M6 shape or an M5-M6 or M6-M7 via within the
straps' spacing, or an M7 shape where the M7 straps were drawn on (5 of
them clock nets, the clock pin's own net among them), and routes those
nets again with incremental global and detailed routing; no cell moves or
changes. Fill, the final views and the
GDS follow as for the main layout. Detailed routing ended with 0
violations; two builds of it, the second by ``make lane_straps_eco`` with
the script as committed in ``7cdccde``, wrote the same final DEF.

Sign-off's IR and slack checks on it (``signoff run signoff/mersey_bvg.toml
-j 6 --only ir,slack``, 69 minutes, in the checkout of the first build,
whose ``build/pnr`` held the ECO layout; ``-D layout=build/lane_straps/pnr``
points a run at the folder that ``make lane_straps_eco`` writes) and the
own clock and SLVT checks (``make check_clock`` and ``make check_vt`` on
the same layout):

=====================================  ================  ================
Figure                                 1.1 (G)           H2
=====================================  ================  ================
Drop ``VDD`` (sign-off)                2.87% (20.1 mV)   2.51% (17.5 mV)
Drop ``VSS`` (sign-off)                2.62% (18.3 mV)   2.62% (18.3 mV)
Setup WNS at SS (sign-off)             +16.7 ps          +16.7 ps
Hold WNS at FF (sign-off)              +9.5 ps           +9.5 ps
Flow setup / hold                      +8.0 / +9.4 ps    +8.0 / +9.4 ps
Cells after routing                    113,245           113,245
Clock insertion, latest                377.3 ps          373.9 ps
SLVT share                             24.3%             24.3%
Standard-cell power                    36.16 mW          36.16 mW
Router DRC markers                     0                 0
=====================================  ================  ================

The worst pins are those of 1.1 (``VDD`` at ``g_lane[1].u_lane.u_elig0``,
``VSS`` at ``g_lane[4].u_lane.u_sub``), and the five worst setup and hold
paths are 1.1's with the same slack. The clock insertion fell by 3.4 ps at
every sink because the clock pin's net, which enters from the north edge
through the lane row, was among those routed again. H2 reads 0.09 points more ``VDD`` drop
than H, which has 39 more M5 to M6 vias from the grid generator. Drop maps:
``img/ir_vdd_h2.png`` and ``img/ir_vss_h2.png``.

A second partial run on the layout that ``make lane_straps_eco`` wrote
(``signoff run signoff/mersey_bvg.toml -j 8 -D
layout=build/lane_straps/pnr --only
drc,lvs,routing,electrical,grid,clocks,parasitics,power``) passed grid (7
of 7), LVS (7 of 7), DRC (3 of 3 over its sampled windows), power (4 of
4), electrical (13 of 13) and parasitics (3 of 3). Its routing and clocks
checks had not ended after 97 minutes and were stopped before the session
ended, so they are not run.

H2 meets every release 1.1 target that 1.1 meets, and the drop target as
well. It is not released: the routing and clocks checks, the rest of a
whole run and the release bars have not judged it, and the hand-off views
were not built from it.

