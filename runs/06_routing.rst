Routing and the final layout
============================

Runs: ``make final`` from an empty build folder (kit, synthesis, floorplan,
placement, clock tree, routing, fill, GDS) on the RTL of commit
``b214a56``, with the settings of the three records before, then our clock
check and ``signoff run --only slack,electrical`` on the result. The
route stage routes globally, repairs setup at SS and hold at FF on those
wires, routes globally again and routes in detail on eight threads. Signals use M2 to M7, and M8 and M9 carry only
the grid.

A first detailed route, on the tree of record 05 before the macro gap,
came down from 17,355 violations to 29 in five rounds and stopped there.
All 29 were M4 spacing or shorts where two macros of a column, or the two
eligibility banks of a lane, abut::

    violation type: Short
        srcs: net:u_level_store._01553_ net:VSS
        bbox = (87.8840, 49.9280) - (87.8960, 50.0160) on Layer M4

The clock and enable pins at the top of the lower macro lie within an M4
spacing of the supply pin along the bottom of the upper one. Stacked macros
now stand ten M4 pitches (0.48 um) apart, and the routes since close with
no violation.

Sign-off's electrical check on that layout then failed on two counts. A
buffer that the placer had put on scan_en, an RVT BUFx3, drove the lane
pipeline gates' SE pins with 362 ps of slew against 320, and 41 ports met
logic with no buffer. Placement now buffers every port, and the scan
chains keep those buffers when they are stitched again behind the tree.
The scan enable tree now takes over the placer's buffers on scan_en, so it
reaches every SE pin of flops and clock gates itself, and the repairs may
not touch its buffers: they see no timing on a net under case analysis,
and in the next run they had sized one down to an RVT BUFx2 that drove
240 um with 434 ps of slew.

With that placement, the route stage's first global route left 2,342
tracks over the quarter of each layer that the router holds back for
detailed routing. The same design routed without weighting nets by slack
left 169. The route stage now routes globally without that weighting, and
the repairs on those routes met timing as before. The repaired design
leaves 180 tracks over the reserve, in 0.3% of the die::

    [INFO GRT-9010] 180 gcell edges exceed the adjusted capacity by 180 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (161.9, 59.3) (164.2, 61.6) um: 106% of what detailed routing can fill; 0.3% of the die is above 100%.

No gcell edge is short of tracks, so the router accepts the route without
``-allow_congestion``, and the stage would stop if one were. The detailed
router cleared it in the sixth round (17,339, 5,649, 2,572, 1,334, 590,
then 0 violations). ASAP7's LEF holds no antenna rules and the kit no
diode, so antenna repair and the antenna check find nothing.

.. list-table::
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
     - +13.0 ps / 0
     - not timed
     - 163 at its own global route
     - n/a
     - 109,112
     - 16.0%
     - 60.6%
     - 43 s
   * - clock tree
     - +6.9 ps / 0
     - +10.0 ps
     - n/a
     - n/a
     - 111,990
     - 15.9%
     - 61.1%
     - 39 s
   * - global route, repaired
     - -14.7 ps / -0.02 ns
     - +10.2 ps
     - 180 over the reserve, none short
     - n/a
     - 113,119
     - 22.1%
     - 61.3%
     - 17 s
   * - detailed route, extracted
     - +9.6 ps / 0
     - +9.7 ps
     - n/a
     - 0
     - 113,119
     - 22.1%
     - 61.3%
     - 29 s
   * - fill, views, GDS
     - +9.6 ps / 0
     - +9.7 ps
     - n/a
     - n/a
     - 113,119
     - 22.1%
     - 61.3%
     - 155 s

Synthesis took 16 s and gave 90,249 cells, so the layout adds a quarter:
the placer's buffering, 704 port buffers, the tree and about 4,000 hold
buffers (2,944 after the tree, 1,108 on the routes). The slack in this
table is the layout tool's own, on its extraction. The routing stage's
repair raised the SLVT share from 16% to 22%, under the limit of 32%.

Our clock check reads the extracted layout at SS without derates: the
latest sink at 337.0 ps against the limit of 380, the macros from 271.9 to
330.1 ps, and the core clock's sinks spread over 65.0 ps, the earliest
being a level-store macro that the balancing hung one buffer too high.
Setup and hold are met with that skew. On the clock tree stage's DEF, with
the open tool's placement estimates, the same check read 400.4 ps, so it is
run on the routed layout, and the test with a limit of 200 ps is run on the
tree.

Not run: the whole sign-off, the scan shift simulation, the four-state
netlist run and equivalence on this netlist.
