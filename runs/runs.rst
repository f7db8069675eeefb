Runs
====

Each row is a run that decided something; its record is beside this file.
Slack is setup at SS with the functional constraints; hold is at FF.

The worst paths in the whole sign-off records (07, 09, 10, 11 and 13) come
from slack-only sign-off runs of 2026-12-23 on their layouts, rebuilt by
``make final`` from commits ``b701ad9``, ``36977fd`` (for 09, 10 and 11,
whose layout inputs are the same) and ``caa56f3``; each run read the
recorded setup and hold slack exactly. Records 16, 17 and 20 take
theirs from their own release runs.

.. list-table::
   :header-rows: 1

   * - Record
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow (tracks)
     - DRC
     - Std-cell area (um2)
   * - 01_first_synthesis
     - bb100f5
     - synthesis
     - -19 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 12,824
   * - 02_first_placement, block
     - bb100f5
     - global route, no repair
     - -764.2
     - -1,933.5
     - not run
     - 197,186
     - not run
     - 16,270
   * - 02_first_placement, split
     - bb100f5
     - global route, no repair
     - -281.9
     - -301.3
     - not run
     - 1,150
     - not run
     - 15,822
   * - 03_placement_repair, no repair
     - 80910b1
     - placement
     - -140.6
     - -79.4
     - not run
     - not run
     - not run
     - 15,968
   * - 03_placement_repair, repair
     - 80910b1
     - global route, no repair there
     - -56.0
     - -9.16
     - not run
     - 486
     - not run
     - 16,013
   * - 03_placement_repair, rule estimates
     - 80910b1
     - global route, no repair there
     - -22.9
     - -0.58
     - not run
     - 538
     - not run
     - 16,169
   * - 04_placement_congestion, final settings
     - 80910b1
     - global route, no repair there
     - +12.3
     - 0
     - not run
     - 168
     - not run
     - 15,959
   * - 05_clock_tree, final settings
     - 80910b1
     - clock tree
     - +1.5
     - 0
     - +10.1
     - n/a
     - not run
     - 16,375
   * - 06_routing
     - b214a56
     - GDS
     - +10.6
     - 0
     - +9.4
     - 121 over the reserve, none short
     - 0
     - 16,548
   * - 07_first_signoff
     - b214a56
     - whole sign-off
     - +7.1 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 84 over the reserve, none short
     - 0 (router)
     - 16,552
   * - 08_drawn_checks_and_drop
     - b214a56
     - drc, lvs, electrical, ir on GDS
     - +10.6 (flow)
     - 0
     - +9.4 (flow)
     - 121 over the reserve, none short
     - 44 M4.S.2 in 172 windows
     - 16,548
   * - 09_second_signoff
     - b214a56
     - whole sign-off, 29 passed, record row only
     - +17.5 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 121 over the reserve, none short
     - 0
     - 16,336
   * - 10_third_signoff
     - b214a56
     - whole sign-off, SIGNOFF PASS (29 passed)
     - +17.5 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 121 over the reserve, none short
     - 0
     - 16,336
   * - 11_release
     - b214a56
     - release run, SIGNOFF PASS (30 passed), views checked
     - +17.5 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 121 over the reserve, none short
     - 0
     - 16,336
   * - 12_power_recovery, candidate G
     - bedcf60
     - sign-off's layout, timing, power and IR checks, no whole run
     - +16.7 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 228 over the reserve
     - 0
     - 16,346
   * - 13_release_1_1
     - bedcf60
     - release run of caa56f3, SIGNOFF PASS (30 passed), views checked
     - +16.7 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 228 over the reserve
     - 0
     - 16,346
   * - 14_lane_row_straps, trial H
     - bedcf60
     - sign-off's IR and slack checks on 1.1's layout with VDD straps over the lane row; not adopted
     - +7.2 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 124 over the reserve
     - 0
     - 16,705 with taps, flow's figure (1.1: 16,558)
   * - 14_lane_row_straps, trial H2
     - bedcf60
     - sign-off's IR and slack checks on 1.1's routed layout with the straps added by ECO; not released
     - +16.7 (sign-off)
     - 0
     - +9.5 (sign-off)
     - no new global route (174 nets routed again)
     - 0
     - 16,558 with taps, flow's figure (as 1.1)
   * - 15_release_1_2_trials, trial A
     - bedcf60
     - make final, SLVT tree on 1.1's placement
     - +11.3 (flow)
     - 0
     - +9.5 (flow)
     - 149 over the reserve
     - 0
     - 16,577 with taps, flow's figure
   * - 15_release_1_2_trials, trial B
     - bedcf60
     - make final, A with the lane row straps, whole flow
     - +9.9 (flow)
     - 0
     - +9.0 (flow)
     - 234 over the reserve
     - 0
     - 16,640 with taps, flow's figure
   * - 15_release_1_2_trials, trial C
     - bedcf60
     - make final, B, SLVT macro gates, wider reach
     - +4.0 (flow)
     - 0
     - +10.0 (flow)
     - 320 over the reserve
     - 0
     - 16,644 with taps, flow's figure
   * - 15_release_1_2_trials, trial D
     - bedcf60
     - make final, C, group gates clocked one buffer later
     - +14.2 (flow)
     - 0
     - +10.7 (flow)
     - 270 over the reserve
     - 0
     - 16,727 with taps, flow's figure
   * - 15_release_1_2_trials, trial E
     - bedcf60
     - make final, D, own leaves for bk, cu and vw_ready capture registers; dropped
     - +7.8 (flow)
     - 0
     - -6.9 (flow)
     - 234 over the reserve
     - 0
     - 16,757 with taps, flow's figure
   * - 15_release_1_2_trials, trial F
     - bedcf60
     - make final, E without vw_ready: release 1.2's layout
     - +12.5 (flow)
     - 0
     - +8.6 (flow)
     - 160 over the reserve
     - 0
     - 16,573 with taps, flow's figure
   * - 15_release_1_2_trials, trial G
     - bedcf60
     - make final, F, delay cells offered to hold repair; dropped
     - +2.8 (flow)
     - 0
     - +8.8 (flow)
     - 751 over the reserve
     - 0
     - 16,412 with taps, flow's figure
   * - 15_release_1_2_trials, trial H
     - bedcf60
     - make final, F, hold margin 8 ps; dropped
     - +7.0 (flow)
     - 0
     - +9.9 (flow)
     - 154 over the reserve
     - 0
     - 16,819 with taps, flow's figure
   * - 15_release_1_2_trials, trial I
     - bedcf60
     - make final LANE_ROW_STRAPS=0 on 8752f76 (release 1.2's flow without the straps)
     - +3.3 (flow)
     - 0
     - +9.5 (flow)
     - 265 over the reserve
     - 0
     - 16,649 with taps, flow's figure
   * - 16_release_1_2_first_run
     - bedcf60
     - release run of 8752f76, SIGNOFF FAIL (29 passed, slack failed on hold), views checked
     - +21.7 (sign-off)
     - 0
     - -3.2 (sign-off)
     - 160 over the reserve
     - 0
     - 16,361
   * - 16_release_1_2_first_run, hold ECO
     - bedcf60
     - sign-off's slack check on c64e8bb's layout (8752f76's with the hold ECO); no whole run
     - +21.6 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 160 over the reserve (no new global route)
     - 0
     - 16,633 with taps, flow's figure
   * - 17_release_1_2
     - bedcf60
     - release run of 6f80289 (hold ECO stage included), SIGNOFF PASS (30 passed), own checks and views checked
     - +21.6 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 160 over the reserve
     - 0
     - 16,422
   * - 18_release_1_3_trials, trial F (candidate)
     - bedcf60
     - layout of e596366's inputs through GDS; flow figures, no sign-off
     - +1.9 (flow)
     - 0
     - +10.0 (flow)
     - 191 over the reserve
     - 0
     - 16,911 with taps and spares, flow's figure
   * - 19_trial_eco
     - bedcf60
     - whole sign-off of the trial metal-only change on the candidate, SIGNOFF FAIL (29 passed, frozen passed, slack failed)
     - -4.4 (sign-off)
     - -0.0075
     - +10.1 (sign-off)
     - 191 over the reserve (no new global route)
     - 0
     - 16,699
   * - 20_release_1_3, layout of 1421d77 (rst_n pin only)
     - bedcf60
     - layout through GDS and a sign-off slack run; not kept
     - +24.9 (sign-off; flow +5.6)
     - 0
     - +9.5 (sign-off)
     - 949 over the reserve
     - 0
     - 16,709 with taps and spares, flow's figure
   * - 20_release_1_3, release
     - bedcf60
     - release run of 0b95905, SIGNOFF PASS under the release bars (30 passed), own checks and views checked
     - +25.4 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 923 over the reserve
     - 0
     - 16,509 (sign-off)
