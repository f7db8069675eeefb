# Trial metal-only change: spare buffers on the two worst hold ends at FF
#
# The base layout's flow report (final.rpt, hold group clk at FF) names as
# its two worst hold ends two scan hops, each a flop's QN net into the next
# flop's SI pin: u_ingress.g_anchor[0].live[6] at +10.0 ps and
# g_lane[4].u_lane.stage_a_group_any[0] at +11.1 ps, with over 500 ps of
# setup slack each. Each SI pin moves onto a new net behind a spare
# BUFx4f of the nearest group (9.4 and 10.2 um away), which delays the hop
# and changes no function: the chain shifts the same bits, and in
# functional mode scan_en holds every flop on its D input.
#
# Written by hand from the base's reports; the pins, nets and spares named
# here are those of the layout built from commit 95363c4, and the patch
# runs on that layout only (make eco PATCH=eco/trial_hold.tcl at that
# commit). Later layouts have other net names; neither the build nor CI
# runs it.

set eco_reason "metal-only hold fix on the base's two worst hold ends at FF (scan hops), with spare buffers"
set eco_ends [list \
  {u_ingress.g_anchor[0].live[6]$_SDFF_PP0_/SI} \
  {g_lane[4].u_lane.stage_a_group_any[0]$_DFF_P_/SI} \
]

proc eco_patch {} {
  # End 1: the hop into u_ingress.g_anchor[0].live[6]
  eco_take_spare spare_g39_buf_0
  eco_connect spare_g39_buf_0 A {_05224_}
  eco_connect {u_ingress.g_anchor[0].live[6]$_SDFF_PP0_} SI eco_hold_0
  eco_connect spare_g39_buf_0 Y eco_hold_0

  # End 2: the hop into g_lane[4].u_lane.stage_a_group_any[0]
  eco_take_spare spare_g23_buf_0
  eco_connect spare_g23_buf_0 A net36330
  eco_connect {g_lane[4].u_lane.stage_a_group_any[0]$_DFF_P_} SI eco_hold_1
  eco_connect spare_g23_buf_0 Y eco_hold_1
}
