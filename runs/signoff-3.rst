signoff-3: the ECO with the delay cells kept for hold
=====================================================

This run repeated the ECO of signoff-2 on the same routed database (route.odb of signoff-2, RTL frozen at
bf73cdd) with flow/eco.tcl of commit 28e62e6, then ran ``make signoff SIGNOFF_FLAGS=--record`` at that commit
in a copy of signoff-2's build folder, so that only the eco stage and those after it were rebuilt.

The ECO
-------

The kit's delay cells are freed for the hold repairs only, slew is repaired to 20% under the Liberty limit
and setup with 20 ps of margin, and hold is repaired under the ``shift`` constraints as well, after the func
repairs. From the stage's log:

::

    [INFO RSZ-0038] Inserted 54 buffers in 62 nets.               (69 slew nets)
    [INFO RSZ-0032] Inserted 516 hold buffers.                    (func, 513 endpoints, to +10.0 ps)
        final | 0 | 61 | 0 | 1 | 6 | +0.0% | 20.125 | ...         (setup, 114 endpoints)
    [INFO RSZ-0032] Inserted 2 hold buffers.                      (shift, 31 endpoints)
    ECO: 65 cells resized
    ECO: wires of 84623 nets taken off

The detailed route from the guides converged to 0 markers in 7 passes; the stage took 3,612 s.

Sign-off
--------

::

    SIGNOFF FAIL oarlock (not signed off): 24 passed; failed: electrical; open: slack, clocks, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's figures to runs/signoff.csv. ``electrical`` failed on its pending rows, since the
capacitance row of signoff-2 no longer matched a failure (the row is removed). The project's own checks in
the same ``make signoff`` passed: ``XCHECK PASS after 581 clk cycles``, ``scan_shift: PASS, 16 chains, 12090
flops``, the floorplan check (SLVT 8,903 of 86,722 logic instances, 10.3%; spares 2.38%; the spare spread is
pending) and the reserve check (credit 122.9 ps, mask 412.9 ps, against 60).

==========================  ===========================  ===========================
Item                        signoff-2                    signoff-3
==========================  ===========================  ===========================
setup func SS               -55.3 ps, 6 endpoints        -21.9 ps, 39 endpoints, TNS -444 ps
hold func FF                +8.5 ps                      -8.7 ps, 1 endpoint
hold shift FF               -7.9 ps, 1 endpoint          -8.7 ps, 1 endpoint (the same path as func)
slew over 320 ps at SS      15 pins, 602 ps              3 pins, 349 ps
capacitance                 1 pin, 25.8 fF               met
clock-pin slew at TT        63.87 ps, 1 pin              62.83 ps, 1 pin (spare_051_flop)
port skew, clk, SS          41.3 ps                      40.9 ps (limit 53.3)
IR drop VDD, VSS            1.77%, 1.87%                 1.77%, 1.87%
power, workload at SS       107.4 mW                     107.4 mW
==========================  ===========================  ===========================

No delay cell is a wire repeater any more, and the shift-mode path from ``scan_in[15]`` is met. The setup
misses are descriptor-cache paths from ``u_desc.pend_set[1]`` to the way-1 valid bits and wait-pool paths,
up to 21.9 ps, which the ECO had left at +20 ps or more on the extracted wires: the new detailed route
moved them by up to 42 ps. The hold miss is a scan path, ``u_parser.p2_command[97]`` to
``u_csr.g_queue[3].base_lo_q[9]/SI``. The three slew misses are test enables of head clock gates
(``u_heads.g_queue[5].u_gate_low``), at 349 ps.

What it shows
-------------

Repaired on extracted wires and then routed again from the guides, the block lands within about 20 ps of
closure at SS, and each round moves a different set of paths by that much, so further rounds of the same
ECO do not converge. Closing it needs the detailed router to keep the untouched wiring, which it does not
do in this OpenROAD (runs/signoff-2.rst), or enough margin in the repair before the detailed route to cover
that spread. Neither was run here.
