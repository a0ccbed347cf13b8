# PORT ELECTRICAL
# The timing views for the top are written without the driving cell and the load. write_timing_model
# counts the driving cell into every arc, and adds the load under every point of its load tables (a view
# written with 4 fF here read 10 ps late at SS). The top's own driver and load take their place.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4 [all_outputs]
}

source /opt/signoff/sdc.tcl

# CLOCK CROSSINGS
set into_clk [get_pins {u_bridge.u_req_sync.stage1*/D u_bridge.core_addr*/D u_bridge.core_write*/D
    u_bridge.core_wdata*/D}]
set into_pclk [get_pins {u_bridge.u_ready_sync.stage1*/D u_bridge.u_ack_sync.stage1*/D
    u_bridge.u_irq_sync.stage1*/D u_bridge.prdata_q*/D u_bridge.pslverr_q*/D}]
# The request enters clk through a synchronizer, and its address and data are held in pclk until the
# synchronized request has been taken, so only the wire length is bounded, to one clk period.
set_max_delay 1066.667 -ignore_clock_latency -from [get_clocks pclk] -to $into_clk
# Ready, acknowledge and interrupt enter pclk through synchronizers, and the read data and error are
# held in clk until the synchronized acknowledge has been seen.
set_max_delay 1066.667 -ignore_clock_latency -from [get_clocks clk] -to $into_pclk
# A hold check against an unrelated clock has no meaning at a synchronizer or a held register.
set_false_path -hold -from [get_clocks pclk] -to $into_clk
# Same reason, in the pclk direction.
set_false_path -hold -from [get_clocks clk] -to $into_pclk

# RESETS
# rst_n and presetn assert asynchronously into the reset synchronizers. Their release is taken through two
# stages, so only the wire to the synchronizers is bounded.
set_max_delay 1066.667 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold relation exists for an asynchronous reset pin, its removal is covered by the synchronizer.
set_false_path -hold -from [get_ports {rst_n presetn}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM and register-file views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
