# Scan insertion for nootka_gtc: flop swap after the floorplan, stitching by
# location after the first global placement

proc scan_master_for {master_name} {
    if {![regexp {^sg13g2_df(.*)$} $master_name -> suffix]} {
        return ""
    }
    return [[ord::get_db] findMaster sg13g2_sdf$suffix]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set name [$master getName]
        if {[$master findMTerm SCE] ne "NULL"} {
            incr kept
            continue
        }
        set scan_master [scan_master_for $name]
        if {$scan_master eq "" || $scan_master eq "NULL"} {
            continue
        }
        set inst_name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr swapped
    }
    stage_log "scan: $swapped flops swapped, $kept already scan flops"
}

# Clock gates that synthesis adds come with their test enable tied low, and
# would stop their registers in shift. They take test_mode like the RTL's own.
proc scan_gate_test_enables {} {
    set block [ord::get_db_block]
    set test_mode [port_net test_mode]
    set tied 0
    foreach inst [$block getInsts] {
        if {![clock_gate_cell $inst]} {
            continue
        }
        set enable [$inst findITerm SCE]
        set net [$enable getNet]
        if {$net eq $test_mode} {
            continue
        }
        set driver ""
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    set driver [$iterm getInst]
                }
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_tie(lo|hi)$} [[$driver getMaster] getName]]} {
            error "scan: test enable of [$inst getName] is neither test_mode nor tied"
        }
        $enable disconnect
        $enable connect $test_mode
        incr tied
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    stage_log "scan: $tied clock gates from synthesis take test_mode"
}

# Clock port that reaches a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Scan units: a synchronizer's two stages stay together, first stage first,
# so that its first stage never ends a chain and its output fans out to the
# second stage alone.
proc scan_units {flops} {
    lassign $::blk(scan_pairs) first second
    # A stage name ends the register's name, or is followed only by a bit
    # index or the synthesis suffix, so that stage1_x is no synchronizer
    set tail {((\$_|\[).*)?$}
    set by_name [dict create]
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
    }
    set paired [dict create]
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp "^(.+\[./\])${first}${tail}" $name -> prefix]} {
            set partner ""
            dict for {other other_inst} $by_name {
                if {[string first "$prefix$second" $other] == 0 &&
                    [regexp "^[string map {. \\. [ \\[ ] \\] $ \\$} $prefix]${second}${tail}" $other]} {
                    set partner $other_inst
                    break
                }
            }
            if {$partner eq ""} {
                error "synchronizer stage $name has no second stage"
            }
            dict set paired [$partner getName] 1
            lappend units [concat [inst_center $inst] [list [list $inst $partner]]]
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $paired $name]} {
            continue
        }
        set is_first 0
        foreach unit $units {
            if {[lindex $unit 2 0] eq $inst} {
                set is_first 1
                break
            }
        }
        if {!$is_first} {
            lappend units [concat [inst_center $inst] [list [list $inst]]]
        }
    }
    return $units
}

proc unit_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# Splits units, sorted by one coordinate, into parts of equal flop count
proc split_units {units parts index} {
    set sorted [lsort -real -index $index $units]
    set total [unit_count $sorted]
    set result {}
    set part {}
    set taken 0
    set boundary 1
    foreach unit $sorted {
        lappend part $unit
        incr taken [llength [lindex $unit 2]]
        if {$boundary < $parts && $taken >= $total * $boundary / double($parts)} {
            lappend result $part
            set part {}
            incr boundary
        }
    }
    lappend result $part
    while {[llength $result] < $parts} {
        lappend result {}
    }
    return $result
}

# Serpentine over an even number of lanes, so that the chain starts and
# ends at the west end where its ports are.
proc serpentine {units} {
    if {[llength $units] == 0} {
        return {}
    }
    set ys [lsort -real [lmap unit $units {lindex $unit 1}]]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set lanes [expr {2 * max(1, round($height / (2.0 * $::blk(scan_lane_height))))}]
    set order {}
    set lane_index 0
    foreach lane [lreverse [split_units $units $lanes 1]] {
        if {$lane_index % 2 == 0} {
            set lane [lsort -real -increasing -index 0 $lane]
        } else {
            set lane [lsort -real -decreasing -index 0 $lane]
        }
        foreach unit $lane {
            lappend order {*}[lindex $unit 2]
        }
        incr lane_index
    }
    return $order
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc connect_chain {index flops} {
    set block [ord::get_db_block]
    set previous [port_net scan_in\[$index\]]
    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [output_net $inst]
    }

    # The port was tied low until now
    set bterm [$block findBTerm scan_out\[$index\]]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$net getBTerms]] > 1} {
            $bterm disconnect
            set net ""
        }
    }
    if {$net eq "" || $net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out_$index"]
        $bterm connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    set last [lindex $flops end]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
}

proc port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc scan_stitch {} {
    set block [ord::get_db_block]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock ni [list $::blk(scan_clock_main) $::blk(scan_clock_ring)]} {
            error "scan flop [$inst getName] is clocked from '$clock', not a chain's clock"
        }
        dict lappend domains $clock $inst
    }
    set main_units [scan_units [dict get $domains $::blk(scan_clock_main)]]
    set ring_units {}
    if {[dict exists $domains $::blk(scan_clock_ring)]} {
        set ring_units [scan_units [dict get $domains $::blk(scan_clock_ring)]]
    }

    # Bands of the core clock's flops take the chains in the order of their
    # ports on the west edge, north first.
    set chains $::blk(scan_chains_clk)
    set ports {}
    for {set index 0} {$index < $chains} {incr index} {
        lappend ports [list $index [port_y scan_in\[$index\]]]
    }
    set ports [lsort -real -decreasing -index 1 $ports]
    set bands [lreverse [split_units $main_units $chains 1]]
    for {set rank 0} {$rank < $chains} {incr rank} {
        set index [lindex $ports $rank 0]
        set order [serpentine [lindex $bands $rank]]
        connect_chain $index $order
        stage_log "scan chain $index: $::blk(scan_clock_main), [llength $order] flops"
    }
    set order [serpentine $ring_units]
    connect_chain $chains $order
    stage_log "scan chain $chains: $::blk(scan_clock_ring), [llength $order] flops"
}
