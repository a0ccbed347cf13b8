source flow/common.tcl
set mode $::env(FLOW_MODE)
set state $::env(ECO_STATE)
read_design $::env(ECO_DB) {SS FF}
set ::clock_tree_built 1
set block [ord::get_db_block]

# The final database's net names, which sign-off's SPEF was written with
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# PARASITICS
# Read before the constraints, since their port delays refer to the mean clock arrival of this layout
if {$::env(ECO_SPEF) ne ""} {
    foreach corner {SS FF} {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(ECO_SPEF)]
    }
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(ECO_SPEF_OUT)
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(ECO_SPEF_OUT)
    }
}

read_constraints $mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so shift is timed with scan_en free,
# and scan_en, static in the mode, starts no path.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# FIGURES
proc path_slacks {corner side} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        lappend slacks [get_property $path slack]
    }
    return $slacks
}

proc worst_slack {corner side} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Lines of report_check_types: pin, limit, value, slack
proc check_rows {args} {
    utl::teeStringBegin
    report_check_types {*}$args -digits 1
    set log [utl::teeStringEnd]
    set rows {}
    foreach line [split $log \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit value slack]} {
            lappend rows [list $pin $limit $value $slack]
        }
    }
    return $rows
}

set rows {}
foreach corner {SS FF} {
    set setup_misses [path_slacks $corner max]
    set hold_misses [path_slacks $corner min]
    set tns [expr {[llength $setup_misses] ? [tcl::mathop::+ {*}$setup_misses] : 0.0}]
    dict set rows $corner [list [worst_slack $corner max] $tns [llength $setup_misses] \
        [worst_slack $corner min] [llength $hold_misses]]
}

# A pin's slew does not depend on the mode, and the scan-enable tree is held constant in both, so the
# slews are read with scan_en and test_mode free.
unset_case_analysis [get_ports {scan_en test_mode}]
set out [open $flow_dir/reports/eco_cells_${state}_$mode.txt w]
foreach corner {SS FF} {
    lassign [dict get $rows $corner] wns tns setup_count hold hold_count
    lassign [lindex [check_rows -max_slew -scenes $corner] 0] slew_pin slew_limit slew
    set over [llength [check_rows -max_slew -violators -max_count 100000 -scenes $corner]]
    puts $out [list $state $mode $corner [format %.1f $wns] [format %.1f $tns] $setup_count [format %.1f $hold] \
        $hold_count $slew $over $slew_pin]
}
close $out
puts [exec cat $flow_dir/reports/eco_cells_${state}_$mode.txt]
