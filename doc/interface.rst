====================
Mersey-BVG interface
====================

Mersey-BVG has three valid/ready ports on the core clock ``clk``: book changes
and credit updates come in on the west edge, and view bundles leave on the
east edge. An APB slave on its own clock ``pclk`` gives access to a small set
of control and status registers, and the scan ports serve both clocks. How the
block works inside is described in *Mersey-BVG specification*.

Ports
=====

Every output is driven by a register (``scan_out`` by the last flop of its
chain after stitching, and tied to 0 in RTL). Every data input goes straight
into a register's D logic, through at most a load enable or a 2:1 mux.
``bk_valid`` and ``cu_valid`` also feed the accept, which drives the buffer's
load enables and, through a few gates of count logic, the buffer count, the
ready flop and the counter's registered accept. ``vw_ready`` drives the clock
gate enables of the output and skid registers directly. Budgets are defined in
*Mersey-BVG specification*, section Port budgets, where these paths are
covered, and pin places in its section Pins.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 22 18

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - ``clk``
     - in
     - 1
     -
     - 711 ps period
     - north, middle
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - north, 2.0 um west of ``clk``
   * - ``bk_valid``, ``bk_data``
     - in
     - 1, 64
     - ``clk``
     - 285 ps
     - west, north end
   * - ``bk_ready``
     - out
     - 1
     - ``clk``
     - 320 ps
     - west, north end
   * - ``cu_valid``, ``cu_data``
     - in
     - 1, 128
     - ``clk``
     - 355 ps
     - west, north end
   * - ``cu_ready``
     - out
     - 1
     - ``clk``
     - 320 ps
     - west, north end
   * - ``vw_valid``, ``vw_data``
     - out
     - 1, 424
     - ``clk``
     - 320 ps
     - east, north end
   * - ``vw_ready``
     - in
     - 1
     - ``clk``
     - 355 ps
     - east, north end
   * - ``pclk``
     - in
     - 1
     -
     - 10 ns period
     - south
   * - ``presetn``
     - in
     - 1
     - asynchronous
     -
     - south
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - 4.5 ns
     - south
   * - ``apb_addr``, ``apb_wdata``
     - in
     - 12, 32
     - ``pclk``
     - 4.5 ns
     - south
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - 4.5 ns
     - south
   * - ``scan_en``
     - in
     - 1
     - both
     - constant in each mode
     - south
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - bits 15:0 ``clk``, bit 16 ``pclk``
     - 4.5 ns in shift mode
     - south

Records
=======

Book change, ``bk_data``
------------------------

=======  ==========================================================
Bits     Field
=======  ==========================================================
63:62    op: 0 add maker, 1 remove maker, 2 clear level, 3 anchor
61:57    pair
56       side, 0 bid and 1 ask (for op 3, 0 begins an anchor move
         and 1 commits it)
55:50    level, 0 nearest the anchor
49:44    maker
43:32    feed sequence number
31:0     anchor price in ticks, read by an anchor begin only
=======  ==========================================================

Op 0 sets the maker's bit at the level, op 1 clears it, and op 2 clears all 64
bits of the level. Fields that an op does not use are ignored. An anchor move
is a begin, the rewrites of the pair's levels, and a commit. Once the begin
has taken effect, no scan of the pair is granted until the commit has taken
effect, and the commit makes both sides pending with the new anchor. A scan
granted at or before the edge at which the begin takes effect still starts,
even when a stall delays its start past the begin. It shows none of the
move's rewrites, and the old anchor unless the move has no rewrites and its
commit comes before the scan starts.

Credit update, ``cu_data``
--------------------------

=======  ==========================================================
Bits     Field
=======  ==========================================================
127      write the subscription mask
126      write the eligibility bitmap
125:115  subscriber
114:96   credit sequence number
95:64    subscription mask, bit p for pair p
63:0     eligibility bitmap, bit m for maker m
=======  ==========================================================

A record with both write bits clear only updates ``CREDIT_SEQ``, and the
credit engine can use it as a marker.

View bundle, ``vw_data``
------------------------

==========  ==========================================================
Bits        Field
==========  ==========================================================
423         first bundle of a scan (step 0)
422         last bundle of a scan (step 255)
421:417     pair
416         side
415:384     anchor price, latched at the start of the scan
48l+47:48l  lane l's view, l = 0 to 7
==========  ==========================================================

Each lane view is 48 bits.

=======  ==========================================================
Bits     Field
=======  ==========================================================
47       valid, the subscriber takes the pair (its mask bit is set)
46:36    subscriber, 8k + l at step k
35       more than four eligible levels exist
34:28    eligible makers at the best level, 0 to 64
27:21    level field 0, the best
20:14    level field 1
13:7     level field 2
6:0      level field 3
=======  ==========================================================

A level field is {found, level[5:0]}. A level is eligible when the AND of its
maker bitmap with the subscriber's eligibility bitmap is not zero, and levels
are ranked by number, lowest first. The count is the population count of that
AND at the best level. When fewer than four levels are eligible the unused
fields are zero, and when none is, the found bits, the count and the more flag
are all zero. When valid is 0, every field below the subscriber number is
zero.

For example, with maker 9 quoting at bid level 2 of pair 5 and makers 3 and 9
at level 7, a subscriber that takes pair 5 and holds credit with maker 9 only
gets valid 1, more 0, count 1, field 0 = {1, 2}, field 1 = {1, 7} and fields 2
and 3 zero.

Valid/ready rules
=================

On all three ports a transfer happens at a rising ``clk`` edge at which valid
and ready are both high.

Book changes and credit updates
-------------------------------

``bk_ready`` and ``cu_ready`` are registers and do not depend on the valid of
the same cycle. The block samples ``bk_data`` and ``cu_data`` only at a
transfer, so the sender may raise, drop or change a record that has not
transferred. A port can take a record every cycle as long as its buffer's head
issues every cycle. A book change to the same level-store macro as the one
before it issues one cycle later, so a burst to one macro runs at one change
every two cycles. Credit records wait in order for their lane's mask slot and
for a free eligibility bank (see Requests that meet). Both ready outputs are
low while the core is in reset and during the clear after it.
``CHANGE_COUNT`` and ``CREDIT_COUNT`` include a record from the edge after
the one at which it transfers.

Views
-----

When ``vw_valid`` is high, ``vw_data`` holds steady and ``vw_valid`` stays
high until the bundle transfers. ``vw_valid`` never waits for ``vw_ready``, so
the publisher may wait for ``vw_valid`` before raising ``vw_ready``.
``vw_ready`` may change in any cycle, and the block acts on it in the same
cycle. The output register and one skid register hold at most two bundles, and
a refusal stops the scan one edge later. Every bundle is delivered exactly
once and in order. A scan is exactly 256 bundles with steps 0 to 255 in order,
and the bundles of two scans do not interleave. With ``vw_ready`` held high
and work pending, the first bundles of consecutive scans transfer 256 cycles
apart.

While views are refused, book changes and credit records are still accepted as
far as the rules under Requests that meet allow.

Checking views
--------------

The testbench can check views from the ports alone with these rules.

* Every scan of a pair and side shows the levels and anchor that result from
  some prefix of the accepted book changes. The prefix contains none of an
  anchor move's rewrites unless it also contains the move's commit.
* The prefixes of successive scans of one pair and side do not shrink.
* Every view of subscriber s uses the mask and eligibility bitmap that result
  from some prefix of s's credit records, in which each record is whole. The
  prefixes of successive views of s do not shrink.
* Once changes stop and views are accepted, the next scan of each pending pair
  and side shows every change.

The latency and scan time figures are in *Mersey-BVG specification*, section
Pipeline and latency.

APB registers
=============

The APB slave follows APB3 with ``apb_ready`` and ``apb_slverr``. ``pclk`` may
stop between accesses. An access
has a setup cycle (``apb_sel`` high, ``apb_enable`` low) and then access
cycles (``apb_enable`` high) until ``apb_ready`` is high, with address,
direction and write data held steady. Addresses are byte addresses of 32-bit
words. ``apb_addr[1:0]`` and ``apb_wdata[31:1]`` are not read. ``apb_rdata``
and ``apb_slverr`` are meaningful only in the cycle in which ``apb_ready`` is
high.

=======  =============  ======  ======  ============  ============================================
Offset   Name           Access  Domain  Reset         Fields
=======  =============  ======  ======  ============  ============================================
0x000    ID             RO      pclk    0x4256_4701   constant
0x004    CTRL           RW      pclk    0             [0] scan_pause, no new scan is granted, and a
                                                      granted or running scan completes
0x010    STATUS         RO      core    0, [2] as     [0] clear_done, [1] scan_active,
                                        CTRL          [2] scan_paused
0x014    SCAN_COUNT     RO      core    0             scans started, wraps
0x018    CHANGE_COUNT   RO      core    0             book changes accepted, wraps
0x01C    CREDIT_COUNT   RO      core    0             credit records accepted, wraps
0x020    FEED_SEQ       RO      core    0             [11:0] sequence of the last book change issued
0x024    CREDIT_SEQ     RO      core    0             [18:0] sequence of the last credit record issued
=======  =============  ======  ======  ============  ============================================

Unlisted bits read as zero, and writes to them are ignored. ``scan_active`` is
the scheduler's running flag. It rises at a scan's start edge and falls at the
edge that issues the scan's step 255. It is therefore low until the next scan
starts (one cycle between back-to-back scans), and it does not cover the
views still in the pipeline. ``scan_paused`` is the ``scan_pause`` bit as the
core sees it after its synchronizer. A core register is sampled whole into a
holding register, and a read of a counter is not torn.

Responses
---------

======================================================  ===========  ==============  =========================
Access                                                  Wait states  ``apb_slverr``  ``apb_rdata``
======================================================  ===========  ==============  =========================
read of ID, read or write of CTRL                       1            0               register on a read, else 0
write to an RO register, or any unmapped address        1            1               0
core register while the core is in reset                1            1               0
core register read waiting when the core enters reset   2 to 5       1               0
read of a core register                                 5            0               register
======================================================  ===========  ==============  =========================

An error response has no other effect. The inputs are registered on ``pclk``
before use, which costs the one wait state. A core register read adds a
four-phase handshake. The ``pclk`` side raises a request, with the register
index held steady, at the second ``pclk`` edge after the one that samples the
access's setup cycle. The holding register takes the register as it stands
after the second ``clk`` edge after the request rises (a synchronizer that
resolves late may add one ``clk`` edge), and the core raises an acknowledge.
The ``pclk`` side then takes the data, completes the access and drops the
request. It
waits for the acknowledge to fall before its next request. The request and
the acknowledge each cross through a two-flop synchronizer. The acknowledge
returns within about three ``clk`` cycles of the request, well inside a
``pclk`` cycle, so a read takes five wait states, and a handshake is back to
idle before the next access can raise its request. A write to CTRL changes
the bit at the edge that raises ``apb_ready``, and the core sees it two or
three ``clk`` edges later, before the access completes.

A read that is waiting for the handshake when the core enters reset ends when
the ``pclk`` side's synchronizer sees the reset. ``apb_ready`` then rises with
the error at the third or fourth ``pclk`` edge after ``rst_n`` falls, unless
the normal response has come first. Either way the read takes no more than
five wait states.

Resets
======

Each reset pin is asserted asynchronously and released through its own
synchronizer. No transfer completes at an edge at which its domain's reset pin
is low.

Core reset alone
----------------

When ``rst_n`` falls, ``bk_ready``, ``cu_ready`` and ``vw_valid`` fall at
once. Records in the input buffers, views in flight and the mask slots are
dropped. The level store, the subscription and eligibility stores, the pending
and hold bits, the live and shadow anchors, the counters and the sequence
registers are all cleared. The feed normalizer and the credit engine must then
replay their state. Until they do, every view has valid 0. The ready outputs
return after the clear, at the edges given in *Mersey-BVG specification*,
section Resets and the clear, and a record offered at the first edge at which
a ready output is high transfers normally.

APB accesses to ID and CTRL go on as usual, and CTRL keeps its value. The
``pclk`` side synchronizes the core's synchronized reset, which stays low
until the second ``clk`` edge at which ``rst_n`` is high. A core register
access while it sees the reset gets an error response, and so does an access
already waiting for the handshake when the core enters reset (see Responses).
A reset pulse too short for the ``pclk`` side to see leaves such an access to
complete normally, with the value that the core sampled for it, taken either
before or after the reset and never a mix of the two. The core's acknowledge
follows the request through its reset for this reason. An access whose setup
cycle is sampled at the fourth ``pclk`` edge after ``rst_n`` rises, or later,
gets a normal response (``STATUS.clear_done`` is 0 until the clear ends).

APB reset alone
---------------

When ``presetn`` falls, ``apb_ready`` falls at once and the block drops the
access in progress. CTRL returns to 0 at the first ``pclk`` edge after ``presetn`` falls, which
lets scans start again. The core
keeps running, and its ports, stores and counters are untouched. The APB
reset ends at the second ``pclk`` edge at which ``presetn`` is high, and an
access whose setup cycle is sampled at the next edge or later completes
normally. A master that still holds an access in its access phase when the
reset ends gets a response to it, as to an access that has just started. A
master that gave the access up starts it again with a setup cycle. Before its
first core request the ``pclk`` side waits for the acknowledge to be low.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two book changes to one word
     - They take effect in the order accepted. The second one's read waits
       one edge for the first one's write-back, so it sees the first change.
       For example, add maker 3 and then remove maker 3 at one level leaves
       maker 3 absent. One pending bit covers both, and a scan that starts
       after the second write-back shows both.
   * - Two book changes to one macro, different words
     - In the order accepted, with the same one-edge gap.
   * - Book changes to different macros
     - They issue on consecutive edges, in the order accepted.
   * - A book change to the pair and side being scanned
     - The running scan keeps the matrix it loaded at its start. The change
       is written to the store and sets the pending bit again, so another
       scan of that pair and side follows and shows it. Any number of
       changes during one scan lead to one further scan.
   * - A write-back at the edge that grants its own pair and side
     - The set of the pending bit wins over the grant's clear. The scan that
       starts next already shows the change, and one more scan follows.
   * - A book change to a pair that is held by an anchor move
     - It is written to the store and sets the pending bit, and no scan of
       the pair is granted before the commit.
   * - An anchor begin or commit during a scan of that pair
     - The running scan keeps the anchor and levels latched at its start, so
       all its bundles carry the old anchor. The begin holds later scans of
       the pair, and the commit makes both sides pending, so the next scans
       show the new anchor with the rewritten levels.
   * - An anchor begin after its pair's scan is granted, with the scan start
       delayed by a stall
     - The scan starts and shows the levels from before the move's
       rewrites, which wait until its matrix has loaded. Its anchor is the
       old one unless the move has no rewrites and commits first. The begin
       holds only later grants of the pair.
   * - A commit without a begin, or two begins before a commit
     - The commit copies whatever the shadow anchor holds (0 after reset).
       A second begin replaces the shadow price, and the pair stays held.
   * - A credit write to the subscriber being read
     - A step that has issued its read, or whose read is held by a stall,
       sees the old mask and bitmap. An eligibility write to that bank waits
       until the read has been taken, and a mask waits in the slot for the
       next read of that address. Later steps see the new values.
   * - A record that writes both mask and eligibility
     - Both parts take effect at the same edge, when the lane's slot is free
       and the target bank is writable. No view shows one part without the
       other.
   * - Two credit records for one subscriber, or one lane
     - They take effect in the order accepted. The second waits until the
       first one's mask has left the slot, and issues one edge after the
       slot's write at the earliest.
   * - A mask write waiting in its lane's slot
     - It replaces the read of the step that next reads its address, and that
       step uses the new mask. With no scan issuing steps and no held read it
       is written at once. While it waits, every later record with a write bit
       for that lane waits too, and so does every record behind it, so
       ``cu_ready`` falls when the buffer fills.
   * - An eligibility write and a step read of the same bank at one edge
     - The step read goes first and the write waits, which keeps scans from pausing.
   * - A book change and a credit record accepted at the same edge
     - The two ports are independent, and the order between them is free.
   * - ``scan_pause`` set during a scan
     - The running scan completes, and so does a scan granted before the
       core sees the pause, even if a stall delays its start. No further
       scan is granted, and pending bits stay set until the pause is
       cleared.
   * - An APB access during the core's reset
     - ID and CTRL respond normally. A core register gets an error response
       with ``apb_rdata`` 0 (see Core reset alone).
   * - A core reset during an APB access to a core register
     - An error response, or, if the reset was too short for the ``pclk``
       side to see, a normal one with a value sampled before or after the
       reset, never torn.
   * - An APB reset during a core register access
     - The block drops the access and the core drops its acknowledge. The
       core's state is untouched. If the master still holds the access when
       the reset ends, it is answered as a new access.
   * - Two core register reads back to back
     - Both take five wait states and return correct values, because the
       first handshake is back to idle before the second request.
