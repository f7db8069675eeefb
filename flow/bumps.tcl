# Bump feed points for static IR
#
# The block is fed from the chip's bumps above it, taken as a square array
# on M9 for each net, VSS offset by half a pitch in both directions from VDD.
# A bump covers a 16 um pad, so it feeds every M9 strap of its net under the
# pad.
#
# Pitch: about 190 mW (100 mW of macros, 50 mW of logic, 40 mW of clock
# tree) at 0.7 V is 0.27 A, or 3.3 uA/um2 over the core and some 5 uA/um2
# in the lane cluster. The M8/M9 mesh, 1.6 um straps every 10.8 um or a
# sheet of 2.4 ohm/sq, then drops 9 mV at a 50 um pitch in the cluster. That
# leaves 12 mV of the 21 mV (3%) for the straps, vias and rails below.
set bump_pitch 50.0
set bump_pad 16.0

proc net_straps {net_name layer_name} {
  global block dbu
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return $centres
}

set bump_file $pnr_dir/power_sources.toml
set out [open $bump_file w]
puts $out "# Bump feed points, [format %.1f $bump_pitch] um pitch for each net"
foreach net {VDD VSS} shift {0.0 0.5} {
  set straps [net_straps $net M9]
  set points {}
  set columns [expr {int(floor($core_width / $bump_pitch))}]
  set rows [expr {int(floor($core_height / $bump_pitch))}]
  set x_start [expr {$core_llx + ($core_width - ($columns - 1) * $bump_pitch) / 2 - $shift * $bump_pitch / 2}]
  set y_start [expr {$core_lly + ($core_height - ($rows - 1) * $bump_pitch) / 2 - $shift * $bump_pitch / 2}]
  for {set i 0} {$i < $columns + ($shift > 0)} {incr i} {
    set x [expr {$x_start + $i * $bump_pitch}]
    if {$x < $core_llx || $x > $core_urx} continue
    for {set j 0} {$j < $rows + ($shift > 0)} {incr j} {
      set y [expr {$y_start + $j * $bump_pitch}]
      if {$y < $core_lly || $y > $core_ury} continue
      set nearest {}
      set nearest_distance 1e9
      foreach strap $straps {
        lassign $strap strap_x y0 y1
        if {$y < $y0 || $y > $y1} continue
        set distance [expr {abs($strap_x - $x)}]
        if {$distance <= $bump_pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
        if {$distance < $nearest_distance} {
          set nearest $strap_x
          set nearest_distance $distance
        }
      }
      if {$nearest_distance > $bump_pad / 2 && $nearest ne {}} {
        lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
      }
    }
  }
  puts $out "power.sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "bumps: $net fed at [llength $points] points"
}
close $out
