# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: resets held inactive and scan_in, scan_out opened by test_mode.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/oarlock_common.sdc

# PCLK PORTS
# Chain 0 runs on pclk, so its ends are timed with the APB side.
set pclk_outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[0]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[0]}]
set_input_delay {*}$pclk_outside -max 4000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# CLK PORTS
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {cred_return[*] sig_valid[*] sig_event[*] axi_arready axi_rvalid axi_rdata[*] axi_rid[*]
    axi_rresp[*] axi_rlast test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_outputs [get_ports {disp_valid[*] disp_cmd[*] sig_ready[*] axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*]
    axi_arsize[*] axi_arburst[*] axi_rready scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
