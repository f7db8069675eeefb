========================
Mersey-BVG design review
========================

The specification was read against the requirements by working concrete cases
through it, and every case that failed led to a fix or a written reason for
none. Rows 1 to 11 come from the first reading and rows A1 to A4 from a second
reading of the fixed specification. The design as built had the same review,
in the second table. Tests are runs of the top-level testbench, selected with
``+test=NAME``, and placement, timing and sign-off results are kept as run
records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 31 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - With only a registered copy of ``vw_ready``, a one-cycle drop of ready
       makes the output register load over the bundle on offer and lose it.
       Waiting for the copy instead sends a bundle twice, and alternating
       halves the rate.
     - high
     - ``vw_ready`` drives the load enables of the output and skid registers
       directly, within its 355 ps budget, and only the stall is registered.
     - ``backpressure``, with ``vw_ready`` random and toggling every cycle.
       Every bundle must arrive exactly once, in order, with its first and
       last flags.
   * - 2
     - A stall that begins as the next scan's matrix loads leaves the last
       step of the previous scan to be searched against the next book, so
       subscribers 2040 to 2047 get the wrong levels.
     - high
     - The matrix load joins the stalled group. The scan-start read stays
       outstanding until the matrix loads, and neither the ingress nor the
       credit path touches a macro with a held read.
     - ``boundary_stall``, with ``vw_ready`` low across each of the last
       three steps of a scan, the next scan pending, book changes flowing and
       a mask write inside the stall.
   * - 3
     - A one-step anchor change marks both sides pending while the levels
       are still being rewritten, so views price old levels at the new
       anchor. Reading the anchor per bundle also changes it within a scan.
     - high
     - Anchor moves are a begin, which holds the pair from the scheduler, and
       a commit, which releases it. Each scan latches the live anchor with
       its matrix.
     - ``anchor``, with rewrites during and between scans. No scan of the
       pair may start between begin and commit, and a move during a scan of
       the pair leaves that scan's anchor unchanged.
   * - 4
     - With the reset asserted through its synchronizer, ready falls two
       edges after ``rst_n``, so records are accepted while the reset is
       asserted.
     - medium
     - Resets are asserted asynchronously and released synchronously. The
       synchronizer and ready flops are asynchronous-reset flops, kept off
       the scan chains, and shift mode holds both resets inactive.
     - ``core_reset`` and ``apb``, each reset alone at random phases in
       mid-traffic, then an access in the first cycle after the reset ends.
   * - 5
     - With a single input register, three changes on consecutive edges, the
       first two in one macro, lose the second one, because ready for the
       third was set before the second could issue. The credit path has the
       same fault.
     - medium
     - Two-entry input buffers on both ports, with ready registered as "at
       most one entry full after this edge".
     - ``bursts``, at full rate to one macro, to one word, across a scan
       start, and credit bursts to one bank. Nothing may be lost or
       reordered.
   * - 6
     - The one-stage search was estimated at about 770 ps at SS against about
       615 ps available. Cutting it after the 64-level pick makes two stages
       read the matrix, and a scan then takes 257 cycles.
     - high
     - Stage A, the only matrix reader, registers per group of eight levels,
       and stage B picks the group. The latency becomes 11 cycles.
     - Stage A's worst paths at SS with scan flops, clock gates, OCV and
       uncertainty, in the run record *First placement: level-store block
       against the split*. The ``workload`` run must still measure 256 cycles
       a scan, and ``latency`` 11 cycles.
   * - 7
     - The sign-off cell limit is twice the estimated size, so it passes a
       netlist far larger than the estimate.
     - medium
     - None. The limit is a ceiling against a runaway netlist, set at twice
       the estimate because synthesis settings alone move the count by up to
       half. Every synthesis count is recorded against the estimate of
       83,000.
     - Run record *First synthesis and the lane count*, with the count per
       unit (86,944 cells) and the lane count chosen from it.
   * - 8
     - The grid was sized for the stated macro power alone, but sign-off adds
       the Liberty's clock energy, which more than doubles it with every macro
       clocked each cycle.
     - medium
     - Each macro's clock is gated on its chip enable, and the grid and feed
       points are sized from the sign-off sum.
     - Power and IR drop with the feed points, with the drop per rail, in
       the run record of the first full sign-off pass in runs/.
   * - 9
     - Pausing a scan for one mask write makes every scan with a mask write
       257 cycles long.
     - medium
     - A mask write waits in its lane's slot for the step that reads its
       address and replaces that read, or is written at once when no scan
       issues steps.
     - ``workload``, which includes mask writes and must still measure 256,
       and ``credit``, with an address just passed, one just ahead, and no
       scan running.
   * - 10
     - Two rows of eight level-store macros with their pin channels take the
       whole estimated core width, so any halo or a small change in size
       leaves no room.
     - high
     - The level store became a 4 x 4 block in the south-west, and every
       macro's extent is checked against the core. Case A4 later found the
       block short of tracks, and the split replaced it.
     - Run record *First placement: level-store block against the split*,
       with the congestion map, a picture and stage A slack.
   * - 11
     - The kit's 256x32 model ORs a write into the word, so an unsubscribe
       does not stick and the clear after reset leaves unknowns. The other two
       shapes have empty stubs.
     - medium
     - The project has its own models of all three, in which a write replaces
       the word and an edge with the chip enable low leaves the read data
       unknown.
     - ``credit``, with an unsubscribe, and ``core_reset``, which reads every
       store after the clear.
   * - A1
     - A stall taken from the registered ``vw_ready`` is already set while the
       block is idle with ``vw_ready`` low. Nothing then reaches the output,
       and a publisher that waits for ``vw_valid`` before raising ready hangs.
     - high
     - The stall is registered from a refused valid (``vw_valid`` and not
       ``vw_ready``). The output register can load whenever it is empty or
       ``vw_ready`` is high (case B1 gives from where), and ``vw_valid``
       never waits for ``vw_ready``.
     - ``idle_wait``, with ``vw_ready`` raised only after ``vw_valid``, and
       ``backpressure``.
   * - A2
     - A credit record that writes mask and eligibility can land in halves.
       The mask replaces step 0's read while the eligibility write waits for
       the busy bank, so step 0 shows the new mask with the old bitmap, and
       that view stands until the pair's book changes again.
     - high
     - Both parts issue at the same edge, once the lane's mask slot is free
       and the target bank is writable.
     - ``credit``, with records that write both, aimed at the step being
       read and at a busy bank.
   * - A3
     - Keeping a macro's clock running while its read is held gives edges
       with the chip enable low, and each such edge leaves the read data
       unknown, so a stall destroys the held read.
     - high
     - A macro's clock runs only at edges where it is accessed (the gate's
       enable is the chip enable), and a held read is protected by not
       accessing that macro.
     - ``boundary_stall`` and ``backpressure``, on the project's macro
       models.
   * - A4
     - The 4 x 4 level-store block must pass all its read nets eastward on
       M6 alone, which has too few tracks over the block, and the two-row
       layout is wider than the core.
     - high
     - The split, a 2 x 4 group on each side of the lanes with pins facing
       them, so only the outer column's read nets cross each inner column.
       At global route the split had 1,150 tracks of overflow against the
       block's 197,186, and better stage A slack, so it is the floorplan.
     - Run record *First placement: level-store block against the split*,
       which compares both at placement and global route.

The arithmetic of cases 6 and A4 and of the macro power is in *Mersey-BVG
specification*, sections Timing budgets, Floorplan and Power grid.

The skid register holds one bundle, not two. With the stall registered from a
refused valid, at most one bundle moves after the refusal.

Design as built
===============

The specification and the interface were read again with only the
requirements beside them, and each case was then checked against the RTL and
the layout scripts. Where the design already behaved correctly, the fix was
to the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 31 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - B1
     - Read as written, the output register could copy the bundle register
       at a stalled edge. With step 255 of one scan, a one-step gap, step 0
       of the next and ``vw_ready`` 1, 0, 1, 1, step 0 is sent twice.
     - high
     - The RTL already has the bundle register's valid bit and moves a
       bundle only at an advancing edge (``view_moves = advance &&
       view_valid``). The specification now says so, with this case as its
       example.
     - ``backpressure``, with a one-step gap between two scans and
       ``vw_ready`` 1, 0, 1, 1.
   * - B2
     - The specification had every other flop reset synchronously.
       Resetting the core side of the register-read handshake lets a core
       reset drop the acknowledge and reload the holding register while the
       ``pclk`` side reads it, which tears or loses the read.
     - medium
     - None in the RTL, whose request synchronizer, acknowledge and holding
       register have no reset. The specification now says which flops are
       not reset and how the handshake reaches a known state after the APB
       reset.
     - ``core_reset``, with short ``rst_n`` pulses in each phase of a
       core-register read.
   * - B3
     - The 6 mV share below M8 was asserted. A subscription macro draws about
       18.4 uA/um\ :sup:`2` and reaches M6 only through one or two 0.12 um
       M5 straps per net, so its drop depends on the straps over the macros.
     - medium
     - The specification gives each layer's pitch per net over the macros as
       the flow builds them and derives the drop, about 28 mV on VDD at the
       subscription macros and 34 mV with the mesh, against 21 mV. This is
       still open. The grid over the lane row must be made denser, and M6
       every 5.4 um per net gives about 8 mV in the same estimate.
     - The sign-off IR run, to be recorded in runs/, with the drop per net.
   * - B4
     - The ``vw_ready`` budget was taken to a flop, but two of its five ends
       are the output and skid clock gate enables, with 41 to 57 ps of setup
       and a clock that arrives 60 to 100 ps before their flops'.
     - low to medium
     - The budget is now derived at the gates, 178 to 234 ps. The flow does
       not fix the places of the gates and the three flops and leaves them to
       timing-driven placement.
     - The sign-off timing run, to come.
   * - B5
     - "No scan of the pair starts between begin and commit" and the pause
       act at the grant, and a stall can delay a granted scan's start past a
       begin or a pause, so a check written from the documents fails a
       correct design.
     - low
     - Both rules are now stated at the grant. A scan granted before the
       begin or the pause takes effect still starts, and shows none of the
       move's rewrites.
     - ``anchor``, which checks a scan granted before a begin takes effect.
   * - B6
     - The lane channel could be read as holding cells, and the lane macros'
       hold buffers were put beside tiles that abut.
     - low
     - The floorplan drops row pieces under 14 um, so the channel has no
       rows and carries routes only. The hold buffers go in the rows south of
       the lane row, as the specification now says.
     - The layout runs, with hold repaired at FF from the clock tree on.
   * - B7
     - The reference for snapping macros to the M4 pitch was not given.
       Snapping to the core origin, 22.5 pitches from the die origin, puts
       every pin half a track off.
     - low
     - None in the flow, which snaps each macro's y to whole pitches from the
       die origin, where the M4 tracks start. The specification now says so.
     - The layout runs.
   * - B8
     - The wait states of a core register read that is waiting when the
       core enters reset were not given.
     - low
     - The interface now gives them, 2 to 5, with ``apb_ready`` at the third
       or fourth ``pclk`` edge after ``rst_n`` falls.
     - ``core_reset``.
   * - B9
     - It was not said whether a lane's mask slot is free for the next record
       at the edge at which it writes.
     - low
     - It is not. The next record for the lane issues one edge later at the
       earliest, as in the RTL.
     - ``credit``.
   * - B10
     - The rule that an input meets at most a load enable or a 2:1 mux
       before its register fails for ``bk_valid`` and ``cu_valid``, which
       also feed the ready and count logic.
     - low
     - The rule now covers the data inputs, and the valid paths are named
       with their budgets.
     - The sign-off timing run.
   * - B11
     - The ``rst_n`` pin was given as a 6 um range.
     - low
     - It is one position, on M5 2.0 um west of ``clk``. The flow places it
       there, on the nearest M5 track, from the placed ``clk`` pin.
     - The floorplan check, which refuses ``rst_n`` or ``clk`` more than one
       M5 track from its place.
   * - B12
     - The lane pipeline's clock gate was given as enabled by "``~stall`` and
       work in the lane", which did not say at which edges an idle lane's
       clock must stop. Two sign-off mutants that enable it at every
       advancing edge survive, because the extra loads reach no port.
     - low
     - None in the RTL, which enables the pipeline at an advancing edge when
       a step issues or an earlier step is still in the lane. The
       specification now states that rule. The bench sees only the ports,
       and with the mutant applied by hand to a scratch copy every output
       port matched bit for bit in all 12 runs in both simulators, so no
       bench check can catch it, and the sign-off bench may not look inside
       the design. ``make check_lane_clock`` binds a checker into the
       scheduler and compares the clock enable with the rule at every edge
       of all 12 bench runs in the four-state simulator. It passes on the
       RTL and refuses a scheduler whose lane clock runs at every advancing
       edge (``make test_check_lane_clock``). The two mutants still count
       as survivors in sign-off's mutant check, which runs only the bench.
     - Sign-off mutants, 18 of 20 control mutants caught (the two survivors
       left undecided by sign-off's proof).
   * - B13
     - The floorplan script kept a second macro arrangement (the level store
       as one block) behind a switch, so the repository described two
       designs.
     - low
     - The switch and the block arrangement are removed from the flow. The
       placement run record keeps the figures of both and names the last
       commit that had the switch.
     - ``make check_floorplan`` in CI, on the one floorplan.
   * - B14
     - The specification gave the level-store macro columns as abutted
       (187.2 um), while the flow leaves 0.48 um between macros.
     - low
     - The specification's floorplan figures now follow the layout (188.64 um
       columns).
     - ``make check_floorplan``.
   * - B15
     - Routing ends with about 22,100 more cells than synthesis gives, and
       neither their origin nor their power was stated.
     - low
     - Counted by origin from the instance names and costed from sign-off's
       per-instance power: repair buffers 16,126 cells and 9.2 mW, clock
       tree 1,135 cells and 12.2 mW, hold, port, slew and scan-enable
       buffers under 0.5 mW together. No recovery was made.
     - Third whole sign-off, ``scripts/power_groups.py``.
   * - B16
     - Hold read +0.7 ps in the flow and +9.0 ps in sign-off on one layout,
       and the flow's figure is what repair steers by.
     - low
     - The flow times without common-path pessimism removal and on its own
       extraction, and sign-off with its per-corner extraction. The gap has
       gone both ways on two layouts, so repair keeps a 10 ps hold margin.
     - Second and third whole sign-offs, hold at FF.
   * - B17
     - The hand-off Liberty check read the abstract's clock-to-output at the
       external load alone and found outputs up to 13.6 ps early, which it
       allowed with a 15 ps bound.
     - medium
     - A timer adds the output pin's own capacitance to the load, and the
       tables start at it. Read so, every output agrees within 1.2 ps, and
       the bound is 2 ps, as for inputs. The abstract itself was right.
     - ``make handoff_checks``, ``make test_handoff_checks`` (a copy 5 ps
       early is refused).
