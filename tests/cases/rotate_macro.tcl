set source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "build/flow/place.odb"}]
set target [expr {[info exists ::env(CHECK_TARGET)] ? $::env(CHECK_TARGET) : "build/flow/tests/rotated_macro.odb"}]
read_db $source

# S0 turned back to R0, so its pins face the west strip instead of its channel
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {u_staging.*g_bank\\?\[0\\?\]} [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "[$inst getName] turned to R0"
    }
}

file mkdir [file dirname $target]
write_db $target
