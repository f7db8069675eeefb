First placement: level-store block against the split
=====================================================

Runs: ``make place grt`` with ``FLOORPLAN_VARIANT=block`` and ``split`` on the
netlist of the first synthesis (RTL of commit ``bb100f5``), before any timing
repair, ideal clocks, SS corner with the functional constraints (5% OCV,
21 ps setup uncertainty). Both cores are 318.44 x 255.15 um, sized at 57%
utilization.

.. list-table::
   :header-rows: 1

   * -
     - block (4 x 4 in the south-west)
     - split (2 x 4 on each side)
   * - Setup WNS / TNS, placement
     - -391.9 ps / -892.2 ns
     - -174.0 ps / -122.4 ns
   * - Setup WNS / TNS, global route
     - -764.2 ps / -1,933.5 ns
     - -281.9 ps / -301.3 ns
   * - Global-route overflow
     - 197,186 tracks
     - 1,150 tracks
   * - Utilization after placement
     - 61.2%
     - 60.7%
   * - Stage A from the matrix, global route
     - -527 to -626 ps
     - -145 to -282 ps

In the block, all 4,096 matrix nets leave the north-east corner of the level
store and cross it on M6, the one free horizontal layer over the macros (M1 to
M4 are blocked, M5 and M7 run vertically, M8 is power). The router puts 31%
of the die over capacity there, which matches the track count in the
specification (2,922 tracks for 4,096 nets). In the split, each inner column
carries 1,024 crossing nets, and the remaining hot spots are the lane cluster's
centre and the inner columns' pin edges. We take the split as the floorplan.

.. image:: img/grt_block_congestion.png
   :width: 45%
.. image:: img/grt_split_congestion.png
   :width: 45%

Stage A's worst path at global route in the split (lane 5)::

     2   16.7  143.4  143.4 ^ u_level_store.g_macro[10].matrix_slice[173]/QN (SDFHx1_ASAP7_75t_L)
     9   22.0  150.4  293.9 v rebuffer21810/Y (INVx1_ASAP7_75t_L)
     1    0.6   98.9  392.8 v g_lane[5].u_lane._10566_/Y (AO32x1_ASAP7_75t_R)
     ...
    18   20.6   38.6  636.9 ^ g_lane[5].u_lane._11647_/Y (AND2x4_ASAP7_75t_SL)
    21   27.3  124.2  841.3 ^ load_slew29051/Y (BUFx3_ASAP7_75t_R)
                      932.4   data arrival time, 650.6 required, slack -281.9

About 290 ps goes to the matrix flop and its broadcast through an unrepaired
INVx1, and about 250 ps to the one-hot group select fanning out to 64 maker
bits. The RTL now builds each group's makers from a tree masked by earlier
hits (commit ``80910b1``), and the next runs add timing repair. The credit
write data reached the sixteen eligibility macros at -169 ps behind an AND
with the store clear, which the same commit removes.

Not run: timing repair, clock tree, hold, routing.

The block variant stayed in the flow as a setting (``FLOORPLAN_VARIANT``) up
to commit ``1e9254e`` and was then removed, so the figures above can be
remade only from that commit.
