source flow/common.tcl
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# The port budgets name a register at the clock's mean arrival, so the wires are read first
read_design $::env(HANDOFF_DB)
read_spef $out/oarlock_SS.spef
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $out/oarlock_$mode.sdc
