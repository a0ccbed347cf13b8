source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# One corner a session: with several loaded, a written timing view can take the slow corner's delays
read_design $::env(HANDOFF_DB) $corner
read_spef $out/oarlock_$corner.spef

# The views time the func mode. Under ::timing_view the ports carry no driving cell and no load, which
# write_timing_model would count into every arc.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints func
write_timing_model -library_name oarlock_$corner $out/oarlock_$corner.lib
