source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# One corner a session: with several loaded, a written timing view can take the slow corner's delays
read_design $::env(HANDOFF_DB) $corner
read_spef $out/oarlock_$corner.spef

# The views time the func mode. Under ::timing_view the inputs carry no driving cell, and the outputs' load
# is taken off here, since write_timing_model counts both into every arc (a view written with the 4 fF load
# read 9.8 to 12.3 ps late at SS). The top's own drivers and loads take their place.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints func
set_load 0 [all_outputs]

# A load set after the SPEF is timed wrongly until the SPEF is read again
read_spef $out/oarlock_$corner.spef
write_timing_model -library_name oarlock_$corner $out/oarlock_$corner.lib

# VIEW FOR MIN DELAYS
# write_timing_model tables each clock-to-output arc from the late arrival alone, so a top that reads the
# view for hold gets the late clock-to-output: 7.6 to 31.0 ps later than flat timing at SS and 3.8 to
# 17.5 ps at FF on signoff-5's database (runs/handoff-2.rst), which hides hold misses at the top.
# oarlock_<corner>_min.lib is the same view with each clock-to-output table moved by the early minus the
# late arrival of that output, edge and clock, measured here as the model was written: no derates and no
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

set late_lib [open $out/oarlock_$corner.lib]
set min_lib [open $out/oarlock_${corner}_min.lib.tmp w]
set pin ""
set clock ""
set table ""
set moved 0
set unmatched 0
set spread {}
while {[gets $late_lib line] >= 0} {
    if {[regexp {^library \(oarlock_\w+\)} $line]} {
        set line "library (oarlock_${corner}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set clock ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set clock ""
        set type ""
    } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
        set clock $related
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values] && $clock ne ""
              && [info exists type] && $type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set key $clock,$rf,$pin
        if {[dict exists $arrivals max,$key] && [dict exists $arrivals min,$key]} {
            set delta [expr {[dict get $arrivals min,$key] - [dict get $arrivals max,$key]}]
            lappend spread $delta
            set line "${indent}values(\"[join [lmap value [split $values ,] {format %.5f [expr {$value + $delta}]}] ,]\");"
            incr moved
        } else {
            if {[incr unmatched] <= 10} { puts "handoff: no early and late arrival for $key" }
        }
    }
    puts $min_lib $line
}
close $late_lib
close $min_lib
set spread [lsort -real $spread]
puts [format "handoff: min view of %s, %d clock-to-output tables moved by %.1f to %.1f ps, %d without arrivals" \
    $corner $moved [lindex $spread 0] [lindex $spread end] $unmatched]
if {$unmatched || !$moved} {
    file delete $out/oarlock_${corner}_min.lib.tmp
    error "handoff: the min view of $corner misses arrivals for $unmatched tables"
}
file rename -force $out/oarlock_${corner}_min.lib.tmp $out/oarlock_${corner}_min.lib
