source flow/common.tcl
set out $::env(HANDOFF_DIR)
set failures 0

# LEF AGAINST THE DATABASE
# The abstract is read as a library into the session that holds the layout, so outline and pins are
# compared directly.
read_design $::env(HANDOFF_DB)
set block [ord::get_db_block]
read_lef -library $out/oarlock.lef
set master [[ord::get_db] findMaster oarlock]
if {$master eq "NULL"} {
    puts "FAIL lef: no macro oarlock in $out/oarlock.lef"
    exit 1
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_size [list [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
set lef_size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
puts [format "lef: %s %.3f x %.3f um, die %.3f x %.3f um" [$master getType] {*}$lef_size {*}$die_size]
if {$lef_size ne $die_size} {
    puts "FAIL lef: outline differs from the die"
    incr failures
}

# PINS
# Each port must be a pin of the same direction, with the same shapes on the same layers
set missing 0
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        if {[incr missing] <= 10} { puts "FAIL lef: port $name has no pin" }
        continue
    }
    if {[$bterm getIoType] ne [$mterm getIoType]} {
        puts "FAIL lef: $name is [$bterm getIoType] in the layout and [$mterm getIoType] in the LEF"
        incr failures
    }
    set port_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend port_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pin_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $port_shapes] ne [lsort $pin_shapes]} {
        if {[incr moved] <= 10} { puts "FAIL lef: pin $name: $pin_shapes, port $port_shapes" }
    }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
puts "lef: [llength [$master getMTerms]] pins, [llength [$block getBTerms]] ports, $missing missing, $moved with other shapes"
if {$missing || $moved || $extra} {
    puts "FAIL lef: pins and ports differ"
    incr failures
}

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
    dict incr obstructed [[$box getTechLayer] getName]
}
puts "lef: obstructions [lsort -stride 2 $obstructed]"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} {
        puts "FAIL lef: no obstruction on $layer"
        incr failures
    }
}

puts [expr {$failures ? "ABSTRACT FAIL: $failures failed" : "ABSTRACT PASS"}]
exit [expr {$failures ? 1 : 0}]
