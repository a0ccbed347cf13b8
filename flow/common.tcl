set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
file mkdir $flow_dir/reports

# With more than one corner, each gets its own Liberty set: SS for setup, FF for hold.
proc read_design {db {corners SS}} {
    global platform_dir liberty_groups macro_masters dont_use_cells min_routing_layer max_routing_layer
    read_db $db
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }

    # Standard cells first, so the session takes their ps and fF units. The first flavour in the
    # database is the one that synthesis mapped flops and ties to.
    source $platform_dir/liberty_suppressions.tcl
    set lib_dir $platform_dir/lib/NLDM
    foreach corner $corners {
        set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [[ord::get_db] getLibs] {
            if {![regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> tag]} continue
            if {![info exists ::primary_vt]} { set ::primary_vt $tag }
            foreach {group date suffix} $liberty_groups {
                read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${date}$suffix
            }
        }
        # The macros have one typical view, used at both corners under the SDC's 10% derate
        foreach master $macro_masters {
            read_liberty {*}$corner_option $lib_dir/$master.lib
        }
    }

    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    # Spare gates are dont_touch and already on their supplies; check_supply_pins covers the rest
    suppress_message ODB 383
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    }
}

# Any warning while the constraints are read (an object that matches nothing, an option that is
# ignored) stops the stage, since the timer would silently drop that constraint.
proc read_constraints {mode} {
    utl::teeStringBegin
    read_sdc constraints/oarlock_$mode.sdc
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
    if {[llength $warnings]} {
        error "constraints/oarlock_$mode.sdc: [llength $warnings] warnings while read"
    }
}

# Before the tree, clocks are ideal. A clock gate copy sits one buffer above the registers that it
# gates, so its clock pin is taken that much earlier, and the enable paths are repaired against it.
proc advance_clock_gates {} {
    global clock_gate_advance
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        }
    }
    set_clock_latency -$clock_gate_advance $pins
}

proc find_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    return $macros
}

# Every supply pin of every instance must sit on a supply net of its own kind.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
}

proc write_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
}
