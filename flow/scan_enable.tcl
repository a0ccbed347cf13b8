source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/scan_order.odb {SS FF}
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]

# scan_en reaches every scan flop and clock gate, about 12,500 pins. Buffered by repair, it became a
# chain 34 buffers deep whose last nets each took up to 58 pins over the height of the die, because the
# gate copies of the tree joined their original's net after repair had run. Those nets read 154 ps on the
# placement estimate and 370 ps extracted (signoff-4), since their wires lie on M2 and M3 at about
# 45 ohm/um against the estimate's 32. The net is rebuilt here, after the gate copies exist, as a spine
# from the east pin along the strip, a subtree in each tile of the strip, and leaves of a few nearby pins,
# so that no net is long enough for its resistance to matter. test_mode gets the same structure.

# OLD BUFFERS
# Repair's buffers are removed; inverters and logic stay, as loads of the new tree
proc tree_loads {net} {
    global old_buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {BUF*} [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend loads {*}[tree_loads [[$inst getFirstOutput] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc inside_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

# A buffer that would land on a macro goes to the nearest point beside it, inside the core
proc legal_point {x y} {
    global core_box
    set box [inside_macro $x $y]
    if {$box eq ""} { return [list $x $y] }
    lassign $box x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    set best ""
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y1] [list $x $y0]] {
        lassign $point px py
        if {$px <= $cx0 || $px >= $cx1 || $py <= $cy0 || $py >= $cy1} continue
        if {[inside_macro $px $py] ne ""} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    if {$best eq ""} { error "no free point beside the macro at $x $y" }
    return [lrange $best 1 2]
}

set macro_boxes {}
foreach macro [find_macros] {
    set box [$macro getBBox]
    set halo_x [expr {round($macro_halo_x * 1000)}]
    set halo_y [expr {round($macro_halo_y * 1000)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# GROUPING
# Items are {x y object} in database units. A group is split at its median along its longer side until
# it holds at most count items within a half perimeter of span um.
proc extent {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_items {items count span} {
    lassign [extent $items] x0 y0 x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {[llength $items] == 1 || ([llength $items] <= $count && $dx + $dy <= $span * 1000)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_items [lrange $sorted 0 $half-1] $count $span] \
        [split_items [lrange $sorted $half end] $count $span]]
}

proc centroid {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# BUFFERS
# A new buffer drives a net of its own name. Its loads are pins, or buffers whose input is then connected.
proc add_buffer {master_name point loads name} {
    global db block new_cells new_nets site_width row_height
    set master [$db findMaster $master_name]
    lassign [legal_point {*}$point] x y
    set inst [odb::dbInst_create $block $master $name]
    set site [expr {round($site_width * 1000)}]
    set row [expr {round($row_height * 1000)}]
    set core [$block getCoreArea]
    set left [expr {[$core xMin] + (($x - [$master getWidth] / 2 - [$core xMin]) / $site) * $site}]
    set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    foreach load $loads {
        if {[string match *dbITerm* $load]} {
            $load connect $net
        } else {
            [$load findITerm A] connect $net
        }
    }
    lappend new_cells $inst
    lappend new_nets $net
    return $inst
}

proc item_of {object} {
    if {[string match *dbITerm* $object]} {
        set box [[$object getInst] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $object]
}

# One tile's loads: leaves first, then levels of at most branch_fanout until one buffer is left
proc build_subtree {loads prefix} {
    global enable_leaf_loads enable_leaf_span enable_branch_fanout enable_branch_span
    global enable_leaf_cell enable_branch_cell level_counts
    set items [lmap load $loads { item_of $load }]
    set nodes {}
    set index 0
    foreach group [split_items $items $enable_leaf_loads $enable_leaf_span] {
        set buffer [add_buffer $enable_leaf_cell [centroid $group] [lmap item $group { lindex $item 2 }] \
            ${prefix}_leaf_[incr index]]
        lappend nodes [item_of $buffer]
        dict incr level_counts leaf
    }
    set level 0
    set span $enable_branch_span
    while {[llength $nodes] > 1} {
        incr level
        set groups [split_items $nodes $enable_branch_fanout $span]
        if {[llength $groups] == [llength $nodes]} {
            set span [expr {2 * $span}]
            continue
        }
        set next {}
        set index 0
        foreach group $groups {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set buffer [add_buffer $enable_branch_cell [centroid $group] [lmap item $group { lindex $item 2 }] \
                ${prefix}_branch${level}_[incr index]]
            lappend next [item_of $buffer]
            dict incr level_counts branch$level
        }
        set nodes $next
    }
    return [lindex $nodes 0 2]
}

# SPINE AND TILES
proc build_enable_tree {port} {
    global block old_buffers enable_columns enable_spine_cell level_counts
    set old_buffers {}
    set net [[$block findBTerm $port] getNet]
    set loads [tree_loads $net]
    foreach load $loads { $load disconnect }
    foreach buffer $old_buffers {
        set output [[$buffer getFirstOutput] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
    set level_counts {}

    # Columns are counted from the east pin; each holds a north and a south tile
    set core [$block getCoreArea]
    set width [expr {double([$core dx]) / $enable_columns}]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set tiles {}
    foreach load $loads {
        lassign [item_of $load] x y
        set column [expr {min($enable_columns - 1, int(([$core xMax] - $x) / $width))}]
        dict lappend tiles [list $column [expr {$y >= $middle}]] $load
    }
    set last_column [tcl::mathfunc::max {*}[lmap key [dict keys $tiles] { lindex $key 0 }]]

    # Spine buffers are made from the west end, so each can drive the next one east of it
    set next ""
    for {set column $last_column} {$column >= 0} {incr column -1} {
        set spine_loads {}
        foreach north {0 1} {
            if {![dict exists $tiles [list $column $north]]} continue
            lappend spine_loads [build_subtree [dict get $tiles [list $column $north]] ${port}_tree_${column}_$north]
        }
        if {$next ne ""} { lappend spine_loads $next }
        set x [expr {round([$core xMax] - ($column + 0.5) * $width)}]
        set next [add_buffer $enable_spine_cell [list $x $middle] $spine_loads ${port}_spine_$column]
        dict incr level_counts spine
    }
    [$next findITerm A] connect $net
    return [list [llength $loads] [llength $old_buffers] $level_counts]
}

set new_cells {}
set new_nets {}
set report [open $flow_dir/reports/scan_enable.txt w]
foreach port {scan_en test_mode} {
    lassign [build_enable_tree $port] loads removed counts
    puts $report "$port: $loads loads, $removed buffers of repair removed, new buffers [dict get $counts]"
}

# Repair and the hold passes must leave these nets as built. Supplies are connected first, since
# global_connect skips dont_touch cells.
global_connect
check_supply_pins
foreach inst $new_cells { $inst setDoNotTouch 1 }
foreach net $new_nets { $net setDoNotTouch 1 }

detailed_placement
check_placement -verbose

# CHECK
# Slew at the tree's pins on the placement estimate, and again with the wire resistance and capacitance
# doubled, which covers the 45% that the estimate missed on M2 and M3. Either over the flow's margin stops
# the stage.
proc tree_slew {} {
    global new_nets
    set worst 0
    foreach net $new_nets {
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set estimated [tree_slew]
set_wire_rc -signal -resistance [expr {2 * 3.23151E-02}] -capacitance [expr {2 * 1.73323E-01}]
estimate_parasitics -placement
set doubled [tree_slew]
source $platform_dir/setRC.tcl
set limit [expr {320 * (100 - $enable_slew_margin) / 100.0}]
puts $report [format "worst slew at the tree's pins: %.1f ps estimated, %.1f ps with the wire resistance and capacitance doubled (limit %.0f ps)" \
    $estimated $doubled $limit]
close $report
puts [exec cat $flow_dir/reports/scan_enable.txt]
if {$doubled > $limit} {
    error "scan enable tree: $doubled ps of slew with the wire resistance and capacitance doubled"
}

write_stage scan_enable
