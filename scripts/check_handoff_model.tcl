set out $::env(HANDOFF_DIR)
set corners {SS TT FF}
set failures 0

# WRAPPER
# A top with one instance of the block, built from the netlist's port declarations, so that linking
# proves that the timing views have every port of the netlist
set declarations {}
set names {}
set netlist [open $out/oarlock.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
        lappend declarations "    $direction $range $name;"
        lappend names $name
    } elseif {[llength $names] && [regexp {^\s*[A-Za-z]\w*\s+\S+\s*\(} $line]} {
        break
    }
}
close $netlist
file mkdir $out/check
set wrapper [open $out/check/oarlock_top.v w]
puts $wrapper "module oarlock_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "    oarlock u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

define_corners {*}$corners
# Each corner has a view for late delays and one for early delays, read as a top reads them
foreach corner $corners {
    read_liberty -corner $corner -max $out/oarlock_$corner.lib
    read_liberty -corner $corner -min $out/oarlock_${corner}_min.lib
}
read_verilog $out/check/oarlock_top.v
link_design oarlock_top
puts "model: [llength [get_ports *]] ports linked to the views"

# CONSTRAINTS
# Propagated clocks, so the views' clock tree paths count. Port delays of zero and the block's own 4 fF
# load make each arrival at an output the view's clock-to-output. The APB side and the interrupt are on pclk.
create_clock -name clk -period 1066.667 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set pclk_ports {^(apb_.*|irq)$}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    set_input_delay -clock [expr {[regexp $pclk_ports $name] ? "pclk" : "clk"}] 0 $port
}
foreach port [all_outputs] {
    set_output_delay -clock [expr {[regexp $pclk_ports [get_full_name $port]] ? "pclk" : "clk"}] 0 $port
}
set_load 4 [all_outputs]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -loops
set log [sta::redirect_string_end]
set untimed [lsearch -all -inline -regexp [split $log \n] {^\s+\S}]
puts "model: [llength $untimed] outputs without an arc (constant outputs, and the scan outputs in func)"

# CLOCK TO OUTPUT BY CORNER
proc worst_slack {corner side} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    return [get_property $path slack]
}

foreach corner $corners {
    foreach side {max min} {
        set arrivals {}
        foreach path [find_timing_paths -to [all_outputs] -path_delay $side -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1] {
            set point [lindex [get_property $path points] end]
            dict set arrivals [get_full_name [get_property $path endpoint]] [get_property $point arrival]
        }
        set arrival($corner,$side) $arrivals
    }
    set late [lsort -real [dict values $arrival($corner,max)]]
    set early [lsort -real [dict values $arrival($corner,min)]]
    puts [format "model %s: %d outputs, clock to output %.1f to %.1f ps; setup slack %.1f ps, hold slack %.1f ps" \
        $corner [llength $late] [lindex $early 0] [lindex $late end] \
        [worst_slack $corner max] [worst_slack $corner min]]
    if {![llength $late]} {
        puts "FAIL model $corner: no output is timed"
        incr failures
    }
    report_checks -path_delay min_max -scenes $corner -digits 1 > $out/check/model_$corner.rpt
}

# FF AGAINST SS
# With several corners in the session that wrote them, the fast view took the slow clock-to-output
set slower 0
dict for {port delay} $arrival(FF,max) {
    if {![dict exists $arrival(SS,max) $port] || $delay >= [dict get $arrival(SS,max) $port]} {
        if {[incr slower] <= 10} { puts "FAIL model: $port is no faster at FF" }
    }
}
set fast [lindex [lsort -real [dict values $arrival(FF,max)]] end]
set slow [lindex [lsort -real [dict values $arrival(SS,max)]] end]
puts [format "model: worst clock to output %.1f ps at FF against %.1f ps at SS (ratio %.2f), %d outputs no faster at FF" \
    $fast $slow [expr {$fast / $slow}] $slower]
if {$slower || [dict size $arrival(FF,max)] != [dict size $arrival(SS,max)]} {
    incr failures
}

# VIEWS AGAINST THE NETLIST
# Each corner's clock-to-output must match flat timing of the netlist and SPEF under the constraints that
# the views were written with, late arrivals against late and early against early, at the wrapper's 4 fF
# and again at 20 fF
proc view_arrivals {corner} {
    set result [dict create max {} min {}]
    foreach side {max min} {
        foreach path [find_timing_paths -to [all_outputs] -path_delay $side -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1] {
            set point [lindex [get_property $path points] end]
            dict set result $side [get_full_name [get_property $path endpoint]] [get_property $point arrival]
        }
    }
    return $result
}

set tolerance 5.0
foreach {load suffix} {4 {} 20 _20fF} {
    set_load $load [all_outputs]
    foreach corner {SS FF} {
        set flat_file $out/check/flat_view_${corner}$suffix.arrivals
        if {![file exists $flat_file]} {
            puts "FAIL model $corner ${load} fF: $flat_file is missing"
            incr failures
            continue
        }
        set views [view_arrivals $corner]
        set file [open $flat_file]
        set gaps [dict create max {} min {}]
        while {[gets $file line] >= 0} {
            lassign $line side port flat
            if {[dict exists $views $side $port]} {
                dict lappend gaps $side [list [expr {[dict get $views $side $port] - $flat}] $port]
            }
        }
        close $file
        foreach side {max min} {
            set sorted [lsort -real -index 0 [dict get $gaps $side]]
            if {![llength $sorted]} {
                puts "FAIL model $corner $side ${load} fF: no arrival to compare"
                incr failures
                continue
            }
            lassign [lindex $sorted 0] low low_port
            lassign [lindex $sorted end] high high_port
            set within [llength [lmap gap $sorted { expr {abs([lindex $gap 0]) <= $tolerance ? 1 : [continue]} }]]
            puts [format "model %s %s %d fF: %d outputs against flat timing, view minus flat %+.1f (%s) to %+.1f ps (%s), %d within %.0f ps" \
                $corner $side $load [llength $sorted] $low $low_port $high $high_port $within $tolerance]
            if {$within < [llength $sorted]} {
                puts "FAIL model $corner $side ${load} fF: [expr {[llength $sorted] - $within}] outputs differ from flat timing by more than $tolerance ps"
                incr failures
            }
        }
    }
}

puts [expr {$failures ? "MODEL FAIL: $failures failed" : "MODEL PASS"}]
exit [expr {$failures ? 1 : 0}]
