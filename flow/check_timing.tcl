source flow/common.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
# After the tree, clocks are propagated and hold is read at FF
set clocked [expr {$stage ni {global_place place}}]
if {$clocked} {
    read_design $flow_dir/$stage.odb {SS FF}
    set ::clock_tree_built 1
} else {
    read_design $flow_dir/$stage.odb
}
read_constraints $mode

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated
# register untimed in shift. With scan_en free, shift and capture paths are both timed, a superset
# of what the mode needs.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
if {$stage in {route eco final}} {
    # Extracted with two corners defined, the wires reached neither corner's timing (route-1 read pin
    # loads only). The SPEF is therefore written once and read back for each corner.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/reports/${stage}_$mode.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $flow_dir/reports/${stage}_$mode.spef
    }
    file delete $flow_dir/reports/${stage}_$mode.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# CONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
set failures 0
set unstitched 0
foreach line [split $log \n] {
    set line [string trim $line]
    if {[string match Warning:* $line]} {
        if {![string match "*unconstrained endpoint*" $line]} { incr failures }
        continue
    }
    if {$line eq ""} continue
    # Chains are stitched after global placement, so an SI pin that nothing drives is expected there
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
    if {$stage eq "global_place" && [llength $pin] && [get_property $pin name] eq "SI" &&
        [get_nets -quiet -of_objects $pin] in {{} NULL}} {
        incr unstitched
        continue
    }
    puts "unconstrained endpoint: $line"
    incr failures
}
if {$unstitched} {
    puts "$unstitched SI pins are not stitched yet"
}

# Ports without a delay are only the asynchronous resets, and the scan ports while test_mode
# holds them
set allowed {rst_n presetn}
if {$mode eq "func"} { lappend allowed {scan_in\[*\]} {scan_out\[*\]} }
foreach check {-no_input_delay -no_output_delay} {
    utl::teeStringBegin
    check_setup -verbose $check
    set log [utl::teeStringEnd]
    foreach line [split $log \n] {
        set port [string trim $line]
        if {$port eq "" || [string match Warning:* $port]} continue
        set known 0
        foreach pattern $allowed {
            if {[string match $pattern $port]} { set known 1 }
        }
        if {!$known} {
            puts "port without delay: $port"
            incr failures
        }
    }
}

# TIMING
set report $flow_dir/reports/${stage}_$mode.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
if {$clocked} {
    report_clock_skew -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
}
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode \
    [expr {min(0, [sta::time_sta_ui $wns])}] [sta::time_sta_ui $tns] \
    [expr {min(0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]]
puts $summary
set out [open $flow_dir/reports/${stage}_$mode.txt w]
puts $out $summary
close $out

if {$failures} {
    error "$stage $mode: $failures constraint checks failed"
}
