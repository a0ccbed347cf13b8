source flow/common.tcl
source flow/settings_route.tcl
read_design $flow_dir/route.odb {SS FF}
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells */HB*]
set block [ord::get_db_block]

# A net that shares an instance's name (the tie cells of repair) makes its SPEF pins ambiguous
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# PARASITICS OF THE ROUTED WIRES
# Written once and read back for each corner, since an extraction with two corners defined reaches neither
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $flow_dir/eco.spef
}
file delete $flow_dir/eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Every placed cell is locked until the incremental global route has ended, so that legalization moves
# only the cells that the repair adds or resizes. Both corners are loaded, so the hold buffers see setup
# at SS.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -setup_margin 0
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
check_placement -verbose

# The router takes the wires off every net on a moved, added or resized cell and routes it again. The
# existing wires count as blockages there, so its overflow loop would tear up the nets around every full
# global cell; the routes are kept as they come out instead.
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $flow_dir/reports/eco_congestion.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets left for the detailed router, which keeps every other net's wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "ECO: $unrouted nets to route"
# More would be a new route, not an ECO
if {$unrouted > 5000} {
    error "ECO: $unrouted nets to route"
}

# DRT-1231 can stop the router on a pin of a net that the ECO did not touch (a pin without an access point
# beside a new cell). That net's wires are taken off as well and the route is run again.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {
        detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
    } message]} break
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set retried 0
    foreach {- inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/.,]+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr retried
        }
    }
    if {!$retried} {
        error $message
    }
    puts "ECO: DRT-1231, wires of $retried more nets taken off"
}
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt

global_connect
check_supply_pins

write_stage eco
