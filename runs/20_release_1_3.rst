Release 1.3
===========

This record covers the layout that moves ``rst_n`` to its specified place,
with the port budgets counted on timed wires, and is the hand-off of
release 1.3: the floorplan check run on the previous layout, the flow
change that settles the setup failure of the
previous candidate, the runs of the new layout, and the release run.

The release run
---------------

Run: ``make release SIGNOFF_JOBS=6`` on a clean clone of commit
``0b95905`` with an empty build folder, started at 07:03 on 2026-12-25
and ended at 08:21 (1 hour 17 minutes, exit 0). The layout inputs are as
at commit ``6a1b72a`` and the RTL as at ``bedcf60``. Its final DEF equals
the one built in the working build folder and in the CI trial of
``a375771`` (SHA-256 ``d97b9ad031e9...``).

Verdict, from the run's output::

    PASS  slack        48 of 48 items passed, 2186 s
    PASS  drc          3 of 3 items passed, 2495 s
    PASS  mutants      2 of 2 items passed, 2580 s
    PASS  ir           2 of 2 items passed, 3450 s
    PASS  routing      6 of 6 items passed, 3945 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90152 die_area_um2=83004 core_area_um2=81756 cell_area_um2=16509 wire_length_um=1.7876e+06 power_mw=140.82 period_ns=0.711 setup_slack_ns=0.025427 hold_slack_ns=0.009553 timed_endpoints=77440 exceptions=21 excepted_endpoints=1597 max_delays_ns=0.711 die_aspect=1.2458
    SIGNOFF PASS mersey_bvg: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed under ``--release``, with ``tb/pending`` empty. Slack
by mode (``report.json``): setup at SS +25.4 ps in functional mode and
+83.3 ps in shift mode; hold at FF +9.6 ps in both. Static drop 2.42%
(17.0 mV) on ``VDD`` and 2.61% (18.3 mV) on ``VSS``, each worst at an SRAM
supply pin in the lane macro row. Power 140.82 mW at TT on the workload
run. Coverage 99.4% of lines and 99.5% of branches; mutants 30 of 30 and
18 of 20 control mutants caught (survivors 96 and 111, as at 1.1). The DRC
deck ran on 172 of the die's 858 windows, the default draw, with no
marker outside the rules that stock blocks break too; the draws of seeds 1
to 4 were not run. The sign-off's mean ``clk`` arrival at SS was 290.9 ps,
the mean that the flow's last stages counted from.

After it the own checks passed (``make check_floorplan check_clock
check_vt layout_gate checks``: floorplan and pin places, insertion 331.1
ps, SLVT 27.3%, router DRC 0 and the flow's slack, scan shift through all
17 chains, the four-state reset check and equivalence of the final
netlist), and ``make handoff`` and ``make handoff_checks`` built and
passed every view; the LEF, the SS Liberty, the netlist and the scan
description equal those built from the working build folder.

Five worst setup paths at SS and hold paths at FF
(``scripts/worst_paths.py`` on the run's folder)::

    setup at SS, worst 5 distinct paths of the reports
     Slack ps  Modes       Unit               Start                                            End
         25.4  func        u_credit           cu_valid                                         u_credit.head[90]$_DFFE_PP_ D
         29.9  func        u_credit           cu_valid                                         u_credit.head[82]$_DFFE_PP_ D
         30.0  func        u_credit           cu_valid                                         u_credit.head[84]$_DFFE_PP_ D
         30.1  func        u_credit           cu_valid                                         u_credit.head[68]$_DFFE_PP_ D
         31.6  func        u_credit           cu_valid                                         u_credit.tail[82]$_DFFE_PP_ D

    hold at FF, worst 5 distinct paths of the reports
     Slack ps  Modes       Unit               Start                                            End
          9.6  func,shift  u_merge            u_merge.vw_data[95]$_DFF_P_                      u_merge.vw_data[252]$_DFF_P_ SI
          9.9  func,shift  u_ingress          u_ingress.g_anchor[22].live[18]$_SDFF_PP0_       u_ingress.g_anchor[18].shadow[21]$_SDFF_PP0_ SI
         10.0  func,shift  u_ingress          u_ingress.g_anchor[11].shadow[24]$_SDFF_PP0_     u_ingress.g_anchor[11].live[24]$_SDFF_PP0_ SI
         10.0  func,shift  u_ingress          u_ingress.g_anchor[29].shadow[21]$_SDFF_PP0_     u_ingress.g_anchor[22].live[18]$_SDFF_PP0_ SI
         10.1  func,shift  u_ingress          u_ingress.g_anchor[25].shadow[3]$_SDFF_PP0_      u_ingress.g_anchor[24].shadow[18]$_SDFF_PP0_ SI

The worst setup paths are the credit valid input into the credit
buffer's enables, as at the earlier candidate, now with 25 ps to spare;
the worst hold ends are scan hops.

What is not done here: the trial metal-only change is not signed off on
this layout (its patch names the nets of commit ``95363c4``'s layout), the
DRC draws of seeds 1 to 4 were not run, and the global-route overflow (923
tracks over the reserve) stays over 1.2's 160.

The pin
-------

The specification (section Pins) and the interface (Ports) place
``rst_n`` on M5, 2.0 um west of ``clk``. The flow placed ``clk`` at the
middle of the north edge and only confined ``rst_n`` to a 20 um window
round it, and the floorplan check accepted ``rst_n`` anywhere on the north
edge. Commit ``1421d77`` places ``rst_n`` with its own ``place_pin`` at the
placed ``clk`` pin's x less 2.0 um, on the M5 track nearest that point,
and the floorplan check refuses ``clk`` more than one M5 track (0.048 um)
from the middle of the north edge, ``rst_n`` more than one track from its
place, or either off M5.

The check on the previous layout: the layout inputs of commit ``95363c4``
taken through placement (``make place`` in a worktree of that commit, four
threads), then ``scripts/check_floorplan.tcl`` of ``1421d77`` on its
``2_place.def``. It failed on that item alone (exit 1)::

    PASS pin sides: 0 pins off their edge
    PASS pin place clk: at x = 160.764 um on M5, the middle of the north edge is 160.785 um (tolerance 0.048 um, M5)
    FAIL pin place rst_n: at x = 160.716 um on M5, 0.048 um west of clk, which asks for 158.764 um (tolerance 0.048 um, M5)

On the new layout (``make check_floorplan``)::

    PASS pin place clk: at x = 160.764 um on M5, the middle of the north edge is 160.785 um (tolerance 0.048 um, M5)
    PASS pin place rst_n: at x = 158.748 um on M5, 2.016 um west of clk, which asks for 158.764 um (tolerance 0.048 um, M5)

``make test_check_floorplan`` now also writes a copy of the placed layout
with ``rst_n`` on the M5 track next to ``clk``, and the check refuses it
(``FAIL pin place rst_n``), beside the two earlier broken copies.

The setup failure of the previous candidate
-------------------------------------------

The previous candidate's whole sign-off (run record *Trial metal-only
change*) failed setup at SS by 4.4 ps on four credit inputs, where the
flow had read +1.9 ps. The first layout with ``rst_n`` moved (commit
``1421d77``, no other change) showed the cause in its own figures:

- The flow's post-route stage read setup -14.7 ps before its repair and
  +5.6 ps after it (one cell added), on a credit input into
  ``u_credit.head[102]``; sign-off's slack run on the same layout
  (``signoff run signoff/mersey_bvg.toml --only slack -j 6``, 24 minutes)
  read +24.9 ps at SS and +9.5 ps hold at FF. The flow and sign-off thus
  disagreed by 19 ps on this layout, and by 6 ps the other way on the
  previous one.
- The flow's path report counts the input budget from a reference register
  whose clock arrives at 344.3 ps at SS, where the registers' mean is
  about 290 ps. The stage logs name the reason: the routing stage, the
  stage after routing and the final report read the constraints with the
  tree built before any wire was timed (``port_budgets: clk at ss counts
  from ... (mean 168.2 ps ...)``, a mean without wires), so the register
  nearest the mean was chosen on unwired arrivals, and kept once the wires
  were timed. Sign-off chooses it on extracted wires.
- At the tree stage, where the wires were estimated, the setup reference
  at SS was a macro's clock pin (``g_lane[5].u_lane.u_sub.u_macro/clk``);
  sign-off leaves macro clock pins out of the mean and never takes one as
  the reference.

Commit ``6a1b72a`` reads the constraints on the built tree in each stage
only once its wires are timed (after the global routes in the routing
stage, after extraction in the post-route, final and metal-only change
stages) and leaves macro clock pins out, as sign-off does. On that layout
the references sit at the mean of the timed wires (``mean 287.6 ps`` at
the routing stage, ``290.9 ps`` after routing, SS), the post-route stage
found setup +19.7 ps and hold +10.1 ps and repaired nothing, and
sign-off's slack run read setup +25.4 ps and hold +9.6 ps (24 minutes):
the flow now reads about 6 ps under sign-off, on the safe side.

=========================  ================  ================  ================
Figure                     previous          ``1421d77``       ``6a1b72a``
                           candidate         (pin only)        (release 1.3)
=========================  ================  ================  ================
Setup at SS, flow (ps)     +1.9              +5.6 (-14.7       +19.7
                                             before repair)
Setup at SS, sign-off      -4.4              +24.9             +25.4
Hold at FF, flow (ps)      +10.0             +9.7              +10.1
Hold at FF, sign-off       +10.1             +9.5              +9.6
Cells after routing        114,768           113,435           113,220
Tracks over the reserve    191               949               923
=========================  ================  ================  ================

The previous candidate's figures are from run records *Release 1.3 trials*
(trial F) and *Trial metal-only change*; the other two columns are from
builds of 2026-12-25 (``final.rpt``, ``5_grt.rpt``, ``6_eco.log``) and
sign-off slack runs. Four builds of the layout inputs of ``6a1b72a`` (two
working build folders, the CI trial's and the release run's) gave the
same DEF (SHA-256).

Figures of the layout
---------------------

From ``make final`` and the own checks on a build of the inputs of
commit ``0b95905`` (layout inputs as at ``6a1b72a``) in the working
build folder, whose ``final.def`` equals the release run's (SHA-256
``d97b9ad031e9...``); the clean-clone CI trial of ``a375771`` built the
same DEF:

- Cells: 113,220 after routing, fill, taps and end caps aside, and 893
  spare cells (``final.rpt``); 90,152 synthesized. SLVT 27.3% (30,954),
  no spare SLVT (``make check_vt``).
- Spares: 47 groups, 893 cells, 0.79% of the cells and 0.72% of their
  area; farthest row site 23.3 um; every row site within 30 um (``make
  check_spares``).
- Hold buffers: 3,397, 2,328 at the tree stage and 1,069 at routing, none
  after routing; by place 344 at ports, 980 at scan hops, 248 at macro
  inputs and 1,825 elsewhere (``make hold_buffer_report``).
- Post-route stage: setup +19.7 ps, hold +10.1 ps on extracted wires, both
  corners loaded; no repair (``6_eco.log``).
- Global route: 923 tracks over the reserve (``5_grt.rpt``); 0 router DRC
  markers (``make layout_gate``).
- Clock insertion: latest sink 331.1 ps at SS
  (``g_lane[7].u_lane.g_group[4].stage_a_makers[11]``), ``make
  check_clock``; by kind of sink and corner in the integration notes.
- Floorplan check, bump check, scan shift through all 17 chains (94 spare
  flops on none), four-state reset check and equivalence of the final
  netlist (``make checks``): passed.
- Hand-off views built from this build folder and checked (``make
  handoff handoff_checks``): Liberty arcs within 0.02 ps at inputs and
  1.16 / 0.95 / 0.66 ps at outputs (SS / TT / FF) of the block's own
  timing; 801 drivers without parasitics, all spare cell outputs with no
  load; LEF with ``rst_n`` at 158.75 um and ``clk`` at 160.76 um.
- Power by group (``scripts/power_groups.py`` on the per-instance table of
  the ``--record`` run): SRAMs 62.61 mW, synthesized cells 15.99 mW, clock
  tree 10.29 mW, repair buffers 9.64 mW, hold buffers 0.14 mW, port,
  slew-repair and remapped cells 0.54 mW, spares under 0.01 mW; standard
  cells 36.61 mW.

The ``--record`` run (``signoff run signoff/mersey_bvg.toml --record
--only size,placement,routing,power,slack,constrained,exceptions,goals -j
6``, 57 minutes, part of it beside the CI trial) wrote ``runs/signoff.csv`` at commit
``0b95905``: power 140.82 mW, setup +25.4 ps, hold +9.6 ps, cell area
16,509 um2, wire length 1.788 m. Its goals check failed only because the
bench figures that two goals read come from checks that the run left
out.
