# The clock check with an insertion limit of 200 ps, which no tree of this
# block meets, so the check must refuse it
set insertion_limit 200.0
source [file join [file dirname [info script]] .. .. .. scripts check_clock.tcl]
