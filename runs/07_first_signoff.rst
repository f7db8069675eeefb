First whole sign-off
====================

Run: ``signoff run signoff/mersey_bvg.toml -j 3`` on the layout that
``make final`` built from commit ``b701ad9`` (RTL frozen at ``b214a56``),
both modes, SS, TT and FF. The run took 105 minutes at about 112,000
cells and 40 macros.

Lines from the run, in the order they ended::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  lvs          0 of 3 items passed
            fail gds/cells: 970888 cells differ between the GDS and the database
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cu_data[116]
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 4.7797 % (at most 3), 33.5 mV at g_lane[2].u_lane.u_elig0.u_macro

Timing closes in every mode and corner with extracted parasitics, 5% OCV and
10% on the SRAMs' typical-only views, so slack through the SRAMs is an
estimate. A routing-stage run of the same flow read +7.1 ps of setup and
+9.0 ps of hold in sign-off's own timing. Gate-level simulation passes every
bench run, the latency run included, on the synthesized and the final
netlist, so the 15-cycle bound holds on the final netlist (11 cycles on RTL).

Three misses stand in ``signoff/pending``:

- LVS: the GDS merge handed KLayout the kit's LEFs by relative paths, which
  it reads from the DEF's folder. It found none, made dummy cells, and the
  GDS held cells of the wrong size and lost the vias. The merge now gives
  absolute paths (commit ``df3b3ba``), and every cell resolves; LVS and DRC
  have not been run on the new GDS.
- One port buffer (``cu_data[116]``) was removed by timing repair. The flow
  must keep port buffers through every repair.
- Static drop on VSS is 4.78% at a lane's eligibility bank, against 3%; VDD
  reads 2.88%. The estimate in the specification (about 34 mV at the
  subscription macros) foretold it. The straps below M8 over the lane row
  must be made denser.

The rest of the run::

    FAIL  drc          1 of 50 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90249
      core_area_um2=81756 cell_area_um2=16340 power_mw=146.9
      setup_slack_ns=0.007106 hold_slack_ns=0.008986
    SIGNOFF FAIL mersey_bvg (not signed off): 25 passed; failed: ir, drc, lvs, electrical, record

DRC ran on the GDS of the faulty merge, so its 49 failing rules say nothing
of the layout; the router's own check in the routing item found no marker.
The record check needs ``runs/signoff.csv``, which only a run with
``--record`` writes. All five failures stand in ``signoff/pending``, written
after the run, so its verdict reads FAIL and not OPEN.

Worst paths
-----------

The run folder of this run is gone, so its timing reports were made again:
``signoff run signoff/mersey_bvg.toml --only slack`` (sign-off 1.6d, four
jobs, 40 minutes) on the layout that ``make final`` rebuilt from commit
``b701ad9`` in a fresh build folder on 2026-12-23. Its flow report gives
the recorded flow setup (+5.0 ps) and 112,350 cells, and the slack check
read the recorded figures exactly (setup 0.007106 ns, hold 0.008986 ns).
``scripts/worst_paths.py`` on its reports (each holds the five worst paths
of each path group; setup at SS and hold at FF over both modes, a path that
both modes report listed once, register names without synthesis's suffixes
and the end with the pin that the path reaches)::

    setup at SS
     Slack ps  Modes       Unit               Start -> end
          7.1  func        u_credit           cu_valid -> u_credit.head[89] D
         14.3  func        u_credit           cu_valid -> u_credit.head[102] D
         15.8  func,shift  u_ingress          bk_valid -> u_ingress.head[53] D
         16.4  func        u_credit           cu_valid -> u_credit.head[111] D
         16.8  func        u_credit           cu_valid -> u_credit.head[93] D
    hold at FF
          9.0  func,shift  u_regs             scan_in[16] -> u_regs.word_q[8] SI
          9.2  func,shift  u_ingress          u_ingress.g_anchor[2].live[17] -> u_ingress.g_anchor[0].live[17] SI
          9.6  func,shift  g_lane[6].u_lane   g_lane[6].u_lane.stage_a_hit[49] -> g_lane[6].u_lane.stage_a_hit[36] SI
          9.8  func,shift  u_ingress          u_ingress.g_anchor[13].live[17] -> u_ingress.g_anchor[12].shadow[17] SI
          9.9  func,shift  u_ingress          u_ingress.g_anchor[8].shadow[29] -> u_ingress.g_anchor[0].shadow[24] SI

What limits them: the setup paths start at the ``cu_valid`` and ``bk_valid``
ports, whose budgets let them arrive 355 and 285 ps after the registers'
mean clock arrival, and end at the credit and ingress units' head
registers (shift mode times the same ``bk_valid`` path against its 711 ps
bound, at +38.5 ps). The worst spends 263 ps
from the port to the register: the port buffer, the head update's enable
logic (an OA21x2 to 9 loads, two inverters and a buffer to 11, an AO332)
and two hold buffers of 61 ps together, which hold repair put on the same
path because the port's hold budget is 0; the register's clock arrives 48
ps before the mean. The five hold paths all end at a scan flop's scan
input: four are hops of a chain from one flop's QN to its neighbour's SI,
and the first is the ``scan_in[16]`` port into the first flop of the
``pclk`` chain. Hold repair pads them to the flow's 10 ps margin in its own
timing, and sign-off reads them up to 1.0 ps under it.
