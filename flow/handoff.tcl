source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set view [expr {$mode eq "func" ? "oarlock_$corner" : "oarlock_${mode}_$corner"}]

# One corner a session: with several loaded, a written timing view can take the slow corner's delays
read_design $::env(HANDOFF_DB) $corner
read_spef $out/oarlock_$corner.spef

# Each view times one mode. Under ::timing_view the inputs carry no driving cell, and the outputs' load
# is taken off here, since write_timing_model counts both into every arc (a view written with the 4 fF load
# read 9.8 to 12.3 ps late at SS). The top's own drivers and loads take their place.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $mode
set_load 0 [all_outputs]

# The shift view is written with scan_en free, as flow/check_timing.tcl times shift: OpenSTA passes no
# clock edge through an ICG whose SE is held at 1. The view therefore also holds the capture paths at the
# shift clocks, and scan_en's own setup and hold.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# A load set after the SPEF is timed wrongly until the SPEF is read again
read_spef $out/oarlock_$corner.spef
write_timing_model -library_name $view $out/$view.lib.model

# EARLY AND LATE ARRIVALS
# write_timing_model tables each clock-to-output arc from the late arrival alone, so a top that reads the
# view for hold gets the late clock-to-output: 7.6 to 31.0 ps later than flat timing at SS and 3.8 to
# 17.5 ps at FF on signoff-5's database (runs/handoff-2.rst), which hides hold misses at the top.
# ${view}_min.lib is the same view with each clock-to-output table moved by the early minus the late
# arrival of that output, edge and clock, measured here as the model was written: no derates and no
# output load. A top reads it for min delays (read_liberty -min, define_scene -liberty_min).
unset_timing_derate
set arrivals [dict create]
foreach clock {clk pclk} {
    foreach rf {rise fall} {
        foreach side {max min} {
            foreach path [find_timing_paths -from [get_clocks $clock] -${rf}_to [all_outputs] -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set point [lindex [get_property $path points] end]
                dict set arrivals $side,$clock,$rf,[get_full_name [get_property $path endpoint]] \
                    [get_property $point arrival]
            }
        }
    }
}

# RESET ARCS
# write_timing_model takes the resets' bound (set_max_delay -ignore_clock_latency, no input delay) for a
# setup check against the clock at the synchronizer. That gave rst_n 264 ps more time than flat timing at
# SS and 176 ps more at FF, and presetn 8.97 to 8.98 ns more, since pclk's period is not the bound. The arcs
# of every input that the constraints give no input delay are therefore set to flat timing's requirement
# for a zero input delay on the arc's clock, without derates or uncertainty, as the model was written.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
utl::teeStringBegin
check_setup -verbose -no_input_delay
set log [utl::teeStringEnd]
set listed {}
foreach line [split $log \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Warning:* $name]} {
        lappend listed $name
    }
}
set free_ports [lmap port [all_inputs] {expr {[get_full_name $port] in $listed ? $port : [continue]}}]
set free_inputs [lmap port $free_ports {get_full_name $port}]

set requirements [dict create]
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $free_ports
    foreach port $free_ports {
        foreach side {max min} {
            foreach rf {rise fall} {
                foreach path [find_timing_paths -${rf}_from $port -to $clock -path_delay $side] {
                    set start [get_property [lindex [get_property $path points] 0] arrival]
                    set slack [get_property $path slack]
                    set value [expr {$side eq "max" ? $period - $slack - $start : $start - $slack}]
                    set key $side,$clock_name,$rf,[get_full_name $port]
                    if {![dict exists $requirements $key] || $value > [dict get $requirements $key]} {
                        dict set requirements $key $value
                    }
                }
            }
        }
    }
    unset_input_delay -clock $clock $free_ports
}

# VIEWS
set model [open $out/$view.lib.model]
set late_lib [open $out/$view.lib.tmp w]
set min_lib [open $out/${view}_min.lib.tmp w]
set pin ""
set clock ""
set type ""
set table ""
set moved 0
set unmatched 0
set spread {}
set reset_arcs 0
while {[gets $model line] >= 0} {
    set min_line $line
    if {[regexp {^library \(oarlock_\w+\)} $line]} {
        set min_line "library (${view}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set clock ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set clock ""
        set type ""
    } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
        set clock $related
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values] && $clock ne ""} {
        if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
            set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            set key $clock,$rf,$pin
            if {[dict exists $arrivals max,$key] && [dict exists $arrivals min,$key]} {
                set delta [expr {[dict get $arrivals min,$key] - [dict get $arrivals max,$key]}]
                lappend spread $delta
                set min_line "${indent}values(\"[join [lmap value [split $values ,] {format %.5f [expr {$value + $delta}]}] ,]\");"
                incr moved
            } elseif {[incr unmatched] <= 10} {
                puts "handoff: no early and late arrival for $key"
            }
        } elseif {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint} && $pin in $free_inputs} {
            set side [expr {$type eq "setup_rising" ? "max" : "min"}]
            set rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
            set key $side,$clock,$rf,$pin
            if {![dict exists $requirements $key]} {
                close $model
                close $late_lib
                close $min_lib
                file delete $out/$view.lib.model $out/$view.lib.tmp $out/${view}_min.lib.tmp
                error "handoff: $view has a $type arc of $pin to $clock ($rf) that flat timing does not time"
            }
            set line [format "%svalues(\"%.5f\");" $indent [dict get $requirements $key]]
            set min_line $line
            puts [format "handoff: %s %s %s %s to %s, %.1f ps from the model, %.1f ps set" $view $pin $type $rf \
                $clock $values [dict get $requirements $key]]
            incr reset_arcs
        }
    }
    puts $late_lib $line
    puts $min_lib $min_line
}
close $model
close $late_lib
close $min_lib
set spread [lsort -real $spread]
puts [format "handoff: %s, %d clock-to-output tables moved by %.1f to %.1f ps in the min view, %d without arrivals; %d arcs of inputs without input delay set" \
    $view $moved [lindex $spread 0] [lindex $spread end] $unmatched $reset_arcs]
if {$unmatched || !$moved} {
    file delete $out/$view.lib.model $out/$view.lib.tmp $out/${view}_min.lib.tmp
    error "handoff: the min view $view misses arrivals for $unmatched tables"
}
file rename -force $out/$view.lib.tmp $out/$view.lib
file rename -force $out/${view}_min.lib.tmp $out/${view}_min.lib
file delete $out/$view.lib.model
