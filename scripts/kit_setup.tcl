# Run-time ASAP7 kit for Mersey-BVG: tclsh scripts/kit_setup.tcl PLATFORM_DIR KIT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/kit_setup.tcl PLATFORM_DIR KIT_DIR"
    exit 2
}
lassign $argv platform kit

# Fresh folders
file delete -force $kit
foreach folder {lef lib gds verilog} {
    file mkdir [file join $kit $folder]
}

proc write_list {path items} {
    set out [open $path w]
    puts $out [join $items \n]
    close $out
}

# Copy a view into the kit, unpacking it if it is compressed
proc take {source folder} {
    set name [file tail $source]
    if {[file extension $name] eq ".gz"} {
        set name [file rootname $name]
        set in [open $source rb]
        zlib push gunzip $in
        set out [open [file join $folder $name] wb]
        fcopy $in $out
        close $in
        close $out
    } else {
        file copy $source [file join $folder $name]
    }
    return [file join $folder $name]
}

# Technology and standard-cell LEF
set lefs [list [take $platform/lef/asap7_tech_1x_201209.lef $kit/lef]]
foreach tag {L R SL} {
    lappend lefs [take $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef $kit/lef]
}

# Standard-cell GDS for the final merge
set gds {}
foreach tag {L R SL} {
    lappend gds [take $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds $kit/gds]
}

# The ICG cells' first falling arc from CLK to GCLK carries the condition
# "(ENA) + (!ENA * SE)". Where a case analysis holds ENA or SE at 1, the timer
# takes that arc in place of the unconditional one and passes no rising edge,
# so every register behind the gate looks unclocked. We drop that condition in
# our copies.
proc mend_clock_gates {path} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set falling 0
    foreach line $lines {
        if {$falling && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
            set falling 0
            continue
        }
        set falling [expr {[string trim $line] eq "timing_type : combinational_fall;"}]
        lappend kept $line
    }
    set out [open $path w]
    puts -nonewline $out [join $kept \n]
    close $out
}

# Standard-cell Liberty by corner, LVT first since it is the base Vt.
# SIMPLE also has a later FF release, and we take the one that matches the
# other corners.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner {SS TT FF} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        dict for {family release} $releases {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
            if {[llength $found] != 1} {
                puts stderr "kit_setup: no single $family $vt $corner Liberty in $platform"
                exit 1
            }
            set lib [take [lindex $found 0] $kit/lib]
            if {$family eq "SEQ"} {
                mend_clock_gates $lib
            }
            lappend libs $lib
        }
    }
    write_list $kit/lib_$corner.txt $libs
}

# Cell models for simulation. The platform ships RVT models only. LVT and
# SLVT cells have the same functions, so their models are renamed copies. The
# UDPs that the files share are guarded by defines, so one file can hold all.
set out [open $kit/verilog/asap7sc7p5t_cells.v w]
foreach tag {R L SL} {
    foreach source [lsort [glob $platform/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]] {
        set in [open $source]
        puts $out [string map [list _ASAP7_75t_R _ASAP7_75t_$tag] [read $in]]
        close $in
    }
}
close $out

# Macro list. The memory release withdrew the 256x64 single-port shape, so
# it is left out here and a netlist that still instances it cannot link.
set withdrawn {fakeram_256x64}
set shapes {}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
    set shape [file rootname [file tail $lef]]
    if {$shape in $withdrawn} continue
    set lib $platform/lib/NLDM/$shape.lib
    if {![file exists $lib]} {
        puts stderr "kit_setup: $shape has a LEF but no Liberty"
        exit 1
    }
    take $lef $kit/lef
    take $lib $kit/lib
    lappend shapes $shape
}
write_list $kit/macros.txt $shapes
write_list $kit/lef.txt $lefs
write_list $kit/gds.txt $gds

puts "kit_setup: [llength $shapes] macro shapes in $kit/macros.txt, $withdrawn left out"
