set source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "build/flow/scan_stitch.odb"}]
set target [expr {[info exists ::env(CHECK_TARGET)] ? $::env(CHECK_TARGET) : "build/flow/tests/spare_gap.odb"}]
read_db $source

# Spare flops between x 100 and 160 um moved to the west edge of the core, which leaves that band without one
set block [ord::get_db_block]
set west [[$block getCoreArea] xMin]
set moved 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < 100000 || [$box xMin] > 160000} continue
    $inst setPlacementStatus PLACED
    $inst setLocation $west [$box yMin]
    incr moved
}
puts "$moved spare flops moved to the west edge"

file mkdir [file dirname $target]
write_db $target
