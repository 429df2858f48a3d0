# Release 2.2: the cones' connections on 2.1's finished layout, no cell touched

source [file join $::env(FLOW_DIR) lib common.tcl]

foreach name {START_DEF BASE_LISTING ECO_EDITS PYTHON_EXE} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}

# Start
# 2.2's masks are drawn for 2.1's base layers, so a start that lists
# differently stops the ECO before anything is read
set listing [file join $::env(FLOW_DIR) .. scripts base_listing.py]
if {[catch {exec $::env(PYTHON_EXE) $listing --def $::env(START_DEF) --compare $::env(BASE_LISTING)} message]} {
    puts $message
    error "ECO start $::env(START_DEF) is not the layout of $::env(BASE_LISTING)"
}
puts $message

load_libraries
read_def $::env(START_DEF)
set top_block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "instance $name is not in the start layout"
    }
    return $inst
}

proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name] ${name}_net] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return "NULL"
}

set start_cells [dict create]
foreach inst [$top_block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Nets named as a cell
# 2.1 names each spare tie net and open leaf buffer net after its cell, which
# a Verilog reader refuses, so such a net takes a suffix. A net's name is no
# part of any mask.
set renamed 0
foreach net [$top_block getNets] {
    if {[$top_block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
stage_log "ECO: $renamed nets named as a cell take the suffix _net"

# Connections
source $::env(ECO_EDITS)
foreach name $::eco_new_nets {
    if {[find_net $name] ne "NULL"} {
        error "new net $name is already in the start layout"
    }
    odb::dbNet_create $top_block $name
}
set changed [dict create]
set gained [dict create]
set lost [dict create]
foreach item $::eco_connections {
    lassign $item inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        error "net $net_name of $inst_name/$pin is in neither the start layout nor the new nets"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        dict set lost [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    dict lappend gained [$net getName] "[[$iterm getInst] getName] $pin"
}

# Every cell as it was: same master, place and orientation
set faults 0
foreach inst [$top_block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr faults
    }
}
if {$faults > 0 || [llength [$top_block getInsts]] != [dict size $start_cells]} {
    error "the edits changed $faults cells"
}

# Layers that a net's wires use
proc wire_layers {net} {
    set layers {}
    if {[$net getWire] eq "NULL"} {
        return $layers
    }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Changed nets lose their wires, which the route session draws again. A
# net that only gains loads and has wires above the ECO's layers keeps its
# wires, and the route session draws a branch from one of its pins to the
# new loads, so that no wire of a held layer is taken away.
set routed {}
set branches {}
foreach name [lsort [dict keys $changed]] {
    set net [find_net $name]
    set high {}
    foreach layer [wire_layers $net] {
        if {$layer ni $::eco22(layers)} {
            lappend high $layer
        }
    }
    if {[llength $high] > 0 && [dict exists $lost $name]} {
        error "net $name loses a pin and has wires on $high, which routing it again would change"
    }
    if {[llength $high] > 0} {
        lappend branches [list $name [dict get $gained $name]]
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $name
}
set channel [open [file join $::build_dir eco_nets.txt] w]
puts $channel [join $routed "\n"]
close $channel
set channel [open [file join $::build_dir eco_branches.txt] w]
foreach item $branches {
    puts $channel $item
}
close $channel
stage_log "ECO: [llength $::eco_connections] pins connected, [dict size $changed] nets changed, [llength $::eco_new_nets] new,\
    [llength $routed] to route, [llength $branches] to take a branch"

file mkdir $::build_dir
write_def [file join $::build_dir eco_edited.def]
write_verilog -remove_cells $::blk(fill_cells) [file join $::build_dir eco_edited.v]
