Third whole sign-off
====================

Run: ``make signoff`` in a clean clone of commit ``d08094d`` with an empty
build folder (kit, synthesis, layout to GDS, ``signoff run -j 3 --record``,
then the own checks). No input of the layout has changed since the second
whole sign-off, whose record row this run no longer has. It took 231
minutes (sign-off alone 210), with CI running beside it for the first hour.

Sign-off's verdict::

    SIGNOFF PASS mersey_bvg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90249 die_area_um2=83004
             core_area_um2=81756 cell_area_um2=16336 wire_length_um=1.7548e+06 power_mw=147.47
             period_ns=0.711 setup_slack_ns=0.017497 hold_slack_ns=0.007946 timed_endpoints=77312
             exceptions=21 excepted_endpoints=1597 max_delays_ns=0.711 die_aspect=1.2458
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 96 (control): rtl/bvg_scheduler.sv:249: ... stuck at 1 ...
            note: survivor 110 (control): rtl/bvg_scheduler.sv:249: u_scheduler.input_valid stuck at 1 ...

Every check passed, and the figures equal those of the second whole
sign-off, so ``runs/signoff.csv`` is unchanged. Coverage is 99.4% of lines
and 99.5% of branches, 30 of 30 mutants and 18 of 20 control mutants are
caught, and the latency run gives 11 cycles on the final netlist from all
four starts of the gate-level simulation. The own checks all passed after it:

- floorplan (outline, macros, pins, chains, layers);
- clock insertion, latest 338.7 ps at SS against 380 ps, ``clk`` sinks
  spread 42.9 ps;
- SLVT share, 28,705 of 112,356 cells (25.5%) against 32%;
- routed layout gate, no router DRC marker, setup +10.6 ps and hold +9.4 ps
  in the flow, 121 tracks over the detailed router's reserve;
- scan shift through all 17 chains (2,016 shift cycles), four-state reset
  check, and equivalence of the final netlist with the RTL (exit 0).

Sign-off took 210 minutes at three jobs, against about 110 for the second
run. DRC over 172 sampled windows ended at 11,472 s and the constraint audit
(clocks, constrained, sdc) at 11,004 s. Whenever we looked during the last
two hours, two DRC windows and one single-threaded audit process were
running and 14 to 19 GB of memory was in use, so a later run can take more
jobs.

Worst paths
-----------

The run folder of this run is gone, so its timing reports were made again:
``signoff run signoff/mersey_bvg.toml --only slack`` (sign-off 1.6d, four
jobs, 41 minutes) on the layout that ``make final`` rebuilt from commit
``36977fd`` in a fresh build folder on 2026-12-23. No input of that layout
has changed since commit ``e1da955``; the flow's report equals the recorded
one (112,356 cells, flow setup +10.6 ps), and the slack check read the
recorded figures exactly (setup 0.017497 ns, hold 0.007946 ns).
``scripts/worst_paths.py`` on its reports (each holds the five worst paths
of each path group; setup at SS and hold at FF over both modes, a path that
both modes report listed once, register names without synthesis's suffixes
and the end with the pin that the path reaches)::

    setup at SS
     Slack ps  Modes       Unit               Start -> end
         17.5  func        u_credit           cu_valid -> u_credit.head[68] D
         18.3  func        u_credit           cu_valid -> u_credit.head[67] D
         18.6  func        u_credit           cu_valid -> u_credit.head[65] D
         20.8  func        u_credit           cu_valid -> u_credit.head[71] D
         21.2  func        u_credit           cu_valid -> u_credit.head[24] D
    hold at FF
          7.9  func,shift  u_regs             scan_in[16] -> u_regs.word_q[9] SI
          9.1  func,shift  u_level_store      u_level_store.g_macro[13].matrix_slice[30] -> u_level_store.g_macro[13].write_address[1] SI
          9.6  func,shift  u_ingress          u_ingress.g_anchor[25].live[4] -> u_ingress.g_anchor[24].live[5] SI
          9.7  func,shift  u_ingress          u_ingress.g_anchor[25].live[5] -> u_ingress.g_anchor[27].live[17] SI
          9.8  func,shift  g_lane[4].u_lane   g_lane[4].u_lane.slot_address[6] -> g_lane[4].u_lane.slot_address[2] SI

What limits them: the five setup paths start at the ``cu_valid`` port, whose
budget lets it arrive 355 ps after the registers' mean clock arrival, and
end at the credit unit's head registers. The worst spends 265 ps from the
port to the register: the port buffer, the enable logic of the head update
(an AND2x4 to 11 loads and a rebuffer to 9) and two hold buffers of 78 ps
together, which hold repair put on the same path because the port's hold
budget is 0; the register's clock arrives 35 ps before the mean. The five
hold paths all end at a scan flop's scan input: four are hops of a chain
from one flop's QN to its neighbour's SI over a short wire, and the first
is the ``scan_in[16]`` port into the first flop of the ``pclk`` chain.
Sign-off times the scan inputs in both modes. Hold repair pads them to the
flow's 10 ps margin in its own timing, and sign-off reads them up to 2.1 ps
under it.

Static drop
-----------

Both rails pass the 3% limit, and ``VDD`` misses the 2.7% aim that we set to
keep a margin for closure. The worst points of both rails are SRAM supply
pins in the lane macro row along the north edge (``VDD`` at the eligibility
macro of lane 1, ``VSS`` at the subscription macros of lanes 1, 4 and 5).

====  ===========  ==========  =====================================
Rail  Worst drop   Of 0.7 V    Worst pin
====  ===========  ==========  =====================================
VDD   20.2 mV      2.88%       ``g_lane[1].u_lane.u_elig0.u_macro``
VSS   18.2 mV      2.60%       ``g_lane[5].u_lane.u_sub.u_macro``
====  ===========  ==========  =====================================

Sign-off's log for each rail::

    VDD  Worstcase IR drop: 2.02e-02 V   Percentage drop  : 2.88 %
    VSS  Worstcase IR drop: 1.82e-02 V   Percentage drop  : 2.60 %

The maps below give the worst drop in each 1 um tile over the cells' supply
pins, with the rail's bumps as black squares (``scripts/drop_map.py`` on
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``). The SRAMs' own pins are
single points in the lane row and the two level-store groups.

.. image:: img/ir_vdd.png
.. image:: img/ir_vss.png

Bringing ``VDD`` under 2.7% needs more supply metal or bumps over the lane
row; neither was tried in this run.

Where the power goes
--------------------

``scripts/power_groups.py`` sums sign-off's per-instance power table
(``power/instances.tsv``, TT, activity of the workload run) by the origin of
each cell, read from its instance name.

=========================  =======  ==========  ==========  ========  ======
Group                      Cells    Dynamic mW  Leakage mW  Total mW  Share
=========================  =======  ==========  ==========  ========  ======
SRAM macros                40       57.46       5.156       62.62     59.1%
synthesized cells          88,793   20.81       0.318       21.13     20.0%
clock tree buffers         1,135    12.22       0.004       12.23     11.6%
repair buffers             16,126   9.07        0.137       9.21      8.7%
output port buffers        478      0.25        0.000       0.25      0.2%
remapped gates             1,011    0.18        0.011       0.19      0.2%
hold buffers               3,059    0.11        0.000       0.11      0.1%
slew repair buffers        357      0.11        0.002       0.11      0.1%
input port buffers         226      0.02        0.000       0.02      0.0%
scan-enable tree           1,171    0.00        0.004       0.00      0.0%
taps, end caps and fill    820,401  0.00        0.000       0.00      0.0%
all                                                         105.87
=========================  =======  ==========  ==========  ========  ======

The table sums to 105.87 mW, and the run's power figure is 147.47 mW. The
difference, 41.6 mW, equals the SRAM power figures of the limits (16 x 1.5,
16 x 0.8 and 8 x 0.6 mW); how sign-off combines them with the table was not
read. Of the cells that the layout added, the repair buffers (mostly the
matrix and eligibility broadcast) cost 9.2 mW and the clock tree 12.2 mW.
Hold, port, slew and scan-enable buffers together cost under 0.5 mW. Smaller
broadcast trees are the only recovery worth a layout run, and none was made.

Checks added beside this run
----------------------------

- ``make check_lane_clock`` binds a checker into the scheduler and compares
  the lanes' clock enable with the specification's rule at every edge of all
  12 bench runs (from 5,412 to 32,290 enabled and from 2,200 to 13,709
  stopped edges a run, none wrong). It refuses a scheduler whose lane clock
  runs at every advancing edge, which is what the two surviving sign-off
  mutants do. The sign-off bench may not look inside the design, so those
  mutants still survive there.
- The Liberty check of the hand-off views read clock-to-output at the
  external load alone. A timer adds the output pin's own capacitance (about
  4 fF) to it, and the abstract's load tables start at that figure, so the
  abstract looked up to 13.6 ps early. Read at the total load, outputs agree
  within 1.2 ps at SS and 0.7 ps at TT and FF, and the bound is now 2 ps, as
  for inputs, with a copy 5 ps early refused. This was found with a timing
  session that read the abstract under a one-instance top and reported 13.96
  fF on the port's net for a 10 fF load.

Not run here: the release bars (``--release``), which compare a run's
figures with the record that this run wrote.
