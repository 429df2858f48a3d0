# Clock trunk wire by layer and rule, from a routed database or DEF

foreach name {BLOCK FLOW_DIR STAGE_DB} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set ::env(BUILD_DIR) [file dirname $::env(STAGE_DB)]
source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::block_dir clock.tcl]

load_libraries
if {![file exists $::env(STAGE_DB)]} {
    error "layout $::env(STAGE_DB) is missing"
}
if {[string match *.def $::env(STAGE_DB)]} {
    read_def $::env(STAGE_DB)
} else {
    read_db $::env(STAGE_DB)
}

# A known bad case may alter the layout before the report
if {[info exists ::env(TRUNK_CASE)] && $::env(TRUNK_CASE) ne ""} {
    puts "case: $::env(TRUNK_CASE)"
    source $::env(TRUNK_CASE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [split $::blk(trunk_layers) -] low high
set tech [ord::get_db_tech]
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $high_level} {
        lappend layers [$layer getName]
    }
}

# Wire below the trunk layers is pin access: no piece longer than this,
# and no more than this for each pin of the net (um)
set access_length 5.0

set trunks [clock_network $::blk(clock_ports)]
set faults 0
set checked 0
set open_room 0
set totals [dict create]
puts [format "%-36s %5s %-12s %s  %s" net level rule [join [lmap layer $layers {format %9s $layer}] " "] "verdict"]
foreach name [lsort -dictionary [dict keys $trunks]] {
    lassign [dict get $trunks $name] kind level
    if {$kind ne "trunk"} {
        continue
    }
    set net [$block findNet $name]

    # A spare's leaf buffer kept as clock room has its output open, so its
    # net has the driver alone and nothing to route
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 1 && [llength [$net getITerms]] == 1 &&
        [string match spare_* [[[lindex [$net getITerms] 0] getInst] getName]]} {
        incr open_room
        continue
    }
    incr checked
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    set lengths [dict create]
    set access 0.0
    set longest 0.0
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
            dict set lengths [$layer getName] [expr {([dict exists $lengths [$layer getName]] ? [dict get $lengths [$layer getName]] : 0.0) + $length}]
            dict set totals [$layer getName] [expr {([dict exists $totals [$layer getName]] ? [dict get $totals [$layer getName]] : 0.0) + $length}]
            set level_of [$layer getRoutingLevel]
            if {$level_of < $low_level || $level_of > $high_level} {
                set access [expr {$access + $length}]
                set longest [expr {max($longest, $length)}]
            }
        }
    }
    set problems {}
    if {$wire eq "NULL"} {
        lappend problems "not routed"
    }
    if {$rule_name ne $::blk(trunk_rule)} {
        lappend problems "rule $rule_name"
    }
    if {$longest > $access_length || $access > $access_length * $pins} {
        lappend problems [format "%.1f um outside %s, longest piece %.1f um" $access $::blk(trunk_layers) $longest]
    }
    set row [lmap layer $layers {format %9.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]}]
    puts [format "%-36s %5d %-12s %s  %s" $name $level $rule_name [join $row " "] [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "ok"}]]
    if {[llength $problems] > 0} {
        incr faults
    }
}
puts [format "%-36s %5s %-12s %s" total "" "" [join [lmap layer $layers {format %9.1f [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0.0}]}] " "]]
puts "$checked trunk nets, $faults with faults, $open_room open outputs of spare leaf buffers set apart"
if {$checked == 0} {
    error "trunk report: no clock trunk nets found"
}
if {$faults > 0} {
    error "trunk report: $faults of $checked trunk nets off $::blk(trunk_layers) or without $::blk(trunk_rule)"
}
