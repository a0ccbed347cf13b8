source flow/common.tcl
read_design $flow_dir/scan_stitch.odb
read_constraints func
advance_clock_gates

# TIE CELLS
# Synthesis maps each constant value to one tie cell, which then drives port buffers along the whole die
# edge (4.3 ns slew at sign-off on route-1). Every load gets a tie cell of its own beside it. The spare
# cells' ties are left as they are.
set block [ord::get_db_block]
set tie_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]] || [string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out $iterm }
    }
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach load [lrange $loads 1 end] {
        set load_inst [$load getInst]
        set name [$inst getName]_[incr tie_count]
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block $name]
        [$tie findITerm [[$out getMTerm] getName]] connect $tie_net
        $load disconnect
        $load connect $tie_net
        $tie setLocation {*}[$load_inst getLocation]
        $tie setPlacementStatus PLACED
    }
}
puts "tie cells added: $tie_count"

# Both modes hold scan_en and test_mode constant, and the resizer neither buffers a constant net
# nor puts a port buffer on it. Repair sees them free, so the scan enable tree is built here.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Port buffers keep the outside load off the core logic and give every switching port a driver
buffer_ports -inputs -outputs
repair_design

repair_timing -setup -setup_margin $setup_margin

global_connect
check_supply_pins

write_stage repair
