set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set prefix [expr {$mode eq "func" ? "oarlock" : "oarlock_$mode"}]
set corners {SS TT FF}
set failures 0

# CLOCKS AND PORTS OF THE REVISION
# Periods and the clock of each port come from the revision's own hand-off SDC, so a revision with another
# clock is checked against its own. Every clock and port delay line must be read.
set sdc_file $out/oarlock_$mode.sdc
if {[catch {open $sdc_file} sdc]} {
    puts "FAIL model: $sdc_file can't be read"
    puts "MODEL FAIL: 1 failed"
    exit 1
}
set periods [dict create]
set clock_sources [dict create]
set port_clocks [dict create input {} output {}]
set unparsed 0
while {[gets $sdc line] >= 0} {
    if {[regexp {^create_clock\M} $line]} {
        if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> clock period source]} {
            dict set periods $clock $period
            dict set clock_sources $clock $source
        } elseif {[incr unparsed] <= 10} {
            puts "FAIL model: unparsed clock in $sdc_file: $line"
        }
    } elseif {[regexp {^set_(input|output)_delay\M} $line -> direction]} {
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
            dict set port_clocks $direction $port $clock
        } elseif {[incr unparsed] <= 10} {
            puts "FAIL model: unparsed port delay in $sdc_file: $line"
        }
    }
}
close $sdc
puts "model $mode: clocks [join [lmap {clock period} $periods {format "%s %.3f ps" $clock $period}] {, }] (oarlock_$mode.sdc)"
puts "model $mode: [dict size [dict get $port_clocks input]] inputs and [dict size [dict get $port_clocks output]] outputs with a clock in the SDC"
if {$unparsed || ![dict size $periods] || ![dict size [dict get $port_clocks input]]} {
    puts "FAIL model: clocks or port delays of $sdc_file not read"
    puts "MODEL FAIL: 1 failed"
    exit 1
}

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
set wrapper [open $out/check/oarlock_top_$mode.v w]
puts $wrapper "module oarlock_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "    oarlock u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

define_corners {*}$corners
# Each corner has a view for late delays and one for early delays, read as a top reads them
foreach corner $corners {
    foreach {side file} [list -max $out/${prefix}_$corner.lib -min $out/${prefix}_${corner}_min.lib] {
        if {![file readable $file]} {
            puts "FAIL model: $file is missing"
            puts "MODEL FAIL: 1 failed"
            exit 1
        }
        read_liberty -corner $corner $side $file
    }
}
read_verilog $out/check/oarlock_top_$mode.v
link_design oarlock_top
puts "model $mode: [llength [get_ports *]] ports linked to the views"

# CONSTRAINTS
# Propagated clocks, so the views' clock tree paths count. Port delays of zero on each port's clock and the
# block's own 4 fF load make each arrival at an output the view's clock-to-output.
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports [dict get $clock_sources $clock]]
}
set_propagated_clock [all_clocks]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks input $name]} {
        set_input_delay -clock [dict get $port_clocks input $name] 0 $port
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks output $name]} {
        set_output_delay -clock [dict get $port_clocks output $name] 0 $port
    }
}
set_load 4 [all_outputs]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -loops
set log [sta::redirect_string_end]
set untimed [lsearch -all -inline -regexp [split $log \n] {^\s+\S}]
puts "model $mode: [llength $untimed] outputs without an arc (constant outputs, and those that the mode holds)"

# CLOCK TO OUTPUT BY CORNER
proc worst_slack {corner side} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    return [get_property $path slack]
}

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

foreach corner $corners {
    set arrival($corner) [view_arrivals $corner]
    set late [lsort -real [dict values [dict get $arrival($corner) max]]]
    set early [lsort -real [dict values [dict get $arrival($corner) min]]]
    if {![llength $late] || ![llength $early]} {
        puts "FAIL model $mode $corner: no output is timed"
        incr failures
        continue
    }
    puts [format "model %s %s: %d outputs, clock to output %.1f to %.1f ps; setup slack %.1f ps, hold slack %.1f ps" \
        $mode $corner [llength $late] [lindex $early 0] [lindex $late end] \
        [worst_slack $corner max] [worst_slack $corner min]]
    report_checks -path_delay min_max -scenes $corner -digits 1 > $out/check/model_${mode}_$corner.rpt
}

# FF AGAINST SS
# With several corners in the session that wrote them, the fast view took the slow clock-to-output
set slow_arrivals [dict get $arrival(SS) max]
set fast_arrivals [dict get $arrival(FF) max]
set slower 0
dict for {port delay} $fast_arrivals {
    if {![dict exists $slow_arrivals $port] || $delay >= [dict get $slow_arrivals $port]} {
        if {[incr slower] <= 10} { puts "FAIL model $mode: $port is no faster at FF" }
    }
}
if {[dict size $fast_arrivals] && [dict size $slow_arrivals]} {
    set fast [lindex [lsort -real [dict values $fast_arrivals]] end]
    set slow [lindex [lsort -real [dict values $slow_arrivals]] end]
    puts [format "model %s: worst clock to output %.1f ps at FF against %.1f ps at SS (ratio %.2f), %d outputs no faster at FF" \
        $mode $fast $slow [expr {$fast / $slow}] $slower]
}
if {$slower || ![dict size $fast_arrivals] || [dict size $fast_arrivals] != [dict size $slow_arrivals]} {
    incr failures
}

# Each gap in the list is {difference name}
proc report_gaps {label gaps count_only_view count_only_flat tolerance digits} {
    set sorted [lsort -real -index 0 $gaps]
    if {![llength $sorted]} {
        puts "FAIL model $label: nothing to compare"
        return 1
    }
    lassign [lindex $sorted 0] low low_name
    lassign [lindex $sorted end] high high_name
    set outside [lmap gap $sorted { expr {abs([lindex $gap 0]) > $tolerance ? $gap : [continue]} }]
    puts [format "model %s: %d against flat timing, view minus flat %+.*f (%s) to %+.*f ps (%s), %d within %.1f ps, %d only in the view, %d only in flat timing" \
        $label [llength $sorted] $digits $low $low_name $digits $high $high_name \
        [expr {[llength $sorted] - [llength $outside]}] $tolerance $count_only_view $count_only_flat]
    foreach gap [lrange [lsort -real -decreasing -index 0 [lmap gap $outside {list [expr {abs([lindex $gap 0])}] {*}$gap}]] 0 9] {
        puts [format "FAIL model %s: %s differs from flat timing by %+.2f ps" $label [lindex $gap 2] [lindex $gap 1]]
    }
    return [expr {[llength $outside] || $count_only_view || $count_only_flat}]
}

# CLOCK TO OUTPUT AGAINST THE NETLIST
# Each corner's clock-to-output must match flat timing of the netlist and SPEF under the constraints that
# the views were written with, late arrivals against late and early against early, at the wrapper's 4 fF
# and again at 20 fF. An output timed on one side only fails.
set arrival_tolerance 5.0
foreach {load suffix} {4 {} 20 _20fF} {
    set_load $load [all_outputs]
    foreach corner {SS FF} {
        set flat_file $out/check/flat_view_${mode}_${corner}$suffix.arrivals
        if {[catch {open $flat_file} file]} {
            puts "FAIL model $mode $corner ${load} fF: $flat_file can't be read"
            incr failures
            continue
        }
        set flat [dict create max {} min {}]
        while {[gets $file line] >= 0} {
            if {[llength $line] != 3 || [lindex $line 0] ni {max min} || ![string is double -strict [lindex $line 2]]} {
                puts "FAIL model $mode $corner ${load} fF: unparsed line in $flat_file: $line"
                incr failures
                continue
            }
            lassign $line side port delay
            dict set flat $side $port $delay
        }
        close $file
        set views [view_arrivals $corner]
        foreach side {max min} {
            set gaps {}
            set only_view 0
            set only_flat 0
            dict for {port delay} [dict get $views $side] {
                if {[dict exists $flat $side $port]} {
                    lappend gaps [list [expr {$delay - [dict get $flat $side $port]}] $port]
                } elseif {[incr only_view] <= 10} {
                    puts "FAIL model $mode $corner $side ${load} fF: $port has a clock-to-output in the view only"
                }
            }
            dict for {port delay} [dict get $flat $side] {
                if {![dict exists $views $side $port] && [incr only_flat] <= 10} {
                    puts "FAIL model $mode $corner $side ${load} fF: $port is timed in flat timing but has no arc in the view"
                }
            }
            incr failures [report_gaps "$mode $corner $side ${load} fF outputs" $gaps $only_view $only_flat $arrival_tolerance 2]
        }
    }
}
set_load 4 [all_outputs]

# SETUP AND HOLD AGAINST THE NETLIST
# The views' input arcs are scalars taken from the same path search as flat timing, so the two agree to
# the rounding of the Liberty values: the largest difference on A0 and A1 was 0.002 ps (handoff-4).
# 0.5 ps still sits far below any gate delay and the 30 ps of the bad views. Setup is read from the late
# view and hold from the early view, as a top with both reads them.
source scripts/handoff_inputs.tcl
set input_tolerance 0.5
foreach corner {SS FF} {
    set flat_file $out/check/flat_view_${mode}_$corner.inputs
    if {[catch {open $flat_file} file]} {
        puts "FAIL model $mode $corner inputs: $flat_file can't be read"
        incr failures
        continue
    }
    set flat [dict create]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 6 || [lindex $line 0] ni {max min} || ![string is double -strict [lindex $line 4]]} {
            puts "FAIL model $mode $corner inputs: unparsed line in $flat_file: $line"
            incr failures
            continue
        }
        dict set flat [lrange $line 0 3] [lindex $line 4]
    }
    close $file
    set views [input_requirements -scenes $corner]
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set gaps {}
        set values {}
        set only_view 0
        set only_flat 0
        dict for {key value} $views {
            if {[lindex $key 0] ne $side} continue
            set label [join [lrange $key 1 3]]
            set required [lindex $value 0]
            lappend values $required
            if {[dict exists $flat $key]} {
                lappend gaps [list [expr {$required - [dict get $flat $key]}] $label]
            } elseif {[incr only_view] <= 10} {
                puts "FAIL model $mode $corner $check: $label has a $check arc in the view only"
            }
        }
        dict for {key value} $flat {
            if {[lindex $key 0] eq $side && ![dict exists $views $key] && [incr only_flat] <= 10} {
                puts "FAIL model $mode $corner $check: [join [lrange $key 1 3]] has a $check requirement in flat timing but no arc in the view"
            }
        }
        if {[llength $values]} {
            set values [lsort -real $values]
            puts [format "model %s %s %s: requirement %+.1f to %+.1f ps over %d input arcs" $mode $corner $check \
                [lindex $values 0] [lindex $values end] [llength $values]]
        }
        incr failures [report_gaps "$mode $corner $check inputs" $gaps $only_view $only_flat $input_tolerance 3]
    }
}

puts [expr {$failures ? "MODEL FAIL: $failures failed" : "MODEL PASS"}]
exit [expr {$failures ? 1 : 0}]
