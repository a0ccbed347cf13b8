source flow/common.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out

read_db $::env(HANDOFF_DB)
write_verilog $out/oarlock.v
write_abstract_lef -bloat_occupied_layers $out/oarlock.lef
