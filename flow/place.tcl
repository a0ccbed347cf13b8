source flow/common.tcl
read_design $flow_dir/repair.odb
read_constraints func
advance_clock_gates
set block [ord::get_db_block]

detailed_placement

# Legalization moves cells off the positions that repair timed, so timing is repaired once more on the
# legal placement and the few new or resized cells are placed again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supply_pins
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $flow_dir/reports/place_$net.rpt]} {
        error "$net grid is not connected"
    }
}

# REPORT
set counts {cells 0 taps 0 macros 0}
set areas {cells 0 taps 0 macros 0}
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set kind taps
    } else {
        set kind cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set report [open $flow_dir/reports/place.txt w]
puts $report [format "placed instances %d (taps %d and macros %d aside)" [dict get $counts cells] \
    [dict get $counts taps] [dict get $counts macros]]
puts $report [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
dict for {flavour count} $flavours {
    puts $report [format "%-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / [dict get $counts cells]}]]
}
close $report
puts [exec cat $flow_dir/reports/place.txt]

write_stage place
