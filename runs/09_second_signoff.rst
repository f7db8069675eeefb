Second whole sign-off
=====================

Run: ``make signoff`` in a clean clone of commit ``e1da955`` with an empty
build folder (synthesis, layout to GDS, ``signoff run -j 3 --record``, then
the own checks). About 110 minutes.

Sign-off's verdict::

    SIGNOFF FAIL mersey_bvg (not signed off): 29 passed; failed: record
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row mersey_bvg:record: remove the row
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90249 die_area_um2=83004
             power_mw=147.47 period_ns=0.711 setup_slack_ns=0.017497 hold_slack_ns=0.007946 die_aspect=1.2458

Every check passed, LVS, DRC, ir (both rails under 3%), electrical and slack
included. The only failure is the pending row for the record file, which this
run wrote: ``runs/signoff.csv`` is committed from it and the row is removed,
so the next whole run is expected to pass; it has not been run. The own
checks (floorplan, clock insertion delay, SLVT share, layout gate, scan shift
through 17 chains, four-state reset check, equivalence) all passed after it.

Cells: synthesis gives 90,249, routing ends at 112,356 (fill, taps and decap
aside). Of the added cells, 16,126 are repair buffers (mostly the matrix and
eligibility broadcast), 3,059 hold buffers, 1,171 scan-enable buffers, 1,135
clock tree buffers, 704 port buffers and 1,011 remapped gates, from instance
names in the final netlist. Their share of the 147.5 mW was not measured.

Hold: the flow reports without common-path pessimism removal and on its own
extraction, sign-off with its per-corner extraction. On two layouts the gap
went both ways (+0.7 against +9.0 ps, +9.4 against +7.9 ps), so repair keeps
a 10 ps hold margin.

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
