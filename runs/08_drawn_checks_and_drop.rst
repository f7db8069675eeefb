Drawn checks and static drop on the mended GDS
==============================================

Run: ``signoff run signoff/mersey_bvg.toml --only drc,lvs,electrical,ir -j 6``
on the layout that ``make final`` built from commit ``1e9254e`` (port buffers
kept through repair, two repair rounds, GDS merged with absolute LEF paths).
Each check took 25 to 32 minutes, side by side.

Lines from the run::

    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row mersey_bvg:electrical:port_buffers: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row mersey_bvg:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 44 of 'Min. horizontal spacing between M4 : 40nm' at (114.39, 215.72) ... stock blocks have none
            note: the deck ran on 172 of the die's 858 windows; --seed draws others
            note: 154458 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 4.7879 % (at most 3), 33.5 mV at g_lane[2].u_lane.u_elig0.u_macro (97.985, 243.84)

Port buffers and LVS pass, so their pending rows went.

DRC
---

All 44 markers of M4.S.2 lie at the west edge of subscription macros
(R0, pins west) and the east edge of eligibility banks (MY, pins east), in
pairs 0.024 and 0.048 um in from the macro's edge. There the LEF draws a
signal pin as a 24 x 24 nm square at the edge and a supply pin from 48 nm
inward at the same height (for example ``rd_out[5]`` and ``VDD`` at
y = 2.688 um in ``fakeram7_256x32``), 24 nm apart against a rule of 40 nm.
The kit has no GDS for the SRAMs, so the GDS merge kept the shells that the
DEF reader filled with the LEF's pin shapes (datatype 251), and the deck read
them as M4. The merge now keeps only the labels and outline of those shells
(commit ``b582395``), so the GDS holds the router's wires up to each pin and
nothing of the abstract's own pin geometry. That is the markers' whole cause;
the next whole run checks it.

Static drop
-----------

VSS read 4.79% and VDD 2.88% on one grid. The straps and vias over the worst
macro (``g_lane[2].u_lane.u_elig0.u_macro``, 89.6 to 106.3 um by 233.4 to
255.0 um) do not explain the difference, since VSS has as much metal there as
VDD, and more risers:

=========================  ====  ====
Over the macro             VDD   VSS
=========================  ====  ====
M5 straps                  3     3
M4 to M5 vias              84    84
M6 straps                  2     2
M7 risers                  1     2
M7 to M8 via arrays        2     4
M9 straps                  1     2
=========================  ====  ====

The feed points do. The VDD array has a bump at (87.5, 229.1) um, beside the
macro, while the VSS array was offset from VDD by a quarter pitch where the
specification gives half. Its top row stood at y = 216.6 um and its columns at
x = 71.3 and 125.3 um, so the nearest VSS bump was about 33 um from the macro,
and the whole lane row above y = 216.6 um had none.

.. image:: img/ir_vss_before.png

The picture shows the worst VSS drop in each 1 um tile (blue is none, red is
35 mV, white has no pins), with the VSS feed points as black squares. The
bump script now offsets VSS by half a pitch in both directions (commit
``f7261b7``), which gives VSS rows at y = 4.1 to 254.1 um and columns at
x = 10.8 to 310.8 um, so a VSS row now runs along the top of the lane row.
The straps were left as they are. VDD's 2.88% passes the limit of 3% but
leaves little margin; the next whole run reads both rails again.

Not run here: the other sign-off checks, which the first whole run passed on
the layout before these changes.
