# Macro placement
#
# Every macro's pins sit on the left edge of its R0 view (M4), so MY turns
# them east. Macros are found by master and by the index in their path.

# Channels
# A level-store channel keeps 14.4 um of rows between the halos, enough for
# taps, and holds the write-back logic of its macros. A lane channel keeps
# no rows and carries only the routes of its lane's 351 macro pins.
set halo 2.0
set store_channel 18.4
set lane_channel 8.0

# Macros by role
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256" && [regexp {g_macro\\?\[(\d+)\\?\]} $name -> index]} {
    set store($index) $inst
  } elseif {[regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_(sub|elig0|elig1)\.} $name -> lane role]} {
    set lane_macro($lane,$role) $inst
  } else {
    error "macros: $name ($master) has no place in the floorplan"
  }
}
set store_count [array size store]
set lane_count [expr {[array size lane_macro] / 3}]
if {$store_count != 16 || $lane_count != 8} {
  error "macros: found $store_count level-store and $lane_count lane macro sets, expected 16 and 8"
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# A macro's M4 pins fall on tracks when its y is a whole number of M4
# pitches. Macro heights are whole pitches too, so rows and columns are
# started from an edge rounded inward and then stacked exactly.
set pitch 0.048
set south_edge [expr {ceil(($core_lly + $halo) / $pitch - 1e-6) * $pitch}]
set north_edge [expr {floor(($core_ury - $halo) / $pitch + 1e-6) * $pitch}]

lassign [macro_size $store(0)] store_width store_height
lassign [macro_size $lane_macro(0,elig0)] elig_width elig_height

# Stacked macros stand one gap apart. Abutted, the clock and enable pins at
# the top of the lower macro sit within an M4 spacing of the upper macro's
# supply pin at its bottom edge, and the router left 29 violations there.
# The gap is ten M4 pitches, so the macros stay on the track grid.
set stack_gap [expr {10 * $pitch}]
set store_step [expr {$store_height + $stack_gap}]
set elig_step [expr {$elig_height + $stack_gap}]
lassign [macro_size $lane_macro(0,sub)] sub_width sub_height
set lane_width [expr {$elig_width + $lane_channel + $sub_width}]

# One lane's macros
# The two eligibility banks are stacked with pins east, and the subscription
# macro faces them with pins west, so the lane's pins share one channel that
# opens toward the lane logic. The channel is for routing only.
proc place_lane {lane x} {
  global lane_macro north_edge elig_width elig_height elig_step sub_height lane_channel
  set sub_x [expr {$x + $elig_width + $lane_channel}]
  place_sram $lane_macro($lane,elig0) $x [expr {$north_edge - $elig_height}] MY
  place_sram $lane_macro($lane,elig1) $x [expr {$north_edge - $elig_step - $elig_height}] MY
  place_sram $lane_macro($lane,sub) $sub_x [expr {$north_edge - $sub_height}] R0
}

# Level store
# Macro m holds levels 4m to 4m+3. The columns stand on the south edge, one
# halo inside the core, with the macros of a column one gap apart.
proc place_store_column {indexes x orient} {
  global store south_edge store_step
  set y $south_edge
  foreach index $indexes {
    place_sram $store($index) $x $y $orient
    set y [expr {$y + $store_step}]
  }
}

set store_top [expr {$south_edge + 3 * $store_step + $store_height}]

# Two columns of the level store on each side of the lanes, all pins
# facing the lanes
set x [expr {$core_llx + $halo}]
place_store_column {0 1 2 3} $x MY
set x [expr {$x + $store_width + $store_channel}]
place_store_column {4 5 6 7} $x MY
set x [expr {$core_urx - $halo - $store_width}]
place_store_column {12 13 14 15} $x R0
set x [expr {$x - $store_channel - $store_width}]
place_store_column {8 9 10 11} $x R0

# Lane macros in one row on the north edge, split at the middle to leave
# the clock pin a gap. The row is centred, which leaves the corners above
# the level store open for the book-change, credit and view pins. Those
# pins must not sit beside the level store, whose crossing nets fill M6.
set clock_gap 10.0
set middle [expr {($core_llx + $core_urx) / 2}]
set x [expr {$middle - $clock_gap / 2 - 4 * $lane_width}]
if {$x < $core_llx + $halo || $middle + $clock_gap / 2 + 4 * $lane_width > $core_urx - $halo} {
  error "macros: the north row needs [format %.1f [expr {8 * $lane_width + $clock_gap}]] um"
}
if {$north_edge - $elig_step - $elig_height < $store_top + $halo + 14.0} {
  error "macros: no rows left between the level store and the lane row"
}
for {set lane 0} {$lane < 4} {incr lane} {
  place_lane $lane [expr {$x + $lane * $lane_width}]
  place_lane [expr {$lane + 4}] [expr {$middle + $clock_gap / 2 + $lane * $lane_width}]
}

