# Bad case: a leaf buffer with its output open that is not a spare's, so its
# unrouted net is a trunk net like any other
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_*_clock_* [$inst getName]]} {
        puts "case: [$inst getName] renamed"
        $inst rename extra_[$inst getName]
        break
    }
}
