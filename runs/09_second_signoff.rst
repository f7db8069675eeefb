Second whole sign-off
=====================

Run: ``make signoff`` in a clean clone of commit ``e1da955`` with an empty
build folder (synthesis, layout to GDS, ``signoff run -j 3 --record``, then
the own checks). About 110 minutes.

Sign-off's verdict::

    SIGNOFF FAIL mersey_bvg (not signed off): 29 passed; failed: record
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row mersey_bvg:record: remove the row
    figures: bench_scan_cycles=256 bench_latency_cycles=11 synth_cells=90249 die_area_um2=83004
             power_mw=147.47 period_ns=0.711 setup_slack_ns=0.017497 hold_slack_ns=0.007946 die_aspect=1.2458

Every check passed, LVS, DRC, ir (both rails under 3%), electrical and slack
included. The only failure is the pending row for the record file, which this
run wrote: ``runs/signoff.csv`` is committed from it and the row is removed,
so the next whole run is expected to pass; it has not been run. The own
checks (floorplan, clock insertion delay, SLVT share, layout gate, scan shift
through 17 chains, four-state reset check, equivalence) all passed after it.

Cells: synthesis gives 90,249, routing ends at 112,356 (fill, taps and decap
aside). Of the added cells, 16,126 are repair buffers (mostly the matrix and
eligibility broadcast), 3,059 hold buffers, 1,171 scan-enable buffers, 1,135
clock tree buffers, 704 port buffers and 1,011 remapped gates, from instance
names in the final netlist. Their share of the 147.5 mW was not measured.

Hold: the flow reports without common-path pessimism removal and on its own
extraction, sign-off with its per-corner extraction. On two layouts the gap
went both ways (+0.7 against +9.0 ps, +9.4 against +7.9 ps), so repair keeps
a 10 ps hold margin.
