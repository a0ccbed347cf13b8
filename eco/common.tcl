# REGISTERS BY RTL NAME
# Synthesis keeps each register's RTL name and appends its cell type ($_SDFFE_PN0P_ and the like)
proc rtl_name {inst} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    return $name
}

proc index_registers {} {
    global registers
    set registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {*$_*DFF*} [$inst getName]]} {
            dict set registers [rtl_name $inst] $inst
        }
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name"
    }
    return [dict get $registers $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# GATE FUNCTIONS
# Each output's Liberty function as a bit-parallel Tcl expression over its inputs. Registers, latches and
# clock gates, whose functions name internal state, get none.
proc gate_expression {master pin} {
    global gate_expressions
    if {![info exists gate_expressions($master/$pin)]} {
        set function [[lindex [get_lib_pins */$master/$pin] 0] function]
        set inputs {}
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs [$mterm getName]
            }
        }
        set expression [string map {! ~ * & + |} $function]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
        foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
            if {$name ni $inputs} {
                set expression ""
            }
        }
        set gate_expressions($master/$pin) $expression
    }
    return $gate_expressions($master/$pin)
}

# A source is driven by a register, a macro, a port or nothing
proc is_source {net} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        return 1
    }
    return [expr {[gate_expression [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] eq ""}]
}

proc is_buffer {inst} {
    set iterm [driver [output_net $inst]]
    return [expr {[gate_expression [[$inst getMaster] getName] [[$iterm getMTerm] getName]] eq {$value(A)}}]
}

# The net that a buffered copy comes from
proc unbuffered {net} {
    while {![is_source $net] && [is_buffer [[driver $net] getInst]]} {
        set net [pin_net [[driver $net] getInst] A]
    }
    return $net
}

# Gates that a net reaches directly or through buffers
proc loads {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL" && ![is_source [output_net $inst]] &&
                [is_buffer $inst]} {
            lappend gates {*}[loads [output_net $inst]]
        } else {
            lappend gates $inst
        }
    }
    return [lsort -unique $gates]
}

# Nets of the combinational fan-in of nets, and the sources where it ends
proc cone {nets} {
    set inside [dict create]
    set sources [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $inside $net] || [dict exists $sources $net]} continue
        if {[is_source $net]} {
            dict set sources $net 1
            continue
        }
        dict set inside $net 1
        foreach iterm [[[driver $net] getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [list [dict keys $inside] [dict keys $sources]]
}

# SIMULATION
# Nets carry one bit for each of pattern_count random patterns. Registers are given their Q values by
# RTL name; an SDFHx1 output is QN.
set pattern_count 1024
set all_ones [expr {(1 << $pattern_count) - 1}]
expr {srand(17)}

proc random_word {share} {
    global pattern_count
    set word 0
    for {set bit 0} {$bit < $pattern_count} {incr bit} {
        if {rand() < $share} {
            set word [expr {$word | (1 << $bit)}]
        }
    }
    return $word
}

# Up to ten registers take every combination of values, once each
proc enumerate_registers {state names} {
    global pattern_count
    foreach name $names {
        dict set state $name 0
    }
    for {set pattern 0} {$pattern < $pattern_count} {incr pattern} {
        foreach name $names position [lrange {0 1 2 3 4 5 6 7 8 9} 0 [expr {[llength $names] - 1}]] {
            if {($pattern >> $position) & 1} {
                dict set state $name [expr {[dict get $state $name] | (1 << $pattern)}]
            }
        }
    }
    return $state
}

proc source_name {net} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [$inst getName]/[[$iterm getMTerm] getName]
    }
    return [rtl_name $inst]
}

# Random Q values for the registers, macro pins and ports behind sources, with the given share of ones
proc random_registers {sources share} {
    set values [dict create]
    foreach net $sources {
        dict set values [source_name $net] [random_word $share]
    }
    return $values
}

proc set_sources {sources registers values_name} {
    global all_ones
    upvar $values_name values
    foreach net $sources {
        set value [dict get $registers [source_name $net]]
        set iterm [driver $net]
        if {$iterm ne "NULL" && [string match QN* [[$iterm getMTerm] getName]]} {
            set value [expr {~$value & $all_ones}]
        }
        set values($net) $value
    }
}

# Fills values_name with every net of the cones of nets, from its sources' values
proc simulate {nets values_name} {
    global all_ones
    upvar $values_name known
    while {[llength $nets]} {
        set net [lindex $nets end]
        if {[info exists known($net)]} {
            set nets [lrange $nets 0 end-1]
            continue
        }
        if {[is_source $net]} {
            error "source [$net getName] has no value"
        }
        set iterm [driver $net]
        set inst [$iterm getInst]
        set missing {}
        array unset value
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set input_net [$input getNet]
            if {$input_net eq "NULL"} {
                set value([[$input getMTerm] getName]) 0
            } elseif {[info exists known($input_net)]} {
                set value([[$input getMTerm] getName]) $known($input_net)
            } else {
                lappend missing $input_net
            }
        }
        if {[llength $missing]} {
            lappend nets {*}$missing
            continue
        }
        set expression [gate_expression [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        set known($net) [expr "([subst -nocommands $expression]) & $all_ones"]
        set nets [lrange $nets 0 end-1]
    }
}

# Nets of candidates whose values equal target (polarity 1) or its complement (polarity 0)
proc matching {candidates values_name target polarity} {
    global all_ones
    upvar $values_name values
    set wanted [expr {$polarity ? $target : $target ^ $all_ones}]
    set found {}
    foreach net $candidates {
        if {$values($net) == $wanted} {
            lappend found $net
        }
    }
    return $found
}

# The one of nets whose driver is nearest to point
proc nearest_net {nets point} {
    if {![llength $nets]} {
        error "no net of the function sought"
    }
    set best [lindex $nets 0]
    foreach net $nets {
        if {[distance [centre [[driver $net] getInst]] $point] < [distance [centre [[driver $best] getInst]] $point]} {
            set best $net
        }
    }
    return $best
}

# SPARES
# A cluster spare_NNN holds a tie cell and one each of flop, nand2, nor2, xor2, ao22, buf and inv. A gate is
# free while its inputs sit on the cluster's tie net and its output drives nothing; a flop while its D does.
proc free_spare {inst} {
    regexp {^(spare_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_low"} {
            return 0
        }
    }
    if {$kind ne "flop" && [output_net $inst] ne "NULL" && [llength [[output_net $inst] getITerms]] > 1} {
        return 0
    }
    return 1
}

# A spare flop is taken only where every free core point stays within spare_reach of another free spare
# flop, so that the spares left after the respin are still spread as the floorplan check asks. Without such
# a flop the nearest one is taken, and the check will report the gap.
set spare_reach 20.0                    ;# um, Manhattan, on a 5 um grid of the core outside the macro halos

proc spare_points {} {
    global spare_points macro_halo_x macro_halo_y
    if {[info exists spare_points]} { return $spare_points }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / 1000.0 - $macro_halo_x}] [expr {[$box yMin] / 1000.0 - $macro_halo_y}] \
            [expr {[$box xMax] / 1000.0 + $macro_halo_x}] [expr {[$box yMax] / 1000.0 + $macro_halo_y}]]
    }
    set spare_points {}
    for {set x [expr {[$core xMin] / 1000.0 + 2.5}]} {$x < [$core xMax] / 1000.0} {set x [expr {$x + 5}]} {
        for {set y [expr {[$core yMin] / 1000.0 + 2.5}]} {$y < [$core yMax] / 1000.0} {set y [expr {$y + 5}]} {
            set covered 0
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} { set covered 1 }
            }
            if {!$covered} { lappend spare_points [list $x $y] }
        }
    }
    return $spare_points
}

proc flop_spot {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc spread_kept {candidate free_flops} {
    global spare_reach
    set spot [flop_spot $candidate]
    foreach point [spare_points] {
        if {[distance $point $spot] > $spare_reach} continue
        set kept 0
        foreach other $free_flops {
            if {$other ne $candidate && [distance $point [flop_spot $other]] <= $spare_reach} {
                set kept 1
                break
            }
        }
        if {!$kept} { return 0 }
    }
    return 1
}

proc take_spare {kind point} {
    global spares_used
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^spare_\[0-9\]+_$kind\$" [$inst getName]] && [free_spare $inst]} {
            lappend free [list [distance [centre $inst] $point] $inst]
        }
    }
    if {![llength $free]} {
        error "no free spare $kind"
    }
    set free [lsort -real -index 0 $free]
    set best [lindex $free 0 1]
    if {$kind eq "flop"} {
        set free_flops [lmap entry $free {lindex $entry 1}]
        foreach entry $free {
            if {[spread_kept [lindex $entry 1] $free_flops]} {
                set best [lindex $entry 1]
                break
            }
        }
    }
    lappend spares_used [list [$best getName] [[$best getMaster] getName] [distance [centre $best] $point]]
    return $best
}

# EDITS
# Every pin moved is kept as an edit, and every net that gains or loses a pin is routed again
set edits {}
set changed_nets [dict create]
set spares_used {}

proc connect {inst pin net} {
    global edits changed_nets
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
    dict set changed_nets [$net getName] 1
    lappend edits [list connect [$inst getName] $pin [$net getName]]
}

# The output of a spare gate goes on a new net of the given name
proc drive {inst name} {
    global edits
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend edits [list add_net $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            connect $inst [[$iterm getMTerm] getName] $net
        }
    }
    return $net
}

proc write_edits {stage} {
    global flow_dir edits changed_nets spares_used
    set file [open $flow_dir/reports/${stage}_edits.txt w]
    foreach edit $edits {
        puts $file $edit
    }
    close $file
    set file [open $flow_dir/reports/${stage}_nets.txt w]
    foreach name [lsort [dict keys $changed_nets]] {
        puts $file $name
    }
    close $file
    set file [open $flow_dir/reports/${stage}_spares.txt w]
    foreach spare $spares_used {
        puts $file [format "%-18s %-24s %6.1f um" {*}$spare]
    }
    close $file
    puts "$stage: [llength $edits] edits, [dict size $changed_nets] nets changed, [llength $spares_used] spares"
}
