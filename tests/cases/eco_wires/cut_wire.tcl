read_db $::env(ECO_IN)
set block [ord::get_db_block]

# The first routed signal net by name that the ECO leaves alone loses its wire
set edited {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
    dict set edited $name 1
}
set names {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && ![dict exists $edited [$net getName]]} {
        lappend names [$net getName]
    }
}
set name [lindex [lsort $names] 0]
odb::dbWire_destroy [[$block findNet $name] getWire]
puts "wire of $name taken off"

set out [open [file rootname $::env(ECO_CUT)].txt w]
puts $out $name
close $out
write_db $::env(ECO_CUT)
