# TARGETS
set target_utilization 52.0
set utilization_band 6.0
set target_aspect 4.0                   ;# die width over die height
set max_die_area 42100                  ;# um2
set min_channel 14.0
set min_halo 1.0
set chain_count 16
set stitched_stages {scan_stitch repair place cts scan_order scan_enable cts_repair grt grt_hold port_hold route eco final}
set legal_stages {place cts scan_enable cts_repair grt grt_hold port_hold route eco final}
set max_slvt_share 35.0                 ;# percent of logic instances
set min_spare_share 2.0                 ;# percent of placed cell area
set max_spare_distance 20.0             ;# um from any free core point to a spare cluster

set database $::env(CHECK_DB)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : [file rootname [file tail $database]]}]
source flow/settings.tcl
read_db $database
set block [ord::get_db_block]
set failures 0

# OPEN ITEMS
# A miss listed in signoff/pending as floorplan/NAME is printed as OPEN and does not fail the check.
# A listed item that passes fails, so that its row is removed.
set pending [dict create]
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^floorplan/(\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $file
}

proc result {ok name detail} {
    global failures pending
    set key [string map {" " _} $name]
    if {$ok && [dict exists $pending $key]} {
        puts "FAIL $name: $detail, but signoff/pending still lists floorplan/$key"
        incr failures
    } elseif {$ok} {
        puts "PASS $name: $detail"
    } elseif {[dict exists $pending $key]} {
        puts "OPEN $name: $detail ([dict get $pending $key])"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {dbu} { return [expr {$dbu / 1000.0}] }

# LIMITS FILE
set limits [open signoff/oarlock.limits.toml]
set top_layer ""
set top_supply_layer ""
foreach line [split [read $limits] \n] {
    regexp {^top_layer\s*=\s*"(\w+)"} $line -> top_layer
    regexp {^top_supply_layer\s*=\s*"(\w+)"} $line -> top_supply_layer
}
close $limits

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
result [expr {abs($aspect - $target_aspect) <= 0.02 && $die_area <= $max_die_area}] outline \
    [format "die %.2f x %.2f um (%.0f um2), aspect %.3f; core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    $die_area $aspect [um [$core dx]] [um [$core dy]]]
result [expr {$core_utilization == $target_utilization / 100 && $die_aspect == $target_aspect}] settings \
    "core_utilization $core_utilization, die_aspect $die_aspect"

set area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - $target_utilization) <= $utilization_band}] utilization \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_band]

# MACROS
proc macro_named {master unit key index} {
    foreach inst $::macros {
        if {[[$inst getMaster] getName] ne $master || ![string match "$unit*" [$inst getName]]} continue
        if {$key eq "" || [regexp "$key\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} { return $inst }
    }
    return ""
}

set expected {
    S0 fakeram_256x128 u_staging g_bank 0 MY south
    S1 fakeram_256x128 u_staging g_bank 1 R0 south
    S2 fakeram_256x128 u_staging g_bank 2 MY south
    S3 fakeram_256x128 u_staging g_bank 3 R0 south
    D0 fakeram_256x128 u_desc g_way 0 MY south
    D1 fakeram_256x128 u_desc g_way 1 R0 south
    T0 fakeram7_256x32 u_desc g_way 0 R0 -
    T1 fakeram7_256x32 u_desc g_way 1 R0 south
    UC fakeram_256x64 u_parser "" "" MY south
    E0 fakeregfile_128x64 u_events g_bank 0 MY -
    E1 fakeregfile_128x64 u_events g_bank 1 R0 -
    E2 fakeregfile_128x64 u_events g_bank 2 MY -
    E3 fakeregfile_128x64 u_events g_bank 3 R0 -
}
set found {}
foreach {label master unit key index orient edge} $expected {
    set inst [macro_named $master $unit $key $index]
    if {$inst eq ""} {
        result 0 "macro $label" "no $master under $unit"
        continue
    }
    dict set found $label $inst
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq $orient}]
    set detail "[$inst getName] [$inst getOrient], expected $orient"
    if {$edge eq "south"} {
        set ok [expr {$ok && [$box yMin] == [$core yMin]}]
        append detail [format ", %.3f um above the south core edge" [um [expr {[$box yMin] - [$core yMin]}]]]
    }
    result $ok "macro $label" $detail
}
foreach {west east} {S0 S1 S2 S3 D0 D1 E0 E1 E2 E3} {
    if {![dict exists $found $west] || ![dict exists $found $east]} continue
    set east_box [[dict get $found $east] getBBox]
    set west_box [[dict get $found $west] getBBox]
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    result [expr {$gap >= $min_channel}] "pair $west $east" [format "pin edges face a %.2f um channel" $gap]
}

# Pin edge: west for R0, east for MY. The nearest obstacle on that side sets the channel.
foreach inst $macros {
    set box [$inst getBBox]
    set facing_west [expr {[$inst getOrient] eq "R0"}]
    set edge [expr {$facing_west ? [$box xMin] : [$box xMax]}]
    set channel [expr {$facing_west ? $edge - [$core xMin] : [$core xMax] - $edge}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$facing_west && [$other_box xMax] <= $edge} {
            set channel [expr {min($channel, $edge - [$other_box xMax])}]
        } elseif {!$facing_west && [$other_box xMin] >= $edge} {
            set channel [expr {min($channel, [$other_box xMin] - $edge)}]
        }
    }
    result [expr {[um $channel] >= $min_channel}] "channel [$inst getName]" [format "%.2f um of logic in front of the pins" [um $channel]]
}

# KEEP-OUTS
# Halos are judged on the legal placement. Before it, cells centred on a macro are only counted.
result [expr {$macro_halo_x >= $min_halo && $macro_halo_y >= $min_halo}] halo "$macro_halo_x x $macro_halo_y um"
set legal [expr {$stage in $legal_stages}]
set hx [expr {$legal ? round($macro_halo_x * 1000) : 0}]
set hy [expr {$legal ? round($macro_halo_y * 1000) : 0}]
set intruders {}
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {$legal} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    } else {
        set left [expr {([$box xMin] + [$box xMax]) / 2}]
        set bottom [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [list $left $bottom] right top
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {$right > [$keep xMin] - $hx && $left < [$keep xMax] + $hx && $top > [$keep yMin] - $hy && $bottom < [$keep yMax] + $hy} {
            lappend intruders [$inst getName]
            break
        }
    }
}
if {$legal} {
    result [expr {![llength $intruders]}] keep-outs "[llength $intruders] cells inside a macro halo [lrange $intruders 0 4]"
} else {
    puts "INFO keep-outs: not legal yet at $stage, [llength $intruders] cells centred inside a macro"
}

# PINS
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED}} { return "" }
    return [list [$bpin getBBox] [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]]
}

proc side_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set by_side {north {} south {} east {} west {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set placed [pin_box $name]
    if {$placed eq ""} {
        result 0 "pin $name" "not placed"
        continue
    }
    lassign $placed box layer
    set side [side_of $box]
    switch -glob $name {
        disp_* - cred_* - sig_* { set want north }
        axi_* - clk - rst_n     { set want south }
        apb_* - irq - pclk - presetn { set want west }
        test_mode - scan_*      { set want east }
        default                 { set want unknown }
    }
    if {$side ne $want} {
        result 0 "pin $name" "on the $side side, expected $want"
    }
    dict lappend by_side $side $name
}
foreach side {north south west east} {
    result 1 "pins $side" "[llength [dict get $by_side $side]] pins"
}

set span [expr {[$core dx] / 8.0}]
set previous_east -1
for {set engine 0} {$engine < 8} {incr engine} {
    set names [list "disp_valid\[$engine\]" "cred_return\[$engine\]" "sig_valid\[$engine\]" "sig_ready\[$engine\]"]
    for {set bit 0} {$bit < 128} {incr bit} { lappend names "disp_cmd\[[expr {128 * $engine + $bit}]\]" }
    for {set bit 0} {$bit < 11} {incr bit} { lappend names "sig_event\[[expr {11 * $engine + $bit}]\]" }
    set west_x 1e12
    set east_x -1
    foreach name $names {
        set placed [pin_box $name]
        if {$placed eq ""} continue
        set box [lindex $placed 0]
        set west_x [expr {min($west_x, [$box xMin])}]
        set east_x [expr {max($east_x, [$box xMax])}]
    }
    set low [expr {[$core xMin] + $engine * $span}]
    set high [expr {$low + $span}]
    set ok [expr {[llength $names] == 143 && $west_x >= $low && $east_x <= $high && $west_x > $previous_east}]
    result $ok "bundle $engine" [format "143 pins from %.2f to %.2f um, slot %.2f to %.2f um" \
        [um $west_x] [um $east_x] [um $low] [um $high]]
    set previous_east $east_x

    # Station under its bundle: the output flops behind disp_cmd, through any port buffer
    set sum 0
    set count 0
    foreach name [lrange $names 4 131] {
        set net [[$block findBTerm $name] getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set box [$inst getBBox]
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
                break
            }
            set input [$inst findITerm A]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
    if {$count} {
        set station [expr {$sum / $count}]
        result [expr {$station >= $low && $station <= $high}] "station $engine" \
            [format "%d output flops centred at %.2f um" $count [um $station]]
    } else {
        result 0 "station $engine" "no output flop found behind disp_cmd"
    }
}

set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach name {clk rst_n} {
    set placed [pin_box $name]
    if {$placed eq ""} continue
    set box [lindex $placed 0]
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2.0 - $centre}]]
    result [expr {abs($offset) <= 5.0}] "pin $name" [format "%.2f um from the south centre" $offset]
}

# ROUTING LAYERS
result [expr {$max_routing_layer eq $top_layer && $min_routing_layer in {M1 M2}}] "routing layers" \
    "flow $min_routing_layer to $max_routing_layer, specification top layer $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
result [expr {![llength $high_pins]}] "pin layers" "[llength $high_pins] pins above $top_layer"
set supply_top 0
set supply_pin_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_pin_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_top_name [[$tech findRoutingLayer $supply_top] getName]
result [expr {$supply_top_name eq $top_supply_layer && [lsort -unique $supply_pin_layers] eq $top_supply_layer}] \
    "supply layers" "grid up to $supply_top_name, supply pins on [lsort -unique $supply_pin_layers]"

# SCAN CHAINS
proc chain_driver_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [chain_driver_net $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set unscanned {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && ![string match DFFASRHQN* $master]} { lappend unscanned [$inst getName] }
}
result [expr {![llength $unscanned]}] "scan flops" "[dict size $scan_flops] scan flops, [llength $unscanned] plain flops [lrange $unscanned 0 3]"

# Follow scan_in[k] through its gate and each QN to the next SI until the scan_out gate, passing
# through the buffers and inverters that repair may have put on the way
proc repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate* [$inst getName]]} {
                lappend sinks $iterm
            } elseif {[repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $sinks
}

proc source_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [chain_driver_net $net]
        if {$driver eq "" || ![repeater [$driver getInst]]} { return "" }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}

proc sink_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
                set next [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
        set net $next
    }
    return ""
}

set stitched 0
foreach inst $cells {
    if {[string match scan_in_gate* [$inst getName]]} { incr stitched }
}
if {!$stitched} {
    if {$stage in $stitched_stages} {
        result 0 "scan chains" "not stitched, but $stage comes after scan_stitch"
    } else {
        puts "INFO scan chains: not stitched yet at $stage"
    }
} else {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set want [expr {$chain == 0 ? "pclk" : "clk"}]
        set gate [$block findInst scan_in_gate_$chain]
        if {$gate eq "NULL"} {
            result 0 "chain $chain" "no scan_in gate"
            continue
        }
        set gated [expr {[source_port [$gate findITerm A]] eq "test_mode" &&
                         [source_port [$gate findITerm B]] eq "scan_in\[$chain\]"}]
        set length 0
        set clocks {}
        set last ""
        set ended ""
        set net [[$gate getFirstOutput] getNet]
        while {$length <= [dict size $scan_flops]} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                set ended "[llength $sinks] successors"
                break
            }
            set next [[lindex $sinks 0] getInst]
            if {[string match scan_out_gate* [$next getName]]} {
                set ended [$next getName]
                break
            }
            if {[dict exists $scan_flops [$next getName]]} { dict incr scan_flops [$next getName] }
            dict set clocks [clock_port [$next findITerm CLK]] 1
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        set out_ok 0
        if {$ended eq "scan_out_gate_$chain"} {
            set tail [$block findInst $ended]
            set out_ok [expr {[source_port [$tail findITerm A]] eq "test_mode" &&
                              [sink_port [[$tail getFirstOutput] getNet]] eq "scan_out\[$chain\]"}]
        }
        set ok [expr {$gated && $out_ok && [dict keys $clocks] eq $want && $length > 0}]
        set tail_name [expr {$last eq "" ? "-" : [$last getName]}]
        if {$last ne "" && [string match $sync_first_stage $tail_name]} {
            set ok 0
            append tail_name " (synchronizer first stage)"
        }
        result $ok "chain $chain" "$length flops on [dict keys $clocks], expected $want, ends on $tail_name, then $ended"
    }
    set missing 0
    set doubled 0
    dict for {name seen} $scan_flops {
        if {$seen == 0} { incr missing }
        if {$seen > 1} { incr doubled }
    }
    result [expr {!$missing && !$doubled}] "chain cover" "$missing scan flops in no chain, $doubled in more than one"
}

# THRESHOLD VOLTAGE AND SPARES
# A spare counts toward the share and the spread only while it is unused: every input but CLK, SE and SI on
# its cluster's tie net, and for a gate an output that drives nothing. A tie cell counts while its cluster
# still has an unused cell. A1 takes some spares into the logic, so its figures are those of what is left.
proc spare_unused {inst cluster} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_low"} { return 0 }
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set logic 0
set slvt 0
set logic_area 0
set spare_area 0
set spare_flops {}
set spare_ties {}
set spare_live [dict create]
set spare_count 0
set spare_used {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
    set logic_area [expr {$logic_area + $cell_area}]
    if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} continue
    if {$kind eq "tie"} {
        lappend spare_ties [list $cluster $cell_area]
        continue
    }
    incr spare_count
    if {![spare_unused $inst $cluster]} {
        lappend spare_used [$inst getName]
        continue
    }
    dict set spare_live $cluster 1
    set spare_area [expr {$spare_area + $cell_area}]
    if {$kind eq "flop"} {
        lassign [$inst getLocation] x y
        lappend spare_flops [list [um $x] [um $y]]
    }
}
foreach tie $spare_ties {
    lassign $tie cluster cell_area
    if {[dict exists $spare_live $cluster]} { set spare_area [expr {$spare_area + $cell_area}] }
}
set slvt_share [expr {100.0 * $slvt / max($logic, 1)}]
result [expr {$slvt_share <= $max_slvt_share}] "slvt share" \
    [format "%d of %d logic instances, %.1f%%, limit %.0f%%" $slvt $logic $slvt_share $max_slvt_share]
if {$stage in $stitched_stages} {
    set spare_share [expr {100.0 * $spare_area / max($logic_area, 1e-9)}]
    puts [format "INFO spares: %d of %d spare cells in use, %d ties, %d clusters with an unused cell %s" \
        [llength $spare_used] $spare_count [llength $spare_ties] [dict size $spare_live] [lrange $spare_used 0 3]]
    result [expr {$spare_share >= $min_spare_share}] "spare share" \
        [format "%.1f um2 of %.1f um2 placed cell area in unused spares, %.2f%%, floor %.0f%%" $spare_area \
        $logic_area $spare_share $min_spare_share]

    # Every point of the core that has rows, sampled at 5 um, must have a spare flop close by. The rows are
    # looked up by their y, since the two halos between macros standing back to back can leave a sliver
    # between them that has no row.
    set row_spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set farthest 0
    set worst_point "-"
    for {set x [expr {[um [$core xMin]] + 2.5}]} {$x < [um [$core xMax]]} {set x [expr {$x + 5}]} {
        for {set y [expr {[um [$core yMin]] + 2.5}]} {$y < [um [$core yMax]]} {set y [expr {$y + 5}]} {
            set covered 0
            foreach macro $macros {
                set box [$macro getBBox]
                if {$x > [um [$box xMin]] - $macro_halo_x && $x < [um [$box xMax]] + $macro_halo_x &&
                    $y > [um [$box yMin]] - $macro_halo_y && $y < [um [$box yMax]] + $macro_halo_y} {
                    set covered 1
                }
            }
            if {$covered} continue
            set in_row 0
            dict for {row_y spans} $row_spans {
                foreach span $spans {
                    lassign $span span_x0 span_x1 span_y1
                    if {$y >= [um $row_y] && $y < $span_y1 && $x >= $span_x0 && $x < $span_x1} {
                        set in_row 1
                        break
                    }
                }
                if {$in_row} break
            }
            if {!$in_row} continue
            set nearest 1e9
            foreach spot $spare_flops {
                lassign $spot sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set worst_point [format "%.1f %.1f" $x $y]
            }
        }
    }
    result [expr {$farthest <= $max_spare_distance}] "spare spread" \
        [format "%d unused spare flops, farthest free point %.1f um from one (at %s), limit %.0f um" [llength $spare_flops] \
        $farthest $worst_point $max_spare_distance]
}

puts [expr {$failures ? "CHECK FAIL: $failures failed" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
