set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view [expr {[info exists ::env(HANDOFF_VIEW)] && $::env(HANDOFF_VIEW)}]
set name [expr {$view ? "view_$mode" : $mode}]
set failures 0

# NETLIST AND WIRES
source flow/settings.tcl
set lib_dir $platform_dir/lib/NLDM
foreach tag {L R SL} {
    foreach {group date suffix} $liberty_groups {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${date}$suffix
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_verilog $out/oarlock.v
link_design oarlock
read_spef $out/oarlock_$corner.spef

# A driver whose net reaches no other pin has nothing to annotate (clock-tree dummy loads, spare cells,
# unread macro outputs and unread inputs). Any other unannotated driver is a net that the SPEF misses.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set floating 0
set unannotated 0
foreach line [split $log \n] {
    if {![string match " *" $line]} continue
    set pin_name [string trim $line]
    set driver [get_pins -quiet $pin_name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $pin_name]}]
    set reached 0
    if {$net ni {{} NULL}} {
        set reached [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$reached > 0} {
        if {[incr unannotated] <= 10} { puts "FAIL spef: $pin_name drives $reached pins without parasitics" }
    } else {
        incr floating
    }
}
puts "flat $name $corner: $unannotated unannotated nets, $floating drivers on nets with no other pin"
if {$unannotated} {
    incr failures
}

# CONSTRAINTS
# The written SDC is read back. With HANDOFF_VIEW set, the session takes the constraints that the timing
# views were written under (no driving cell, scan_en free in shift) for the comparison in
# check_handoff_model.tcl, and drops the derates, which write_timing_model leaves out of the views. The
# outputs get the load that the wrapper there gives them.
if {$view} {
    set ::clock_tree_built 1
    set ::timing_view 1
    source constraints/oarlock_$mode.sdc
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    unset_timing_derate
    set_load 4 [all_outputs]
} else {
    sta::redirect_string_begin
    read_sdc $out/oarlock_$mode.sdc
    set log [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^(Warning|Error).*$} $log]
    puts "flat $mode $corner: [llength $warnings] warnings from oarlock_$mode.sdc"
    foreach warning [lrange $warnings 0 9] {
        puts "FAIL sdc: $warning"
    }
    if {[llength $warnings]} {
        incr failures
    }
}

# TIMING
proc worst {side} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
lassign [worst max] setup setup_end
lassign [worst min] hold hold_end
puts [format "flat %s %s: setup %.1f ps at %s, hold %.1f ps at %s" $name $corner $setup $setup_end $hold $hold_end]
report_checks -path_delay min_max -digits 1 > $out/check/flat_${name}_$corner.rpt

# Clock to output of every timed output, for the comparison with the timing views. The views are also
# compared at a heavier load, where their tables are interpolated.
proc write_arrivals {file_name} {
    set arrivals [open $file_name w]
    foreach side {max min} {
        foreach path [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            set point [lindex [get_property $path points] end]
            puts $arrivals "$side [get_full_name [get_property $path endpoint]] [get_property $point arrival]"
        }
    }
    close $arrivals
}
write_arrivals $out/check/flat_${name}_$corner.arrivals
if {$view} {
    source scripts/handoff_inputs.tcl
    set requirements [input_requirements]
    set file [open $out/check/flat_${name}_$corner.inputs w]
    dict for {key value} $requirements {
        puts $file [concat $key $value]
    }
    close $file
    set counts [dict create max 0 min 0]
    dict for {key value} $requirements {
        dict incr counts [lindex $key 0]
    }
    puts "flat $name $corner: [dict get $counts max] setup and [dict get $counts min] hold requirements at the inputs"
    if {![dict get $counts max]} {
        puts "FAIL inputs: no input is timed"
        incr failures
    }

    # A load set after the SPEF is timed wrongly until the SPEF is read again
    set_load 20 [all_outputs]
    read_spef $out/oarlock_$corner.spef
    write_arrivals $out/check/flat_${name}_${corner}_20fF.arrivals
}

puts [expr {$failures ? "FLAT FAIL: $failures failed" : "FLAT PASS"}]
exit [expr {$failures ? 1 : 0}]
