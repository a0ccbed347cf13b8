source flow/common.tcl
read_design $flow_dir/spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Follow the clock pin back through clock gates and buffers to the port that drives it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk pclk}} {
        error "[$inst getName] is clocked from '$port', not from clk or pclk"
    }
    dict lappend flops $port $inst
}

# SYNCHRONIZERS
# A first stage is stitched right ahead of its own second stage, so its output never reaches
# another flop or a chain end.
set follows {}
foreach domain {clk pclk} {
    foreach inst [dict get $flops $domain] {
        set name [$inst getName]
        if {![string match $sync_first_stage $name]} continue
        set second [$block findInst [string map {stage1 stage2} $name]]
        if {$second eq "NULL"} { error "no second stage for $name" }
        dict set follows [$second getName] $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Columns west to east, up one column and down the next
proc serpentine {insts} {
    set column_width 4.0
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc with_first_stages {insts} {
    global follows
    set chain {}
    foreach inst $insts {
        if {[dict exists $follows [$inst getName]]} { lappend chain [dict get $follows [$inst getName]] }
        lappend chain $inst
    }
    return $chain
}

proc without_first_stages {insts} {
    global sync_first_stage
    set kept {}
    foreach inst $insts {
        if {![string match $sync_first_stage [$inst getName]]} { lappend kept $inst }
    }
    return $kept
}

# CHAINS
# Chain 0 holds the pclk domain. The clk flops are cut west to east into slabs of equal count.
set chains [list [with_first_stages [serpentine [without_first_stages [dict get $flops pclk]]]]]
set clk_flops [without_first_stages [dict get $flops clk]]
set by_x {}
foreach inst $clk_flops { lappend by_x [list [lindex [centre $inst] 0] $inst] }
set by_x [lsort -real -index 0 $by_x]
set slabs [expr {$scan_chains - 1}]
for {set slab 0} {$slab < $slabs} {incr slab} {
    set first [expr {$slab * [llength $by_x] / $slabs}]
    set last [expr {($slab + 1) * [llength $by_x] / $slabs - 1}]
    set members {}
    foreach item [lrange $by_x $first $last] { lappend members [lindex $item 1] }
    lappend chains [with_first_stages [serpentine $members]]
}

# GATES AND STITCH
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set core [$block getCoreArea]

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$iterm getNet]
}

# A buffer or tie left driving nothing is removed, with whatever fed only it
proc remove_unloaded {inst} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        odb::dbNet_destroy $net
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [lindex [$net getITerms] 0]
        if {[$driver isOutputSignal]} { remove_unloaded [$driver getInst] }
    }
}

proc place_near_pin {inst bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[$core xMax] - 2 * [[$inst getMaster] getWidth]}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
}

set report [open $flow_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set head [odb::dbInst_create $block $gate_master scan_in_gate_$chain]
    [$head findITerm A] connect $test_mode
    [$head findITerm B] connect [$scan_in getNet]
    set previous [output_net $head Y scan_head_$chain]
    place_near_pin $head $scan_in

    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN [$flop getName]_scan]
    }

    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    set tail [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$tail findITerm A] connect $test_mode
    [$tail findITerm B] connect $previous
    [$tail findITerm Y] connect $out_net
    place_near_pin $tail $scan_out

    set domain [expr {$chain == 0 ? "pclk" : "clk"}]
    puts $report [format "chain %2d %-4s %5d flops, first %s, last %s" $chain $domain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $flow_dir/reports/scan_chains.txt]

global_connect
check_supply_pins

write_stage scan_stitch
