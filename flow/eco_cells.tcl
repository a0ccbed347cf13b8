source flow/common.tcl
source flow/settings_route.tcl
set threads [ord::thread_count]
set last [clock seconds]
set times {}
proc mark {step} {
    global last times
    lappend times "$step [expr {[clock seconds] - $last}] s"
    set last [clock seconds]
}

read_design $flow_dir/eco.odb {SS FF}
set ::clock_tree_built 1
set block [ord::get_db_block]

# Nets are named as in the final database while the SPEF is read, and named back before the edits are written
set renamed {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        dict set renamed [$net getName]_net [$net getName]
        $net rename [$net getName]_net
    }
}

# FILL
# Fill is taken out of this session only, so new cells may land on it. The plain session removes just the
# pieces under a new cell.
set fill_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach cell $fill_cells {
        if {[string match ${cell}_ASAP7_75t_* $master]} {
            set box [$inst getBBox]
            lappend fill_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbInst_destroy $inst
            break
        }
    }
}

# PARASITICS
# Sign-off's SPEF holds only if it was written from these wires, so it must have a net for each routed
# signal net and read without a warning. Otherwise the routed wires are extracted here. The resizer
# estimates the nets that it changes from the placement; every other net keeps the extraction, which is
# read after the estimate and so replaces it.
set spef_pattern [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
set spef_nets 0
foreach corner {SS FF} {
    set file [string map [list CORNER $corner] $spef_pattern]
    set spef_nets [expr {[file exists $file] ? [exec grep -c {^\*D_NET} $file] : -1}]
    if {$spef_nets != $routed} break
}
estimate_parasitics -placement
if {$spef_nets != $routed} {
    puts "ECO: no sign-off SPEF of these wires ($spef_pattern), so they are extracted here"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_pattern $flow_dir/eco_cells_before.spef
    write_spef $spef_pattern
}
foreach corner {SS FF} {
    utl::teeStringBegin
    read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]
    set log [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log warning]} {
        error "SPEF of $corner does not match the database: $warning"
    }
}

# TIMING BEFORE
# Each mode is timed in a session of its own, in the background while this session works. A session writes
# its exit status last, which is what the wait looks for.
proc start_timing {state db spef} {
    global flow_dir threads
    foreach mode {func shift} {
        set log $flow_dir/logs/eco_cells_${state}_$mode.log
        file delete $log.status
        exec sh -c "env FLOW_MODE=$mode ECO_STATE=$state ECO_DB=$db ECO_SPEF=$spef\
            ECO_SPEF_OUT=$flow_dir/eco_cells_$mode.spef openroad -no_init -threads [expr {max(1, $threads / 2)}]\
            -exit flow/eco_cells_timing.tcl > $log 2>&1; echo \$? > $log.status" &
    }
}

proc finish_timing {state} {
    global flow_dir
    foreach mode {func shift} {
        set log $flow_dir/logs/eco_cells_${state}_$mode.log
        while {![file exists $log.status] || [file size $log.status] == 0} {
            after 2000
        }
        if {[string trim [exec cat $log.status]] ne "0"} {
            error "timing $state $mode failed:\n[exec tail -20 $log]"
        }
        puts [exec cat $flow_dir/reports/eco_cells_${state}_$mode.txt]
    }
}
start_timing before $flow_dir/eco.odb $spef_pattern

# CONSTRAINTS
# Both modes are repaired at once. The shift SDC is read first and the functional one over it, so clocks and
# port delays are functional and only the scan ports keep shift's. scan_en and test_mode are static in
# each mode, so they start no path, and the scan ports' setup belongs to shift's 10 ns period.
read_constraints shift
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SNAPSHOT
proc original {name} {
    global renamed
    return [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
}

proc connections {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend names [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $names
}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [connections $inst]]
}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets [original [$net getName]] 1
}

# LOCK
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# SLEW AND CAPACITANCE
# A net with a pin over its limit gets a repeater for its far loads: those nearer the centre of the failing
# pins than the driver, or the farther half where the driver itself fails. The repeater sits at their
# centre and takes the smallest size whose estimated slews keep the flow's margin. The resizer's own repair
# buffered such a net at its driver, which helps only the estimate, not the routed wire.
proc failing_pins {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 1
    set log [utl::teeStringEnd]
    set failing {}
    foreach line [split $log \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            set net [[$iterm getNet] getName]
            if {![dict exists $failing $net] || $iterm ni [dict get $failing $net]} {
                dict lappend failing $net $iterm
            }
        }
    }
    return $failing
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc worst_slew_ratio {net} {
    utl::teeStringBegin
    report_check_types -max_slew -net $net -digits 3
    set log [utl::teeStringEnd]
    if {![regexp -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+} $log -> limit slew]} {
        return 0
    }
    return [expr {$slew / $limit}]
}

set eco_repeater_cells {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set repeaters 0
dict for {name pins} [failing_pins] {
    puts "ECO: [llength $pins] pins of $name over their limit"
    if {[lsearch -not -glob $pins *dbITerm*] >= 0} {
        puts "ECO: $name has a port over its limit and is left alone"
        continue
    }
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        puts "ECO: $name has no cell driving it and is left alone"
        continue
    }
    set driver_xy [pin_xy $driver]
    set far {}
    if {$driver in $pins} {
        set ranked {}
        foreach iterm $loads {
            if {![[$iterm getInst] isDoNotTouch]} {
                lappend ranked [list $iterm [distance [pin_xy $iterm] $driver_xy]]
            }
        }
        set ranked [lsort -real -index 1 $ranked]
        set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] { lindex $entry 0 }]
    } else {
        set centre [centre $pins]
        foreach iterm $loads {
            if {[[$iterm getInst] isDoNotTouch]} continue
            if {[distance [pin_xy $iterm] $centre] < [distance [pin_xy $iterm] $driver_xy]} {
                lappend far $iterm
            }
        }
    }
    if {![llength $far]} {
        puts "ECO: no load of $name can move to a repeater"
        continue
    }
    set location [centre $far]
    set repeater [insert_buffer -buffer_cell [lindex $eco_repeater_cells 0]_ASAP7_75t_R \
        -load_pins [lmap iterm $far { $iterm getName / }] -location $location \
        -buffer_name eco_repeater_$repeaters -net_name eco_repeater_${repeaters}_net]
    set output [get_full_name [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]]
    foreach cell [lrange $eco_repeater_cells 1 end] {
        set ratio [expr {max([worst_slew_ratio $name], [worst_slew_ratio $output])}]
        if {$ratio <= 1 - $slew_margin / 100.0} break
        replace_cell $repeater ${cell}_ASAP7_75t_R
    }
    puts [format "ECO: %s (%s) takes %d of %d loads of %s at (%.1f, %.1f), estimated slew %.0f%% of the limit" \
        [get_full_name $repeater] [get_property $repeater ref_name] [llength $far] [llength $loads] $name {*}$location \
        [expr {100 * max([worst_slew_ratio $name], [worst_slew_ratio $output])}]]
    incr repeaters
}

# HOLD
# Sign-off's parasitics leave only the new wires estimated, so the margin is small
set eco_hold_margin 5                   ;# ps at FF
set eco_setup_margin 10                 ;# ps at SS that a hold buffer must leave
set eco_hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_cells {}
foreach cell $eco_hold_cells {
    lappend hold_cells {*}[get_lib_cells */${cell}_ASAP7_75t_*]
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PLACEMENT
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# EDITS
# Only additions and new connections are allowed; a moved, resized or removed cell stops the stage.
dict for {new old} $renamed {
    [$block findNet $new] rename $old
}
set edits {}
set added {}
foreach net [$block getNets] {
    if {![dict exists $old_nets [original [$net getName]]]} {
        lappend edits [list add_net [$net getName]]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $inst
        lappend edits [list add_inst $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    lassign $before($name) master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "ECO: existing cell $name was changed ($master at $location)"
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [connections $inst]
    set was [expr {[info exists before($name)] ? [lindex $before($name) 3] : {}}]
    foreach iterm [$inst getITerms] net $now old $was {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set old [original $old]
        if {$net ne $old} {
            lappend edits [expr {$net eq "" ? [list disconnect $name [[$iterm getMTerm] getName]] :
                [list connect $name [[$iterm getMTerm] getName] $net]}]
        }
    }
    unset -nocomplain before($name)
}
if {[array size before]} {
    error "ECO: [array size before] cells were removed"
}
foreach fill $fill_boxes {
    lassign $fill name x0 y0 x1 y1
    foreach inst $added {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend edits [list remove_inst $name]
            break
        }
    }
}

set list [open $flow_dir/reports/eco_cells_edits.txt w]
foreach edit $edits {
    puts $list $edit
}
close $list
puts "ECO: [llength $added] cells added, [llength $edits] edits in $flow_dir/reports/eco_cells_edits.txt"
mark "choice of edits"

finish_timing before

# ROUTE AND DRC AROUND THE EDIT
# A plain session applies the edits to the routed database and routes the changed nets only. The router keeps
# the frozen nets as fixed shapes and does not check every rule against them (a trial of 300 cells left EOL
# and corner spacing markers that only a fresh check showed), so windows around the edited nets are checked
# afresh on both databases. A marker that the start database lacks, away from the checker's work-unit
# edges, sends its nets to another round on the routed result: its edited nets are routed again beside its
# other nets, which then stay regular nets with their wires; in a third round those are routed again as well.
proc write_names {file names} {
    set out [open $file w]
    foreach name $names {
        puts $out $name
    }
    close $out
}

proc read_markers {file} {
    set markers {}
    foreach line [split [string trim [exec cat $file]] \n] {
        if {$line ne ""} { lappend markers $line }
    }
    return $markers
}

proc check_windows {tag db} {
    global flow_dir threads
    exec env ECO_DB=$db ECO_NETS=$flow_dir/reports/eco_cells_nets.txt \
        ECO_WINDOWS=$flow_dir/reports/eco_cells_windows.txt ECO_MARKERS=$flow_dir/reports/eco_cells_markers_$tag.txt \
        openroad -no_init -threads $threads -exit flow/eco_cells_drc.tcl >@ stdout 2>@ stderr
    return [read_markers $flow_dir/reports/eco_cells_markers_$tag.txt]
}

file delete $flow_dir/reports/eco_cells_windows.txt
write_names $flow_dir/reports/eco_cells_none.txt {}
set input $flow_dir/eco.odb
set edits $flow_dir/reports/eco_cells_edits.txt
set reroute {}
set keep {}
set beside {}
for {set round 1} {1} {incr round} {
    write_names $flow_dir/reports/eco_cells_round${round}_reroute.txt $reroute
    write_names $flow_dir/reports/eco_cells_round${round}_keep.txt $keep
    set output $flow_dir/eco_cells_round$round.odb
    exec env ECO_EDITS=$edits ECO_IN=$input ECO_OUT=$output \
        ECO_REROUTE=$flow_dir/reports/eco_cells_round${round}_reroute.txt \
        ECO_KEEP=$flow_dir/reports/eco_cells_round${round}_keep.txt \
        openroad -no_init -threads $threads -exit flow/eco_cells_route.tcl >@ stdout 2>@ stderr
    if {$round == 1} {
        file copy -force $flow_dir/reports/eco_cells_round1_nets.txt $flow_dir/reports/eco_cells_nets.txt
    } else {
        file delete $input
    }
    mark "route, round $round"

    set markers [check_windows round$round $output]
    if {$round == 1} {
        set known {}
        foreach marker [check_windows eco $flow_dir/eco.odb] {
            dict set known [lrange $marker 0 2] 1
        }
        set edited [split [string trim [exec cat $flow_dir/reports/eco_cells_nets.txt]] \n]
    }
    set inner {}
    set edge {}
    foreach marker $markers {
        if {[dict exists $known [lrange $marker 0 2]]} continue
        if {[lindex $marker 4] eq "edge"} {
            lappend edge $marker
        } else {
            lappend inner $marker
            puts "ECO: new marker $marker"
        }
    }
    mark "DRC around the edit, round $round"
    if {![llength $inner] || $round == 3} break

    set ours {}
    set others {}
    foreach marker $inner {
        foreach {source name} [regexp -all -inline {net:(\S+)} [lindex $marker 3]] {
            if {$name in {VDD VSS}} continue
            if {$name in $edited || $name in $reroute} {
                if {$name ni $ours} { lappend ours $name }
            } elseif {$name ni $others} {
                lappend others $name
            }
        }
    }
    if {$round == 1} {
        set reroute $ours
        set keep $others
    } else {
        set reroute [lsort -unique [concat $reroute $ours $keep $others]]
        set keep {}
    }
    set beside [lsort -unique [concat $beside $keep $reroute]]
    set input $output
    set edits $flow_dir/reports/eco_cells_none.txt
}
file rename -force $output $flow_dir/eco_cells.odb
set routes {}
for {set done 1} {$done <= $round} {incr done} {
    lappend routes "round $done: [string map {\n { }} [string trim [exec cat $flow_dir/reports/eco_cells_round${done}_route.txt]]]"
}
set drc_summary "[llength $inner] new DRC markers in [llength [split [string trim \
    [exec cat $flow_dir/reports/eco_cells_windows.txt]] \n]] windows around the edited nets after $round rounds\
    ([dict size $known] markers there on the start database); [llength $edge] new ones at the checker's\
    work-unit edges, as every marker of the start database there"
puts "ECO: $drc_summary"

# WIRES
set beside_only {}
foreach name $beside {
    if {$name ni $edited} { lappend beside_only $name }
}
write_names $flow_dir/reports/eco_cells_beside.txt $beside_only
exec scripts/compare_wires $flow_dir/eco.odb $flow_dir/eco_cells.odb --edited $flow_dir/reports/eco_cells_nets.txt \
    --rerouted $flow_dir/reports/eco_cells_beside.txt --report $flow_dir/reports/eco_cells_wires.txt >@ stdout 2>@ stderr
mark "wire comparison"

# TIMING AFTER
start_timing after $flow_dir/eco_cells.odb ""
finish_timing after
file delete $flow_dir/eco_cells_func.spef $flow_dir/eco_cells_shift.spef $flow_dir/eco_cells_before.spef
mark "timing after"

# REPORT
set out [open $flow_dir/reports/eco_cells.txt w]
puts $out "parasitics before: $spef_pattern; after: extracted from the routed ECO"
puts $out "$repeaters repeaters, [expr {[llength $added] - $repeaters}] hold buffers"
puts $out [join $routes \n]
puts $out $drc_summary
puts $out [string trim [exec grep -v "^  component" $flow_dir/reports/eco_cells_wires.txt]]
puts $out ""
set columns {state mode corner {setup WNS} {setup TNS} {setup misses} {hold WNS} {hold misses} {worst slew}
    {slew misses} {worst slew pin}}
puts $out [join $columns " | "]
foreach state {before after} {
    foreach mode {func shift} {
        foreach row [split [string trim [exec cat $flow_dir/reports/eco_cells_${state}_$mode.txt]] \n] {
            puts $out [join $row " | "]
        }
    }
}
puts $out ""
puts $out "times: [join $times {, }]"
close $out
puts [exec cat $flow_dir/reports/eco_cells.txt]
if {[llength $inner]} {
    error "[llength $inner] new DRC markers around the edit"
}
