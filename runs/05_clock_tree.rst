Clock tree, macro clocks and hold
=================================

Runs: ``make cts`` on the placements of the two records before, with both
corners loaded (SS for setup, FF for hold, hold margin 10 ps). The tree is
built from the north pin with LVT buffers (BUFx16f at the root, BUFx4 to
BUFx12f below), clock wires priced as M5 and skew bounded at 35 ps. The
macros' clock pins leave their gate outputs while the tree is built and are
put back after it, and ``pclk`` gets its own tree.

In the first run the macros came out 150 to 200 ps later than the
registers, up to 538 ps at SS. Each macro's ICGx1 had stayed where the
placer put it, up to 60 um from its macro, and drove the pin's 25 fF with
425 ps of slew::

     6    4.3   21.5   30.7  992.2 ^ clkbuf_leaf_223_clk/Y (BUFx4_ASAP7_75t_L)
     1   33.1  425.5  150.7 1142.9 ^ g_lane[6].u_lane.g_bank[0].u_bank_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
               329.5   39.9 1182.9 ^ g_lane[6].u_lane.u_elig0.u_macro/clk (fakeram7_128x64)

Hold then failed at 9,801 ends at FF, worst -195 ps at the subscription
macros' write data, and repair took 7,313 hold buffers. Three changes
followed, each judged on the tree that the one before left.

* Each macro gate now stands on the row nearest its macro's clock pin
  before the tree is built, as an ICGx5. A lane macro's pin still lies 45 um
  above the rows, so the gate and that wire add about 90 ps.
* After the pins are put back, each macro gate's clock input moves to the
  tree buffer within 80 um whose arrival, plus 0.15 ps/um of wire, makes up
  for that delay, in two passes against the registers' mean arrival.
  The first version could pick a buffer below another clock gate, and
  hung lane 5's bank 0 below one of the merge's gates, which would clock that
  macro only while the merge loads. Only buffers ahead of every gate are
  candidates now.
* The scan chains were stitched by place before the tree existed, so
  neighbours on a chain hung on different gated branches. Of 5,576 hold
  misses before repair, most were scan inputs (worst -61 ps at a matrix
  register). The chains are now stitched again behind the tree, leaf net
  by leaf net, still 16 by place and balanced to one flop.

.. list-table::
   :header-rows: 1

   * -
     - first tree
     - gates at the pins
     - gates moved up the tree
     - chains by leaf
     - final placement
   * - Latest macro clock, SS, late derate
     - 538 ps
     - 423 ps
     - 379 ps
     - 379 ps
     - 361 ps
   * - Hold misses before repair, FF
     - 9,801
     - not kept
     - 5,576
     - 1,285
     - not kept
   * - Hold buffers
     - 7,313
     - 9,116
     - 7,664
     - 2,411
     - 2,657
   * - Cells after the stage
     - 114,497
     - 117,419
     - 114,504
     - 109,593
     - 110,904
   * - Setup WNS, SS
     - -8.7 ps
     - 4.9 ps
     - 3.7 ps
     - 6.3 ps
     - 1.5 ps

The last column is the tree on the placement of record 04, with hold at
+10.1 ps at FF, 16.0% SLVT and 61.0% utilization. The tree builder reports
321 to 344 ps of latency with 22.5 ps of skew at its own estimate. The
first three columns read setup before the wires were estimated again after
legal placement, which later runs showed to be up to 13 ps optimistic.

We also built the tree once with the macros left on their gates. The
builder then balanced them itself, with registers at 345 to 366 ps and the
latest macro at 378 ps with the late derate, so for this block, where every
macro has a gate of its own, disconnecting gains little. We kept the
disconnection with the two passes.

Estimates of the tree disagree by up to 60 ps. Our own clock check, in the
open timer with the platform's M5 values for clock wires, read the lane
macros at 417 ps on the same tree. On the extracted routed layout it reads
334 ps (record 06), which is the figure that counts.
