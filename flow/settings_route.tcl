# CLOCK TREE
set gate_group_size 16                  ;# registers on one clock gate copy
set gate_group_span 20                  ;# um of width plus height of one copy's registers
set clock_gate_master ICGx3_ASAP7_75t_R  ;# ICGx2 gave 60 to 68 ps at 16 registers, over the 60 ps clock-pin limit
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_levels_up 1             ;# tree levels above the nearest leaf's parent
set tree_buffer_reach 15                ;# um from a tree buffer to the centre of its loads
set hold_margin 10                      ;# ps over the estimate, for extraction at sign-off
set hold_setup_guard_derate 1.95       ;# SS over FF data delay (median 1.86 on route-1) times 1.05 OCV

# ROUTING
set grt_adjustment 0.25                 ;# share of each layer's tracks held back from global routing
set grt_adjustment_m2 0.5               ;# route-1 left 12,177 of 33,870 markers as M2 end-of-line keep-outs
set grt_adjustment_m3 0.35
set drt_end_iteration 64
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
