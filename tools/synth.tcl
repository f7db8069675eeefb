# Synthesis of Mersey-BVG at the SS corner

# Settings as key=value words, then the RTL files
set settings [dict create threads 1 stop none dont_use {}]
set sources {}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        lappend sources $word
    } elseif {$key eq "dont_use"} {
        dict lappend settings dont_use $value
    } else {
        dict set settings $key $value
    }
}
foreach key {kit out top} {
    if {![dict exists $settings $key]} {
        puts stderr "synth.tcl: $key= is missing"
        exit 2
    }
}
set kit [dict get $settings kit]
set out [dict get $settings out]
set top [dict get $settings top]
file mkdir $out
set_thread_count [dict get $settings threads]

proc read_list {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# Libraries. The first file sets the units (ps, fF), so the macros come last.
set shapes [read_list $kit/macros.txt]
foreach lib [read_list $kit/lib_SS.txt] {
    read_liberty $lib
}
foreach shape $shapes {
    read_liberty $kit/lib/$shape.lib
}
foreach lef [read_list $kit/lef.txt] {
    read_lef $lef
}
foreach shape $shapes {
    read_lef $kit/lef/$shape.lef
}
set_dont_use [dict get $settings dont_use]

# Registers as written: same names, same polarity, none merged
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart in the netlist's names so that cells can be counted by
# unit. Logic is still optimised across their borders.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
link_design
if {[dict get $settings stop] eq "link"} {
    puts "synth.tcl: $top links against [llength $shapes] macro shapes of the kit"
    exit 0
}

read_sdc -read_dir /opt/signoff [dict get $settings sdc]
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 40 -format end > $out/paths.txt
report_checks -group_path_count 5 > $out/worst_paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist -flat -paths $out/$top.v

# Count by unit. Cells between units, such as the inverters behind the
# QN-only flops of the working matrix, count under "top" with the reset
# synchronizers.
set units [dict create]
set vts [dict create L 0 R 0 SL 0]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name || ![regexp {^(u_(ingress|level_store|scheduler|merge|credit|regs)|g_lane\[\d+\]\.u_lane)$} $unit]} {
        set unit top
    }
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr units $unit.macros
        continue
    }
    dict incr units $unit
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr vts $vt
    }
}

set report [open $out/units.txt w]
puts $report [format "%-20s %8s %7s" unit cells macros]
foreach unit [lsort [dict keys $units]] {
    if {[string match *.macros $unit]} continue
    set macros [expr {[dict exists $units $unit.macros] ? [dict get $units $unit.macros] : 0}]
    puts $report [format "%-20s %8d %7d" $unit [dict get $units $unit] $macros]
}
puts $report ""
puts $report [format "standard cells %d, area %.1f um2" $cell_count $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
dict for {vt count} $vts {
    puts $report [format "%-4s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / max(1, $cell_count)}]]
}
close $report
