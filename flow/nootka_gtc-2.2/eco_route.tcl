# Release 2.2: the changed nets routed in a session of their own, every other net held

source [file join $::env(FLOW_DIR) lib common.tcl]

load_libraries
read_def [file join $::build_dir eco_edited.def]
set top_block [ord::get_db_block]

set channel [open [file join $::build_dir eco_nets.txt]]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set changed $name 1
}
close $channel

# Each held wire becomes special wiring of its net, which the routers take
# as fixed
proc hold_wire {net {hole {}} {hole_vias 0}} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {$hole ne "" && (![$shape isVia] || $hole_vias)} {
            lassign $hole x0 y0 x1 y1
            if {[$shape xMin] <= $x1 && $x0 <= [$shape xMax] && [$shape yMin] <= $y1 && $y0 <= [$shape yMax]} {
                continue
            }
        }
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# Branches: a net that keeps its wires gives its new loads to a net of their
# own. Its pin is a short piece of the kept wire on the ECO's layers, nearest
# the new loads, where the branch's wires will meet the kept ones.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The router reaches a pin only where a track of its layer crosses it both
# ways, and a piece of a jog between tracks has none
proc on_tracks {layer x0 y0 x1 y1} {
    set name [$layer getName]
    if {![info exists ::tracks($name)]} {
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set xs [$grid getGridX]
        set ys [$grid getGridY]
        set ::tracks($name) [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] \
            [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
    }
    lassign $::tracks($name) origin_x step_x origin_y step_y
    set track_x [expr {$origin_x + $step_x * int(ceil(double($x0 - $origin_x) / $step_x))}]
    set track_y [expr {$origin_y + $step_y * int(ceil(double($y0 - $origin_y) / $step_y))}]
    if {$track_x > $x1 || $track_y > $y1} {
        return 0
    }
    # A wire's centre line lies on a track; the router's small patches do not
    if {$x1 - $x0 < $y1 - $y0} {
        return [expr {(($x0 + $x1) / 2 - $origin_x) % $step_x == 0}]
    }
    return [expr {(($y0 + $y1) / 2 - $origin_y) % $step_y == 0}]
}
set branches {}
set reach [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set clear [expr {round(0.4 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set channel [open [file join $::build_dir eco_branches.txt]]
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name pins
    set net [$top_block findNet $name]
    set moving {}
    set sum_x 0
    set sum_y 0
    foreach item $pins {
        lassign $item inst_name pin
        set iterm [[$top_block findInst $inst_name] findITerm $pin]
        lappend moving $iterm
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $moving]}]
    set y [expr {$sum_y / [llength $moving]}]
    # Vias of the kept wire, which a branch's own via must stay clear of
    set vias {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lappend vias [list [expr {[$shape xMin] - $clear}] [expr {[$shape yMin] - $clear}] \
                [expr {[$shape xMax] + $clear}] [expr {[$shape yMax] + $clear}]]
        }
    }
    set piece ""
    set best 0
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        # A patch is no part of the wire's paths, so a branch ending on one
        # would stay apart from the net in extraction
        if {[$shape isVia] || [$walker isPatch] || [[$shape getTechLayer] getName] ni $::eco22(layers)} {
            continue
        }
        set near_x [expr {min(max($x, [$shape xMin]), [$shape xMax])}]
        set near_y [expr {min(max($y, [$shape yMin]), [$shape yMax])}]
        set d [expr {abs($near_x - $x) + abs($near_y - $y)}]
        set box [list [expr {max([$shape xMin], $near_x - $reach)}] [expr {max([$shape yMin], $near_y - $reach)}] \
            [expr {min([$shape xMax], $near_x + $reach)}] [expr {min([$shape yMax], $near_y + $reach)}]]
        set crowded 0
        foreach via $vias {
            lassign $via vx0 vy0 vx1 vy1
            if {[lindex $box 0] <= $vx1 && $vx0 <= [lindex $box 2] && [lindex $box 1] <= $vy1 && $vy0 <= [lindex $box 3]} {
                set crowded 1
            }
        }
        # A piece clear of the kept vias comes first, however far
        set score [expr {$d + ($crowded ? 1e9 : 0)}]
        if {($piece eq "" || $score < $best) && [on_tracks [$shape getTechLayer] {*}$box] &&
            [on_tracks [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set best $score
            set piece [concat [list [$shape getTechLayer]] $box]
            set piece_crowded $crowded
        }
    }
    if {$piece eq ""} {
        error "kept net $name has no wire on the ECO's layers for a branch to meet"
    }
    set branch [odb::dbNet_create $top_block "branch_[llength $branches]"]
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $branch
    }
    set bterm [odb::dbBTerm_create $branch [$branch getName]]
    $bterm setIoType INOUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    lassign $piece layer x0 y0 x1 y1
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    lappend branches [list $name [$branch getName] [$layer getName] $x0 $y0 $x1 $y1]
    # The kept wire is held with a hole at the pin, which its own metal
    # would shut in otherwise; the hole is only in this session. A pin next
    # to a kept via leaves the via out of the hole, unless no other piece
    # was on the tracks.
    hold_wire $net [list $x0 $y0 $x1 $y1] $piece_crowded
    $net setSpecial
    stage_log "ECO route: [$branch getName] of $name meets it on [$layer getName] at ($x0 $y0) ($x1 $y1)"
}
stage_log "ECO route: [llength $branches] branches from kept wires"

# Held nets: each wire becomes special wiring of its net, which the routers
# take as fixed. A read from the database crashes here, so the session reads
# the DEF.
set held {}
foreach item $branches {
    lappend held [$top_block findNet [lindex $item 0]]
}
foreach net [$top_block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    hold_wire $net
    $net setSpecial
    lappend held $net
}
stage_log "ECO route: [llength $held] nets held, [dict size $changed] to route"

set_routing_layers -signal $::eco22(route_layers)
set congestion_report [file join $::build_dir eco_congestion.rpt]
set drc_report [file join $::build_dir eco_drc.rpt]
global_route -congestion_report_file $congestion_report -allow_congestion
detailed_route -output_drc $drc_report -droute_end_iter $::eco22(route_iterations) -verbose 1
# A branch's pin lies on its net's kept wire, where the router sees two nets.
# Violations that name a branch or a kept net are left to the finishing
# session, which checks the joined net.
set ::kept_nets {}
foreach item $branches {
    lappend ::kept_nets [string map {\\ ""} [lindex $item 0]]
}
proc route_violations {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set count 0
    foreach item [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        set branch [regexp {net:branch_\d+} $item]
        foreach name [regexp -all -inline {net:\S+} [string map {\\ ""} $item]] {
            if {[string range $name 4 end] in $::kept_nets} {
                set branch 1
            }
        }
        if {!$branch} {
            incr count
        }
    }
    return $count
}
set violations [route_violations $drc_report]
stage_log "ECO route: detailed route leaves $violations violations, [expr {[report_markers $drc_report] - $violations}] more at branches"

# A violation against a held wire cannot be mended while it is held. Held
# nets with a wire within reach of a violation, and with every wire on the
# ECO's layers, are released and routed again, so no other mask changes.
proc violation_boxes {path} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set channel [open $path]
    set boxes {}
    foreach {- x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $channel]] {
        lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $layer]
    }
    close $channel
    return $boxes
}

set released {}
set reach [expr {round($::eco22(release_reach) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
for {set round 1} {$violations > 0 && $round <= $::eco22(release_rounds)} {incr round} {
    set boxes [violation_boxes $drc_report]
    set freed {}
    foreach net $held {
        if {$net in $released} {
            continue
        }
        set near 0
        set low 1
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {$layer ni $::eco22(layers)} {
                        set low 0
                    }
                }
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$sbox xMin] <= $x1 + $reach && $x0 - $reach <= [$sbox xMax] &&
                        [$sbox yMin] <= $y1 + $reach && $y0 - $reach <= [$sbox yMax]} {
                        set near 1
                    }
                }
            }
        }
        if {$near && $low} {
            lappend freed $net
        }
    }
    if {[llength $freed] == 0} {
        break
    }
    global_route -start_incremental
    foreach net $freed {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        lappend released $net
    }
    global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter $::eco22(route_iterations) -verbose 1
    set violations [route_violations $drc_report]
    stage_log "ECO route: round $round releases [llength $freed] held nets, [llength $released] in all, and leaves $violations violations"
}

# Only the changed and released nets' wires leave this session
set channel [open [file join $::build_dir eco_routed_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
    puts $channel $name
}
foreach net $released {
    puts $channel [$net getName]
}
close $channel
set channel [open [file join $::build_dir eco_branch_nets.txt] w]
foreach item $branches {
    puts $channel [join $item " "]
}
close $channel
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    if {[$net isSpecial]} {
        $net clearSpecial
    }
}
foreach item $branches {
    odb::dbBTerm_destroy [$top_block findBTerm [lindex $item 1]]
}
write_def [file join $::build_dir eco_routed.def]
if {$violations > 0} {
    error "detailed route of the changed nets leaves $violations violations (see $drc_report)"
}
