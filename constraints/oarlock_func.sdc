# CLOCKS
create_clock -name clk -period 1066.667 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional operation: test logic off, clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: scan flops capture D.
set_case_analysis 0 [get_ports scan_en]

source constraints/oarlock_common.sdc

# DISPATCH AND CREDITS
set clk_outside [at_mean_arrival clk]
set_output_delay {*}$clk_outside -max 430 [get_ports {disp_valid[*] disp_cmd[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {disp_valid[*] disp_cmd[*]}]
set_input_delay {*}$clk_outside -max 430 [get_ports {cred_return[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {cred_return[*]}]

# SIGNALS
set_input_delay {*}$clk_outside -max 480 [get_ports {sig_valid[*] sig_event[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {sig_valid[*] sig_event[*]}]
set_output_delay {*}$clk_outside -max 480 [get_ports {sig_ready[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {sig_ready[*]}]

# AXI READ MASTER
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$clk_outside -max 530 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 530 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# APB AND INTERRUPT
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs
