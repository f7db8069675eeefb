========================
Mersey-BVG specification
========================

Mersey-BVG builds credit-screened best-price views for one shard of 32
currency pairs. It keeps each pair's book as a window of 64 price levels per
side, where a level is a 64-bit bitmap of the makers quoting there, and it
keeps for each of 2,048 subscribers a 64-bit bitmap of the makers that the
subscriber holds credit with and a 32-bit mask of the pairs it takes. When a
book change arrives we update the book and mark that pair and side pending.
The block then scans every subscriber against that side of the book and sends
each one a view of its four best levels among the makers it can trade with,
and the number of such makers at the best level.

The block sits in the market-data ASIC of an FX venue, which carries four of
them, one per shard. Book changes come from the feed normalizer, credit
updates from the credit engine, and views go to the publisher. A price quoted
by a maker that a subscriber has no credit with cannot be traded by that
subscriber, so the plain top of book is of little use to it, and every
subscriber gets its own screened view. The core clock is the 80-bit word rate
of the chip's 112.5 Gb/s SerDes lanes (1.40625 GHz, 711 ps), so the feed side
needs no rate matching. The same clock tree also serves the normalizer and the
publisher, which is why its insertion delay is capped.

The block is flat, on ASAP7, with top module and sign-off level
``mersey_bvg``. It is signed off at SS (0.63 V, 100 C), with hold also checked
at FF (0.77 V, 0 C). Ports, record layouts and registers are given in
*Mersey-BVG interface*.

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Contents
   * - Book-change ingress
     - ``bvg_ingress``
     - two-entry input buffer, op decode, read-modify-write control, live and
       shadow anchors (32 x 32 bits each), feed sequence capture
   * - Level store
     - ``bvg_level_store``
     - 16 ``fakeram7_64x256``, the write-back logic at each macro, the
       4,096-bit working matrix
   * - Scan scheduler
     - ``bvg_scheduler``
     - 64 pending bits, 32 hold bits, round-robin pick, step counter, store
       clear after reset
   * - Search lane (8)
     - ``bvg_lane``
     - one ``fakeram7_256x32``, two ``fakeram7_128x64``, the mask write slot,
       the search pipeline
   * - Output merge
     - ``bvg_merge``
     - bundle register, output register, one skid register
   * - Credit path
     - ``bvg_credit``
     - two-entry input buffer, write scheduling into the lanes' macros
   * - APB registers
     - ``bvg_regs``
     - registers in the ``pclk`` domain and the crossings to the core

SRAMs, clock gates and synchronizers sit behind their own wrappers
(``bvg_sram_64x256``, ``bvg_sram_128x64``, ``bvg_sram_256x32``,
``bvg_clock_gate``, ``bvg_sync``, ``bvg_reset_sync``). Each SRAM wrapper holds
only the macro, as ``u_macro``. The package ``bvg_pkg`` holds ``LANES = 8``,
``STEPS = 2048 / LANES = 256`` and ``SCAN_CHAINS = 17``, and the top sets no
parameters.

A book change is read, modified and written back in the level store at the
macro that holds its level. The scheduler picks a pending pair and side, reads
that side's 64 levels from all 16 macros at once into the working matrix, and
then issues 256 steps. At step k each lane l serves subscriber 8k + l. The
lane reads the subscriber's mask and eligibility bitmap from its own macros,
ANDs the bitmap with every level of the matrix, and finds the best eligible
levels. The merge packs the eight lane views with the pair's anchor price into
one 424-bit bundle, and a scan is 256 bundles.

For example, subscriber 1234 is 8 x 154 + 2. It lives in lane 2 at local index
154. Its eligibility word is at address 77 of bank 0 and its mask at address
154, and its view is in lane 2's slot of the bundle of step 154.

``LANES`` is the sizing parameter. Trial synthesis may take it to 4, where
each lane owns two subscription and four eligibility macros. A scan would then
take 512 cycles, which misses the specification's scan time of 256 cycles, so
we hold it at 8.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Store
     - Macros
     - Address
     - Word
   * - Level store
     - 16 x ``fakeram7_64x256``
     - {pair, side}, 6 bits
     - macro m holds levels 4m to 4m+3, level 4m+j in bits 64j+63:64j, bit
       64j+i is maker i
   * - Subscription
     - 8 x ``fakeram7_256x32``, one per lane
     - k = s[10:3]
     - bit p is pair p
   * - Eligibility
     - 16 x ``fakeram7_128x64``, two per lane
     - bank k[0], address k[7:1]
     - bit m is maker m

Subscriber s belongs to lane s[2:0] at local index k = s[10:3]. The
eligibility store was planned on one 256x64 macro per lane, but the current
memory release withdraws that shape (``fakeram_256x64``). We bank it on two
128x64 macros per lane, interleaved on k[0], so consecutive steps read
alternate banks and the other bank is free for a credit write. The bank select
is a 2:1 mux after the macro outputs in the same cycle as the read, which
keeps the eligibility read at one cycle. The kit set-up script builds the
run-time macro list from the installed kit without the withdrawn shape, so
synthesis of a netlist that instances it fails.

Every macro has one port and one access per cycle. The kit ships no model for
the 64x256 and 128x64 shapes, and its 256x32 model ORs a write into the word,
so the project has its own models of all three with the kit's ports
(``rd_out``, ``addr_in``, ``we_in``, ``wd_in``, ``clk``, ``ce_in``). At a
rising ``clk`` with ``ce_in`` high a write replaces the word and leaves
``rd_out`` unknown, and a read loads ``rd_out`` with the word. A rising
``clk`` with ``ce_in`` low leaves ``rd_out`` unknown. An unknown ``we_in`` or
``addr_in`` with ``ce_in`` high makes the whole array unknown. The array
starts unknown.

Because an edge with the chip enable low destroys the read data, every macro's
clock comes from its own clock gate, whose enable is the macro's chip enable.
A macro is clocked only at edges where it is accessed, and its read data stays
valid until its next access. A read that a stall holds is protected by not
accessing that macro until the read has been used. The ingress and the credit
path therefore do not touch a macro with a held read.

A read-modify-write reads the word at one edge and writes the modified word at
the next, with the write-back register and the AND-OR at the macro's own pins
(``wd_in = (rd_out & ~clear) | set``). No 256-bit word crosses the die.

Ingress
=======

A record is accepted at an edge where ``bk_valid`` and ``bk_ready`` are both
high, and enters the two-entry buffer. ``bk_ready`` is registered and is high
after an edge only when at most one entry is full after it and the clear after
reset has finished. Records issue from the head in order.

Ops 0 to 2 touch macro m = level[5:2]. The head issues at edge e unless macro
m is written back at e (a read to m issued at e-1) or the scan block is
active. At e macro m reads word {pair, side}, and at e+1 the modified word is
written back and the pending bit of {pair, side} is set. Op 0 sets bit maker
of level j = level[1:0], op 1 clears it, and op 2 clears all 64 bits of level
j.

The scan block covers the edges from the scheduler's grant up to and including
the edge at which the matrix loads. At those edges the ingress issues no
level-store read, so the scan-start read sees every write-back issued before
the grant and its held data is not disturbed.

Anchors
-------

An anchor move is an anchor begin (op 3, side 0), the normalizer's rewrites of
the pair's levels, and an anchor commit (op 3, side 1). Op 3 touches no macro,
so it issues whenever it reaches the head, and takes effect at the next edge.
A begin writes the record's price into the pair's shadow anchor and sets the
pair's hold bit. A commit copies the shadow anchor to the live anchor, clears
the hold bit and sets the pending bits of both sides. A commit without a begin
copies whatever the shadow holds. Each scan latches the live anchor of its
pair at its scan-start edge, which gives every bundle of a scan the same
anchor. A held pair starts no scan, and no view shows a new anchor on old
levels or the reverse.

The ingress sets ``FEED_SEQ`` from every record at issue and counts every
accepted record in ``CHANGE_COUNT``.

Scheduler
=========

The pending bits are indexed {pair, side}, and a pair's hold bit covers both
sides. An index is eligible when it is pending and not held. The scheduler
picks the first eligible index after the last one granted, in the order pair x
2 + side. It grants at edge e when no grant is registered, the clear has
finished, the synchronized ``scan_pause`` is low, some index is eligible, and
either no scan is issuing steps or the step issued at e is 255. The grant
register takes {pair, side} and the pending bit clears at e, unless a
write-back sets it at the same edge, which wins.

At the next advancing edge after the grant (the scan-start edge R) all 16
level-store macros read {pair, side}, the live anchor is latched as the scan
anchor, and step 0 issues. Steps 1 to 255 issue at the following advancing
edges, and the matrix loads at the first advancing edge after R. An advancing
edge is one at which the moving group is not stalled (see Back-pressure).
``SCAN_COUNT`` counts scan-start edges.

Search lanes
============

A level is eligible for subscriber s when the AND of its bitmap with the
subscriber's eligibility bitmap is not zero. The best level is the eligible
level with the lowest number (level 0 is nearest the anchor). The lane reports
up to four eligible levels, best first, the number of eligible makers at the
best level (the population count of that AND, 0 to 64), and whether more than
four levels are eligible. A subscriber that does not take the pair gets a view
marked not valid.

For a step issued at advancing edge e, the lane works as follows, counting in
advancing edges.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register loaded
   * - e
     - subscription read at address k (or the slot's mask write in its place,
       see Credit path), eligibility read of bank k[0] at address k[7:1]
   * - e+1
     - lane input register: the subscription bit of the pair, the eligibility
       word after the bank mux, and the step information (pair, side, anchor,
       k, first and last)
   * - e+2
     - stage A, the only reader of the matrix: for every level, whether it is
       eligible (64 bits), and for each of the eight groups of eight levels,
       whether any is eligible, the first eligible level (3 bits) and that
       level's 64 eligible-maker bits, 608 flops in all
   * - e+3
     - stage B: the first group with an eligible level, giving the best level
       and its 64 eligible-maker bits
   * - e+4
     - rank: the next three eligible levels, the more flag and the maker count
   * - e+5
     - lane view in the merge's bundle register

A single stage that chose among all 64 levels was estimated at about 770 ps at
SS, so we cut inside the select (see Stage A budget). Because stage A alone
reads the matrix, the matrix can reload for the next scan at the same edge as
stage A registers the last step of the previous one, and scans run back to
back with one matrix.

Pipeline and latency
====================

Edges are counted from the one at which a book change is accepted. Without
contention (no scan granted or running, nothing ahead in the ingress buffer,
``scan_pause`` low, the pair not held and ``vw_ready`` high) the change moves
as follows.

======  ==============================================================
Edge    Step
======  ==============================================================
0       change accepted into the ingress buffer
1       read of word {pair, side} in macro level[5:2]
2       modified word written back, pending bit set
3       scheduler grant registered
4       scan-start read of all 16 macros, scan anchor latched, step 0
        issued (subscription and eligibility reads)
5       matrix loaded, lane input register loaded
6       stage A
7       stage B
8       rank
9       bundle register
10      output register, ``vw_valid`` high
11      first transfer
======  ==============================================================

The first view of the change transfers at edge 11, against the bound of 15
cycles. Up to four stages can therefore be added to the lane if timing needs
them, each adding one cycle. The testbench measures the bound on the final
netlist. With a scan already running, the grant waits for that scan's step
255, so the first view can come up to 255 cycles later, and each eligible
index ahead of it in the round-robin order adds 256 cycles.

Back-to-back scans
------------------

Scans start every 256 cycles while work is pending and the output is not
stalled. Around a boundary, with edge e issuing step 255 of scan A:

======  ==============================================================
Edge    Step
======  ==============================================================
e       A's step 255 issued, grant for scan B registered
e+1     B's scan-start read, B's anchor latched, B's step 0 issued
e+2     B's matrix loaded, A's step 255 registered by stage A from
        A's matrix
e+3     B's step 0 registered by stage A from B's matrix
======  ==============================================================

The first bundles of A and B therefore transfer 256 cycles apart, which is the
scan time that the workload run measures.

Output merge and back-pressure
==============================

The merge has the bundle register, the output register (``vw_valid``,
``vw_data``) and one skid register. ``vw_ready`` drives the output register's
load and the skid select directly, because a valid/ready sender must act on
ready in the same cycle. The output register loads whenever it is empty or
``vw_ready`` is high, from the skid register if that is full and otherwise
from the bundle register. A bundle that leaves the bundle register while the
output register can take nothing goes into the skid register.

The stall is registered from a refused valid, ``stall_q <= vw_valid &
~vw_ready``, and resets to 0. While ``stall_q`` is high the whole moving group
holds at the next edge: the step counter and step issue, the scan-start read
and the matrix load, every lane register, stage A, B, rank, the bundle
register and the step information. Their clock gates take ``~stall_q`` in
their enables. The stall takes effect one edge after the refusal, so at most
one bundle moves after it, and one skid entry suffices. Because the stall
starts only from a refused valid, ``vw_valid`` never waits for ``vw_ready``.

A step read issued at edge e is held from e+1 until the first advancing edge
after e, at which the lane input register takes it, and the macro may be
accessed again from that edge on. The scan block keeps the ingress off the
level store, and the credit path writes neither a bank with a held read nor
the subscription macro of a lane with a held read.

Credit path
===========

A credit record is accepted as on the ingress, into a two-entry buffer, and
``cu_ready`` follows the same rule as ``bk_ready``. ``CREDIT_COUNT`` counts
accepted records. The head record issues at edge e as follows.

* A record with both write bits clear issues at once and only sets
  ``CREDIT_SEQ``.
* Any other record waits until its lane's mask slot is free, which keeps one
  lane's records in order. If it writes the eligibility bitmap, it also waits
  until bank k[0] of its lane is writable at e. A bank is writable unless a
  step read of it issues at e or a read of it is held by a stall.

At issue the eligibility word is written and the mask, if any, enters the
lane's slot, both at edge e. Every step of the subscriber issued after e then
sees both new values, and no step sees only one of them. ``CREDIT_SEQ`` takes
the record's sequence number at issue.

The slot holds one mask and its address k. It writes the subscription macro at
the first edge after e at which either a step reads address k, or no step
issues and the subscription macro has no held read. In the first case the
write replaces the step's read, and the lane takes the subscription bit from
the slot's mask for that step and keeps it through any stall. The slot then
frees. Mask writes therefore do not pause a scan. While scans run back to back
a lane takes one mask write per scan, so a second mask write to the same lane
waits up to 256 cycles, and the whole credit port waits behind it.

Resets and the clear
====================

``rst_n`` and ``presetn`` each pass through a ``bvg_reset_sync``, two
``DFFASRHQNx1`` flops with asynchronous assertion and synchronous release.
``bk_ready``, ``cu_ready``, ``vw_valid`` and ``apb_ready`` are also
``DFFASRHQNx1`` flops, cleared by their domain's synchronized reset, so they
fall as soon as the reset pin falls and no transfer completes at an edge where
its domain's reset pin is low. Every other flop resets synchronously from the
synchronized reset, because ASAP7's scan flops have no asynchronous reset.

Count the first ``clk`` edge at which ``rst_n`` is high as edge 1. The
synchronized reset releases at edge 2, and the scheduler then writes zero to
every word at edges 3 to 258: level-store addresses 0 to 63 in all 16 macros
together, eligibility addresses 0 to 127 in both banks of every lane, and
subscription addresses 0 to 255. Pending, hold, anchors, counters and sequence
registers reset to zero. ``bk_ready`` and ``cu_ready`` rise only when the
clear has finished, so no transfer completes before edge 259, and both are
high by edge 260. ``STATUS.clear_done`` shows the end of the clear. The
port-visible effect of each reset is given in *Mersey-BVG interface*, section
Resets.

Clocks and clock gating
=======================

========  ============  =====================  ==================
Clock     Port          Function mode          Scan shift mode
========  ============  =====================  ==================
``clk``   north middle  711 ps                 10 ns
``pclk``  south         10 ns, asynchronous    10 ns
========  ============  =====================  ==================

Uncertainty is 21 ps for setup and 8 ps for hold, with 5% OCV. There is one
tree for ``clk``, rooted at the north pin, and its insertion delay at SS must
stay within 380 ps to every flop and every macro clock pin. The macro clock
pins hang on the register tree behind their clock gates, not on a tree of
their own, to keep their arrival close to the flops that talk to them.

Every clock gate is a ``bvg_clock_gate`` (an ``ICGx*`` cell) with its test
enable on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Gated registers
     - Gates
     - Enable
   * - each macro
     - 40
     - the macro's chip enable
   * - working matrix, one gate per level-store macro
     - 16
     - matrix load (scan-start read done and not stalled)
   * - each lane's pipeline
     - 8
     - ``~stall_q`` and work in the lane
   * - the merge's bundle register
     - 1
     - ``~stall_q`` and a bundle arriving
   * - live and shadow anchors, one gate per pair each
     - 64
     - write of that pair's anchor
   * - APB registers
     - 1
     - an APB access

Timing exceptions
-----------------

These are the only exceptions, each with its reason.

* ``clk`` and ``pclk`` are asynchronous clock groups in both modes. Every
  crossing is a ``bvg_sync`` or the register-read handshake, whose data is
  held stable while the request is high.
* Paths from ``rst_n`` and ``presetn`` to their reset synchronizers are false,
  because their release is resynchronized there. Paths from the synchronizer
  outputs, including the asynchronous clears of the ready flops, are timed.
* ``scan_en`` is 0 in function mode and 1 in shift mode.
* The macros' timing views are typical-only, so their arcs carry a 10% late
  derate at both corners. Figures that rest on them are estimates.

Scan
====

Full scan uses chains by clock domain, and no chain needs a lockup latch.
There are 16 core chains on ``clk`` (``scan_in[15:0]``, ``scan_out[15:0]``)
and one APB chain on ``pclk`` (``scan_in[16]``, ``scan_out[16]``), stitched by
placement after the flops are swapped for scan flops. The 16 core chains are
balanced to within one flop, and their lengths are measured at stitching.
``scan_en`` selects the scan input of every scan flop and turns on every clock
gate, and it gets its own buffer tree. The asynchronous-reset flops and the
synchronizer flops stay off the chains. Shift mode holds ``rst_n`` and
``presetn`` high. In shift mode the macros are clocked with arbitrary inputs,
so their contents are lost.

Timing budgets
==============

Stage A budget
--------------

Stage A runs from the matrix flops over the broadcast wire to every lane,
through the AND and a 64-input OR per level, and then picks the first eligible
level of each group and selects its maker bits. It is the critical path of the
block.

===================================================================  ======
Item                                                                 ps
===================================================================  ======
clock period                                                         711
setup uncertainty                                                    -21
setup of the capturing scan flop (``SDFHx1``, LVT, SS)               -25
clock OCV, 5% of an assumed 200 ps of unshared tree on each side     -20
left for the path at the late derate                                 645
path delay before the 5% late derate (645 / 1.05)                    614
===================================================================  ======

The front of the path costs about 380 ps at SS in LVT (flop 82, broadcast 140,
AND 43, level OR 115), which leaves about 234 ps for the group pick over eight
levels and the 8:1 select of 64 maker bits. These delays are estimates until
placed timing replaces them. SLVT is used on this path first.

Macro paths
-----------

The macros' read delay is 218 ps in their typical view, 240 ps with the
derate, and their setup and hold are 50 ps at every input. The figures below
rest on that view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Left for logic and wire (711 - 21 - read - setup)
   * - eligibility read, bank mux, lane input register
     - 425 ps
   * - level-store read to the matrix flops
     - 425 ps
   * - level-store read, write-back AND-OR, ``wd_in``
     - 400 ps (the macro's 50 ps setup in place of the flop's)

Each macro input driven from a flop needs 50 ps of hold at both corners, so we
leave room in the pin channels for a few hold buffers per such input. The
write-back data comes from the macro's own read data and needs none.

Port budgets
------------

Port budgets are measured from the mean clock arrival at the port registers.
An input budget is the time after the edge at which the input settles, and an
output budget is the time before the next edge that the receiver needs.

===================================  ===========  ===========
Interface                            Inputs       Outputs
===================================  ===========  ===========
book changes (``bk_*``)              285 ps       320 ps
credit updates (``cu_*``)            355 ps       320 ps
views (``vw_*``)                     355 ps       320 ps
APB (``apb_*``)                      4.5 ns       4.5 ns
scan data in shift mode              4.5 ns       4.5 ns
===================================  ===========  ===========

The requirements give figures for the data and valid signals only. The three
handshake signals run the other way, so we chose theirs. ``bk_ready`` and
``cu_ready`` are register outputs like ``vw_data`` and take the view output
budget. ``vw_ready`` is the one input used before a register. It takes the
latest arrival that we accept on any other input, 355 ps, so the publisher is
held to no tighter timing than the credit engine. That leaves 711 - 355 - 21 -
25 = 310 ps inside the block, or 295 ps before the late derate, for the buffer
tree from ``vw_ready`` to about 850 load and select pins of the output and
skid registers. Scan data takes the APB budget because both run at 100 MHz
from the south edge.

Vt use
------

LVT is the base Vt for logic, flops and the clock tree. SLVT, at most 32% of
cells, goes to stage A and the other long paths. RVT recovers leakage where
slack allows.

Floorplan
=========

Core size
---------

The outline is a rectangle 1.25 wide to 1 tall, sized for 57% utilization at
the start because the lane broadcast is wire-bound. Until synthesis replaces
it, we take an estimate of 13,000 um\ :sup:`2` of cells, against the macro
area below.

==================  ========  ==================  ==================
Macro               Count     Size (um)           Area (um\ :sup:`2`)
==================  ========  ==================  ==================
fakeram7_64x256     16        33.25 x 46.8        24,897.6
fakeram7_128x64     16        16.72 x 21.6        5,778.4
fakeram7_256x32     8         8.36 x 42.0         2,809.0
total               40                            33,485.0
==================  ========  ==================  ==================

The core area is (13,000 + 33,485) / 0.57 = 81,553 um\ :sup:`2`. Its height is
sqrt(81,553 / 1.25) = 255.4 um and its width 319.3 um. We round to 320 x 256
um (81,920 um\ :sup:`2`, 56.7%). Outside the macros that leaves 48,435
um\ :sup:`2` for 13,000 um\ :sup:`2` of cells, about 27%, which is the room
for the matrix wiring. The ratio applies to the die, which holds the core with
the same margin on every side. When synthesis gives the real cell area, the
core is recomputed the same way.

Every macro's signal pins lie on its west edge on M4, and it obstructs M1 to
M4. Macros are placed at R0 (pins west) or MY (pins east) only, which keeps
their pins on a vertical edge. Channel widths below are between macro edges
and include the halos.

Level store as a 4 x 4 block
----------------------------

The level store is a 4 x 4 block in the south-west corner, flush with the
core's west and south edges. Its four columns face each other in pairs across
two pin channels of 15 um (MY, channel, R0, MY, channel, R0 from west to
east), so the block is 4 x 33.25 + 2 x 15 = 163 um wide and 4 x 46.8 = 187.2
um tall. Each channel holds the write-back logic of its eight macros. The
ingress and the credit path sit above the block in the north-west, beside
their pins on the west edge above it. The lanes form one compact cluster in
the 157 um east of the block, with the working matrix between the block and
the lanes, so each matrix net spans the cluster and not the die. The merge
sits at the east edge beside the view pins, and the APB registers near the
south middle.

This block is short of routing tracks. All 4,096 read nets must leave it
eastward toward the matrix. Over the block the macros take M1 to M4, M5 and M7
run vertically and M8 carries power, so only M6 runs east. At a 64 nm pitch,
187 um of block height gives 187 / 0.064 = 2,922 M6 tracks before power
straps, so at least 4,096 - 2,922 = 1,174 nets must go round the block. The
other layout first considered, two rows of eight along the north and south
edges, needs 8 x 33.25 + 4 x 15 = 326 um of width against a core of 320 um, so
it does not fit.

Level store split in two
------------------------

The split puts a 2 x 4 group of eight macros on each side of the lanes, both
flush with the south edge, with all pins facing the lanes. The west group
stands at the west edge (outer column MY, a 15 um channel, inner column MY).
The east group mirrors it (inner column R0, a 15 um channel, outer column R0)
and stands 20 um in from the east edge, which leaves a strip for the merge
beside the view pins. Each group is 2 x 33.25 + 15 = 81.5 um wide and 187.2 um
tall, and the lanes get the 320 - 2 x 81.5 - 20 = 137 um between them. The
outer column's write-back logic sits in the group's channel, and the inner
column's on the lane side.

The inner column's 1,024 read nets leave from pins that already face the
lanes. Only the outer column's 4 x 256 = 1,024 read nets cross the inner
column, on the same 2,922 M6 tracks, which leaves 1,898 tracks for straps and
other nets.

Both variants are placed and judged at placement and global route. A variant
must route with no overflow, and between two that do, the better stage A slack
decides. The comparison is kept in runs/.

Lane macros
-----------

Each lane's three macros form one tile. The two eligibility banks are stacked
with pins east (MY, 16.72 x 43.2 um), and the subscription macro faces them
with pins west (R0, 8.36 x 42.0 um) across an 8 um channel. The lane's pins
thus share one channel that opens toward the lane logic. A tile is 16.72 + 8 +
8.36 = 33.08 um wide.

With the 4 x 4 block, four tiles stand in a row along the north edge of the
east part and four along its south edge, each row 4 x 33.08 = 132.3 um long
and flush with the east edge, inside the 157 um east of the block. The middle
of the east edge stays free for the view pins. In the split, the eight tiles
stand in one row along the north edge, four on each side of a 10 um gap at the
middle for the clock pin, 8 x 33.08 + 10 = 274.6 um of the 320 um edge. The
row's lower edge is 256 - 43.2 = 212.8 um above the core's south edge, which
is 25.6 um above the level-store groups before halos.

Pins
----

Book changes and credit updates are on the west edge, views on the east edge,
APB and scan on the south edge, and ``clk`` and ``rst_n`` on the north edge
with ``clk`` at its middle. Signals route on M1 to M7.

Power grid
==========

The grid runs from the M1 rails through M5 and M6 straps, which also reach the
macros' M4 supply stripes, to an M8 and M9 mesh that carries only power. We
feed it at the chip's bump sites over the block, taken as a regular array of
points on M9, and not over every strap, which would hide the drop.

Macro power
-----------

Sign-off adds the stated macro power (1.5 mW per 64x256, 0.8 mW per 128x64 and
0.6 mW per 256x32 at full rate) to every macro instance, whatever its
activity. That alone is 16 x 1.5 + 16 x 0.8 + 8 x 0.6 = 41.6 mW. On top of it
come the Liberty's clock energy, 1.345 pJ per clock edge or 2.69 pJ per
access, which is 3.78 mW for a macro clocked every cycle, and the Liberty's
leakage of 0.129 mW per macro. With the macro clocks gated on chip enable and
scans back to back, the subscription macros are clocked every step, each
eligibility bank every other step, and the level store once per scan plus two
accesses per book change.

====================  =====  ========  ========================  ========  =======  ========
Macros                Count  Stated    Accesses a cycle, each    Clock     Leakage  Sum
====================  =====  ========  ========================  ========  =======  ========
subscription 256x32   8      4.8       1                         30.26     1.03     36.1
eligibility 128x64    16     12.8      1/2                       30.26     2.06     45.1
level store 64x256    16     24.0      1/256                     0.24      2.06     26.3
total                 40     41.6                                60.76     5.16     107.5
====================  =====  ========  ========================  ========  =======  ========

Figures are in mW. Stated power and clock energy make 102.4 mW, and the
leakage brings the macros to 107.5 mW. Each book change adds two level-store
accesses and each eligibility write one bank access, which is negligible at
one change per scan. A burst of book changes at one per cycle adds 7.6 mW
while it lasts. The Liberty figures come from typical-only views, which makes
this sum an estimate, and sign-off computes the real one from the workload's
activity on the final netlist.

Three quarters of the macro power (81.2 mW) is in the lane macros, and the
grid must be densest over their tiles.

Static drop
-----------

The static drop must stay within 3% of the supply on each of VDD and VSS.
Sign-off computes power and drop at the typical corner, where that is 21 mV of
0.7 V. We give 15 mV of it to the M8 and M9 mesh between feed points and 6 mV
to the straps, rails and vias below it. Until the workload measures the cells,
we size the grid for 300 mW for the whole block, the macros' 107.5 mW and
about 190 mW for the cells, which is 429 mA on each net at 0.7 V.

The chip's bumps over the block are taken as a square array for each net at a
pitch of 50 um, with VSS offset from VDD by half a pitch in both directions.
Every bump has a 16 um pad and feeds each M9 strap of its net under the pad.
Over the 320 x 256 um core that is 6 x 5 = 30 bumps per net, about 14.3 mA
each. To check the mesh share, treat each bump's 50 x 50 um tile as a disc of
the same area (radius r = 28.2 um) fed from a pad of the same area as the
bump's (radius a = 9.0 um). With a current density J of 5.2 uA/um\ :sup:`2`
and a mesh resistance R of about 2.3 ohm per square per net (1.6 um straps
every 10.8 um at 0.34 ohm per square), the drop at the tile's edge is J R
(r\ :sup:`2` ln(r/a) - (r\ :sup:`2` - a\ :sup:`2`)/2) / 2, about 3 mV. The
mesh is then well inside its share, and the chip's bump rules, not the mesh,
limit the pitch. These figures are estimates. The first full sign-off pass
measures the drop per rail on this array, and the chip must provide bumps over
the block at least this densely.
