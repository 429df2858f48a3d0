# Constraint check reports of the stage scripts and checks

# A constraint check report less the pins of spare cells, whose clock and
# data pins are tied on purpose. Returns the report and the pins set apart;
# a section left with only spare pins goes too.
proc setup_report_without_spares {text} {
    set sections {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s} $line] && [llength $sections] > 0} {
            set last [lindex $sections end]
            lset sections end [linsert $last end $line]
        } elseif {[string trim $line] ne ""} {
            lappend sections [list $line]
        }
    }
    set kept {}
    set apart 0
    foreach section $sections {
        set items [lrange $section 1 end]
        set others [lsearch -all -inline -not -regexp $items {^\s+spare_}]
        set spares [expr {[llength $items] - [llength $others]}]
        incr apart $spares
        if {[llength $items] > 0 && [llength $others] == 0} {
            continue
        }
        set header [lindex $section 0]
        if {$spares > 0} {
            append header " ($spares of them on spare cells, set apart)"
        }
        lappend kept $header {*}$others
    }
    return [list [join $kept "\n"] $apart]
}
