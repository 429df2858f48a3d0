# nootka_gtc floorplan: outline, macro rows, keep-outs, pins, tracks, grid

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macros by wrapper instance
set macros [dict create]
set macro_area 0.0
foreach inst [macro_insts] {
    if {[lsearch -exact $::blk(macro_masters) [[$inst getMaster] getName]] < 0} {
        error "unexpected block [$inst getName] of [[$inst getMaster] getName]"
    }
    regsub {\\?[./]u_macro$} [$inst getName] {} role
    dict set macros $role $inst
    lassign [master_size $inst] width height
    set macro_area [expr {$macro_area + $width * $height}]
}
foreach role [concat $::blk(north_row) $::blk(south_row)] {
    if {$role ne "GAP" && ![dict exists $macros $role]} {
        error "no macro found for $role"
    }
}
if {[dict size $macros] != [llength [concat $::blk(north_row) $::blk(south_row)]] - 2} {
    error "netlist holds [dict size $macros] macros, the plan places [expr {[llength [concat $::blk(north_row) $::blk(south_row)]] - 2}]"
}

# Outline from the utilization rule
set netlist_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set netlist_cell_area [expr {$netlist_cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set core_area [expr {($::blk(cell_area_um2) + $macro_area) / $::blk(target_util)}]
set core_height [snap_up [expr {sqrt($core_area / $::blk(aspect))}] $row_height]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $::blk(core_margin_x)}]
set die_height [expr {$core_height + 2 * $::blk(core_margin_y)}]
stage_log [format "cell area %.0f um2 frozen, %.0f um2 in this netlist; macros %.0f um2" \
    $::blk(cell_area_um2) $netlist_cell_area $macro_area]
stage_log [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($::blk(cell_area_um2) + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $::blk(core_margin_x) $::blk(core_margin_y) \
        [expr {$::blk(core_margin_x) + $core_width}] [expr {$::blk(core_margin_y) + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::blk(track_pitch_x) -y_offset 0 -y_pitch $::blk(track_pitch_y)
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro rows
lassign [core_box] core_x1 core_y1 core_x2 core_y2
proc row_width {roles macros} {
    set width 0.0
    set previous ""
    foreach role $roles {
        if {$role eq "GAP"} {
            set width [expr {$width + $::blk(port_gap)}]
        } else {
            if {$previous ne "" && $previous ne "GAP"} {
                set width [expr {$width + $::blk(macro_spacing)}]
            }
            set width [expr {$width + [lindex [master_size [dict get $macros $role]] 0]}]
        }
        set previous $role
    }
    return $width
}

# Returns the x span of the port gap
proc place_row {roles macros edge} {
    lassign [core_box] core_x1 core_y1 core_x2 core_y2
    set width [row_width $roles $macros]
    if {$width > $core_x2 - $core_x1} {
        error "the $edge row needs $width um, the core is [expr {$core_x2 - $core_x1}] um wide"
    }
    set x [snap_down [expr {$core_x1 + ($core_x2 - $core_x1 - $width) / 2.0}] 0.48]
    set previous ""
    set gap {}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach role $roles {
        if {$role eq "GAP"} {
            set gap [list $x [expr {$x + $::blk(port_gap)}]]
            set x [expr {$x + $::blk(port_gap)}]
            set previous GAP
            continue
        }
        if {$previous ne "" && $previous ne "GAP"} {
            set x [expr {$x + $::blk(macro_spacing)}]
        }
        set inst [dict get $macros $role]
        lassign [master_size $inst] width height
        if {$edge eq "north"} {
            set orient R0
            set y [expr {$core_y2 - $height}]
        } else {
            set orient MX
            set y $core_y1
        }
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        stage_log [format "%-14s %-32s %s at (%.2f, %.2f)" $role [[$inst getMaster] getName] $orient $x $y]
        set x [expr {$x + $width}]
        set previous $role
    }
    return $gap
}
set north_gap [place_row $::blk(north_row) $macros north]
set south_gap [place_row $::blk(south_row) $macros south]

# Keep-outs: rows are cut around each macro; the pin edge keeps a band of
# rows at reduced density for the capture flops and hold buffers.
cut_rows -halo_width_x $::blk(halo_side) -halo_width_y $::blk(halo_pin_edge)
foreach inst [macro_insts] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y2 [expr {[$box yMin] / double($dbu) - $::blk(halo_pin_edge)}]
        set y1 [expr {$y2 - 15.12}]
    } else {
        set y1 [expr {[$box yMax] / double($dbu) + $::blk(halo_pin_edge)}]
        set y2 [expr {$y1 + 15.12}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 70
}

# Pins by edge; the north and south sets go into the port gaps
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
# The regions stop 2 um short of the macros, since a pin at the region's end
# would overhang the gap by half its width
proc gap_region {side gap} {
    lassign $gap x1 x2
    return [format "%s:%.2f-%.2f" $side [expr {$x1 + 2.0}] [expr {$x2 - 2.0}]]
}

# Signal pins of a DEF: name to {layer x1 y1 x2 y2 status} in um, the shape
# already moved to its place. Supply pins are left to the grid.
proc read_def_pins {path} {
    if {![file exists $path]} {
        error "pin DEF $path is missing"
    }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set units 0
    set inside 0
    set pins [dict create]
    set name ""
    foreach line $lines {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
            continue
        }
        if {[regexp {^PINS } $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^END PINS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set layer ""
            set special [regexp {\+ SPECIAL} $line]
        }
        if {$layer eq "" && [regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x1 y1 x2 y2]} {
            continue
        }
        if {[regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> status x y orient] && !$special} {
            if {$orient ne "N" || $layer eq "" || $units == 0} {
                error "pin $name in $path is not a plain placed shape"
            }
            set scale [expr {1.0 / $units}]
            dict set pins $name [list $layer [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}] \
                [expr {($x + $x2) * $scale}] [expr {($y + $y2) * $scale}] $status]
        }
    }
    if {[dict size $pins] == 0} {
        error "$path holds no signal pins"
    }
    return $pins
}

if {[info exists ::blk(pin_def)]} {
    # Every port where the DEF has it, and no pin of the DEF left over
    set pins [read_def_pins $::blk(pin_def)]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            error "port $name has no pin in $::blk(pin_def)"
        }
        lassign [dict get $pins $name] layer x1 y1 x2 y2 status
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] {*}[expr {$status eq "PLACED" ? "-placed_status" : ""}]
        dict unset pins $name
    }
    if {[dict size $pins] > 0} {
        error "pins of $::blk(pin_def) that name no port: [dict keys $pins]"
    }
    stage_log "[llength [$block getBTerms]] pins placed as in $::blk(pin_def)"
} else {
    set_io_pin_constraint -pin_names [port_names $::blk(pins_north)] -region [gap_region top $north_gap]
    set_io_pin_constraint -pin_names [port_names $::blk(pins_south)] -region [gap_region bottom $south_gap]
    set_io_pin_constraint -pin_names [port_names $::blk(pins_east)] -region right:*
    set_io_pin_constraint -pin_names [port_names $::blk(pins_west)] -region left:*
    place_pins -hor_layers $::blk(pin_layers_hor) -ver_layers $::blk(pin_layers_ver) -min_distance 2 -min_distance_in_tracks
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails are fed from TopMetal1 by via stacks and Metal5 stays off the
# channel for the clock trunk. With Metal5 straps there the grid generator
# could not connect the rails under straps of the other net (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::blk(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::blk(tm1_width) -pitch $::blk(tm1_pitch) \
    -offset [expr {$::blk(tm1_pitch) / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid: Metal5 across the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $::blk(macro_masters) -voltage_domains CORE \
    -halo [list $::blk(halo_side) $::blk(halo_pin_edge) $::blk(halo_side) $::blk(halo_pin_edge)]
add_pdn_stripe -grid sram -layer Metal5 -width $::blk(m5_macro_width) -pitch $::blk(m5_macro_pitch) \
    -offset [expr {$::blk(m5_macro_pitch) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
