# CLOCK TREE
set gate_group_size 14                  ;# registers on one clock gate copy; 16 gave 60.18 ps at TT on signoff-1
set gate_group_span 20                  ;# um of width plus height of one copy's registers
set clock_gate_master ICGx3_ASAP7_75t_R  ;# ICGx2 gave 60 to 68 ps at 16 registers, over the 60 ps clock-pin limit
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_levels_up 1             ;# tree levels above the nearest leaf's parent
set tree_buffer_reach 15                ;# um from a tree buffer to the centre of its loads
set leaf_reach 30                       ;# um from a leaf buffer to a register that it clocks
set hold_margin 10                      ;# ps over the estimate, for extraction at sign-off
set port_hold_margin 10                 ;# ps at FF on port paths, timed with FF alone
set port_hold_passes 4
set port_hold_cell HB1xp67_ASAP7_75t_R
set port_hold_large_cell HB3xp67_ASAP7_75t_R
set port_hold_large_step 20             ;# ps short of the margin that takes the larger cell
set slew_margin 35                      ;# percent under the Liberty limit; long nets routed up to 35% over the global-route estimate

# SCAN ENABLE TREE
set enable_columns 8                    ;# spine buffers along the strip, one per column of two tiles
set enable_leaf_loads 32
set enable_leaf_span 24                 ;# um, half perimeter of a leaf's pins
set enable_branch_fanout 6
set enable_branch_span 50               ;# um, doubled for a level that can't group within it
set enable_leaf_cell BUFx4f_ASAP7_75t_R
set enable_branch_cell BUFx6f_ASAP7_75t_R
set enable_spine_cell BUFx12f_ASAP7_75t_R
set enable_slew_margin 20               ;# percent under the Liberty limit, with the wire RC doubled

# ROUTING
set grt_adjustment 0.25                 ;# share of each layer's tracks held back from global routing
set grt_adjustment_m2 0.5               ;# route-1 left 12,177 of 33,870 markers as M2 end-of-line keep-outs
set grt_adjustment_m3 0.35
set grt_setup_margin 15                 ;# ps; signoff-1 lost 26 ps from the global-route estimate to extraction
set drt_end_iteration 64
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
