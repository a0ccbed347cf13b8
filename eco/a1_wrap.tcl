source flow/common.tcl
source eco/common.tcl
read_design $::env(A1_IN)
index_registers

proc state {name} {
    global state
    return [dict get $state $name]
}

proc check {what value expected} {
    if {$value != $expected} {
        error "$what does not have its function"
    }
}

# BANK WRAP BITS
# Each bank registers lookup_write_q & (&current_value) in a spare flop beside its broadcast register, and
# the sticky flag follows one edge later. No net of A0 carries current_value[15]. It is rebuilt from the
# hit_update select, update_value_q[15] and the value forwarded from the retire stage or read from the
# register file, and ANDed with the incrementer's carry into bit 15. Those nets are found by simulation:
# with lookup_valid_q high, the broadcast register's D pins carry current_value while lookup_write_q is
# low, and the forwarded value while update_write_q is low as well.
set wrap_flops {}
set wrap_nets {}
for {set bank 0} {$bank < 4} {incr bank} {
    set pipe u_events.g_bank\[$bank\].u_pipe
    set d_nets {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend d_nets [pin_net [register $pipe.update_value_q\[$bit\]] D]
    }
    lassign [cone $d_nets] inside sources

    # Values mostly ones, so that carries and forwarding hits are frequent
    set state [random_registers $sources 0.9]
    dict set state $pipe.lookup_valid_q $all_ones
    foreach {run write update} {idle 0 1 signal 1 1 unforwarded 0 0} {
        set run_state $state
        dict set run_state $pipe.lookup_write_q [expr {$write ? $all_ones : 0}]
        if {!$update} {
            dict set run_state $pipe.update_write_q 0
        }
        array unset $run
        set_sources $sources $run_state $run
        simulate $d_nets $run
    }
    set carry $all_ones
    foreach net [lrange $d_nets 0 14] {
        set carry [expr {$carry & $idle($net)}]
    }
    set current $idle([lindex $d_nets 15])
    set forwarded $unforwarded([lindex $d_nets 15])
    set hit [state $pipe.update_write_q]
    foreach {update lookup width} {update_word_q lookup_word_q 7 update_lane_q lookup_lane_q 2} {
        for {set bit 0} {$bit < $width} {incr bit} {
            set hit [expr {$hit & ~([state $pipe.$update\[$bit\]] ^ [state $pipe.$lookup\[$bit\]])}]
        }
    }
    set hit [expr {$hit & $all_ones}]

    # Spares and the nets that feed them, nearest the broadcast register first
    set point [centre [register $pipe.update_value_q\[15\]]]
    set carry_nets [matching $inside signal $carry 1]
    set carry_inverted_nets [matching $inside signal $carry 0]
    if {[llength $carry_nets]} {
        set carry_net [nearest_net $carry_nets $point]
    } else {
        set carry_net [nearest_net $carry_inverted_nets $point]
    }
    set hit_net [nearest_net [matching $inside signal $hit 1] $point]
    set miss_net [nearest_net [matching $inside signal $hit 0] $point]
    set forwarded_inverted [nearest_net [matching $inside signal $forwarded 0] $point]

    set flop [take_spare flop $point]
    set mux [take_spare ao22 $point]
    set nor [take_spare nor2 $point]
    connect $mux A1 $hit_net
    connect $mux A2 [output_net [register $pipe.update_value_q\[15\]]]
    connect $mux B1 $miss_net
    connect $mux B2 $forwarded_inverted
    set old_inverted [drive $mux a1_bank${bank}_old15_inverted]
    # Synthesis may leave the carry in either polarity, and a spare inverter is taken only for a true one
    if {[llength $carry_nets]} {
        set inverter [take_spare inv $point]
        connect $inverter A $carry_net
        set carry_inverted [drive $inverter a1_bank${bank}_carry15_inverted]
    } else {
        set carry_inverted $carry_net
    }
    connect $nor A $old_inverted
    connect $nor B $carry_inverted
    set wrap [drive $nor a1_bank${bank}_wrap]
    connect $flop D $wrap
    lappend wrap_flops $flop

    # The bit runs 70 to 120 um to the CSR beside the flop's scan hop. Driven by the flop's QN alone it reached
    # 335 ps of slew at SS on sign-off's extraction, against 320, so a spare buffer beside the flop drives it.
    set buffer [take_spare buf [centre $flop]]
    connect $buffer A [output_net $flop]
    lappend wrap_nets [drive $buffer a1_bank${bank}_wrap_inverted]

    simulate [list $wrap] signal
    simulate [list $wrap] idle
    check "bank $bank wrap" $signal($wrap) [expr {$current & $carry}]
    check "bank $bank wrap while idle" $idle($wrap) 0
    puts "bank $bank: [$flop getName] from carry [$carry_net getName], hit [$hit_net getName] and [$miss_net getName],\
        forwarded [$forwarded_inverted getName]"
}

# STATUS READ
# resp_rdata_q[2] takes (event value & core reset released & event read returned) | (read response &
# read mux), from one AO32 or, inverted, from one OAI22 whose event side is ~event and a NAND2 of released
# and returned. The read-mux side is the bit's critical path (26 ps of setup slack at SS in release 1.2's
# A0), so the flag enters on the event side: returned becomes returned | (response & STATUS & flag), and
# event becomes event | ~returned. The pins are told apart by simulation, and the STATUS decode and the
# response qualifier are found the same way, with every word address tried.
set response_d [unbuffered [pin_net [register u_csr.resp_rdata_q\[2\]] D]]
set status_gate [[driver $response_d] getInst]
set status_master [[$status_gate getMaster] getName]
if {![string match AO32* $status_master] && ![string match OAI22* $status_master]} {
    error "resp_rdata_q\[2\] is driven by $status_master, neither an AO32 nor an OAI22"
}
set d_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend d_nets [pin_net [register u_csr.resp_rdata_q\[$bit\]] D]
}
lassign [cone $d_nets] inside sources
set addresses {}
for {set bit 2} {$bit < 12} {incr bit} {
    lappend addresses u_bridge.core_addr\[$bit\]
}
set state [enumerate_registers [random_registers $sources 0.5] $addresses]
array unset before
set_sources $sources $state before
simulate $d_nets before
set released [expr {[state u_core_rst.stage2] | [state test_mode]}]
set returned [expr {[state u_csr.evt_wait_q] & [state u_events.rd_done_q]}]
set read [expr {[state u_bridge.issue_q] & ~[state u_bridge.core_write]}]
set response [expr {$released & ~$returned & $read & $all_ones}]
set global $all_ones
for {set bit 6} {$bit < 12} {incr bit} {
    set global [expr {$global & ~[state u_bridge.core_addr\[$bit\]]}]
}
set global [expr {$global & $all_ones}]
set index [expr {[state u_bridge.core_addr\[2\]] & ~[state u_bridge.core_addr\[3\]] & [state u_bridge.core_addr\[4\]] &
    ~[state u_bridge.core_addr\[5\]] & $all_ones}]
set status [expr {$global & $index}]

# The AO32 has event and returned on pins of their own. The OAI22 has ~event on one pin and
# ~(released & returned) from a NAND2 on the other, and takes ~response on its read side.
set inverted [string match OAI22* $status_master]
set event_value [state u_events.rd_value_q\[2\]]
set joint [expr {($released & $returned) ^ $all_ones}]
foreach iterm [$status_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set value $before([$iterm getNet])
    if {$value == ($inverted ? $event_value ^ $all_ones : $event_value)} {
        set event_pin [[$iterm getMTerm] getName]
    } elseif {!$inverted && $value == $returned} {
        set returned_pin [[$iterm getMTerm] getName]
    } elseif {$inverted && $value == $joint} {
        set returned_pin [[$iterm getMTerm] getName]
    }
}
if {![info exists event_pin] || ![info exists returned_pin]} {
    error "the event side of $status_master [$status_gate getName] was not found"
}
set point [centre $status_gate]
set released_net [nearest_net [matching $inside before $released 1] $point]
if {$inverted} {
    set returned_net [nearest_net [matching $inside before $returned 1] $point]
    set response_net [nearest_net [matching $inside before $response 0] $point]
} else {
    set returned_net [pin_net $status_gate $returned_pin]
    set response_net [nearest_net [matching $inside before $response 1] $point]
}
set global_inverted [nearest_net [matching $inside before $global 0] $point]
set index_inverted [nearest_net [matching $inside before $index 0] $point]
set event_inverted [output_net [register u_events.rd_value_q\[2\]]]
set clear_inverted [output_net [register u_csr.clear_q]]

# STICKY FLAG
# flag <= core reset released & ((flag & ~clear_q) | any bank wrap), in a spare flop of an ungated clk leaf,
# with the reset and the clear through D. The bank bits arrive inverted.
set flag [take_spare flop $point]
set flag_inverted [output_net $flag]
set inverter [take_spare inv $point]
connect $inverter A $flag_inverted
set flag_set [drive $inverter a1_wrap_flag]
set pair_low [take_spare nand2 $point]
connect $pair_low A [lindex $wrap_nets 0]
connect $pair_low B [lindex $wrap_nets 1]
set wrap_low [drive $pair_low a1_wrap_banks01]
set pair_high [take_spare nand2 $point]
connect $pair_high A [lindex $wrap_nets 2]
connect $pair_high B [lindex $wrap_nets 3]
set wrap_high [drive $pair_high a1_wrap_banks23]
set keep [take_spare ao22 $point]
connect $keep A1 $flag_set
connect $keep A2 $clear_inverted
connect $keep B1 $wrap_low
connect $keep B2 $wrap_low
set kept [drive $keep a1_wrap_kept]
set next [take_spare ao22 $point]
connect $next A1 $released_net
connect $next A2 $kept
connect $next B1 $released_net
connect $next B2 $wrap_high

# The flag flop's leaf can lag a bank flop's by 90 ps at FF (87 ps on the staging change's A0, where the path
# missed hold by 1.2 ps), so a spare buffer beside the flop drives its D.
set hold_buffer [take_spare buf [centre $flag]]
connect $hold_buffer A [drive $next a1_wrap_flag_next]
connect $flag D [drive $hold_buffer a1_wrap_flag_held]

# STATUS BIT 2
set decode [take_spare ao22 $point]
connect $decode A1 $global_inverted
connect $decode A2 $global_inverted
connect $decode B1 $index_inverted
connect $decode B2 $index_inverted
set status_inverted [drive $decode a1_wrap_status_inverted]
if {!$inverted} {
    set shown [take_spare nor2 $point]
    connect $shown A $status_inverted
    connect $shown B $flag_inverted
    set status_set [drive $shown a1_wrap_status_set]
    set returned_gate [take_spare ao22 $point]
    connect $returned_gate A1 $returned_net
    connect $returned_gate A2 $returned_net
    connect $returned_gate B1 $response_net
    connect $returned_gate B2 $status_set
    set event_gate [take_spare nand2 $point]
    connect $event_gate A $event_inverted
    connect $event_gate B $returned_net
    connect $status_gate $returned_pin [drive $returned_gate a1_wrap_returned_or_status]
    connect $status_gate $event_pin [drive $event_gate a1_wrap_event_or_not_returned]
} else {
    # The NAND2 of released and returned is shared with the other bits, so this bit gets one of its own
    set hidden [take_spare ao22 $point]
    connect $hidden A1 $status_inverted
    connect $hidden A2 $status_inverted
    connect $hidden B1 $flag_inverted
    connect $hidden B2 $flag_inverted
    set status_hidden [drive $hidden a1_wrap_status_hidden]
    set shown [take_spare nor2 $point]
    connect $shown A $response_net
    connect $shown B $status_hidden
    set status_set [drive $shown a1_wrap_response_status]
    set returned_gate [take_spare ao22 $point]
    connect $returned_gate A1 $returned_net
    connect $returned_gate A2 $returned_net
    connect $returned_gate B1 $status_set
    connect $returned_gate B2 $status_set
    set returned_or_status [drive $returned_gate a1_wrap_returned_or_status]
    set joint_gate [take_spare nand2 $point]
    connect $joint_gate A $released_net
    connect $joint_gate B $returned_or_status
    set event_gate [take_spare ao22 $point]
    connect $event_gate A1 $event_inverted
    connect $event_gate A2 $returned_net
    connect $event_gate B1 $event_inverted
    connect $event_gate B2 $returned_net
    connect $status_gate $returned_pin [drive $joint_gate a1_wrap_not_released_and_returned]
    connect $status_gate $event_pin [drive $event_gate a1_wrap_not_event_and_returned]
}

# CHECKS
# The read bit gains response & STATUS & flag, and the flag follows its equation, on random values
set flag_name [$flag getName]
set wrap_names [lmap flop $wrap_flops { $flop getName }]
lassign [cone [list $response_d [pin_net $flag D]]] inside sources
foreach net $sources {
    if {![dict exists $state [source_name $net]]} {
        dict set state [source_name $net] [random_word 0.5]
    }
}
array unset after
set_sources $sources $state after
simulate [list $response_d [pin_net $flag D]] after
check "STATUS bit 2" $after($response_d) [expr {$before($response_d) | ($response & $status & [state $flag_name])}]
set any 0
foreach name $wrap_names {
    set any [expr {$any | [state $name]}]
}
check "the flag's next state" $after([pin_net $flag D]) \
    [expr {$released & (([state $flag_name] & ~[state u_csr.clear_q]) | $any) & $all_ones}]

set report [open $flow_dir/reports/a1_wrap.txt w]
puts $report "flag $flag_name, bank bits [join $wrap_names {, }]"
puts $report "STATUS gate [$status_gate getName]: pin $returned_pin from\
    [[[driver [pin_net $status_gate $returned_pin]] getInst] getName], pin $event_pin from\
    [[[driver [pin_net $status_gate $event_pin]] getInst] getName]"
puts $report "reset released [$released_net getName], response [$response_net getName], STATUS decode\
    [$global_inverted getName] and [$index_inverted getName]"
close $report
puts [exec cat $flow_dir/reports/a1_wrap.txt]

write_edits a1_wrap
write_verilog $flow_dir/a1_wrap.v
write_db $::env(A1_OUT)
