source flow/common.tcl
source flow/settings_route.tcl

# Port paths are repaired for hold with FF alone loaded, as sign-off times them. With SS loaded as well,
# at_mean_arrival takes the register nearest the mean of both corners as the ports' reference, and at FF
# that register was 24.7 ps later than the FF mean (signoff-4: axi_rdata[115] read +6.5 ps in the flow's
# two-corner session and -18.3 ps at sign-off on the same extracted wires).
read_design $flow_dir/grt_hold.odb {FF}
set ::clock_tree_built 1

# The shift constraints give every input and output a budget against the mean of its clock, so with
# scan_en and test_mode free they hold the ports of both modes. Those two are constant in both sign-off
# modes, so their own paths are left out.
read_constraints shift
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*]

set data_inputs [get_ports -quiet [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in {clk pclk scan_en test_mode}} continue
    set name
}]]

proc port_violators {margin} {
    global data_inputs
    set ends {}
    foreach side [list [list -from $data_inputs] [list -to [all_outputs]]] {
        foreach path_end [find_timing_paths {*}$side -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
            lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
        }
    }
    return $ends
}

proc worst_port_hold {} {
    set worst ""
    foreach end [port_violators 1000] {
        set slack [lindex $end 1]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# A delay cell in front of a register pin or an output port, next to it. insert_buffer -location
# crashed here in the legalizer (SIGFPE in pointOffMacro), so the cell is made in the database.
proc add_delay_cell {pin cell name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set driven [$bterm getNet]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        set driven [$iterm getNet]
        set box [[$iterm getInst] getBBox]
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $driven
    [$inst findITerm Y] connect $net
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# REPAIR
# A delay cell goes in front of each register or port that has less than the margin, and the pass is
# repeated until none has
set report [open $flow_dir/reports/port_hold.txt w]
puts $report [format "worst port hold at FF before: %.1f ps" [worst_port_hold]]
global_route -start_incremental
set inserted 0
for {set pass 1} {$pass <= $port_hold_passes} {incr pass} {
    set violators [port_violators $port_hold_margin]
    puts $report "pass $pass: [llength $violators] endpoints under $port_hold_margin ps"
    if {![llength $violators]} break
    foreach end $violators {
        lassign $end pin slack
        set cell [expr {$slack < $port_hold_margin - $port_hold_large_step ? $port_hold_large_cell : $port_hold_cell}]
        add_delay_cell $pin $cell port_hold_[incr inserted]
        puts $report [format "  %-50s %7.1f ps  %s" [get_full_name $pin] $slack $cell]
    }
    detailed_placement
    estimate_parasitics -global_routing
}
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt_congestion_port_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
set left [port_violators $port_hold_margin]
puts $report [format "worst port hold at FF after: %.1f ps, %d delay cells, %d endpoints still under %d ps" \
    [worst_port_hold] $inserted [llength $left] $port_hold_margin]
close $report
puts [exec cat $flow_dir/reports/port_hold.txt]

global_connect
check_supply_pins

write_stage port_hold
