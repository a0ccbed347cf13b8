# TARGET
# Setup slack at SS kept for A1 on every path through the credit check and the round-robin mask
set reserve_ps [expr {[info exists ::env(RESERVE_PS)] ? $::env(RESERVE_PS) : 60.0}]
set groups {
    credit {u_dispatch.*count_q*}
    mask   {u_select.mask_q*}
}

set env(FLOW_DIR) [file dirname $::env(CHECK_DB)]
source flow/common.tcl
read_design $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints func

# PARASITICS
# The routed wires are extracted; an unrouted database is timed on its global routes or placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # Read back from a SPEF, as in flow/check_timing.tcl, since the extraction alone may not reach the corner
    set spef [file join $::env(FLOW_DIR) reports reserve.spef]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# SLACK BY GROUP
set failures 0
foreach {name pattern} $groups {
    set registers [get_cells -quiet $pattern]
    if {![llength $registers]} {
        puts "FAIL $name: no register matches $pattern"
        incr failures
        continue
    }
    set paths [find_timing_paths -from $registers -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL $name: no timed path from [llength $registers] registers"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set line [format "%s: %d registers, worst setup slack %.1f ps at SS to %s (reserve %.1f ps)" \
        $name [llength $registers] $slack $endpoint $reserve_ps]
    if {$slack < $reserve_ps} {
        puts "FAIL $line"
        incr failures
    } else {
        puts "PASS $line"
    }
}
puts [expr {$failures ? "RESERVE FAIL: $failures failed" : "RESERVE PASS"}]
exit [expr {$failures ? 1 : 0}]
