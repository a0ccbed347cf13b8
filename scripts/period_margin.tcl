# Setup endpoints of a placed or routed database that fail at another period, counted by unit.
# Run inside the tree whose constraints set that period (make b0-margin runs it in B0's copy), for example
#   FLOW_DIR=build/margin MARGIN_DB=.../build/flow/place.odb openroad -no_init -exit scripts/period_margin.tcl
# MARGIN_SPEF (optional) is read for the SS corner instead of the placement estimate. The report lists each
# unit's failing endpoints and worst slack, and the same for endpoints within MARGIN_BAND_PS (default 20 ps) of
# failing. It exits 1 when a database, a constraint or the timer leaves nothing to count.
source flow/common.tcl
set db $::env(MARGIN_DB)
set band [expr {[info exists ::env(MARGIN_BAND_PS)] ? $::env(MARGIN_BAND_PS) : 20.0}]
set spef [expr {[info exists ::env(MARGIN_SPEF)] ? $::env(MARGIN_SPEF) : ""}]
read_design $db
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_constraints func
if {$spef ne ""} {
    read_spef $spef
    set source "SPEF $::env(MARGIN_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global routes"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}
set period [get_property [get_clocks clk] period]

# The unit is an endpoint's first level of hierarchy; an output port is its own unit
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "(ports)" }
    set first [lindex [split $name .] 0]
    if {$first eq $name} { return "(top)" }
    return $first
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$band / 1.0}] -sort_by_slack]
if {![llength $paths]} {
    # A database that passes by more than the band is possible, but no path at all means nothing was read
    set any [find_timing_paths -path_delay max -group_path_count 1]
    if {![llength $any]} { puts "MARGIN ERROR: no timed path"; exit 1 }
}
array set failing {}
array set near {}
array set worst {}
set total_failing 0
set total_near 0
foreach path $paths {
    set slack [get_property $path slack]
    set unit [unit_of [get_property $path endpoint]]
    if {![info exists failing($unit)]} { set failing($unit) 0; set near($unit) 0; set worst($unit) $slack }
    if {$slack < 0} {
        incr failing($unit); incr total_failing
    } else {
        incr near($unit); incr total_near
    }
    set worst($unit) [expr {min($worst($unit), $slack)}]
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "MARGIN %s at %.1f ps (%s): WNS %.1f ps, TNS %.1f ns, %d endpoints failing, %d more within %.0f ps" \
    [file tail $db] $period $source $wns [expr {$tns / 1000.0}] $total_failing $total_near $band]
puts [format "%-24s %10s %12s %12s" unit failing "within band" "worst ps"]
set rows {}
foreach unit [array names failing] {
    lappend rows [list $unit [expr {$failing($unit) + $near($unit)}]]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
    set unit [lindex $row 0]
    puts [format "%-24s %10d %12d %12.1f" $unit $failing($unit) $near($unit) $worst($unit)]
}
