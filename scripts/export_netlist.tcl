# Netlist of a stage database, for the equivalence check

foreach name {STAGE_DB NETLIST_OUT} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
if {![file exists $::env(STAGE_DB)]} {
    error "stage database $::env(STAGE_DB) is missing"
}
read_db $::env(STAGE_DB)

# Scan outputs leave the copy, as they do the reference
set block [ord::get_db_block]
set drop [expr {[info exists ::env(DROP_PORTS)] ? $::env(DROP_PORTS) : ""}]
foreach port $drop {
    set found 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
            incr found
        }
    }
    if {$found == 0} {
        error "no port $port in $::env(STAGE_DB)"
    }
}

write_verilog $::env(NETLIST_OUT)
