# SLVT share of the cells
#
# The repairs choose SLVT wherever it gains time. When the share of SLVT
# cells passes the limit, the SLVT cells with the most setup slack go back
# to LVT, the same cell in the base Vt, a batch at a time, so that the
# cells that pay for SLVT keep it.

proc slvt_count {} {
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $cells $slvt]
}

proc limit_slvt {share} {
  lassign [slvt_count] cells slvt
  set allowed [expr {int(floor($share * $cells))}]
  set excess [expr {[llength $slvt] - $allowed}]
  puts [format "vt: %d SLVT of %d cells (%.1f%%), limit %.1f%%" [llength $slvt] $cells \
    [expr {100.0 * [llength $slvt] / $cells}] [expr {100.0 * $share}]]
  if {$excess <= 0} {
    return
  }

  set keyed {}
  foreach inst $slvt {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    lappend keyed [list $slack $inst]
  }
  set swapped 0
  foreach item [lrange [lsort -real -decreasing -index 0 $keyed] 0 [expr {$excess - 1}]] {
    set inst [lindex $item 1]
    set base [regsub {_SL$} [[$inst getMaster] getName] {_L}]
    set lib_cell [get_lib_cells */$base]
    if {[llength $lib_cell] == 0} continue
    replace_cell [get_cells [$inst getName]] $lib_cell
    incr swapped
  }
  puts [format "vt: %d SLVT cells back to LVT, the least slack among them %.1f ps" $swapped \
    [lindex [lsort -real -decreasing -index 0 $keyed] [expr {$excess - 1}] 0]]
}
