source flow/common.tcl
source eco/common.tcl
read_design $::env(A1_IN)
index_registers

# CREDIT CHECK
# The ready logic tests each engine's count_q for zero, in one or more gates of the count bits alone: an
# AND5 of the QN outputs, an AND4 into a NAND2, or an OR5 of the inverted outputs. In each test the gate that
# reads count_q[0] has that pin moved onto count_q[1] of the same polarity, so the test reads count < 2 and
# the ready term count >= 2, with no cell added and no delay in the path. Where that gate's output is shared
# with the decrement, the test's next gate takes the same test without count_q[0] from spare gates instead.
# Tests and polarities are found by simulation.
proc count_value {counts engine bit} {
    return [dict get $counts u_dispatch.g_engine\[$engine\].count_q\[$bit\]]
}

# Nets of the count bits alone that read count == 0 or count != 0, and that follow no other such net
proc zero_tests {engine bits counts} {
    global all_ones
    set zero $all_ones
    for {set bit 0} {$bit < 5} {incr bit} {
        set zero [expr {$zero & ~[count_value $counts $engine $bit]}]
    }
    set zero [expr {$zero & $all_ones}]

    set tests {}
    set level $bits
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $level {
            foreach gate [loads $net] {
                set output [output_net $gate]
                if {$output eq "NULL" || [is_source $output]} continue
                lassign [cone $output] inside sources
                if {[llength [lsort -unique [concat $sources $bits]]] != [llength $bits]} continue
                lappend next $output
                if {[llength $sources] != [llength $bits]} continue
                array unset values
                set_sources $sources $counts values
                simulate $output values
                if {$values($output) == $zero || $values($output) == ($zero ^ $all_ones)} {
                    lappend tests $output
                }
            }
        }
        set level [lsort -unique $next]
    }
    set first {}
    foreach test [lsort -unique $tests] {
        lassign [cone $test] inside sources
        set follows 0
        foreach other $tests {
            if {$other ne $test && $other in $inside} {
                set follows 1
            }
        }
        if {!$follows} {
            lappend first $test
        }
    }
    if {![llength $first]} {
        error "engine $engine: no test of count_q for zero"
    }
    return $first
}

proc outside_loads {net inside} {
    set outside {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [output_net [$iterm getInst]] ni $inside} {
            lappend outside [[$iterm getInst] getName]
        }
    }
    return $outside
}

set report [open $flow_dir/reports/a1_credit.txt w]
for {set engine 0} {$engine < 8} {incr engine} {
    set bits {}
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend bits [output_net [register u_dispatch.g_engine\[$engine\].count_q\[$bit\]]]
    }
    set counts [random_registers $bits 0.5]

    foreach test [zero_tests $engine $bits $counts] {
        lassign [cone $test] inside sources
        array unset values
        set_sources $sources $counts values
        simulate $test values

        # Literals: nets that carry one count bit, either way round
        set literals [dict create]
        foreach net [concat $inside $sources] {
            for {set bit 0} {$bit < 5} {incr bit} {
                set value [count_value $counts $engine $bit]
                if {$values($net) == $value} {
                    dict set literals $net [list $bit 1]
                } elseif {$values($net) == ($value ^ $all_ones)} {
                    dict set literals $net [list $bit 0]
                }
            }
        }

        # The gate past the count_q[0] literal
        set readers {}
        foreach net $inside {
            if {[dict exists $literals $net]} continue
            set gate [[driver $net] getInst]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [dict exists $literals [$iterm getNet]] &&
                        [lindex [dict get $literals [$iterm getNet]] 0] == 0} {
                    lappend readers [list $gate [[$iterm getMTerm] getName] [lindex [dict get $literals [$iterm getNet]] 1]]
                }
            }
        }
        if {[llength $readers] != 1} {
            error "engine $engine: [llength $readers] gates of test [$test getName] read count_q\[0\]"
        }
        lassign [lindex $readers 0] gate moved polarity
        set partial [output_net $gate]

        # Only the nets from the moved pin to the test change. A net before it may have other loads.
        foreach net $inside {
            if {$net eq $test || $net eq $partial || [dict exists $literals $net]} continue
            if {$partial ni [lindex [cone $net] 0]} continue
            if {[llength [outside_loads $net $inside]]} {
                error "engine $engine: [$net getName] of test [$test getName] also feeds\
                    [lindex [outside_loads $net $inside] 0]"
            }
        }

        if {$partial eq $test || ![llength [outside_loads $partial $inside]]} {
            # The gate feeds the test alone: its count_q[0] pin moves onto count_q[1], its own input if it has one
            set kept ""
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [dict exists $literals [$iterm getNet]] &&
                        [dict get $literals [$iterm getNet]] eq [list 1 $polarity]} {
                    set kept [$iterm getNet]
                }
            }
            if {$kept eq ""} {
                dict for {net literal} $literals {
                    if {$literal eq [list 1 $polarity]} {
                        set kept $net
                    }
                }
            }
            if {$kept eq ""} {
                error "engine $engine: test [$test getName] has no count_q\[1\] net of the polarity of count_q\[0\]"
            }
            set from [[$gate findITerm $moved] getNet]
            connect $gate $moved $kept
            set change "[$gate getName] ([[$gate getMaster] getName]) pin $moved from [$from getName] to [$kept getName]"
        } else {
            # The gate's output, a zero test of the low bits, is shared with the decrement. The test's gate
            # that reads it takes that test without count_q[0] instead, from a spare NAND2 and INV.
            lassign [cone $partial] partial_inside partial_sources
            set low [lsearch -all -inline -not -exact $partial_sources [lindex $bits 0]]
            if {[llength $low] != 2 || [llength $partial_sources] != 3} {
                error "engine $engine: the shared test [$partial getName] covers [llength $partial_sources] bits"
            }
            set point [centre $gate]
            set nand [take_spare nand2 $point]
            set inverter [take_spare inv $point]
            connect $nand A [lindex $low 0]
            connect $nand B [lindex $low 1]
            set either [drive $nand a1_credit${engine}_pair_any]
            connect $inverter A $either
            set clear [drive $inverter a1_credit${engine}_pair_zero]
            foreach iterm [$partial getITerms] {
                if {[$iterm isInputSignal] && [output_net [$iterm getInst]] in $inside} {
                    set change "[[$iterm getInst] getName] pin [[$iterm getMTerm] getName] from [$partial getName] to\
                        [$nand getName] and [$inverter getName] on [[lindex $low 0] getName] and [[lindex $low 1] getName]"
                    connect [$iterm getInst] [[$iterm getMTerm] getName] $clear
                }
            }
            lassign [cone $test] inside sources
        }

        # The test now reads count < 2 (or count >= 2)
        set below_two $all_ones
        for {set bit 1} {$bit < 5} {incr bit} {
            set below_two [expr {$below_two & ~[count_value $counts $engine $bit]}]
        }
        set below_two [expr {$below_two & $all_ones}]
        array unset values
        set_sources $sources $counts values
        simulate $test values
        if {$values($test) != $below_two && $values($test) != ($below_two ^ $all_ones)} {
            error "engine $engine: test [$test getName] does not read count < 2"
        }
        puts $report "engine $engine: $change, test [$test getName]"
    }
}
close $report
puts [exec cat $flow_dir/reports/a1_credit.txt]

write_edits a1_credit
write_db $::env(A1_OUT)
