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

# REPAIR
# Both corners are loaded, so the hold buffers see setup at SS. Every placed cell is locked first, so that
# legalization moves only the cells that the repair adds or resizes.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 5 -setup_margin 0
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new or changed cell are taken out, and routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $changed] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt
file delete $flow_dir/eco.spef

global_connect
check_supply_pins

write_stage eco
