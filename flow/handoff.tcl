source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# One corner a session: with several loaded, a written timing view can take the slow corner's delays
read_design $::env(HANDOFF_DB) $corner
read_spef $out/oarlock_$corner.spef

# The views time the func mode. Under ::timing_view the inputs carry no driving cell, and the outputs' load
# is taken off here, since write_timing_model counts both into every arc (a view written with the 4 fF load
# read 9.8 to 12.3 ps late at SS). The top's own drivers and loads take their place.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints func
set_load 0 [all_outputs]

# A load set after the SPEF is timed wrongly until the SPEF is read again
read_spef $out/oarlock_$corner.spef
write_timing_model -library_name oarlock_$corner $out/oarlock_$corner.lib
