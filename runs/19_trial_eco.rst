Trial metal-only change
=======================

Run: ``make eco PATCH=eco/trial_hold.tcl`` on the release 1.3 candidate
(trial F of run record *Release 1.3 trials*, layout inputs of commit
``e596366``; patch, stage and configuration of commit ``003c511``), then
``signoff run signoff/mersey_bvg_eco.toml -j 6 --record``, started at
18:28 on 2026-12-24 with nothing else running beside it. An earlier start
of the same run, at 17:48, was killed by the kernel after 27 minutes when
the machine ran out of memory with a continuous-integration trial and a
DRC draw beside it; it had passed every check it had finished.

Verdict: SIGNOFF FAIL. The ``frozen`` check passed: the change is a
metal-only change of the base. The run failed on setup at SS in functional
mode, on four credit inputs of the base layout that the patch does not
touch (below). Release 1.3's base must be mended and the trial change
signed off again.

The patch
---------

The base's flow report (``final.rpt``, hold at FF) names two scan hops as
its worst hold ends, +10.0 and +11.1 ps, each with over 500 ps of setup
slack. The patch moves each SI pin onto a new net behind a spare
``BUFx4f`` of the nearest group (``spare_g39_buf_0``, 9.4 um away;
``spare_g23_buf_0``, 10.2 um), and changes no function. The stage's report
(``build/eco/trial_hold/eco.rpt``, both corners loaded)::

    before u_ingress.g_anchor[0].live[6]$_SDFF_PP0_/SI                  setup   588.3 ps  hold    10.0 ps
    before g_lane[4].u_lane.stage_a_group_any[0]$_DFF_P_/SI             setup   538.3 ps  hold    11.1 ps
    eco: 2 spare cells taken, 6 nets routed again: _05224_ eco_hold_0 eco_hold_1 net36330 spare_g23_tie0 spare_g39_tie0
    after u_ingress.g_anchor[0].live[6]$_SDFF_PP0_/SI                  setup   546.4 ps  hold    30.5 ps
    after g_lane[4].u_lane.stage_a_group_any[0]$_DFF_P_/SI             setup   509.1 ps  hold    25.4 ps
    eco: setup 1.9 ps, hold 11.1 ps (both corners loaded)

The stage took 5 minutes 5 seconds with the GDS (``time make eco``), and
the detailed router left no marker (``eco.drc.rpt`` empty). In the
clean-clone trial of continuous integration of commit ``f6a3d0e`` the same
stage ran on a layout built there from scratch and passed, so the patch
fits the layout that the flow builds.

In sign-off (functional mode, from the run's ``sta.tsv``) the two patched
hops read +30.6 and +23.3 ps of hold at FF and +546.8 and +513.1 ps of
setup at SS.

The ``frozen`` check
--------------------

Start: the base's ``build/pnr/final.def``; kept: base layers, ports, pins,
pin order, outline, logic and clock tree; frozen layers: M8, M9, V7, V8.
All 11 items passed (base layers, ports, pins, pin order, outline, logic,
clock tree, and each of the four layers: 0 changes). Figures: 0 cells
added, 0 removed, 0 resized, 0 moved; 9 nets rerouted (the stage's six and
three neighbours that the detailed router moved). A run of ``--only
frozen,structure`` before the whole run took 9 minutes 20 seconds and
passed both.

Slack
-----

::

    fail setup/func/SS: -0.004415 ns (at least 0), cu_data[75] to u_credit.head[75]$_DFFE_PP_/D; 4 of 38236 endpoints miss, by 0.007466 ns in all

The path, from the run's ``timing/func/SS/setup.rpt``: the reference
register's clock arrives at 318.6 ps, the 355 ps budget brings the input at
673.6 ps, and four hold buffers (``hold43932`` to ``hold43934``,
``hold47780``, 152 ps together) stand ahead of the port buffer, with one
more (``hold45933``, 42 ps) after the credit path's AO332; the capture
register hangs on a port capture leaf (``port_clk_leaf38420``) and is
clocked at 288 ps after the edge. At FF the same register's D pin has 45
ps of hold slack (``timing/func/FF/sta.tsv``): the padding that the flow
put in at the clock tree and routing stages is more than hold at FF needs,
and its delay at SS is what the path misses by.

The flow read this end at +1.9 ps after its setup repair on the routed
wires; sign-off reads -4.4 ps. At release 1.2 sign-off read the credit
inputs about 12 ps better than the flow, but that flow counted the port
budgets from a register that sat later at SS than sign-off's; now that
the flow counts from sign-off's own register, that difference is gone and
the flow's timer reads these paths about 6 ps better than sign-off.

What it decides: the base must keep more setup margin on the book and
credit inputs than the flow's report shows, and should not carry hold
padding there that hold at FF does not need. Not tried yet: a setup floor
after routing that allows for the 6 ps, taking out surplus hold buffers on
input paths that miss setup while their hold at FF has margin, and a
smaller lead of the port capture leaves now that hold is counted from the
FF register.

Other checks
------------

The run took 2 hours 35 minutes (peak resident memory of its main process
22.0 GB) and ended::

    SIGNOFF FAIL mersey_bvg_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants (the two
known survivors, 96 and 111), gatesim, size, equiv, rtl, structure,
crossings, frozen, placement, macros, grid, routing, power, ir, drc (172
windows of the default draw, 0 violations), lvs, corners, parasitics,
clocks, electrical, sdc, constrained, exceptions, rebuilt and goals; the
spare cells needed no entry in the configuration. The run wrote its
figures to ``runs/signoff.csv`` under ``--record``; since it failed, that
change was not kept.

Figures of the run (``report.json``):

=============================  ==============================
Figure                         Value
=============================  ==============================
Setup, SS, func / shift        -4.4 ps / +42.4 ps
Setup, TT and FF, func         +100.1 ps / +150.2 ps
Hold, FF, func / shift         +10.1 ps / +10.1 ps
Hold, SS and TT, func          +31.9 ps / +18.4 ps
Static drop, worst rail        2.62% (18.35 mV)
Power at TT, workload run      141.6 mW, 104.2 mW of it the SRAMs
Standard cells' power          37.4 mW (spares included)
Clock latency, clk, SS         297.5 ps (sign-off's mean)
Placed cells                   115,661 (114,768 design cells and 893 spares)
Cell area                      16,699 um2
=============================  ==============================

Not judged by this run: the base layout alone (no whole sign-off of it
has run), and the DRC draws of other seeds.
