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
     - two-entry input buffer (head and tail registers), op decode,
       read-modify-write control, live and shadow anchors (32 x 32 bits each),
       feed sequence capture
   * - Level store
     - ``bvg_level_store``
     - 16 ``fakeram7_64x256``, the write-back logic at each macro, the
       4,096-bit working matrix
   * - Scan scheduler
     - ``bvg_scheduler``
     - 64 pending bits, 32 hold bits, round-robin pick, step counter, the
       step number and scan slot of every step in flight, store clear after
       reset
   * - Search lane (8)
     - ``bvg_lane``
     - one ``fakeram7_256x32``, two ``fakeram7_128x64``, the mask write slot,
       the search pipeline
   * - Output merge
     - ``bvg_merge``
     - pair, side and anchor of the two scans in flight, bundle register,
       output register, one skid register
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

``LANES`` is the sizing parameter. At four lanes each lane would own two
subscription and four eligibility macros, and a scan would take 512 cycles
against the required 256. The first synthesis gave 86,944 cells, within 5% of
the 83,000 estimated, so we keep eight lanes (run record *First synthesis and
the lane count*).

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

Subscriber s belongs to lane s[2:0] at local index k = s[10:3]. One 256x64
macro per lane would hold the eligibility store, but the current memory
release withdraws that shape (``fakeram_256x64``). We bank it on two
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
high, and enters the two-entry buffer, which is a head register and a tail
register. ``bk_ready`` is registered and is high after an edge only when at
most one entry is full after it and the clear after reset has finished.
Records issue from the head in order.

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
anchor.

The hold bit keeps the pair from being granted, and it is checked only at the
grant. A scan of the pair granted at or before the edge at which the begin
takes effect still starts, and under a stall its scan-start edge can come
after the begin. That scan shows none of the move's rewrites, because the
scan block keeps them out of the level store until its matrix has loaded. It
also shows the old anchor, since the commit follows the rewrites in the
buffer. Only a move with no rewrites can commit before such a scan starts,
and then the scan shows the new anchor on levels that the move leaves as they
were. No view therefore shows a new anchor on old levels or the reverse.

The ingress sets ``FEED_SEQ`` from every record at issue. ``CHANGE_COUNT``
counts accepted records from a registered copy of the accept, because a 32-bit
increment does not fit behind the port's input budget. A record therefore
shows in the count one edge after it is accepted.

Scheduler
=========

The pending bits are indexed {pair, side}, and a pair's hold bit covers both
sides. An index is eligible when it is pending and not held. The scheduler
picks the first eligible index after the last one granted, in the order pair x
2 + side. After a reset the last grant counts as index 0. It grants at edge e when no grant is registered, the clear has
finished, the synchronized ``scan_pause`` is low, some index is eligible, and
either no scan is issuing steps or the step issued at e is 255. The grant
register takes {pair, side} and the pending bit clears at e, unless a
write-back sets it at the same edge, which wins. The pause and the hold bits
act only on the grant. A scan granted at an edge at which the synchronized
``scan_pause`` is still low starts at its scan-start edge, however long a
stall delays that edge. Whether any index is eligible is kept in a register,
loaded from the next state of the pending and hold bits, so the grant and the
scan block that stops the ingress do not wait for a 64-input OR on their way
to the macros.

At the next advancing edge after the grant (the scan-start edge R) all 16
level-store macros read {pair, side}, the live anchor of the pair is latched
in the merge as the scan anchor, and step 0 issues. Steps 1 to 255 issue at
the following advancing edges, and the matrix loads at the first advancing
edge after R. An advancing edge is one at which the moving group is not
stalled (see Output merge and back-pressure). ``SCAN_COUNT`` counts
scan-start edges.

Each issued step carries its step number and a one-bit scan slot through
registers in the scheduler that run beside the lane stages and stall with
them. The slot flips at every scan start, and the merge keeps the pair, side
and anchor of each slot. The last steps of one scan and the first of the next
can then be in the pipeline together, each finding its own pair, side and
anchor in the merge.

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
       see Credit path), eligibility read of bank k[0] at address k[7:1]. The
       lane registers the pair, the bank select and, when the slot replaces
       the read, the slot's bit for the pair.
   * - e+1
     - lane input register: the subscription bit of the pair and the
       eligibility word after the bank mux
   * - e+2
     - stage A, the only reader of the matrix: for every level, whether it is
       eligible (64 bits), and for each of the eight groups of eight levels,
       whether any is eligible, the first eligible level (3 bits) and that
       level's 64 eligible-maker bits, 608 flops in all
   * - e+3
     - stage B: whether any level is eligible, the best level (6 bits),
       sixteen counts of the best level's eligible makers over four maker
       bits each (3 bits each), and for each group a count of the eligible
       levels in it and in the group before it (5 bits) and the positions of
       its first four eligible levels (3 bits each)
   * - e+4
     - rank: the other two steps of the count over the groups, which give
       level fields 1 to 3 and the more flag, and the maker count as the sum
       of the sixteen partial counts
   * - e+5
     - lane view in the merge's bundle register

Stage A picks each group's makers without a one-hot select. A level's makers
are zero where the level has no hit, so a tree ORs them in pairs, then in
fours, then across the group, and masks the upper half at each node with the
hits of the lower half. The earliest hit wins, and the masks, which fan out to
64 bits, are needed only late in the tree.

Stage B and the rank stage count eligible levels as thermometer codes that
saturate at five, so adding two counts is a small AND-OR network. Stage B adds
each group's count to the previous group's, and the rank stage completes the
running count over the eight groups in two more such steps. Eligible level i
(counting from 0) is then the j-th eligible level of group g when exactly
i - j eligible levels lie in the groups before g and the groups up to g hold
more than i. The more flag is set when the count over all groups reaches five.
For example, with eligible levels 2, 7, 9 and 40, level field 2 (i = 2) is the
first eligible level of group 1 (j = 0), because two eligible levels lie in
group 0 and groups 0 and 1 hold three, so the field is {1, 9}.

The merge builds the first and last flags and each view's subscriber number
from the step number, and sets the 36 bits below the subscriber number to zero
in the view of a subscriber that does not take the pair.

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
netlist, where it read 11 cycles from all four starts of the gate-level runs
of the release 1.0 sign-off (as in the third whole sign-off). With a scan
already running, the grant waits for that scan's step 255, so the first
view can come up to 255 cycles later, and each eligible index ahead of it in
the round-robin order adds 256 cycles.

Back-to-back scans
------------------

Scans start every 256 cycles while work is pending and the output is not
stalled. Around a boundary, with edge e issuing step 255 of scan A:

======  ==============================================================
Edge    Step
======  ==============================================================
e       A's step 255 issued, grant for scan B registered
e+1     B's scan-start read, B's pair, side and anchor stored in the
        merge, B's step 0 issued
e+2     B's matrix loaded, A's step 255 registered by stage A from
        A's matrix
e+3     B's step 0 registered by stage A from B's matrix
======  ==============================================================

The first bundles of A and B therefore transfer 256 cycles apart, which is the
scan time that the workload run measures.

Output merge and back-pressure
==============================

The merge has the bundle register, the output register (``vw_valid``,
``vw_data``) and one skid register, each behind its own clock gate and each
with a valid bit. ``vw_ready`` drives the enables of the output and skid
registers directly, because a valid/ready sender must act on ready in the
same cycle.

The bundle register belongs to the moving group, so at a stalled edge it
keeps both its bundle and its valid bit. A bundle moves out of it only at an
advancing edge at which its valid bit is set. At such an edge the bundle goes
to the output register if that is empty or ``vw_ready`` is high, and to the
skid register otherwise. At every other edge at which the output register is
empty or ``vw_ready`` is high, the output register takes the skid register's
bundle if the skid register is full, and otherwise it is left empty. The
output and skid registers never copy the bundle register at a stalled edge,
because the bundle will still move at the next advancing edge and would be
sent twice.

For example, take step 255 of scan A, one edge with no bundle, then step 0 of
scan B, with ``vw_ready`` 1, 0, 1, 1 at four edges in a row. At the first edge
A255 enters the output register. At the second it is refused, the stall is
set and B0 enters the bundle register. At the third A255 transfers, but the
edge is stalled and the skid register is empty, so the output register
empties. At the fourth edge B0 moves into the output register, once.

The stall is registered from a refused valid, ``stall <= vw_valid &
~vw_ready``, and resets to 0. While ``stall`` is high the whole moving group
holds at the next edge: the step counter and step issue, the scan-start read
and the matrix load, every lane register, stage A, B, rank, the bundle
register and the step numbers and slots. Their clock gates and load enables
take ``~stall``. The stall takes effect one edge after the refusal, so at
most one bundle moves after it, and one skid entry suffices. Because the stall
starts only from a refused valid, ``vw_valid`` never waits for ``vw_ready``.

A step read issued at edge e is held from e+1 until the first advancing edge
after e, at which the lane input register takes it, and the macro may be
accessed again from that edge on. The scan block keeps the ingress off the
level store, and the credit path writes neither a bank with a held read nor
the subscription macro of a lane with a held read.

Credit path
===========

A credit record is accepted as on the ingress, into a two-entry buffer of a
head and a tail register, and ``cu_ready`` follows the same rule as
``bk_ready``. ``CREDIT_COUNT`` counts accepted records one edge after the
accept, like ``CHANGE_COUNT``. The head record issues at edge e as follows.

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
the slot's mask for that step and keeps it through any stall. Mask writes
therefore do not pause a scan.

The slot is still busy at the edge at which it writes and frees after it. The
next record for that lane can thus issue one edge later at the earliest. For
example, when a mask replaces the read of step 40 at edge w, the next record
for that lane can issue at w+1, and its own mask can be written from w+2 on.
While scans run back to back a lane takes one mask write per scan, so a second
mask write to the same lane waits up to 256 cycles, and the whole credit port
waits behind it.

Resets and the clear
====================

``rst_n`` and ``presetn`` each pass through a ``bvg_reset_sync``, two
``DFFASRHQNx1`` flops with asynchronous assertion and synchronous release.
``bk_ready``, ``cu_ready``, ``vw_valid`` and ``apb_ready`` are also
``DFFASRHQNx1`` flops, cleared by their domain's synchronized reset, so they
fall as soon as the reset pin falls and no transfer completes at an edge where
its domain's reset pin is low. The other control flops reset synchronously
from the synchronized reset, because ASAP7's scan flops have no asynchronous
reset. Data registers that are read only under a valid bit or a count have no
reset (the buffered records apart from the credit head's eligibility word,
the step numbers, the lane pipeline, and the bundle, output and skid data),
and neither have the synchronizer flops.

The core side of the register-read handshake is not reset either, so a core
reset lets a read in flight finish its handshake. It consists of the request
synchronizer, the acknowledge and the holding register. The acknowledge is the
synchronized request delayed by one ``clk`` edge, and the holding register
loads only at an edge at which the synchronized request is high and the
acknowledge low. The request itself is a ``pclk`` flop cleared by the APB
reset. After the APB reset the request is low, so the acknowledge is low
within three ``clk`` edges, and the ``pclk`` side raises no request before it
has seen the acknowledge low. The holding register is unknown until the first
read loads it, and no read returns it before then.

Count the first ``clk`` edge at which ``rst_n`` is high as edge 1. The
synchronized reset releases at edge 2, and the scheduler then writes zero to
every word at edges 3 to 258: level-store addresses 0 to 63 in all 16 macros
together, eligibility addresses 0 to 127 in both banks of every lane, and
subscription addresses 0 to 255. The level store's write-back logic forces
its data to zero. The eligibility banks write the credit buffer's head
eligibility word and the subscription macros their lane's slot mask, and both
reset to zero. No credit record enters before the clear is done, and taking
the zero from the head keeps the clear off the credit write data that runs to
all 16 eligibility macros. Pending, hold, anchors, counters and sequence
registers reset to zero. ``bk_ready`` and ``cu_ready`` rise at edge 259, when
the clear has finished, so the first transfer can complete at edge 260.
``STATUS.clear_done`` shows the end of the clear. The port-visible effect of
each reset is given in *Mersey-BVG interface*, section Resets.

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

Every clock gate is a ``bvg_clock_gate`` (``ICGx1_ASAP7_75t_L`` in the RTL)
with its test enable on ``scan_en``. There are 132 of them.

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
     - ``~stall`` and work in the lane
   * - the merge's bundle register
     - 1
     - ``~stall`` and a bundle arriving
   * - the merge's output register
     - 1
     - output empty or ``vw_ready`` high, and either the skid register full
       or a bundle moving (bundle valid and ``~stall``)
   * - the merge's skid register
     - 1
     - output full, ``vw_ready`` low and a bundle moving
   * - live and shadow anchors, one gate per pair each
     - 64
     - write of that pair's anchor, or the core reset
   * - APB response registers and CTRL
     - 1
     - an APB response, or the APB reset

A lane's pipeline clock runs at an advancing edge only when a step issues
at that edge or an earlier step is still in the lane's read, input, stage A
or stage B registers, and it is stopped at every other edge. A single scan
therefore clocks each lane's pipeline at 260 advancing edges, and each
further back-to-back scan adds 256. An idle lane's extra edges would change
no port, since the merge loads lane results only with their valid bit.

Timing exceptions
-----------------

These are the only exceptions, each with its reason.

* Paths between ``clk`` and ``pclk`` get a maximum delay of one core period
  (711 ps) without clock latency, and no hold check, in both modes. The clocks
  have no set phase, and every crossing ends in a ``bvg_sync`` or in the
  register-read handshake, whose holding register stays still while the
  acknowledge is high. The bound keeps the skew between the handshake's bits
  small.
* ``rst_n`` and ``presetn`` are timed from the clock edge with no budget,
  bounded at 711 ps, and have no hold check. Their release is resynchronized
  in the reset synchronizers, and removal at those flops is not checked.
  Paths from the synchronizer outputs, including the asynchronous clears of
  the ready flops, are timed.
* ``scan_en`` is 0 in function mode and 1 in shift mode, and shift mode also
  holds ``rst_n`` and ``presetn`` at 1.
* Ports that carry nothing in a mode are timed from the clock edge with a
  bound of one core period. These are the scan ports in function mode and the
  functional ports in shift mode, where the tester moves the inputs at no set
  time, so they also have no hold check.
* The macros' timing views are typical-only, so their cell delays carry a 10%
  derate (0.90 early, 1.10 late) on top of the 5% OCV. Figures that rest on
  them are estimates.

Scan
====

Full scan uses chains by clock domain, so no chain needs a lockup latch.
There are 16 core chains on ``clk`` (``scan_in[15:0]``, ``scan_out[15:0]``)
of about 1,006 flops each, and one APB chain of 54 flops on ``pclk``
(``scan_in[16]``, ``scan_out[16]``). At the floorplan every plain flop
outside the synchronizers becomes the scan flop of the same drive and Vt. After global placement the core flops
are split by location into 16 equal groups (four columns by four rows), so
the core chains are balanced to within one flop. Each group is threaded in a
snake through strips of four rows, and the chains are numbered west to east
by their ``scan_in`` pins. The length of each chain is reported at stitching.

The scan flop (``SDFH``) has only a QN output, so every stage of a chain
inverts, and shift patterns must allow for it. ``scan_en`` selects the scan
input of every scan flop and turns on every clock gate. It has its own buffer
tree, placed by location with at most 24 loads per buffer. The
asynchronous-reset flops and the synchronizer flops stay off the chains.
Shift mode holds ``rst_n`` and ``presetn`` high. In shift mode the macros are
clocked with arbitrary inputs, so their contents are lost.

Timing budgets
==============

Stage A budget
--------------

Stage A runs from the matrix flops over the broadcast wire to every lane,
through the AND and a 64-input OR per level, and then through the masked tree
that keeps the makers of each group's first eligible level. It is the critical
path of the block.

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
AND 43, level OR 115), which leaves about 234 ps for the tree over eight
levels. These delays are estimates. At the first placement, before any timing
repair, stage A missed by up to 282 ps. About 290 ps went to the matrix flop
and its unrepaired broadcast and about 250 ps to a one-hot group select
fanning out to 64 maker bits, which the masked tree has since replaced (run
record *First placement: level-store block against the split*).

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

Each macro input driven from a flop needs 50 ps of hold at both corners. The
level-store channels have rows for a few hold buffers per such input. The lane
channels have no rows (see Lane macros), so the hold repair puts the lane
macros' hold buffers in the rows just south of the lane row, at the mouth of
each channel. The write-back data comes from the macro's own read data and
needs none.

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
budget. Scan data takes the APB budget because both run at 100 MHz from the
south edge.

``bk_data`` and ``cu_data`` reach their buffer registers through at most a
load enable and a 2:1 mux. ``bk_valid`` and ``cu_valid`` go further. Each is
ANDed with its ready into the accept, which drives the load enables of the
head and tail and passes through the two-bit count's next-state logic into
the count, the ready flop and the registered copy of the accept, a few gate
levels in all. The constraints give the valid the same budget as the data
over these paths.

``vw_ready`` is the one input used before a register. It takes the latest
arrival that we accept on any other input, 355 ps, so the publisher is held to
no tighter timing than the credit engine. It reaches only five endpoints, the
enables of the output and skid clock gates and the ``vw_valid``, skid-full
and stall flops, so the 424 data flops of those two registers need no buffer
tree from it. The three flops keep 711 - 355 - 21 - 25 = 310 ps inside the
block, or 295 ps before the late derate.

The clock gates are the tighter ends. The enable setup of ``ICGx1`` at SS in
LVT is 41 to 57 ps, and a gate's clock pin sees the edge earlier than the 424
flops behind it, by the gate's own delay and the buffer tree it drives, which
we take as 60 to 100 ps. That leaves 711 - 355 - 21 - (41 to 57) - (60 to
100) = 178 to 234 ps, or 170 to 223 ps before the late derate, for the wire
from the pin and a gate or two. The flow does not place the two gates and
three flops by hand. Timing-driven placement sets them, pulled toward the pin
by these paths and, for the stall flop, toward the moving group that it
drives, and the sign-off timing run checks the paths.

Vt use
------

Every flop is LVT, and LVT is the base Vt for the clock tree. Logic uses LVT,
RVT or SLVT as slack requires, and SLVT must stay at or below 32% of cells.

Floorplan
=========

Core size
---------

The outline is a rectangle 1.25 wide to 1 tall, sized for 57% utilization at
the start because the lane broadcast is wire-bound. It was fixed at the RTL
freeze from the synthesis of the frozen RTL, which gives 13,113 um\ :sup:`2` of
cells, against the macro area below.

==================  ========  ==================  ==================
Macro               Count     Size (um)           Area (um\ :sup:`2`)
==================  ========  ==================  ==================
fakeram7_64x256     16        33.25 x 46.8        24,897.6
fakeram7_128x64     16        16.72 x 21.6        5,778.4
fakeram7_256x32     8         8.36 x 42.0         2,809.0
total               40                            33,485.0
==================  ========  ==================  ==================

The core area is (13,113 + 33,485) / 0.57 = 81,751 um\ :sup:`2`. Its height is
sqrt(81,751 / 1.25) = 255.7 um, which rounds up to 948 rows of 0.27 um, or
255.96 um. The width is 81,751 / 255.96 = 319.39 um, which rounds up to 5,915
sites of 0.054 um, or 319.41 um. Outside the macros that leaves 48,271
um\ :sup:`2` for 13,113 um\ :sup:`2` of cells, about 27%, which is the room
for the matrix wiring. The die adds a margin of 1.08 um (four rows) on every
side and is 321.57 x 258.12 um, or 83,004 um\ :sup:`2` at an aspect of 1.246.
The floorplan script holds the core as these whole sites and rows, so a
repair or an ECO never moves the die.

Every macro's signal pins lie on its west edge on M4, and it obstructs M1 to
M4. Macros are placed at R0 (pins west) or MY (pins east) only, which keeps
their pins on a vertical edge. Every macro has a halo of 2 um, which keeps
rows and taps clear of it. Channel widths below are between macro edges and
include the halos.

Level store
-----------

The level store is split into two groups of eight macros, one against the
west edge and one against the east edge, with all pins facing the lanes
between them. The west group holds macros 0 to 7 (levels 0 to 31) in two
columns at MY. Its outer column (macros 0 to 3) stands one halo inside the
west edge, and its inner column (macros 4 to 7) stands across an 18.4 um
channel east of it. The east group mirrors it at R0, with macros 8 to 11 in
the inner column and 12 to 15 in the outer column one halo inside the east
edge. Each column holds four macros from the lowest-numbered at the south
edge upward, 0.48 um (ten M4 pitches) apart, and stands one halo above the
south edge. Abutted, the clock and enable pins at the top of a lower macro
would sit within an M4 spacing of the supply pin at the bottom of the macro
above.

Each group is 2 x 33.25 + 18.4 = 84.9 um wide and 4 x 46.8 + 3 x 0.48 =
188.64 um tall, and the lanes get the 319.41 - 2 x (2 + 84.9) = 145.6 um
between them. The channel keeps 18.4 - 2 x 2 = 14.4 um of rows inside the
halos, enough for taps, and holds the outer column's write-back logic. The
inner column's write-back logic goes on the lane side.

The level store must pass its 4,096 read nets toward the lanes. Over the
macros M1 to M4 are blocked, M5 and M7 run vertically and M8 carries power, so
M6 alone runs across them. At a 64 nm pitch, 188.6 um of column height gives
188.6 / 0.064 = 2,947 M6 tracks before power straps. In the split, the inner
column's 1,024 read nets leave from pins that already face the lanes, and
only the outer column's 4 x 256 = 1,024 nets cross the inner column, which
leaves 1,923 tracks for straps and other nets.

A single 4 x 4 block in the south-west corner, with its four columns facing
in pairs across two pin channels, would have to pass all 4,096 nets over the
block on the same 2,947 tracks. The first placement compared the two on the
netlist of the first synthesis and its core (318.44 x 255.15 um), through
global routing without timing repair, and the split is the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At global routing
     - 4 x 4 block
     - split
   * - overflow
     - 197,186 tracks
     - 1,150 tracks
   * - setup WNS at SS
     - -764.2 ps
     - -281.9 ps
   * - stage A slack
     - -527 to -626 ps
     - -145 to -282 ps

The figures come from the run record *First placement: level-store block
against the split*.

Lane macros
-----------

Each lane's three macros form one tile. The two eligibility banks are stacked
0.48 um apart with pins east (MY, 16.72 x 43.68 um), and the subscription
macro faces them
with pins west (R0, 8.36 x 42.0 um) across an 8 um channel. The lane's 351
macro pins thus share one channel that opens south toward the lane logic. A
tile is 16.72 + 8 + 8.36 = 33.08 um wide, and the tiles abut.

The channel holds no cells. The floorplan drops every row piece shorter than
14 um left between halos, because the tap rule cannot be met in it, so the
4 um between the halos in a lane channel has no rows, and neither has the
6 um of the clock gap. Cells near the lane macros, including the hold buffers
on their inputs, go in the rows south of the lane row, at the channel's
mouth, up to about 43 um of wire from the pins at the top of the channel.

The eight tiles stand in one row along the north edge, four on each side of a
10 um gap at the middle for the clock pin, 8 x 33.08 + 10 = 274.6 um of the
319.41 um edge. The row is centred, 22.4 um in from each end, which leaves the
corners above the level-store groups open for pins. It hangs one halo below
the north edge, so its lower edge is about 255.96 - 2 - 43.68 = 210.3 um above
the core's south edge. The level-store groups end at about 2 + 188.64 = 190.6
um, which leaves 19.6 um between the two, 15.6 um of rows inside the halos.

The macros' M4 pins run east to west, so only their y positions need to match
the M4 tracks. The tracks lie 12 nm above every whole 48 nm pitch counted from
the die origin, and each macro's pins lie 12 nm above whole pitches counted
from its own lower edge. Every macro's lower edge is therefore put on a whole
number of pitches from the die origin. The south edge of the level-store
columns and the north edge of the lane row are rounded inward to the pitch,
and the macros are stacked from there, since all their heights are whole
pitches. Snapping to the core origin would be wrong, because the core starts
1.08 um = 22.5 pitches from the die origin, which would leave every pin half a
track off. The x positions are not snapped. The rounding moves the figures
above by less than 0.05 um.

Standard cells are placed freely by timing-driven global placement at a
target density of 0.6.

Pins
----

Pins sit only where no macro stands within 12 um of the edge. Positions below
are along the die edge, from its south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Pins
     - Edge
     - Place
   * - ``bk_*``, ``cu_*``
     - west
     - north end, above the level store, y = 192.3 to 245.3 um
   * - ``vw_*``
     - east
     - north end, above the level store, y = 192.3 to 245.3 um
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
     - south
     - middle, between the level-store groups, x = 90.0 to 231.6 um
   * - ``clk``
     - north
     - middle, on the M5 track nearest it, x = 160.76 um, on M5
   * - ``rst_n``
     - north
     - in the gap of the lane row, 2.0 um west of ``clk``, on the M5 track
       nearest that point, x = 158.75 um, on M5

The book-change, credit and view pins are kept off the level store's stretch
of the west and east edges, because its crossing nets fill M6 there. The
views therefore leave at the north end of the east edge and not at its
middle. Pins on the west and east edges use M4 and M6, and pins on the north
and south edges M5 and M7. Signals are routed on M2 to M7 and the clock on M4
to M7, and M8 and M9 carry only power.

Power grid
==========

The grid has M1 and M2 rails along the rows and, for each net, the straps in
the table. VSS is offset from VDD by half a pitch on every layer. The M5, M6
and M7 straps run unbroken across the macros, and the macros' own grid adds
only the vias from their M4 supply pins up to M5. M7 is the top signal layer,
and its straps, which only join M6 to M8, take 6.5% of its tracks. M8 and M9
carry only power, and the block's supply pins are its M9 straps.

=====  ==========  ==========  ==========  ===================================
Layer  Direction   Width (um)  Pitch (um)  Over a subscription macro
                               per net     (8.36 x 42.0 um), per net
=====  ==========  ==========  ==========  ===================================
M5     vertical    0.12        5.4         1 or 2 straps
M6     horizontal  0.288       10.8        3 or 4 straps
M7     vertical    0.288       10.8        1 strap or none
M8     horizontal  1.6         10.8        3 or 4 straps
M9     vertical    1.6         10.8        1 strap or none
=====  ==========  ==========  ==========  ===================================

The via arrays from M6 to M9 use cut pitches set by hand, because the default
arrays break the via spacing rules of V6 to V8.

We feed the grid at the chip's bump sites over the block, taken as a regular
array of points on M9, and not over every strap, which would hide the drop.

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

Three quarters of the macro power (81.2 mW) is in the lane macros, so the
drop will be largest under the lane row along the north edge.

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
Every bump has a 16 um pad and feeds each M9 strap of its net under the pad,
or the nearest one if none lies under it. The VDD array of 6 x 5 = 30 bumps
is centred on the 318.44 x 255.15 um core, and the offset VSS array fits
7 x 6 = 42. That is about 14.3 mA per VDD bump and 10.2 mA per VSS bump. To check
the mesh share, treat each bump's 50 x 50 um tile as a disc of the same area
(radius r = 28.2 um) fed from a pad of the same area as the bump's (radius
a = 9.0 um). With a current density J of 5.3 uA/um\ :sup:`2` and a mesh
resistance R of about 2.3 ohm per square per net (1.6 um straps every 10.8 um
at 0.34 ohm per square), the drop at the tile's edge is J R
(r\ :sup:`2` ln(r/a) - (r\ :sup:`2` - a\ :sup:`2`)/2) / 2, about 3 mV. Over
the lane tiles (8 x 33.08 x 43.2 = 11,430 um\ :sup:`2`) the macros alone draw
81.2 mW, or 116 mA, about 10 uA/um\ :sup:`2`, and the same estimate gives
about 6 mV there. The mesh is then inside its share everywhere at one pitch,
and the chip's bump rules, not the mesh, limit the bump pitch. These figures
are estimates. The first full sign-off pass measures the drop per rail on this
array, and the chip must provide bumps over the block at least this densely.

Below M8
--------

The 6 mV below M8 holds in the cell rows but not over the lane tiles. A
subscription macro draws about 18.4 uA/um\ :sup:`2` (4.51 mW on 8.36 x 42.0
um at 0.7 V), and its current reaches M6 only through the M5 straps that cross
it. One or two straps of each net cross it, depending on where the tile falls
against the 5.4 um pitch. A single strap carries the whole width, 8.36 x 18.4
= 154 uA per um of its length. At 3.9 ohm per um (0.46 ohm per square over
0.12 um) it drops J r L\ :sup:`2` / 8 = 8.7 mV between M6 straps 10.8 um
apart, and J r L\ :sup:`2` / 2 = 16 mV over the 7.4 um that the VDD straps
run on past their last M6 strap to the macro's top edge. The M6 and M7 runs
to the nearest M7-to-M8 via, one per net in every 10.8 x 10.8 um, add up to
about 12 mV.

A resistance network of the straps and vias below M8 on the floorplan above
gives the worst drops below. M8 is held ideal, the cells' 190 mW is spread
evenly over the rows, and each macro's current goes to the M5 straps that
cross it. The sheet resistances are the platform's per-length values at
minimum width (0.46 ohm per square on M5, 0.38 on M6 and 0.40 on M7), and each
via array counts the cut area of its bars (0.74 ohm per M5 to M6 crossing,
0.26 ohm per M6 to M7 and 0.14 ohm per M7 to M8).

=====================  ===========  ===========
Below M8               VDD (mV)     VSS (mV)
=====================  ===========  ===========
subscription macros    28           20
eligibility banks      17           11
level store            3            3
cell rows              5            5
=====================  ===========  ===========

With each bar taken as a single cut, the subscription macros reach 41 mV.
Together with the mesh's 6 mV over the lane tiles, the drop there is about
34 mV on VDD against 21 mV, so the grid over the lane row must be made denser
before sign-off. In the same network, M6 straps every 5.4 um per net bring
the subscription macros to about 8 mV. These figures are estimates until the
sign-off IR run, which reports the drop per net.

Spare cells and metal-only changes
==================================

The base layers of the block are made once. A fix or a late request after
that is made in metal only, with spare cells that the base already holds, so
the layout carries groups of spare cells from release 1.3 on.

Groups and reach
----------------

Every standard-cell row site lies within 30 um of a spare cell. The groups
cover all of the standard-cell area: the core between the level-store
columns, the band under the lane macro row, the corners beside that row, the
channels beside the level-store macros, and the south area by the APB
registers and the scan ports. The placement stage plans them once the
design's cells have places: candidates on a 40 um grid, each moved to the
nearest row site within 20 um, and then a group at the row site farthest from
every group, until every sampled site (every fourth row, every 2 um) lies
within 24 um of a group's centre. The 6 um between the plan's reach and the
required one are for a group's spread when it is legalized. The spares are
then kept from every repair and sizing step, fixed in place after the first
legalization, and left out of the scan chains and the clock tree. ``make
check_spares`` measures the reach on the final layout exactly, for every row
site, together with the mix, the ties and the Vt below; it runs in continuous
integration, and ``make test_check_spares`` sees it fail on a copy of the
layout with one group taken out.

Mix
---

Each group holds the same 19 cells, all LVT (no spare is SLVT). The kinds
follow the changes that the control logic would take: a changed enable or
handshake term in the scheduler, the credit path or the merge, and a new
``CTRL`` bit on ``pclk`` with its two-flop synchronizer on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - For
   * - ``SDFHx1``
     - 2
     - a new register bit, or a synchronizer stage; the scan flop that the
       design's registers use, so a spare flop can join a chain
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a changed enable or handshake term
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or terms: a grant, a bank-free or a load-enable condition
   * - ``AO22x1``
     - 1
     - a two-input multiplexer, with a spare inverter on the select (the kit
       has no multiplexer cell)
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare bit, or a switched polarity
   * - ``INVx2``
     - 2
     - a polarity, a select, or an inverter pair for hold
   * - ``BUFx4f``
     - 2
     - a net of 30 um and more, or hold padding
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's tie nets, and a constant of either value for a change

Every input is tied through its group's tie cells: the inputs of the NAND,
AOI21, AOI22 and AO22 cells high and all others low, so each spare's output
is fixed. Outputs are open. The spare flops have D, SI, SE and CLK tied low,
so they never toggle, are on no clock, and are outside the scan chains. The
counts and shares of the layout are given in the run record of the release
and in the integration notes; every figure of the flow and of the project's
checks (cells, SLVT share, power by group, scan chains) gives the spares
apart from the design's cells. The cells are named ``spare_gNN_KIND_i``,
``spare_gNN_tielo`` and ``spare_gNN_tiehi``, and the tie nets
``spare_gNN_tie0`` and ``spare_gNN_tie1``.

Metal-only changes
------------------

A metal-only change may rewire signal metal M1 to M7 and the vias between
them. It keeps every cell and filler in its place, the M8 and M9 supplies and
their vias, the pins and their order, and the die and core outline. The
change is a patch of connections, written by hand, since no tool computes a
functional patch: which spare cells take which nets, and which pins leave
which nets. ``make eco PATCH=eco/NAME.tcl`` reads the base's routed database,
applies the patch in a folder of its own (``build/eco/NAME``), stops if any
cell was added, removed, resized or moved, routes only the changed nets again
on M2 to M7, and writes the database, DEF, netlist and GDS. The flow has no
metal fill; filler cells stay, since no cell moves. The base build is only
read. The sign-off configuration of a change (``signoff/mersey_bvg_eco.toml``)
has the same limits and settings as the base's and compares the change with
the base's routed layout (its ``frozen`` check); a change of function takes
``logic`` off its kept list and names the resynthesized netlist.

A spare flop taken into the function goes on a leaf net of the clock tree
that already clocks the registers it talks to (for ``clk``, a net driven by a
tree buffer of the same gated or ungated branch; for ``pclk``, the APB tree
in the south area), so its clock arrives with theirs; the leaf's slew and the
flop's skew are checked at sign-off. Its SE pin goes to the nearest leaf of
the ``scan_en`` tree. It joins the scan chain of its clock between two
neighbouring flops of that chain: the earlier flop's QN net moves from the
later flop's SI to the spare's SI, and the spare's QN drives the later flop's
SI. Each stage inverts, so the chain grows by one flop and one inversion; the
chain lengths that the stitching step logged and the scan description of the
integration notes are then given anew from the patched netlist, and the scan
shift check runs on it. A spare flop that a change leaves outside the chains
is untestable, and the change's record says so.

RTL freeze
==========

The RTL is frozen at commit ``b214a56``. The bench covers 99.4% of its lines
and 99.5% of its branches, the mutation bars are met, and the routed layout
meets setup at SS and hold at FF. A later RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.
