Congestion and legalization at placement
========================================

Runs: ``make place grt`` and copies of the placement stage with one change
each, all on the netlist and floorplan of the previous record, judged at
global route with the extraction-rule estimates. Overflow counts tracks over
the router's adjusted capacity, a quarter of each layer held back.

With timing repair in place, global route left 538 tracks of overflow. We
sorted the overflowing gcell edges by place: 340 tracks lay in the lane
cluster, mostly on the vertical layers, and 187 at the lane-facing edges of
the inner level-store columns. There, each macro has 512 data pins on the
lower 32 um of its edge, one on every M4 track, and the lane logic stood
right against them. A soft placement blockage 4 um wide along each
level-store macro's pin edge cut the overflow at those edges to 45 tracks.

For the cluster we first tried the density target. At 0.5 the cluster
spread into the empty rows below it and the overflow rose to 2,383 tracks
with 5% more wire. At 0.7 it rose to 459, so 0.6 stays. The placer's
routability mode swells cells until the routes would fill the tracks. Aimed
at 90% in place of 100%, it brought the cluster down to 47 tracks and the
whole die to 114. At 80% the cells spread as at density 0.5 (2,271 tracks,
WNS -73 ps), so 90% stays.

With the swollen cells, placement read -45 ps after legalization, although
the repair had ended at +12 ps. The worst path was the credit record's
subscriber index on its way to all sixteen eligibility banks::

     9   15.4   63.3  127.1 ^ rebuffer519/Y (INVx2_ASAP7_75t_R)
    11   21.7  112.2  365.3 ^ rebuffer526/Y (BUFx3_ASAP7_75t_R)
    11   22.1  114.8  480.1 ^ rebuffer548/Y (BUFx3_ASAP7_75t_R)
     1   10.3  101.1  676.0 ^ g_lane[7].u_lane.u_elig0._014_/Y (AO332x1_ASAP7_75t_L)
                      685.4   data arrival time, 640.0 required, slack -45.4

The wire length pass after legalization moves cells without regard to
slack. Legalization and that pass now run before the timing repair, and a
last legalization after it only places the repaired cells.

.. list-table::
   :header-rows: 1

   * - Change (each on the row above, but for the two rejected targets)
     - Overflow
     - WNS / TNS, global route
     - Wire length
   * - repair with rule estimates
     - 538
     - -22.9 ps / -0.58 ns
     - 1.976 m
   * - pin escape strips
     - 436
     - -18.0 ps / -0.73 ns
     - 1.991 m
   * - density 0.5 (rejected)
     - 2,383
     - -12.4 ps / -0.02 ns
     - 2.085 m
   * - density 0.7 (rejected)
     - 459
     - -37.0 ps / -1.47 ns
     - 1.982 m
   * - routes aimed at 90% of the tracks
     - 114
     - -22.1 ps / -0.31 ns
     - 2.083 m
   * - routes aimed at 80% (rejected)
     - 2,271
     - -73.2 ps / -10.97 ns
     - 2.312 m
   * - legalize before repair
     - 168
     - +12.3 ps / 0
     - 2.070 m

The last row also reads +12.2 ps at placement, with 107,731 cells, 18.3%
SLVT and 60.5% utilization, which meets the placement target of -36 ps.
The remaining overflow is spread over the cluster and the macro edges, and
the router reports free tracks at every overflowing edge.

Not run here: clock tree, hold, detailed routing.
