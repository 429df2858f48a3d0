# Long-life grade: derates, transition limits and the clock trunk rule

# Read the limit from the kit's Liberty files of this corner, so that a kit
# with a tighter default is never loosened by our own numbers.
proc longlife_kit_max_transition {corner} {
    set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
    lassign [split $corner _] process voltage
    set files [glob -nocomplain [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]]
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        lappend files {*}[glob -nocomplain [file join $kit sg13g2_sram lib ${macro}_${process}_${voltage}_*.lib]]
    }
    if {[llength $files] != 3} {
        error "longlife: expected the cell and two SRAM Liberty files for $corner in $kit, found [llength $files]"
    }
    set least {}
    foreach path $files {
        set unit {}
        set limit {}
        set channel [open $path]
        while {[gets $channel line] >= 0} {
            regexp {time_unit\s*:\s*"([^"]+)"} $line -> unit
            regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> limit
            if {[regexp {^\s*cell\s*\(} $line]} break
        }
        close $channel
        if {$unit ne "1ns" || $limit eq ""} {
            error "longlife: no default_max_transition in ns in $path"
        }
        if {$least eq "" || $limit < $least} { set least $limit }
    }
    return $least
}

# Corner of this session
# The role follows from the kit's corner name. A session that names both
# must agree, because a slow role on the fast corner would hide hold.
foreach name {PDK_ROOT SIGNOFF_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "longlife: $name is not set"
    }
}
set longlife_roles {slow slow typ typical fast fast}
set longlife_prefix [lindex [split $::env(SIGNOFF_CORNER) _] 0]
if {![dict exists $longlife_roles $longlife_prefix]} {
    error "longlife: no role for corner $::env(SIGNOFF_CORNER)"
}
set longlife_role [dict get $longlife_roles $longlife_prefix]
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "" && $::env(SIGNOFF_ROLE) ne $longlife_role} {
    error "longlife: SIGNOFF_ROLE $::env(SIGNOFF_ROLE) does not fit corner $::env(SIGNOFF_CORNER)"
}
set longlife_kit_slew [longlife_kit_max_transition $::env(SIGNOFF_CORNER)]

# Derates
set longlife_ocv 0.05
set longlife_end_of_life 0.07
set longlife_hold_capture 0.04
set_timing_derate -early -cell_delay [expr {1.0 - $longlife_ocv}]
set_timing_derate -early -net_delay [expr {1.0 - $longlife_ocv}]
set_timing_derate -late -net_delay [expr {1.0 + $longlife_ocv}]
switch -- $longlife_role {
    slow {
        # End of life slows every cell, clock and data alike, on top of OCV
        set_timing_derate -late -cell_delay [expr {(1.0 + $longlife_ocv) * (1.0 + $longlife_end_of_life)}]
    }
    typical {
        set_timing_derate -late -cell_delay [expr {1.0 + $longlife_ocv}]
    }
    fast {
        # Late clock paths are the capture side of hold, so this margin
        # lands on hold at the fast corner and only costs setup a little
        set_timing_derate -late -cell_delay [expr {1.0 + $longlife_ocv}]
        set capture [expr {(1.0 + $longlife_ocv) * (1.0 + $longlife_hold_capture)}]
        set_timing_derate -late -clock -cell_delay $capture
        set_timing_derate -late -clock -net_delay $capture
    }
}

# Transition limits
set_max_transition [expr {min(0.8, $longlife_kit_slew)}] [current_design]
set_max_transition -clock_path [expr {min(0.4, $longlife_kit_slew)}] [all_clocks]

# Clock trunk rule, called by the clock stage once the technology is loaded.
# Width and spacing are twice the technology LEF's minimum on each layer.
proc longlife_trunk_ndr {{name trunk_2w2s} {layers {Metal4 Metal5}}} {
    set tech [[ord::get_db] getTech]
    set micron [$tech getDbUnitsPerMicron]
    set widths {}
    set spacings {}
    foreach layer $layers {
        set shape [$tech findLayer $layer]
        if {$shape eq "NULL" || $shape eq ""} {
            error "longlife: layer $layer is not in the technology"
        }
        set width [$shape getWidth]
        set spacing [$shape getSpacing]
        if {$width <= 0 || $spacing <= 0} {
            error "longlife: no minimum width or spacing for $layer"
        }
        lappend widths $layer [expr {2.0 * $width / $micron}]
        lappend spacings $layer [expr {2.0 * $spacing / $micron}]
    }
    create_ndr -name $name -width $widths -spacing $spacings
    return $name
}
