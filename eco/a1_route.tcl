source flow/common.tcl
set threads [ord::thread_count]
set base $::env(A1_BASE)
set edits $::env(ECO_EDITS)
set reports $flow_dir/reports

# ROUTE IN ROUNDS
# Each round is a session of flow/eco_cells_route.tcl, which applies the spare edits to A0's routed database
# and routes only the changed nets, with every other net held as fixed shapes. The router does not check
# every rule against those shapes, so windows around the edited nets are checked afresh on A0's database and
# on the result. A marker that A0 lacks, away from the checker's work-unit edges, sends its nets to another
# round: the edited ones are routed again beside the held ones, which are then regular nets with their wires
# and in a third round are routed again too. Only metal and vias change in any round.
proc write_names {file names} {
    set out [open $file w]
    foreach name $names {
        puts $out $name
    }
    close $out
}

proc read_lines {file} {
    set lines {}
    foreach line [split [string trim [exec cat $file]] \n] {
        if {$line ne ""} { lappend lines $line }
    }
    return $lines
}

proc check_windows {tag db} {
    global reports threads
    exec env ECO_DB=$db ECO_NETS=$reports/eco_nets.txt ECO_WINDOWS=$reports/eco_windows.txt \
        ECO_MARKERS=$reports/eco_markers_$tag.txt \
        openroad -no_init -threads $threads -exit flow/eco_cells_drc.tcl >@ stdout 2>@ stderr
    return [read_lines $reports/eco_markers_$tag.txt]
}

file delete $reports/eco_windows.txt
write_names $reports/eco_none.txt {}
set input $base
set reroute {}
set keep {}
set beside {}
for {set round 1} {1} {incr round} {
    write_names $reports/eco_round${round}_reroute.txt $reroute
    write_names $reports/eco_round${round}_keep.txt $keep
    set output $flow_dir/eco_round$round.odb
    exec env ECO_EDITS=$edits ECO_IN=$input ECO_OUT=$output ECO_REROUTE=$reports/eco_round${round}_reroute.txt \
        ECO_KEEP=$reports/eco_round${round}_keep.txt \
        openroad -no_init -threads $threads -exit flow/eco_cells_route.tcl >@ stdout 2>@ stderr
    if {$round == 1} {
        file copy -force $reports/eco_round1_nets.txt $reports/eco_nets.txt
        set edited [read_lines $reports/eco_nets.txt]
    } else {
        file delete $input
    }

    # The windows are taken from the routed result, where the new nets exist, and then checked on A0 as well
    set markers [check_windows round$round $output]
    if {$round == 1} {
        set known {}
        foreach marker [check_windows a0 $base] {
            dict set known [lrange $marker 0 2] 1
        }
    }
    set inner {}
    set edge {}
    foreach marker $markers {
        if {[dict exists $known [lrange $marker 0 2]]} continue
        if {[lindex $marker 4] eq "edge"} {
            lappend edge $marker
        } else {
            lappend inner $marker
            puts "A1: new marker in round $round: $marker"
        }
    }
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
    set edits $reports/eco_none.txt
}
file rename -force $output $::env(ECO_OUT)

# NETS BESIDE THE EDIT
# Held nets that a marker sent to a later round may change their wiring; the wire comparison names them.
set beside_only {}
foreach name $beside {
    if {$name ni $edited} { lappend beside_only $name }
}
write_names $reports/eco_beside.txt $beside_only
set windows [llength [read_lines $reports/eco_windows.txt]]
puts "A1: $round rounds, [llength $inner] new DRC markers in $windows windows around the edited nets\
    ([dict size $known] there on A0), [llength $edge] new ones at the checker's work-unit edges,\
    [llength $beside_only] held nets routed again beside the edit"
if {[llength $inner]} {
    error "[llength $inner] new DRC markers around the edit after $round rounds"
}
