Release 1.2, first run
======================

Run: ``make release SIGNOFF_JOBS=6`` in a clean clone of commit ``8752f76``
with an empty build folder: kit, synthesis, layout to GDS, ``signoff run -j
6 --release``, the own checks, then ``make handoff`` and ``make -k
handoff_checks``. It began at 04:22 on 2026-12-24; synthesis and layout
took about 12 minutes, and sign-off's last check (routing) ended at 9,546
s. The layout's ``final.def`` equals trial F's of run record *Release 1.2
trials* byte for byte, and so does the layout of the clean-clone CI trial
of the same commit, which ran beside it for 34 minutes and passed 23 of 23
steps.

This first release run of 1.2 did **not sign off**: sign-off's slack check
failed hold at FF in the functional mode. The second run, of commit
``6f80289`` with the hold ECO stage below, signed release 1.2 off (run
record *Release 1.2*).

Sign-off's verdict
------------------

::

    SIGNOFF FAIL mersey_bvg (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90152 die_area_um2=83004
             core_area_um2=81756 cell_area_um2=16361 wire_length_um=1.773e+06 power_mw=140.17
             period_ns=0.711 setup_slack_ns=0.021681 hold_slack_ns=-0.003163 timed_endpoints=77440
             exceptions=21 excepted_endpoints=1597 max_delays_ns=0.711 die_aspect=1.2458
    FAIL  slack        47 of 48 items passed, 5394 s
            fail hold/func/FF: -0.003163 ns (at least 0), cu_data[9] to u_credit.tail[9]$_DFFE_PP_/D;
                 30 of 38232 endpoints miss, by 0.03038 ns in all
    PASS  ir           2 of 2 items passed, 5495 s
    PASS  power        4 of 4 items passed, 4302 s
    PASS  drc          3 of 3 items passed, 6094 s
    PASS  mutants      2 of 2 items passed, 6163 s
            note: survivor 96 (control), survivor 111 (control), as at 1.1
    PASS  routing      6 of 6 items passed, 9546 s

Every other check passed, among them lock, design, size, bench, coverage,
equiv, rtl, gatesim, crossings, lvs, grid, electrical, parasitics,
corners, macros, clocks, sdc, constrained and exceptions.

Figures by mode and corner (sign-off slack, worst of the reports, in ps):

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +21.7   +19.7
func   FF      +173.7  -3.2
shift  SS      +71.3   +27.3
shift  FF      +331.6  +8.4
=====  ======  ======  ======

Worst paths
-----------

``scripts/worst_paths.py`` on this run's timing reports::

    setup at SS
     Slack ps  Modes  Unit               Start -> end
         21.7  func   u_scheduler        u_scheduler.last_grant[5] -> u_scheduler.any_eligible D
         25.1  func   u_credit           cu_valid -> u_credit.head[73] D
         31.2  func   u_credit           cu_valid -> u_credit.head[72] D
         31.8  func   g_lane[6].u_lane   g_lane[6].u_lane.stage_b_chunk_count[13][2] -> g_lane[6].u_lane.result[32] D
         33.1  func   u_credit           cu_valid -> u_credit.tail[115] D
    hold at FF
         -3.2  func   u_credit           cu_data[9] -> u_credit.tail[9] D
         -3.0  func   u_ingress          bk_data[42] -> u_ingress.tail[42] D
         -2.6  func   u_ingress          bk_data[62] -> u_ingress.tail[62] D
         -2.0  func   u_ingress          bk_data[52] -> u_ingress.tail[52] D
         -1.9  func   u_credit           cu_data[82] -> u_credit.tail[82] D

Why hold failed
---------------

The input budgets count from a register clocked at the mean arrival
(``at_mean_arrival``). The flow loads SS and FF in one session and takes
one register near the mean at both; sign-off times each corner in a
session of its own and takes, at FF, the register nearest FF's own mean.
On 1.1's tree the two were close. Release 1.2's tree clocks the group
registers later and the port capture registers earlier (run record
*Release 1.2 trials*), and the arrivals at FF no longer spread alike at
both corners: sign-off's FF reference was
``g_lane[6].u_lane.g_group[1].stage_a_makers[49]``, clocked at 169.9 ps,
while ``u_credit.tail[9]`` is clocked at 193.3 ps from its port leaf, and
the data path (input buffer and AO32, 32.1 ps) has no hold padding. The
flow, counting from its own reference, read these ends at +8.6 ps or more.

The fix, commit ``c64e8bb``: ``flow/hold_eco.tcl``, a stage between routing
and fill (``6_eco``), takes the register nearest the mean at FF alone as
sign-off does, adds each port's hold budget counted from it to the SDC's
own (``-add_delay``), repairs hold on the extracted routed wires at an 8
ps margin with 12 ps of setup kept and no cell moved, and routes the
changed nets again. On this run's layout it added 759 hold buffers and
routed 1,385 nets again, with 0 router DRC markers; the flow then reads
setup +11.7 ps and hold +12.5 ps, and 114,250 cells. Sign-off's slack check
on that layout (``signoff run signoff/mersey_bvg.toml --only slack -j 4``
in a checkout of ``c64e8bb`` whose build folder held it, 46 minutes)
passed 48 of 48 items: setup +21.6 ps at SS (``u_scheduler.last_grant[5]``
to ``u_scheduler.any_eligible``), hold +9.4 ps at FF (``bk_data[54]`` to
``u_ingress.tail[54]``), the next four hold ends being scan hops at +12.3
to +12.8 ps. The clean-clone CI trial of ``c64e8bb`` built the same layout
(``final.def`` equal) and passed 23 of 23 steps in 25 minutes. No whole
sign-off has judged this layout: the cells, power and drop figures above
are from ``8752f76``'s run, and the 759 hold buffers add to them.

Own checks and hand-off views
-----------------------------

The release run went on after sign-off, as ``make release`` does, and its
own checks and view checks all passed (exit status 2, from sign-off; 3
hours 7 minutes in all)::

    floorplan: all checks passed (utilization 60.7%, outline, macros, pins, layers, 17 chains)
    insertion: latest 318.9 ps at g_lane[7].u_lane.g_group[0].stage_a_makers[45]/CLK, limit 380 ps
    vt:        29208 SLVT of 113491 cells (25.7%), limit 32%
    layout gate: 0 router DRC markers, flow setup +12.5 ps at SS, hold +8.6 ps at FF
    SCAN PASS: 17 chains, 2016 shift cycles
    XCHECK PASS: no unknown control output after the core reset or the APB reset
    equivalence: build/pnr/final.v: exit 0 after 43 s
    handoff_check_copies: 3 copies equal their sources
    handoff_check_lef: every port present with the layout's layer, shapes and edge
    handoff_check_liberty: 2818 arcs, largest difference 0.02 ps at inputs, 1.17 / 0.90 / 0.66 ps
                           at outputs at SS / TT / FF (bound 2.0): passed
    handoff_check_netlist: 113531 cells alike in both, 819481 physical-only cells besides
    equivalence: build/handoff/mersey_bvg.v: exit 0 after 56 s
    handoff_check_spef: 0 drivers without parasitics at SS, TT and FF: passed
    handoff_check_scan: 17 chains and 16161 flops as traced, test settings as in the SDC

The views are not handed over: their layout failed sign-off.

Targets of release 1.2
----------------------

=======================================  =============  ===================  ==================================
Target (the project's own)               1.1            1.2 run              State
=======================================  =============  ===================  ==================================
Insertion at most 361 ps                 377.3 ps       318.9 ps             met
Drop at most 2.7% per rail, main flow    2.87 / 2.62%   2.42 / 2.62%         met; no M7 strap, 160 tracks over
                                                                             the reserve (1.1: 228), bump file
                                                                             as built
Setup at SS at least +10 ps              +16.7 ps       +21.7 ps             met
Hold at FF at least +5 ps                +9.5 ps        -3.2 ps              failed; see the fix above
Standard-cell power at most 38.9 mW      36.16 mW       35.96 mW             met (before the hold ECO)
Cells not above 113,245                  113,245        113,491              open after three attempts; the
                                                                             hold ECO adds 759 (114,250)
SLVT share at most 32%                   24.3%          25.7%                met
Latency at most 15 cycles                11             11                   met, RTL and final netlist
No 256x64 instance                       none           none                 met
SIGNOFF PASS under the release bars      yes            no                   open: slack (hold)
=======================================  =============  ===================  ==================================

Power by group (``scripts/power_groups.py`` on this run's table): 62.61 mW
SRAM Liberty power, 15.88 mW synthesized cells, 9.87 mW clock tree (1,311
buffers), 9.56 mW repair buffers, 0.19 mW hold buffers, 0.46 mW port,
slew-repair and remapped cells; 98.57 mW in the table, plus 41.6 mW of
SRAM figures, 140.17 mW. Static drop ``VDD`` 2.42% (16.9 mV at
``g_lane[1].u_lane.u_elig0.u_macro``, y = 244.2 um) and ``VSS`` 2.62%
(18.3 mV at ``g_lane[4].u_lane.u_sub.u_macro``, y = 233.8 um); maps in
``img/ir_vdd_12.png`` and ``img/ir_vss_12.png`` (``scripts/drop_map.py`` on
this run's IR files).
