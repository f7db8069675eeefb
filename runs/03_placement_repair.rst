Timing repair at placement
==========================

Runs: ``make synth place grt`` on the RTL of commit ``80910b1`` (masked
stage A tree, credit write data without the clear), split floorplan, ideal
clocks, SS corner with the functional constraints. Synthesis now gives
90,286 cells (26.9% LVT, 65.7% RVT, 7.4% SLVT) and 13,112 um2.

Placement before any timing repair missed by 141 ps. The worst paths no
longer start at the matrix but at the lane input register, whose SDFHx1
drives each eligibility bit to 64 AND gates through five stages of placer
buffers::

     2    2.6   68.5   68.5 ^ g_lane[2].u_lane.input_elig[13]/QN (SDFHx1_ASAP7_75t_L)
     6    7.8   24.1   92.7 v rebuffer9138/Y (INVx2_ASAP7_75t_SL)
    ...
    13    9.3   85.4  307.8 v rebuffer9139/Y (BUFx2_ASAP7_75t_L)
    ...
    25   23.9  103.6  708.1 ^ load_slew26430/Y (BUFx3_ASAP7_75t_R)
                      800.6   data arrival time, 660.0 required, slack -140.6

The placement stage now repairs design rules and then setup at SS, with
the SDC's derates and uncertainty. Synthesis bars the scan flops, because
the swap brings them in, and that also kept the repairs from sizing them.
The layout steps now allow SDFHx2 to SDFHx4 in LVT. A share limit swaps
the SLVT cells with the most slack back to LVT if the repairs pass 32%; it
has not had to act yet.

With repair, placement read +28 ps, but the same layout read -56 ps at
global route. The worst path there starts at a matrix register of an outer
store column, placed in the store channel, which drives its lanes over the
inner column::

     2   20.2  159.5  159.5 ^ u_level_store.g_macro[1].matrix_slice[186]/QN (SDFHx1_ASAP7_75t_L)
     5   12.2  106.0  265.5 v _11643_/Y (INVx1_ASAP7_75t_SL)
    12   11.9   79.4  344.8 v rebuffer3472/Y (BUFx2_ASAP7_75t_L)
                      717.0   data arrival time, 661.0 required, slack -56.0

The repair had not sized that flop because the placement estimate, from the
platform's mean wire values, saw little load there. Timing the same global
route both ways showed the gap (placement estimate against global route):
9.9 against -59.2 ps with the mean values, -33.5 against -64.6 ps with the
extraction rules. The layout steps now estimate from the extraction rules,
so placement repair works on the paths that global routing will show.

We also tried moving the outer columns' matrix registers to the middle of
their loads and placing the rest again around them, so that the crossing
falls on the read data, which has 380 ps of slack. Timing at global route
barely changed and the overflow grew sixfold, because the moved registers
ended in dense columns inside the lane cluster. We dropped it.

.. list-table::
   :header-rows: 1

   * -
     - no repair
     - repair
     - registers moved
     - repair, rule estimates
   * - Setup WNS / TNS, global route
     - not run
     - -56.0 ps / -9.16 ns
     - -59.2 ps / -2.97 ns
     - -22.9 ps / -0.58 ns
   * - Stage A ends failing, global route
     - not run
     - 699
     - 186
     - 72
   * - Overflow, global route
     - not run
     - 486
     - 2,882
     - 538
   * - Cells after placement
     - 109,588
     - 108,934
     - 109,585
     - 106,696
   * - SLVT share
     - 13.2%
     - 13.5%
     - 13.2%
     - 15.4%
   * - Utilization
     - 60.5%
     - 60.5%
     - 60.5%
     - 60.7%

The placement figures of these runs were taken before the wires were
estimated again after legal placement, so only their global route figures
compare. The cell count grows by about a fifth from synthesis to
placement, mostly through the placer's own buffering.

Not run: clock tree, hold, detailed routing.
