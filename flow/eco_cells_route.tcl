source flow/common.tcl
source flow/settings_route.tcl
set start [clock seconds]
set stage [file rootname [file tail $::env(ECO_OUT)]]
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# GLOBAL ROUTE OF THE CHANGED NETS
# The global router's incremental mode follows the edits below and routes the nets they touch
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
set_global_routing_layer_adjustment M2 $grt_adjustment_m2
set_global_routing_layer_adjustment M3 $grt_adjustment_m3
global_route -start_incremental

# EDITS
set changed {}
set added 0
set removed 0
set list [open $::env(ECO_EDITS)]
while {[gets $list line] >= 0} {
    set args [lassign $line action]
    switch $action {
        add_net {
            odb::dbNet_create $block [lindex $args 0]
        }
        add_inst {
            lassign $args name master x y orient
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr added
        }
        remove_inst {
            odb::dbInst_destroy [$block findInst [lindex $args 0]]
            incr removed
        }
        connect - disconnect {
            lassign $args name pin net_name
            # A spare is dont_touch, which odb enforces on its pins, so it is lifted while the pin moves
            set inst [$block findInst $name]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set changed [$old getName] 1
                $iterm disconnect
            }
            if {$action eq "connect"} {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "edit $line: no net $net_name"
                }
                $iterm connect $net
                dict set changed $net_name 1
            }
            $inst setDoNotTouch $held
        }
        default {
            error "edit $line: unknown action"
        }
    }
}
close $list
global_connect
check_supply_pins

# Fill taken out from under a new cell leaves gaps beside it, which are filled again
if {$removed} {
    set fillers {}
    foreach vt {L R SL} {
        foreach cell $fill_cells {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement -prefix eco_fill_ $fillers
}
check_placement -verbose

set list [open $flow_dir/reports/${stage}_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $list $name
}
close $list

# Nets near a marker that the router could not see: rerouted ones lose their wire and are routed again from
# their guides, kept ones stay regular nets with their wire, so that the router checks against them.
proc net_list {variable} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} { return {} }
    return [split [string trim [read [open $::env($variable)]]] \n]
}
set rerouted [net_list ECO_REROUTE]
set kept [net_list ECO_KEEP]
foreach name [concat [dict keys $changed] $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set unfrozen $changed
foreach name [concat $rerouted $kept] {
    dict set unfrozen $name 1
}
puts "ECO: $added cells added, $removed fill cells removed, [dict size $changed] nets edited, [llength $rerouted]\
    rerouted, [llength $kept] kept as they are but not frozen"
global_route -end_incremental -verbose

# FROZEN NETS
# Every other net is handed to the detailed router as special wiring, which it keeps as fixed shapes, so it
# builds work units only around the changed nets. Each net's own wire and guides are held aside and put back
# after the route.
proc access_point_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[llength [$iterm getPrefAccessPoints]]} { incr count }
        }
    }
    return $count
}

proc freeze_nets {block changed} {
    global frozen
    set frozen {}
    set grown 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue

        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
            odb::dbGuide_destroy $guide
        }

        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $swire $via $x $y COREWIRE
                } else {
                    set x0 [$shape xMin]
                    set y0 [$shape yMin]
                    set x1 [$shape xMax]
                    set y1 [$shape yMax]
                    # The router reads a special wire as a centre line and a width, so one side must be even
                    if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
                        incr y1
                        incr grown
                    }
                    odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 COREWIRE
                }
            }
        }
        $wire detach

        # The router destroys every access point and writes back those of the pins that it analysed, and it
        # crashes on a pin whose point is gone, so the frozen pins' points are cleared and stay so.
        foreach iterm [$net getITerms] {
            foreach mpin [[$iterm getMTerm] getMPins] {
                $iterm setAccessPoint $mpin NULL
            }
        }
        $net setSpecial
        lappend frozen [list $net $wire $guides]
    }
    puts "ECO: [llength $frozen] nets frozen, $grown odd rectangles grown by 1 nm"
}

proc thaw_nets {} {
    global frozen
    set rewired 0
    foreach entry $frozen {
        lassign $entry net wire guides
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        set routed [$net getWire]
        if {$routed ne "NULL"} {
            odb::dbWire_destroy $routed
            incr rewired
        }
        $wire attach $net
        foreach guide $guides {
            odb::dbGuide_create $net {*}$guide
        }
    }
    puts "ECO: [llength $frozen] nets restored, $rewired router wires dropped"
    if {$rewired} {
        error "the router wired $rewired frozen nets"
    }
}

# DETAILED ROUTE
set access_points [access_point_count $block]
freeze_nets $block $unfrozen
detailed_route -output_drc $flow_dir/reports/${stage}_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
thaw_nets
puts "ECO: pins with an access point, $access_points before the route and [access_point_count $block] after"
set violations [detailed_route_num_drvs]

# ANTENNAS
set antennas [check_antennas -report_file $flow_dir/reports/${stage}_antennas.rpt]

write_db $::env(ECO_OUT)
set report [open $flow_dir/reports/${stage}_route.txt w]
puts $report "cells added $added, fill cells removed $removed, nets edited [dict size $changed], rerouted\
    [llength $rerouted], kept unfrozen [llength $kept], frozen [llength $frozen]"
puts $report "detailed route violations $violations, antenna violations $antennas,\
    [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $flow_dir/reports/${stage}_route.txt]
if {$violations || $antennas} {
    error "the route left $violations violations and $antennas antenna violations"
}
