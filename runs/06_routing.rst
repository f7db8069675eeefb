Routing and the final layout
============================

Runs: ``make final`` from an empty build folder (kit, synthesis, floorplan,
placement, clock tree, routing, fill, GDS) on the RTL of commit
``b214a56``, with the settings of the three records before, then our clock
check and ``signoff run --only slack,electrical`` on the result, seven
times as the fixes below came in. The route stage routes globally, repairs
setup at SS and hold at FF on those routes, and routes in detail on eight
threads. Signals use M2 to M7, and M8 and M9 carry only the grid.

A first detailed route, on the tree of record 05, came down from 17,355
violations to 29 in five rounds and stopped there. All 29 were M4 spacing
or shorts where two macros of a column, or the two eligibility banks of a
lane, abut::

    violation type: Short
        srcs: net:u_level_store._01553_ net:VSS
        bbox = (87.8840, 49.9280) - (87.8960, 50.0160) on Layer M4

The clock and enable pins at the top of the lower macro lie within an M4
spacing of the supply pin along the bottom of the upper one. Stacked macros
now stand ten M4 pitches (0.48 um) apart, and every route since has closed
with no violation.

Sign-off's electrical check then failed on scan_en and on port buffers.

* A buffer that the placer had put on scan_en, an RVT BUFx3, drove the
  lane pipeline gates' SE pins with 362 ps of slew against 320. The scan
  enable tree now takes over the placer's buffers and inverter pairs (52
  cells in the last run), so it reaches every SE pin of flops and clock
  gates itself. Taking over the buffers alone had left a pair behind an
  inverter, with 403 ps at the same pins.
* The repairs see no timing on a net under case analysis, and sized a tree
  buffer down to an RVT BUFx2 that drove 240 um with 434 ps. The tree's
  buffers are now kept from the repairs.
* Above the leaves a net of the tree spans a quarter of the die, where a
  BUFx4 with 16 loads gave 388 ps at SS. The trunk takes BUFx12f with at
  most 12 loads.
* The port drove the top of the tree across the die with 352 ps at SS. A
  root buffer now stands at the port.
* 41 ports met logic with no buffer, and later the repairs took out the
  buffer of ``cu_data[116]``. Placement now buffers every port and keeps
  those buffers through the repairs, and the scan chains keep theirs when
  they are stitched again behind the tree.

In one of these runs the first global route left 2,342 tracks over the
quarter of each layer that the router holds back for detailed routing,
where the same design routed without weighting nets by slack left 169.
The route stage now routes without that weighting, and repairs in two
rounds on incremental updates of the route. After one round alone, a
design stood at -3 ps, but legal placement of the repaired cells moved
others and its updated routes read -37 ps. The second round wins that
back. The stage counts, from the router's congestion report, the tracks
over the reserve and the edges short of their full tracks, and stops
before detailed routing if there is any of the latter. The last run left
121 tracks over the reserve and none short::

    [INFO GRT-9010] 121 gcell edges exceed the adjusted capacity by 121 tracks; all have free tracks.

The detailed router cleared it in twelve rounds (17,684, 6,219, 3,000,
1,615, 739, 84, then one violation for five rounds, then 0). ASAP7's LEF
holds no antenna rules and the kit no diode, so antenna repair and the
antenna check find nothing.

.. list-table:: The last run, stage by stage
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS
     - Hold WNS, FF
     - Overflow
     - DRC
     - Cells
     - SLVT
     - Utilization
     - Wall time
   * - placement
     - +13.9 ps / 0
     - not timed
     - 173 at its own global route
     - n/a
     - 109,090
     - 17.3%
     - 60.6%
     - 43 s
   * - clock tree
     - +7.3 ps / 0
     - +10.1 ps
     - n/a
     - n/a
     - 111,432
     - 15.7%
     - 61.1%
     - 40 s
   * - global route, repaired
     - +10.2 ps / 0
     - +10.1 ps
     - 121 over the reserve, none short
     - n/a
     - 112,356
     - 25.5%
     - 61.2%
     - 61 s with detailed route
   * - detailed route, extracted
     - +10.6 ps / 0
     - +9.4 ps
     - n/a
     - 0
     - 112,356
     - 25.5%
     - 61.2%
     -
   * - fill, views, GDS
     - +10.6 ps / 0
     - +9.4 ps
     - n/a
     - n/a
     - 112,356
     - 25.5%
     - 61.2%
     - 151 s

Synthesis took 16 s and gave 90,249 cells, so the layout adds a quarter:
the placer's buffering, 704 port buffers, the tree and about 3,100 hold
buffers (2,185 after the tree, 874 on the routes). The slack in this
table is the layout tool's own, on its extraction. The routing stage's
repair raised the SLVT share from 15.7% to 25.5%, under the limit of 32%.
The GDS merge takes most of the last stage.

In the sixth run hold came out of the detailed routes at +0.7 ps, at a
scan input of the APB registers, where the global routes had promised +10
ps. The route stage does not repair hold after detailed routing, so the
hold margin of 10 ps is all that covers that difference.

Our clock check reads the extracted layout at SS without derates: the
latest sink at 338.7 ps (a stage A register of lane 2) against the limit
of 380, the macros from 297.3 to 334.3 ps, and the core clock's sinks
spread over 42.9 ps. The tree builder's own figure for the registers is
319 to 336 ps with 17.6 ps of skew. Over the seven runs the latest sink lay
between 334 and 360 ps. On the clock tree stage's DEF, with the open
tool's placement estimates, the same check read 400.2 ps, so it is run on
the routed layout, and the test with a limit of 200 ps is run on the tree.

Sign-off's ``--only slack,electrical`` on the last run::

    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row mersey_bvg:electrical:port_buffers: remove the row
    PASS  slack        48 of 48 items passed
    figures: period_ns=0.711 setup_slack_ns=0.017497 hold_slack_ns=0.007946

Every slew, capacitance and port buffer item passes, and the one failure is
the pending row for the lost port buffer, which can now go. Sign-off reads
setup at +17.5 ps and hold at +7.9 ps, against +10.6 ps and +9.4 ps in
the layout tool.

Not run: the whole sign-off, so DRC, LVS and static drop on this layout,
the scan shift simulation, the four-state netlist run and equivalence on
this netlist.
