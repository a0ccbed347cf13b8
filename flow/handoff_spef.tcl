source flow/common.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out

# The extraction has a session of its own, and every timing view reads its SPEF back. Extracted in the
# session that writes a view, the wires left the timer with pin loads only (check_reserve read 290.9 ps of
# slack on route.odb that way, 115.6 ps from the SPEF).
read_design $::env(HANDOFF_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/oarlock_SS.spef
