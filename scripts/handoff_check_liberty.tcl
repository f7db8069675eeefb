# Timing abstract against the block's own timing at its ports, at one corner

set kit $::env(KIT)
set corner $::env(CORNER)
set tag [string toupper $corner]
set liberty $::env(LIBERTY)

# Largest difference between the abstract and the block, in ps
set tolerance 2.0
set output_tolerance 2.0
# External load on every output, as in the SDC, in fF
set output_load 10.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Abstract
# Each port's arcs: for inputs the setup and hold value at zero clock and
# data transition, for outputs the late and early clock-to-output row at
# zero clock transition, by load. The model keeps early times in the groups
# that carry an sdf_cond.
proc read_abstract {path} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set templates {}
  set ports {}
  set depth 0
  set pin ""
  set template ""
  set group ""
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^lu_table_template\((\w+)\)} $line -> template]} {
      set depth_template [expr {$depth + 1}]
    } elseif {$template ne "" && [regexp {^variable_(\d) : (\w+);} $line -> number name]} {
      dict set templates $template variable_$number $name
    } elseif {$template ne "" && [regexp {^index_(\d)\("([^"]*)"\);} $line -> number values]} {
      dict set templates $template index_$number [split $values ,]
    } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
      dict set ports $pin arcs {}
      set depth_pin [expr {$depth + 1}]
    } elseif {$pin ne "" && [regexp {^direction : (\w+);} $line -> direction]} {
      dict set ports $pin direction $direction
    } elseif {$pin ne "" && [regexp {^capacitance : ([-0-9.e]+);} $line -> capacitance]} {
      dict set ports $pin capacitance $capacitance
    } elseif {$pin ne "" && [regexp {^timing\(\)} $line]} {
      set group [dict create related "" type "" early 0]
    } elseif {$group ne "" && [regexp {^related_pin : "([^"]+)";} $line -> related]} {
      dict set group related $related
    } elseif {$group ne "" && [regexp {^timing_type : (\w+);} $line -> type]} {
      dict set group type $type
    } elseif {$group ne "" && [regexp {^sdf_cond} $line]} {
      dict set group early 1
    } elseif {$group ne "" && [regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table table_template]} {
      set reading [list $table $table_template]
    } elseif {$group ne "" && [info exists reading] && [regexp {^values\("([^"]*)"} $line -> row]} {
      dict set group tables [lindex $reading 0] [list [lindex $reading 1] [split $row ,]]
      unset reading
    }
    set opened [expr {[string length $line] - [string length [string map {\{ ""} $line]]}]
    set closed [expr {[string length $line] - [string length [string map {\} ""} $line]]}]
    set depth [expr {$depth + $opened - $closed}]
    if {$template ne "" && $depth < $depth_template} {
      set template ""
    }
    if {$group ne "" && $closed && $depth == $depth_pin} {
      dict with ports $pin {
        lappend arcs $group
      }
      set group ""
    }
    if {$pin ne "" && $depth < $depth_pin} {
      set pin ""
    }
  }
  return [list $templates $ports]
}

lassign [read_abstract $liberty] templates ports
if {[dict size $ports] == 0} {
  puts "FAIL no pins read from $liberty"
  puts "handoff_check_liberty: $corner failed"
  exit 1
}

# Block at the corner, with the abstract's constraints and parasitics
foreach lib [split [string trim [exec cat $kit/lib_$tag.txt]]] {
  read_liberty $lib
}
foreach macro [split [string trim [exec cat $kit/macros.txt]]] {
  read_liberty $kit/lib/$macro.lib
}
read_db $::env(PNR_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

# The abstract leaves clock uncertainty to the chip, and times the reset and
# scan inputs by their register checks where the SDC bounds them by
# set_max_delay, so the block is timed the same way here.
set_clock_uncertainty 0 [all_clocks]
set_load $output_load [all_outputs]
unset_path_exceptions -setup -from [get_ports {rst_n presetn scan_in[*]}]

# Setup or hold value of the block at an input for one data edge, or "" if
# no such check starts there
proc block_check {port edge min_max} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    return ""
  }
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set edge_time [sta::time_sta_ui [$end target_clk_time]]
  set launch [get_property [get_ports $port] arrival_${min_max}_${edge}]
  if {$min_max eq "max"} {
    return [expr {($arrival - $launch) - ($required - $edge_time)}]
  }
  return [expr {($required - $edge_time) - ($arrival - $launch)}]
}

# Clock-to-output row of the abstract at a total load. The total holds the
# output pin's own capacitance as well as the external load, as a timer
# reading the abstract counts it, and the tables start at that capacitance.
proc at_load {template row load} {
  global templates
  if {[dict get $templates $template variable_2] ne "total_output_net_capacitance"} {
    error "template $template is not indexed by load"
  }
  set loads [dict get $templates $template index_2]
  for {set index 1} {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {incr index} {}
  set low [lindex $loads $index-1]
  set high [lindex $loads $index]
  set fraction [expr {($load - $low) / ($high - $low)}]
  return [expr {[lindex $row $index-1] + $fraction * ([lindex $row $index] - [lindex $row $index-1])}]
}

proc compare {what port edge abstract block {tolerance ""}} {
  if {$tolerance eq ""} {
    set tolerance $::tolerance
  }
  if {$block eq ""} {
    fail "$what $port $edge: the abstract has [format %.2f $abstract] ps, the block times no such path"
    return 0
  }
  if {abs($abstract - $block) > $tolerance} {
    fail [format "%s %s %s: abstract %.2f ps, block %.2f ps" $what $port $edge $abstract $block]
    return 0
  }
  return 1
}

set compared 0
set worst 0.0
set worst_output 0.0
set clock_ports {clk pclk}

# Inputs: setup and hold at zero transitions, with the SDC's derates
set untimed {}
foreach port [lmap input [all_inputs] {get_full_name $input}] {
  if {$port in $clock_ports} continue
  if {![dict exists $ports $port]} {
    fail "arcs $port: input missing from the abstract"
    continue
  }
  set arcs [dict get $ports $port arcs]
  if {[dict get $ports $port capacitance] <= 0} {
    fail "capacitance $port: [dict get $ports $port capacitance] fF"
  }
  foreach {check type min_max} {setup setup_rising max hold hold_rising min} {
    set found [lsearch -all -inline -index 3 $arcs $type]
    foreach edge {rise fall} table {rise_constraint fall_constraint} {
      set block [block_check $port $edge $min_max]
      set group [lindex $found 0]
      if {$group eq "" || ![dict exists $group tables $table]} {
        if {$block ne ""} {
          fail "arcs $port: no $check $edge arc, the block has [format %.2f $block] ps"
        }
        continue
      }
      set abstract [lindex [dict get $group tables $table] 1 0]
      if {[compare $check $port $edge $abstract $block]} {
        incr compared
        set worst [expr {max($worst, abs($abstract - $block))}]
      }
    }
  }
  if {![llength $arcs]} {
    lappend untimed $port
  }
}

# Clock pins
foreach port $clock_ports {
  if {![dict exists $ports $port]} {
    fail "clock $port missing from the abstract"
    continue
  }
  set types [lmap group [dict get $ports $port arcs] {dict get $group type}]
  foreach type {max_clock_tree_path min_clock_tree_path min_pulse_width} {
    if {$type ni $types} {
      fail "clock $port has no $type arc"
    }
  }
}

# Outputs: clock-to-output without derates, which the chip applies to the
# abstract's delays as to any cell's
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
foreach port [lmap output [all_outputs] {get_full_name $output}] {
  if {![dict exists $ports $port] || ![llength [dict get $ports $port arcs]]} {
    fail "arcs $port: output has no clock-to-output arc in the abstract"
    continue
  }
  foreach group [dict get $ports $port arcs] {
    if {[dict get $group type] ne "rising_edge"} continue
    set min_max [expr {[dict get $group early] ? "min" : "max"}]
    foreach edge {rise fall} table {cell_rise cell_fall} {
      lassign [dict get $group tables $table] template row
      set abstract [at_load $template $row [expr {$output_load + [dict get $ports $port capacitance]}]]
      set block [get_property [get_ports $port] arrival_${min_max}_${edge}]
      if {[compare "clock-to-output $min_max" $port $edge $abstract $block $output_tolerance]} {
        incr compared
        set worst_output [expr {max($worst_output, abs($abstract - $block))}]
      }
    }
  }
}

puts "inputs without arcs, which the block does not time: [join $untimed { }]"
puts [format "handoff_check_liberty: %d arcs compared, largest difference %.2f ps at inputs (bound %.1f), %.2f ps at outputs (bound %.1f)" \
  $compared $worst $tolerance $worst_output $output_tolerance]
if {$failures} {
  puts "handoff_check_liberty: $corner failed, $failures failures"
  exit 1
}
puts "handoff_check_liberty: $corner passed"
