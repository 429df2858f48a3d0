# Bad case: the root clock net rerouted as a 50 um run on Metal3
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet clk]
if {$net eq "NULL"} {
    error "case: no net clk"
}
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set box [[lindex [$net getBTerms] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - 20000}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 50000}] $y
$encoder end
