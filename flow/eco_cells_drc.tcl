source flow/common.tcl

# The check runs where a database is named; the comparison with the start database's markers where those are
if {$::env(ECO_DB) ne ""} {
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]

    # WINDOWS
    # Each changed net's extent and 2 um around it, merged where they overlap. They are taken from the ECO's
    # database and checked on both databases, so that their markers compare.
    set windows_file $::env(ECO_WINDOWS)
    if {![file exists $windows_file]} {
        set margin 2000
        set boxes {}
        foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
            set net [$block findNet $name]
            set x0 1e12
            set y0 1e12
            set x1 -1e12
            set y1 -1e12
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
            if {$x0 > $x1} continue
            lappend boxes [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] \
                [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
        }
        set merged 1
        while {$merged} {
            set merged 0
            set result {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set joined 0
                for {set i 0} {$i < [llength $result]} {incr i} {
                    lassign [lindex $result $i] a0 b0 a1 b1
                    if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
                        lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] \
                            [expr {max($y1, $b1)}]]
                        set joined 1
                        set merged 1
                        break
                    }
                }
                if {!$joined} { lappend result $box }
            }
            set boxes $result
        }
        set out [open $windows_file w]
        foreach box [lsort $boxes] {
            puts $out $box
        }
        close $out
    }

    # The checker needs no guides, and without them it loads faster
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }

    # MARKERS
    # One line a marker: rule, layer, box, nets, and whether it lies at the edge of one of the checker's work
    # units (7 gcells, from the die's origin). There the checker marks shapes that it cut itself: every marker
    # of the start database in the first windows checked (157 of 157) lay within 40 nm of such an edge.
    set gcell [lindex [[$block getGCellGrid] getGridX] 1]
    set unit [expr {7 * $gcell}]
    proc at_edge {low high unit} {
        set line [expr {round(($low + $high) / 2.0 / $unit) * $unit}]
        expr {($low <= $line && $line <= $high) || min(abs($low - $line), abs($high - $line)) <= 40}
    }
    set windows [split [string trim [read [open $windows_file]]] \n]
    set markers [open $::env(ECO_MARKERS) w]
    set index 0
    foreach window $windows {
        set report [file rootname $::env(ECO_MARKERS)]_$index.rpt
        drt::check_drc -box $window -output_file $report
        set type ""
        set sources ""
        if {[file exists $report]} {
            foreach line [split [read [open $report]] \n] {
                set line [string trim $line]
                if {[regexp {^violation type: (.*)$} $line -> type]} continue
                if {[regexp {^srcs: (.*)$} $line -> sources]} continue
                if {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> \
                        x0 y0 x1 y1 layer]} {
                    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }] x0 y0 x1 y1
                    set edge [expr {[at_edge $x0 $x1 $unit] || [at_edge $y0 $y1 $unit]}]
                    puts $markers [list $type $layer [list $x0 $y0 $x1 $y1] $sources [expr {$edge ? "edge" : "inner"}]]
                }
            }
            file delete $report
        }
        incr index
    }
    close $markers
    puts "ECO: [llength $windows] windows checked on $::env(ECO_DB)"
}

# Against the start database's markers, where given: a new one away from the work-unit edges fails
if {[info exists ::env(ECO_KNOWN)]} {
    set known {}
    foreach line [split [string trim [read [open $::env(ECO_KNOWN)]]] \n] {
        dict set known [lrange $line 0 2] 1
    }
    set inner 0
    set edge 0
    foreach line [split [string trim [read [open $::env(ECO_MARKERS)]]] \n] {
        if {$line eq "" || [dict exists $known [lrange $line 0 2]]} continue
        if {[lindex $line 4] eq "edge"} {
            incr edge
        } else {
            incr inner
            puts "ECO: new marker $line"
        }
    }
    puts "ECO: $inner new DRC markers, $edge new ones at work-unit edges"
    if {$inner} {
        error "$inner new DRC markers"
    }
}
