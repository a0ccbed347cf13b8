set source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "build/flow/place.odb"}]
set target [expr {[info exists ::env(CHECK_TARGET)] ? $::env(CHECK_TARGET) : "build/flow/tests/tall_die.odb"}]
read_db $source

# The die grows 3.24 um north, so it is 3.88:1 while the core stays 4:1, as the outline was until signoff-4
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3240}]]
puts [format "die %.2f x %.2f um" [expr {[$die dx] / 1000.0}] [expr {([$die dy] + 3240) / 1000.0}]]

file mkdir [file dirname $target]
write_db $target
