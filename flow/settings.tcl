# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_groups {
    AO     211120 .lib.gz
    INVBUF 220122 .lib.gz
    OA     211120 .lib.gz
    SEQ    220123 .lib
    SIMPLE 211120 .lib.gz
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set min_routing_layer M2
set max_routing_layer M7

# FLOORPLAN
set core_utilization 0.52               ;# cells, taps and macros over the core
set die_aspect 4.0                      ;# die width over die height
set cell_area_um2 9730                  ;# placed cells and taps at RTL freeze (doc/plan.rst)
set core_margin 2.16                    ;# die edge to core, 8 rows
set row_height 0.27
set site_width 0.054
set macro_y_grid 2.16                   ;# common multiple of the row height and the M4 pitch
set macro_halo_x 2.16
set macro_halo_y 1.08
set pair_channel [expr {14.04 + 2 * $macro_halo_x}]
set back_gap [expr {2 * $macro_halo_x}]
set west_strip 8.1                      ;# pclk side of the bridge
set east_strip 7.02                     ;# scan gates beside the test pins, and one spare cluster wide

# PLACEMENT TIMING
set clock_gate_advance 60               ;# ps, gate clock pins ahead of the registers after the tree
set setup_margin 50                     ;# ps kept at placement for the tree's skew and its derate

# SCAN
set scan_chains 16                      ;# chain 0 pclk, 1 to 15 clk
set sync_first_stage {*_sync.stage1*}
