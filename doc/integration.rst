============================
Mersey-BVG integration notes
============================

Mersey-BVG is handed over as a flat hard block, ``mersey_bvg``, of about
87,000 cells and 40 SRAM macros on ASAP7, with a die of 320.60 x 257.31 um.
The market-data ASIC carries four of them, one per shard of 32 pairs, each
between the feed normalizer and credit engine on its west side and the
publisher on its east side. Its function, floorplan and budgets are in
*Mersey-BVG specification*, and its ports and registers in *Mersey-BVG
interface*. Sizes quoted from the specification are estimates until the run
records in runs/ replace them.

What is handed over
===================

The Makefile is to build every item below from a clean checkout and the
installed tools. So far the layout flow runs through global routing, and only
the constraints and the kit set-up script exist. The routed views are not
built yet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - GDS
     - the routed block, merged with the cells and the SRAM macros
   * - Netlist
     - the routed, scan-inserted Verilog netlist, with the chains stitched
   * - Constraints
     - one SDC per mode, ``func`` and ``shift``, arranged by clock and
       interface
   * - Timing abstract
     - one Liberty per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       made from the routed block with its own constraints, less the port
       driver settings
   * - LEF
     - the block's outline, pins and obstructions
   * - SPEF
     - the parasitics extracted from the routed block
   * - Kit set-up script
     - builds the run-time macro list from the installed kit, without the
       withdrawn 256x64 shape

Clocks
======

``clk`` (711 ps) enters at the middle of the north edge and feeds one tree
inside the block. That tree is part of the chip's shared tree with the
normalizer and the publisher, so its insertion delay at SS is capped at 380 ps
from the pin to every flop and macro clock pin. The Liberty abstracts carry
the block's insertion delay, for the chip to balance the normalizer and
publisher against. ``pclk`` (10 ns) enters on the south edge and is
asynchronous to ``clk``, with every crossing synchronized inside the block. In
shift mode both clocks run at 10 ns.

Ports
=====

The port budgets, edges and widths are listed in *Mersey-BVG interface*,
section Ports. The normalizer, the credit engine and the publisher must meet
them at the block's pins. Every port is timed against a ``BUFx2_ASAP7_75t_R``
driver and a 10 fF load. Note that ``vw_ready`` is used before any register,
so its budget is a hard limit on the publisher, and that the publisher may
wait for ``vw_valid`` before raising ``vw_ready``. Book changes and credit
updates use the north end of the west edge and views the north end of the
east edge, above the level store on both sides, and APB and scan use the
middle of the south edge. ``clk`` and ``rst_n`` are at the middle of the
north edge. The exact stretches are in *Mersey-BVG specification*, section
Pins. The chip routes no signals over the block, because M8 and M9 carry its
power mesh.

Resets
======

``rst_n`` and ``presetn`` may be asserted and released in any order and at any
time, because each is asserted asynchronously and released through its own
synchronizer inside the block. After ``rst_n`` rises the block clears all
three stores, which takes 256 cycles (182 ns), and ``bk_ready`` and
``cu_ready`` stay low until the clear has finished. A core reset clears the
books, the credit state and the anchors, and the feed normalizer and the
credit engine must replay their state after one. The view of every subscriber
is marked not valid until its mask has been written again. An APB reset alone
returns ``CTRL`` to 0 and leaves the core running.

Scan
====

The block has 17 chains, one clock domain to a chain.

===============  ===========  ===================================
Chain            Clock        Length
===============  ===========  ===================================
0 to 15          ``clk``      about 1,006 flops each, within one
16               ``pclk``     54 flops
===============  ===========  ===================================

Every stage of a chain inverts, because the scan flop has only a QN output,
and the test program must allow for it. ``scan_en`` selects the scan input of
every scan flop and enables every clock gate. The test program must hold
``rst_n`` and ``presetn`` high during shift. The asynchronous-reset flops (the
reset synchronizers, ``bk_ready``, ``cu_ready``, ``vw_valid`` and
``apb_ready``) and the synchronizer flops are not on any chain. The SRAMs are
not tested by scan, and shift destroys their contents, so a core reset must
follow a test to run the clear. The chain lengths and the order of the flops
in each chain are taken from the stitched netlist and handed over with it.

Power
=====

The block has one supply, VDD, and its ground, VSS. Both come in on the
block's M8 and M9 mesh, and the pins are its M9 stripes. The block's static
drop budget of 3% of the supply runs from the bumps down to every cell and
macro pin. Drop in the chip's own grid and package above the bumps adds to it,
so the chip keeps its own share above that. Sign-off feeds the mesh at a
square array of bumps for each net, with the pitch and pad size given in
*Mersey-BVG specification*, section Static drop. The chip must put bumps over
the block at least that densely, or the IR-drop check must be run again on the
real bump sites. The macro power estimate and the power allowance for the
block are in the same section, and about three quarters of the macro power is
in the lane macros.

SRAM macros
===========

=====================  =====  ======================================
Macro                  Count  Use
=====================  =====  ======================================
``fakeram7_64x256``    16     level store
``fakeram7_128x64``    16     eligibility store, two banks per lane
``fakeram7_256x32``    8      subscription masks, one per lane
=====================  =====  ======================================

The withdrawn ``fakeram_256x64`` shape is not used anywhere, and a build that
instances it fails at synthesis. The kit's timing views of these macros are
typical-only. Every timing figure through them carries a 10% derate and is an
estimate.
