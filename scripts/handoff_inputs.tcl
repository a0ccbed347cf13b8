# The requirements that a view's setup and hold arcs state, by port, capture clock and edge: setup as the
# period less the latest arrival allowed at the input, hold as the earliest, without clock uncertainty.
# Each comes from the path's slack and start arrival, so it does not depend on the input delay. Inputs
# without an input delay are launched at zero on each clock in turn and count that clock's captures only.
proc input_requirements {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    sta::redirect_string_begin
    check_setup -verbose -no_input_delay
    set log [sta::redirect_string_end]
    set listed [lmap line [split $log \n] {string trim $line}]
    set delayed {}
    set free {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {$name in $listed} {
            lappend free $port
        } else {
            lappend delayed $port
        }
    }

    set requirements [dict create]
    measure_inputs requirements $delayed {} $args
    foreach clock [all_clocks] {
        if {![llength $free]} break
        set_input_delay 0 -clock $clock $free
        measure_inputs requirements $free $clock $args
        unset_input_delay -clock $clock $free
    }
    return $requirements
}

# Largest requirement by side, port, capture clock and edge, with the endpoint that sets it
proc measure_inputs {requirements_name ports capture options} {
    upvar $requirements_name requirements
    set to [expr {[llength $capture] ? [list -to $capture] : {}}]
    foreach port $ports {
        set name [get_full_name $port]
        foreach side {max min} {
            foreach rf {rise fall} {
                foreach path [find_timing_paths -${rf}_from $port {*}$to -path_delay $side {*}$options] {
                    set clock [get_property $path endpoint_clock]
                    if {![llength $clock]} continue
                    set start [get_property [lindex [get_property $path points] 0] arrival]
                    set slack [get_property $path slack]
                    set value [expr {$side eq "max" ? [get_property $clock period] - $slack - $start : $start - $slack}]
                    set key [list $side $name [get_property $clock name] $rf]
                    if {![dict exists $requirements $key] || $value > [lindex [dict get $requirements $key] 0]} {
                        dict set requirements $key [list $value [get_full_name [get_property $path endpoint]]]
                    }
                }
            }
        }
    }
}
