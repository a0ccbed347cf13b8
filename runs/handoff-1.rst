handoff-1: hand-off views of A0 from the signoff-4 database
===========================================================

``make -j4 handoff HANDOFF_DB=<signoff-4 build>/flow/final.odb`` wrote revision A0's views into
build/handoff/A0, one OpenROAD session of one thread for each view, and ``make -k -j4 check-handoff`` read
them back. ``make compare-layers-bad`` ran on the copied GDS.

Times
-----

Four sessions ran at a time beside a flow run of eight threads, so the times are those of a loaded machine.
The whole hand-off took 242 s and the checks 136 s.

===========================  ==========  ===========
Session                      Time        Peak memory
===========================  ==========  ===========
netlist and LEF              13.9 s      0.66 GB
extraction (SPEF)            70.4 s      0.81 GB
SDC func, shift              82.7 s,     1.55 GB
                             69.4 s
Liberty SS, TT, FF           98.5 s,     1.51 GB
                             101.8 s,
                             101.8 s
layer comparison, one pair   140 to      0.8 GB
                             190 s
===========================  ==========  ===========

The load of the timing views
----------------------------

The first views were written with the SDC's 4 fF on every output. Against flat timing of the netlist and
SPEF, their clock-to-output then read 9.8 to 12.3 ps late at SS at the same load, and exactly right with no load
at all: write_timing_model adds the SDC's load under every point of its load tables. The ``::timing_view``
guard in constraints/oarlock_common.sdc now leaves out the load as well as the driving cell, and the late
clock-to-output of the rewritten views is within 1.5 ps of flat timing at SS and 0.7 ps at FF.

::

    model SS max: 1088 outputs against flat timing, view minus flat +0.4 (disp_valid[0]) to +1.5 ps (sig_ready[6])
    model FF max: 1088 outputs against flat timing, view minus flat +0.2 (disp_cmd[0]) to +0.7 ps (sig_ready[6])
    model: worst clock to output 306.0 ps at FF against 523.5 ps at SS (ratio 0.58), 0 outputs no faster at FF

The views carry no derate, which the comparison takes off the flat timing too.

Checks
------

===========================  ========================================================  ======
Check                        Result                                                    Status
===========================  ========================================================  ======
LEF against the layout       402.840 x 103.950 um as the die; 1,464 pins, 0 missing,   pass
                             0 with other shapes; obstructions M1 to M7
SPEF, each mode and corner   0 unannotated nets (2,042 drivers on nets with no other   pass
                             pin: clock-tree dummy loads, spares, unread macro bits)
SDC read back in OpenSTA     0 warnings, func and shift                                pass
flat func SS                 setup +15.9 ps, hold -13.5 ps                             pass
flat func FF                 setup +241.3 ps, hold -20.4 ps (sign-off: -18.3 ps)       pass
flat shift SS                setup +698.1 ps, hold -19.8 ps                            pass
views, late clock-to-output  within 1.5 ps of flat timing                              pass
views, FF against SS         every output faster at FF                                 pass
views, early                 8.4 to 34.9 ps late at SS, 4.4 to 18.5 ps at FF           fail
clock-to-output
layers, one cell moved       exit 1 on 14 front-end layers, all of them the cell's     pass
layers, one M3 shape added   exit 0, M3 alone differs                                  pass
===========================  ========================================================  ======

The flat checks report timing and fail only on a read-back problem, so their negative slacks do not fail them.
The early clock-to-output fails because an arc of write_timing_model has one table, so the early arrival is the
late data path on the early clock tree. Hold read from the views at a top register that the block feeds is
optimistic by that much, and stays a listed miss in ``make check-handoff``.

Not checked: the input setup and hold constraints of the views against flat timing (the SDC's reference pins
cannot be replaced in one session), the shift mode with ``scan_en`` free in the flat check, and any view on a
second database.
