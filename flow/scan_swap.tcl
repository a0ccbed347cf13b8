source flow/common.tcl
read_design $flow_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# DFFHQN and SDFH share CLK, D and QN, and SDFH adds SE and SI, so the master cannot be swapped in
# place. Each flop is rebuilt under its own name. The reset synchronizers (DFFASRHQN) stay as they
# are, since no scan flop has an asynchronous reset.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]] && ![string match DFFASRHQN* [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}
if {[llength $kept]} {
    error "[llength $kept] flops have no scan twin: [lrange $kept 0 4]"
}
puts "swapped $swapped flops to SDFH"

global_connect
check_supply_pins

write_stage scan_swap
