Release 1.0
===========

Run: ``make release SIGNOFF_JOBS=4`` in a clean clone of commit ``36977fd``
with an empty build folder: kit, synthesis, layout to GDS, ``signoff run -j 4
--release``, the own checks, then ``make handoff`` and ``make -k
handoff_checks``. It began at 03:00 and ended at 06:02 (exit 0): synthesis
and layout 10 minutes, sign-off 9,558 s (159 minutes), own checks 10
minutes, hand-off views and their checks 3 minutes. No input of the layout has
changed since commit ``d08094d``, whose layout the third whole sign-off
judged. Two clean-clone CI trials ran beside it for 68 of those minutes;
the machine's memory in use peaked at 32.3 GB, during the second trial.

Release 1.0 is commit ``36977fd`` as built by this run, and the figures of
the README and the integration notes are this run's. Commit ``923f3f1``
records them; no tag marks the release.

Sign-off's verdict
------------------

::

    SIGNOFF PASS mersey_bvg: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90249 die_area_um2=83004
             core_area_um2=81756 cell_area_um2=16336 wire_length_um=1.7548e+06 power_mw=147.47
             period_ns=0.711 setup_slack_ns=0.017497 hold_slack_ns=0.007946 timed_endpoints=77312
             exceptions=21 excepted_endpoints=1597 max_delays_ns=0.711 die_aspect=1.2458
    PASS  record       18 of 18 items passed, 0 s
    PASS  ir           2 of 2 items passed, 5060 s
    PASS  slack        48 of 48 items passed, 5034 s
    PASS  drc          3 of 3 items passed, 9038 s
    PASS  mutants      2 of 2 items passed, 9558 s
            note: survivor 96 (control): rtl/bvg_scheduler.sv:249: ... stuck at 1 ...
            note: survivor 110 (control): rtl/bvg_scheduler.sv:249: u_scheduler.input_valid stuck at 1 ...

The release bars held nothing open: ``signoff/pending`` is empty, and every
check that has something to judge passed, the record check among them (all
18 recorded figures equal those of ``runs/signoff.csv``). The four checks
without anything to judge are the same as in the third whole sign-off: the
configuration freezes nothing, ASAP7 has no antenna rules, no macro is a
hardened block, and no fault of the project's own is listed.

Figures by mode and corner (sign-off slack, in ps):

=====  ======  =====  ==============  ====  ===========
Mode   Corner  Setup  Output setup    Hold  Output hold
=====  ======  =====  ==============  ====  ===========
func   SS      17.5   95.1            23.0  105.1
func   TT      115.2  188.1           13.6  67.2
func   FF      159.3  239.8           7.9   44.6
shift  SS      31.8   217.2           23.0  105.1
shift  TT      220.2  389.8           13.6  67.2
shift  FF      321.4  484.5           7.9   44.6
=====  ======  =====  ==============  ====  ===========

Other figures of the run: static drop ``VDD`` 2.88% (20.2 mV at
``g_lane[1].u_lane.u_elig0.u_macro``) and ``VSS`` 2.60% (18.2 mV), both
against 3%; power 147.5 mW at TT on the workload run; 99.4% of lines and
99.5% of branches covered; 30 of 30 mutants and 18 of 20 control mutants
caught; change-to-view latency 11 cycles on the RTL and on the final netlist
from all four starts of the gate-level runs; 112,356 placed cells; 0 router
and 0 judged DRC markers over 172 sampled windows.

Worst paths
-----------

The run folder of this run is gone, so its timing reports were made again:
``signoff run signoff/mersey_bvg.toml --only slack`` (sign-off 1.6d, four
jobs, 41 minutes) on the layout that ``make final`` rebuilt from commit
``36977fd`` in a fresh build folder on 2026-12-23. No input of that layout
has changed since commit ``e1da955``; the flow's report equals the recorded
one (112,356 cells, flow setup +10.6 ps), and the slack check read the
recorded figures exactly (setup 0.017497 ns, hold 0.007946 ns).
``scripts/worst_paths.py`` on its reports (each holds the five worst paths
of each path group; setup at SS and hold at FF over both modes, a path that
both modes report listed once, register names without synthesis's suffixes
and the end with the pin that the path reaches)::

    setup at SS
     Slack ps  Modes       Unit               Start -> end
         17.5  func        u_credit           cu_valid -> u_credit.head[68] D
         18.3  func        u_credit           cu_valid -> u_credit.head[67] D
         18.6  func        u_credit           cu_valid -> u_credit.head[65] D
         20.8  func        u_credit           cu_valid -> u_credit.head[71] D
         21.2  func        u_credit           cu_valid -> u_credit.head[24] D
    hold at FF
          7.9  func,shift  u_regs             scan_in[16] -> u_regs.word_q[9] SI
          9.1  func,shift  u_level_store      u_level_store.g_macro[13].matrix_slice[30] -> u_level_store.g_macro[13].write_address[1] SI
          9.6  func,shift  u_ingress          u_ingress.g_anchor[25].live[4] -> u_ingress.g_anchor[24].live[5] SI
          9.7  func,shift  u_ingress          u_ingress.g_anchor[25].live[5] -> u_ingress.g_anchor[27].live[17] SI
          9.8  func,shift  g_lane[4].u_lane   g_lane[4].u_lane.slot_address[6] -> g_lane[4].u_lane.slot_address[2] SI

What limits them: the five setup paths start at the ``cu_valid`` port, whose
budget lets it arrive 355 ps after the registers' mean clock arrival, and
end at the credit unit's head registers. The worst spends 265 ps from the
port to the register: the port buffer, the enable logic of the head update
(an AND2x4 to 11 loads and a rebuffer to 9) and two hold buffers of 78 ps
together, which hold repair put on the same path because the port's hold
budget is 0; the register's clock arrives 35 ps before the mean. The five
hold paths all end at a scan flop's scan input: four are hops of a chain
from one flop's QN to its neighbour's SI over a short wire, and the first
is the ``scan_in[16]`` port into the first flop of the ``pclk`` chain.
Sign-off times the scan inputs in both modes. Hold repair pads them to the
flow's 10 ps margin in its own timing, and sign-off reads them up to 2.1 ps
under it.

Own checks
----------

All passed, with the figures of the third whole sign-off:

- floorplan: utilization 60.6% at the check, outline 319.41 x 255.96 um
  core, macros, orientation, pins, layers, chains;
- clock insertion: latest 338.7 ps at SS (derated) against 380 ps, ``clk``
  sinks from 295.8 to 338.7 ps, macro clock pins 297.3 to 334.3 ps;
- SLVT share: 28,705 of 112,356 cells (25.5%) against 32%;
- routed layout gate: 0 router DRC markers, setup +10.6 ps at SS and hold
  +9.4 ps at FF in the flow;
- scan shift through all 17 chains (2,016 shift cycles), four-state reset
  check, and equivalence of the final netlist with the RTL (exit 0).

Hand-off views
--------------

``make handoff`` built every view into ``build/handoff`` from the routed
database of this run, and each check passed::

    handoff_check_copies: 3 copies equal their sources
    handoff_check_lef: every port present with the layout's layer, shapes and edge
    handoff_check_liberty: 2818 arcs compared, largest difference 0.01 ps at inputs (bound 2.0), 1.21 ps at outputs (bound 2.0)
    handoff_check_liberty: ss passed
    handoff_check_liberty: 2818 arcs compared, largest difference 0.01 ps at inputs (bound 2.0), 0.68 ps at outputs (bound 2.0)
    handoff_check_liberty: tt passed
    handoff_check_liberty: 2818 arcs compared, largest difference 0.01 ps at inputs (bound 2.0), 0.68 ps at outputs (bound 2.0)
    handoff_check_liberty: ff passed
    handoff_check_netlist: 112396 cells alike in both, 820401 physical-only cells besides
    equivalence: build/handoff/mersey_bvg.v: exit 0 after 30 s
    handoff_check_spef: 2 drivers without parasitics, 2 of them without loads
    handoff_check_spef: ss passed
    handoff_check_spef: tt passed
    handoff_check_spef: ff passed
    handoff_check_scan: 17 chains and 16161 flops as traced, test settings as in the SDC

Each check refuses its broken copy in ``make test_handoff_checks``, which
CI runs (it passed in the clean-clone CI trial of ``60021da``); the release
run does not run it. The FF timing abstract gives
clock-to-output of about 227 ps at ``vw_data[251]`` against about 407 ps
at SS, so the fast view does not carry slow delays. Clock insertion in the
views' constraint notes (no derate): ``clk`` 251.9 to 313.7 ps at SS, 191.3
to 239.8 ps at TT and 155.6 to 200.6 ps at FF.

The first 16 hex digits of the SHA-256 of the main views of this run, for
telling these views from others:

=====================  ================
View                   SHA-256 (start)
=====================  ================
``mersey_bvg.gds``     f26d63549eb72f71
``mersey_bvg.lef``     655fb4fb0ef5b3f6
``mersey_bvg.v``       50f940d0848f9bf5
``mersey_bvg_ss.lib``  48ebdd7ba6652a80
``mersey_bvg_tt.lib``  2e5eca4e17c32010
``mersey_bvg_ff.lib``  738d9e1cc90d2e34
=====================  ================

What is open at 1.0
-------------------

Nothing fails, and nothing stands in ``signoff/pending``. These remain, as
the README lists them:

- ``VDD`` drop of 2.88% passes the 3% limit but misses the 2.7% aim that we
  set to keep a margin for closure. The top ``VDD`` bump row lies at
  y = 229 um and the worst pin at y = 244 um in the lane macro row, where
  ``VSS`` has a bump row at y = 254 um. No change was tried.
- Two control mutants of the lanes' clock enable survive in sign-off; the
  own lane clock check catches the change that they make.
- Timing and power through the SRAMs rest on their typical-only views and
  the limits' power figures, so they are estimates.
- The power of the cells that the layout added (repair buffers 9.2 mW, clock
  tree 12.2 mW) is not recovered.
