============================
Mersey-BVG integration notes
============================

Mersey-BVG is handed over as a flat hard block, ``mersey_bvg``, on ASAP7. It
holds about 114,000 cells and 40 SRAM macros, runs its core at 711 ps and is
timed at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C). The market-data ASIC
carries four of them, one per shard of 32 pairs, each with the feed normalizer
and credit engine on its west side and the publisher on its east side. Its
function is given in *Mersey-BVG specification* and its ports, records and
registers in *Mersey-BVG interface*.

Figures below come from release 1.3, the current hand-off: the routed
database that ``make release`` built from commit ``0b95905`` on a clean
checkout with an empty build folder (run record *Release 1.3*), the layout
that sign-off judged under its release bars, and the views that the same
run built from it with ``make handoff`` and checked with ``make
handoff_checks``.

Release 1.3 has the ports, outline, macros, supplies, bump map and scan
chains of release 1.2 (built from commit ``6f80289``, run record *Release
1.2*). It differs in ``rst_n``'s place, now 2.0 um west of ``clk`` as the
interface gives it, in some pins' places along their edges (*Pins*), in its
spare cells (*Spare cells and metal-only changes*), and in its clock tree,
hold padding and buffering (*Release 1.3 changes for the chip*). Release
1.1 (commit ``caa56f3``) had 1.2's pin places, and release 1.0 (commit
``36977fd``) ``scan_en`` on M7. Where their figures differ, 1.2's are given
beside 1.3's.

Views and how to build them
===========================

``make handoff`` writes every view into ``build/handoff`` from the routed
database of the layout flow (``PNR_DIR``, by default ``build/pnr``), and
``make handoff_checks`` checks them. A finished layout in another folder is
handed over without rebuilding it by naming that folder and marking its
database as up to date::

    make handoff handoff_checks PNR_DIR=/path/pnr \
        -o /path/pnr/final.odb -o /path/pnr/final.gds

==============================  ===============================================
File                            Contents
==============================  ===============================================
``mersey_bvg.gds``              the merged and filled GDS, the same bytes that
                                sign-off judged
``mersey_bvg.lef``              abstract: outline, every pin with its layer and
                                shape, M9 supply pins, obstructions by layer
``mersey_bvg_ss.lib``,          timing abstract per corner, one Liberty cell
``_tt.lib``, ``_ff.lib``        with port checks, clock-to-output arcs, clock
                                tree delays and pin loads
``mersey_bvg_ss.spef``,         extracted parasitics of the routed block per
``_tt.spef``, ``_ff.spef``      corner
``mersey_bvg.v``                scan-inserted netlist, without taps and fill
``mersey_bvg.phys.v``           the same netlist with every physical cell and
                                the supply connections
``sdc/mersey_bvg_func.sdc``,    the constraints by mode, as committed
``sdc/mersey_bvg_shift.sdc``
``mersey_bvg.constraints.rst``  modes, case values, measured clock insertion
                                delay per corner and the port delays as written
``mersey_bvg.scan.txt``         chains, lengths, ports, clocks, inversions, test
                                settings and the order of the flops
==============================  ===============================================

Each corner's timing abstract and SPEF are written in a timing session of
their own. With several corners loaded in one session, the fast view takes
the slow corner's delays. The abstract is made from a copy of the functional
SDC without its ``set_driving_cell`` line, because a driving cell would be
counted into every arc. The kit has one set of extraction rules, so the three
SPEF files hold the same values.

Checks of the views
-------------------

No check below repeats what sign-off judges. Each one is seen to fail on a
broken copy of its view in ``make test_handoff_checks``, which makes those
copies from the real views (the generators are in ``tests/cases/handoff_*``).

============  ==========================================  =====================
View          Check                                       Broken copy refused
============  ==========================================  =====================
GDS, SDC      byte for byte equal to their sources        an SDC with one
                                                          budget changed
LEF           every port of the DEF present with the      a pin moved to the
              same direction, layer, shapes and edge,     east edge, a pin
              the outline equal to the die, every layer   removed
              with wires obstructed
Liberty       setup and hold at every timed input and     a setup value 10 ps
              clock-to-output at every output against     off, an output
              the block's own timing with the same SPEF,  without arcs, an
              at each corner                              output 5 ps early
Netlist       equivalence with the RTL (the check of the  an output inverted,
              netlist checks, scan held off), and the     a cell left out of
              physical netlist holding the same cells     the physical netlist
              and nets
SPEF          read back with every driver that has a      a net left out
              load annotated
Scan          the chains traced again in the layout's     a chain one flop
              own netlist, the test settings against the  short
              SDC
============  ==========================================  =====================

The Liberty check compares every arc within 2 ps. Setup and hold agree within
0.02 ps at all three corners, and clock-to-output within 1.16 ps at SS, 0.95
ps at TT and 0.66 ps at FF (1.2: 1.17, 0.90 and 0.66 ps), which is the
error of interpolating the load tables.
Note that an output pin of the abstract has a capacitance of its own (about
4 fF, the port buffer's wire), which a timer adds to the external load, and
the load tables start at that figure. Taken at the external load alone, the
tables of release 1.0 read up to 13.6 ps early.

In release 1.3, 801 drivers have no parasitics: the outputs of the spare
cells, whose nets reach no load and carry no wire (1.2: none). The SPEF
check lists such drivers and passes them.

How to read the timing abstract
-------------------------------

The abstract leaves clock uncertainty to the chip. Its setup and hold values
include the block's on-chip variation derates (5%, and 10% on the SRAMs),
while its clock-to-output delays are underated, so the chip's own derate
applies to them as to any cell. The SDC bounds ``rst_n``, ``presetn`` and
``scan_in`` with ``set_max_delay 711`` in functional mode, but the abstract
times them by their register checks (recovery for the resets) and carries no
such bound. The 34 inputs that the block does not time have no arcs. They are
``scan_en``, held by case analysis, and the unread APB bits ``apb_addr[1:0]``
and ``apb_wdata[31:1]``.

Paths through the SRAMs rest on the kit's typical-only Liberty views under a
10% derate, so every figure that passes an SRAM is an estimate. Every view
says so in its header.

Pins
====

The die is 321.57 x 258.12 um. Signal pins are 24 nm wide and lie on the die
edge. Positions are along the edge from the south-west corner, in um, and come
from the LEF abstract (``scripts/pin_table.py`` on ``mersey_bvg.lef``).

=========  ============================================  =======  ============  ==========
Edge       Pins                                          Count    From, to      Layers
=========  ============================================  =======  ============  ==========
west       ``bk_valid``, ``bk_data``, ``bk_ready``       66       193.8, 200.5  M4, M6
west       ``cu_valid``, ``cu_data``, ``cu_ready``       130      196.0, 239.6  M4, M6
east       ``vw_valid``, ``vw_data``, ``vw_ready``       426      193.8, 232.9  M4, M6
north      ``rst_n``                                     1        158.75        M5
north      ``clk``                                       1        160.76        M5
south      ``pclk``, ``presetn``, ``apb_*``              83       90.0, 229.7   M5, M7
south      ``scan_en``                                   1        148.81        M5
south      ``scan_in``, ``scan_out``                     34       229.8, 231.6  M5, M7
=========  ============================================  =======  ============  ==========

``rst_n`` lies on the M5 track nearest the point 2.0 um west of ``clk``, and
``clk`` on the one nearest the middle of the north edge; ``make
check_floorplan`` refuses a layout with either more than one track from its
place. At release 1.2 ``rst_n`` lay at 160.72 um, on the track next to
``clk``, the ``bk`` group ran to 199.7 um, the ``cu`` group from 196.3 to
239.1 um, the ``vw`` group to 232.1 um and ``scan_en`` lay at 152.08 um;
the other places are as above. A chip that routed to 1.2's ``rst_n`` must
route to the new place.

The west and east pins sit above the level store, which fills M6 along the
rest of those edges with its crossing nets. ``apb_wdata`` runs from the APB
group at the west end of the south stretch to the scan group at its east end.
The chip routes no signals over the block, and the LEF obstructs M1 to M9 over
the whole die.

Clocks
======

``clk`` (711 ps) enters at the middle of the north edge, through the 10 um
gap in the lane macro row, and feeds one tree inside the block. That tree is
part of the chip's shared tree with the normalizer and the publisher, and the
specification caps its insertion delay at SS at 380 ps. ``pclk`` (10 ns)
enters on the south edge and is asynchronous to ``clk``, with every crossing
synchronized inside the block. In shift mode both clocks run at 10 ns.

The insertion delay below runs from the clock pin to the clock pins of the
flops and SRAMs, without derates and with extracted parasitics. ``make handoff`` writes the same table for
each corner into ``mersey_bvg.constraints.rst``, and the abstract carries the
latency as its clock tree arcs.

======  =====  ============  ==============  ================  ================
Corner  Clock  Sinks         Release 1.3     Release 1.2       Release 1.1
                             (ps)            (ps)              (ps)
======  =====  ============  ==============  ================  ================
SS      clk    16,156 flops  217.6 to 307.0  216.5 to 295.9    268.6 to 357.4
SS      clk    40 SRAMs      217.6 to 276.9  223.6 to 284.7    277.9 to 321.5
SS      pclk   61 flops      134.2 to 147.1  141.9 to 150.5    143.9 to 155.8
TT      clk    16,156 flops  173.2 to 237.1  168.4 to 231.8    203.2 to 278.7
TT      clk    40 SRAMs      173.2 to 216.9  172.1 to 225.0    207.7 to 241.8
TT      pclk   61 flops      107.3 to 116.5  111.5 to 119.0    110.9 to 119.8
FF      clk    16,156 flops  147.6 to 200.5  143.1 to 201.8    166.5 to 234.6
FF      clk    40 SRAMs      150.4 to 188.1  144.8 to 193.5    168.3 to 197.9
FF      pclk   61 flops      92.9 to 100.2   95.2 to 102.6     91.5 to 100.3
======  =====  ============  ==============  ================  ================

The latest ``clk`` sink of 1.3 is a makers register behind a lane group's
clock gate at every corner (at SS
``g_lane[7].u_lane.g_group[4].stage_a_makers[28]``, at TT and FF
``g_lane[1].u_lane.g_group[6].stage_a_makers[34]``); at 1.2 it was such a
register at SS and a level-store write register at TT and FF. The flops'
spread at SS is 89 ps, against 79 ps at 1.2 and 89 ps at 1.1.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers, not from
the clock pin, so the chip meets them at the pin against its own clock edge
plus the block's mean insertion delay. An input budget is the latest arrival
after the edge, and an output budget is the time before the next edge that the
receiver needs. Every port is timed against a ``BUFx2_ASAP7_75t_R`` driver and
a 10 fF load, and every hold budget is 0.

==================================  ===================  ==========  ==========
Ports                               Clock                Functional  Shift
==================================  ===================  ==========  ==========
``bk_valid``, ``bk_data`` in        ``clk``              285 ps      711 ps
``cu_valid``, ``cu_data`` in        ``clk``              355 ps      711 ps
``vw_ready`` in                     ``clk``              355 ps      711 ps
``bk_ready``, ``cu_ready`` out      ``clk``              320 ps      711 ps
``vw_valid``, ``vw_data`` out       ``clk``              320 ps      711 ps
``apb_*`` in and out                ``pclk``             4.5 ns      711 ps
``scan_in``, ``scan_out`` 0 to 15   ``clk``              711 ps      4.5 ns
``scan_in``, ``scan_out`` 16        ``pclk``             711 ps      4.5 ns
``rst_n``, ``presetn``              asynchronous         711 ps      held at 1
``scan_en``                         none                 held at 0   held at 1
==================================  ===================  ==========  ==========

A figure of 711 ps is a ``set_max_delay -ignore_clock_latency`` bound, with
no hold check, on a port that carries nothing the mode uses. Note that
``vw_ready`` is used before any register, so its budget is a hard limit on the
publisher, and that the publisher may wait for ``vw_valid`` before raising
``vw_ready``.

Resets
======

``rst_n`` and ``presetn`` may be asserted and released in any order and at any
time. Each is asserted asynchronously and released through its own
synchronizer inside the block, two flops with asynchronous set and reset.
``bk_ready``, ``cu_ready``, ``vw_valid`` and ``apb_ready`` fall as soon as
their domain's reset pin falls.

After ``rst_n`` rises the block clears all three stores, which takes 256
cycles. ``bk_ready`` and ``cu_ready`` rise at the 259th ``clk`` edge with
``rst_n`` high, so the first transfer can complete at the 260th. A core reset
clears the books, the credit state and the anchors, and the feed normalizer
and the credit engine must replay their state after one. The view of every
subscriber is marked not valid until its mask has been written again. An APB
reset alone returns ``CTRL`` to 0 and leaves the core running.

Power
=====

Sign-off reports the block's power at TT, 0.7 V, on the workload run as
140.8 mW for release 1.3. That figure is the sum of three parts: the SRAMs'
own Liberty power (62.6 mW), the power figure that the specification's
limits give each SRAM at full rate (16 x 1.5, 16 x 0.8 and 8 x 0.6 mW, 41.6
mW in all), and the standard cells (36.61 mW: 15.99 mW in synthesized
cells, 10.29 mW in the clock tree, 9.64 mW in repair buffers, 0.14 mW in
hold buffers, 0.54 mW in port, slew-repair and remapped cells, and under
0.01 mW in the 893 spare cells, which only leak). For release 1.2 it was
140.2 mW, with 35.99 mW of standard cells (15.87 mW in synthesized cells,
9.87 mW in the clock tree, 9.56 mW in repair buffers, 0.22 mW in hold
buffers and 0.46 mW in port, slew-repair and remapped cells). The SRAM
parts are
estimates (typical-only views and the limits' figures); the chip's power
budget should take the SRAM figures from the memory's own data where it
has them.

The block has one supply, ``VDD``, and its ground, ``VSS``. The LEF's supply
pins are the block's M9 straps, 1.6 um wide and 10.8 um apart for each net,
running the height of the core with ``VSS`` offset from ``VDD`` by half a
pitch (29 ``VDD`` and 30 ``VSS`` straps). M8 carries the rest of the mesh and is obstructed.

The chip's grid meets the block from the Pad layer, through V9 onto the M9
straps, and must not route on M9 over the block. Sign-off feeds the mesh at
the bump sites in ``signoff/mersey_bvg.bumps.toml``, which the floorplan
writes. They form a square array for each net at a 50 um pitch with 16 um
pads, ``VSS`` offset from ``VDD`` by half a pitch in both directions, as
derived in *Mersey-BVG specification*, section Static drop. Each bump feeds
every strap of its net under its pad. The chip must place bumps over the block
at least that densely, or the drop must be analysed again on the chip's real
bump sites. On that array, with the workload run's activity at TT and 0.7 V,
sign-off measured a static drop of 2.42% (17.0 mV) on ``VDD`` and 2.61% (18.3 mV) on ``VSS`` at
release 1.3 (2.42% and 2.62% at 1.2), against a limit of 3% per rail and
the project's aim of 2.7%. ``VDD`` has straps on M6 every 5.4 um over the
lane macro row, twice as dense as elsewhere.
Both worst points are SRAM supply pins in the
lane macro row along the north edge. The chip's own grid adds to this, so
its drop down to the M9 pins must stay small.

Scan and test mode
==================

``scan_en`` is active high. While it is high every scan flop takes its scan
input and every clock gate is open. The block has 17 chains, each on one clock
and shifted on its rising edge.

==========  ===========  ===========================  ============================
Chain       Clock        Ports                        Length
==========  ===========  ===========================  ============================
0 to 15     ``clk``      ``scan_in[n]``,              1,006 or 1,007 flops
                         ``scan_out[n]``
16          ``pclk``     ``scan_in[16]``,             54 flops
                         ``scan_out[16]``
==========  ===========  ===========================  ============================

The chains hold 16,161 flops in all. ``mersey_bvg.scan.txt`` gives each chain's length, the
inverters between its flops, whether its output is inverted, and the order of
its flops from ``scan_in``. Every scan flop drives the chain from its QN
output, so every stage inverts, and the test program must allow for it.

=========  ============  =================  ==================
Mode       ``scan_en``   ``rst_n``          ``presetn``
=========  ============  =================  ==================
shift      1             1                  1
capture    0             1                  1
function   0             as the chip needs  as the chip needs
=========  ============  =================  ==================

The reset synchronizers, ``bk_ready``, ``cu_ready``, ``vw_valid``,
``apb_ready`` and the crossing synchronizers are on no chain. The SRAMs are
not tested by scan. Both ``rst_n`` and ``presetn`` must be asserted after a
test: the core reset runs the clear, and the APB reset clears CTRL and the APB
slave, which shift leaves holding pattern data.

Kit set-up and the withdrawn SRAM shape
=======================================

The block is built against a run-time copy of the installed ASAP7 kit that
``make kit`` writes with ``scripts/kit_setup.tcl`` (run as
``tclsh scripts/kit_setup.tcl PLATFORM_DIR KIT_DIR``). The script copies the
technology and cell LEF, the cell GDS, and the SS, TT and FF Liberty of the
LVT, RVT and SLVT cells. It removes from the clock gates' Liberty the
condition on their falling arc, which would otherwise leave every register
behind a gate held open by case analysis untimed. It builds one simulation
model file for all three Vts, and lists the SRAM shapes of the kit without the
withdrawn ``fakeram_256x64``.

Synthesis, the layout and the checks read only the shapes on that list, so a
design that instances the withdrawn shape cannot link. ``make test-withdrawn``
shows it. It fails unless the list leaves the shape out, a small design that
instances it is refused at link, and ``mersey_bvg`` links.

=====================  =====  ======================================
SRAM                   Count  Use
=====================  =====  ======================================
``fakeram7_64x256``    16     level store
``fakeram7_128x64``    16     eligibility store, two banks per lane
``fakeram7_256x32``    8      subscription masks, one per lane
=====================  =====  ======================================

The kit's timing views of these SRAMs are typical only. Every timing figure
through them, in the block and in the abstracts, carries a 10% derate and is
an estimate.

SRAM cells in the GDS
---------------------

The kit ships no GDS for its SRAM macros. In ``mersey_bvg.gds`` the three
SRAM cells (``fakeram7_64x256``, ``fakeram7_128x64`` and
``fakeram7_256x32``, 40 instances) therefore hold only their outline (layer
235/0) and the text labels of their pins; ``flow/gds_merge.py`` removes the
LEF pin shapes that the merge would put there, because some of them lie
closer than the M4 spacing rule allows. The block's own DRC and LVS treat
these cells as black boxes.

The chip's assembly must replace these three cell definitions, by name, with
the SRAM layouts that match their LEF views before the chip's DRC and LVS,
and check the replacement as follows (none of it was run here, because no
such layout exists on this machine):

- each replaced cell's bounding box equals the LEF ``SIZE`` (33.25 x 46.8 um
  for ``fakeram7_64x256``, 16.72 x 21.6 um for ``fakeram7_128x64``, 8.36 x
  42.0 um for ``fakeram7_256x32``), with its origin at the lower left;
- every pin label of the shell lies on a shape of the same layer and net in
  the replacement, and the supply pins on M4 meet the block's M5 straps
  where the LEF places them;
- no shape of the replacement crosses the LEF obstructions' outline, and
  after the merge no cell of these names is empty;
- the chip's DRC and LVS, with the SRAM cells as full layouts, run clean
  over the block.

Release 1.3 changes for the chip
================================

Release 1.3 (run record *Release 1.3*) keeps 1.2's ports, outline, macros,
supplies, bump map and scan chains. What changes for the chip:

- ``rst_n`` moves from 160.72 um to 158.75 um along the north edge, 2.0 um
  west of ``clk`` on M5, as the interface gives it; some other pins move
  along their edges by up to 3.3 um (*Pins*). The chip's routes to the block
  must follow the new LEF.
- The layout holds 893 spare cells in 47 groups for metal-only changes
  (*Spare cells and metal-only changes*). They are tied, on no clock and on
  no chain, and take 0.72% of the cell area.
- The flow's repairs count the port budgets from the register nearest the
  mean clock arrival at each corner on the wires that they time, as
  sign-off does, so release 1.3 needs no hold ECO after routing: 3,397
  hold buffers in all (1.2: 4,253, 759 of them from that ECO).
- Clock insertion by kind of sink, as ``make check_clock`` and ``make
  clock_tree_report`` measure it on release 1.3's layout (extracted wires,
  derates off, counted from the input of the ``BUFx2_ASAP7_75t_R`` that the
  functional SDC drives ``clk`` with, so 24 to 38 ps above the views'
  table in *Clocks* at SS). Earliest to latest, mean in brackets, in ps:

  ======  =============  =========================  =========================
  Corner  Sinks          Release 1.3                Release 1.2
  ======  =============  =========================  =========================
  SS      1,468 flops    261.3 to 296.0 (280.7)     250.8 to 315.4 (292.2)
  SS      14,648 gated   267.8 to 331.1 (290.4)     258.6 to 318.9 (289.6)
  SS      40 SRAMs       255.9 to 307.4 (283.2)     259.7 to 312.0 (282.2)
  TT      1,468 flops    199.4 to 223.3 (212.6)     186.6 to 243.4 (220.8)
  TT      14,648 gated   196.6 to 245.9 (217.3)     192.5 to 240.4 (216.6)
  TT      40 SRAMs       195.0 to 232.0 (214.2)     192.5 to 237.8 (213.9)
  FF      1,468 flops    165.1 to 187.7 (176.4)     152.5 to 205.4 (182.8)
  FF      14,648 gated   157.6 to 201.7 (178.1)     156.1 to 198.4 (177.5)
  FF      40 SRAMs       163.3 to 193.3 (177.7)     156.3 to 198.1 (177.9)
  ======  =============  =========================  =========================

  Gated flops are those behind one of the block's clock gates; each SRAM
  has a gate of its own. The latest sink at SS is 48.9 ps under the 380 ps
  cap (1.2: 61.1 ps), so the chip's shared tree may grow by that much ahead
  of the block's pin before the cap binds; in the views' own figures
  (*Clocks*) the latest ``clk`` sink at SS is 307.0 ps. The block's own tree
  moves with its layout, so a new layout needs its insertion read again.
- Static drop: 2.42% on ``VDD`` and 2.61% on ``VSS`` (1.2: 2.42% and 2.62%),
  on the same bump map and grid (*Power*).
- Power at TT on the workload run: 140.8 mW, 36.61 mW of it standard cells
  (1.2: 140.2 and 35.99 mW); the make-up is in *Power*.

Spare cells and metal-only changes
==================================

Release 1.3 holds groups of spare cells and has a scripted stage for
metal-only changes, as the specification describes (*Mersey-BVG specification*, section *Spare cells
and metal-only changes*):

- 47 groups of 19 cells each, 893 cells in all, every one LVT: per group two
  ``SDFHx1`` scan flops, two ``NAND2x1`` and two ``NOR2x1``, one each of
  ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` (the
  multiplexer, with a spare inverter on the select), ``XOR2x1`` and
  ``XNOR2x1``, two ``INVx2``, two ``BUFx4f``, and the group's ``TIELOx1``
  and ``TIEHIx1``. They take 0.79% of the design's cells and 0.72% of its
  cell area, and every standard-cell row site lies within 30 um of one
  (farthest 23.3 um), as ``make check_spares`` measures on release 1.3's
  layout. Release 1.2 and earlier hold no spare cell.
- Inputs are tied, outputs are open, and the spare flops are on no clock and
  on no scan chain. Cells are named ``spare_gNN_KIND_i``; the tie nets
  ``spare_gNN_tie0`` and ``spare_gNN_tie1``.

A metal-only change of the block is a patch of connections, written by
hand against the released layout (``eco/NAME.tcl``). ``eco/trial_hold.tcl``
is a worked example, written for an earlier layout with the same spare
plan (commit ``95363c4``) and run there only, since a patch names the nets
of its own layout. ``make eco PATCH=eco/NAME.tcl`` applies it to the
released routed database in ``build/eco/NAME``, stops if any cell was added,
removed, resized or moved, routes the changed nets on M2 to M7, and writes
the DEF, netlist and GDS; it leaves the released build untouched. The change
is signed off whole with its own configuration::

    signoff run signoff/mersey_bvg_eco.toml -D layout=build/eco/NAME

which has the block's limits and settings and whose ``frozen`` check
compares the change with the released layout: the same cells in the same
places, fill included; the same ports, pin shapes, pin order and outline;
the M8 and M9 supplies and their vias unchanged; the same function (only
buffers, inverter pairs and the like may differ) and the same clock tree. A
change of function takes ``logic`` off that list and names its resynthesized
netlist. Only signal metal M1 to M7 and its vias change, so the chip takes
new masks for those layers only. The views of *Views and how to build them*
are then rebuilt from the change's folder.

What is not signed off
======================

Release 1.3 is signed off: ``make release`` from a clean checkout of commit
``0b95905`` gave SIGNOFF PASS under the release bars with nothing pending,
the project's own checks passed, and every view above was built and passed
its check (run record *Release 1.3*). Releases 1.0 (commit ``36977fd``),
1.1 (commit ``caa56f3``) and 1.2 (commit ``6f80289``) were signed off the
same way. What the sign-off does not cover, or covers only as an estimate:

- Timing through the SRAMs rests on their typical-only views, with a 10%
  derate, and their power on the figures of the limits.
- Static drop is within the block's bump map only; the drop of the chip's
  own grid down to the M9 pins comes on top of 2.42% (``VDD``) and 2.61%
  (``VSS``).
- DRC ran on 172 sampled windows of the die's 858; LVS traced metal and vias
  to the cells' pins and extracted no device, since ASAP7 has no LVS deck.
- Two control mutants of the lanes' clock enable survive in sign-off; the
  block's own lane clock check covers the rule that they break.
