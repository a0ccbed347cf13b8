source flow/common.tcl
read_design $flow_dir/final.odb {SS FF}
set ::clock_tree_built 1

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/reports/a1_paths.spef
foreach corner {SS FF} {
    read_spef -corner $corner $flow_dir/reports/a1_paths.spef
}
file delete $flow_dir/reports/a1_paths.spef
read_constraints func

# PATHS THROUGH THE CHANGED NETS
# Setup at SS and hold at FF of the worst path through each net that the ECO rewired, with their endpoints,
# and the worst slew on the net against its limit
proc worst {net side corner} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return [list - -]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set list [open $flow_dir/reports/eco_nets.txt]
set nets [split [string trim [read $list]] \n]
close $list
set report [open $flow_dir/reports/a1_paths.txt w]
puts $report [format "%-32s %8s %8s %12s  %s" net setup hold slew "setup endpoint, hold endpoint"]
foreach net $nets {
    if {[string match spare_*_low $net]} continue
    lassign [worst $net max SS] setup setup_end
    lassign [worst $net min FF] hold hold_end
    set slew -
    utl::teeStringBegin
    report_check_types -max_slew -net [get_nets $net] -digits 1
    set log [utl::teeStringEnd]
    if {[regexp -line {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $log -> limit value]} {
        set slew $value/$limit
    }
    puts $report [format "%-32s %8s %8s %12s  %s" $net $setup $hold $slew "$setup_end, $hold_end"]
}
close $report
puts [exec cat $flow_dir/reports/a1_paths.txt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
