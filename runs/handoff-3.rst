handoff-3: views for early delays
=================================

``make -j4 handoff`` and ``make -k -j3 check-handoff`` for each revision at commit ac23a0c, on the databases
of release-1 (A0 from signoff-5, A1 built from it in the release run), into build/handoff/A0 and A1.

Cause
-----

The views of handoff-2 and release-1 read 7.6 to 31.0 ps late at SS and 3.8 to 17.5 ps late at FF on early
clock-to-output arrivals, while the late arrivals matched flat timing within 0.4 ps. OpenSTA's
write_timing_model collects both the early and the late arrival at each output, but builds every
clock-to-output arc from the late one, and Liberty gives an arc a single delay table. A top that times hold
from such a view sees the block's outputs change later than they do, so a hold miss at a register fed by the
block stays hidden.

Fix
---

Each corner's session (flow/handoff.tcl) now writes a second view, oarlock_<corner>_min.lib, after the
usual one. It is the same library with each clock-to-output table moved by the early minus the late
arrival of that output, edge and clock, measured in the same session under the same conditions as the model
(no derates, no output load). One shift serves every load point, because both paths end in the same driver
and differ only in that driver's input slew. A top reads the pair as its max and min libraries (``read_liberty -max`` and ``-min``, or
``define_scene -liberty_max`` and ``-liberty_min``), and scripts/check_handoff_model.tcl now reads them that
way.

::

    handoff: min view of SS, 2176 clock-to-output tables moved by -32.0 to -7.8 ps, 0 without arrivals
    handoff: min view of TT, 2176 clock-to-output tables moved by -22.4 to -5.6 ps, 0 without arrivals
    handoff: min view of FF, 2176 clock-to-output tables moved by -18.2 to -4.0 ps, 0 without arrivals

The same lines came from both revisions' sessions. Each session took 114 to 134 s and 1.5 GB.

Result
------

::

    model SS min: 1088 outputs against flat timing, view minus flat -0.4 (disp_cmd[383]) to -0.2 ps (disp_cmd[900]), 1088 within 5 ps
    model FF min: 1088 outputs against flat timing, view minus flat -0.4 (disp_cmd[383]) to -0.2 ps (disp_cmd[865]), 1088 within 5 ps
    MODEL PASS

==============================  ======================  ======================  ======================
Views minus flat timing         handoff-2 (A0)          handoff-3, A0           handoff-3, A1
==============================  ======================  ======================  ======================
late arrival, SS                -0.4 to -0.2 ps         -0.4 to -0.2 ps         -0.4 to -0.2 ps
late arrival, FF                -0.3 to -0.2 ps         -0.3 to -0.2 ps         -0.3 to -0.2 ps
early arrival, SS               +7.6 to +31.0 ps        -0.4 to -0.2 ps         -0.4 to -0.2 ps
early arrival, FF               +3.8 to +17.5 ps        -0.4 to -0.2 ps         -0.4 to -0.2 ps
make check-handoff              FAIL (model)            PASS                    PASS
==============================  ======================  ======================  ======================

The abstract and flat checks pass on both revisions as in release-1 (A0 setup +18.6 ps at SS, A1 +18.5 ps;
hold +2.2 ps at FF in ``func`` on both). The check was seen to fail on a bad input: with each min view
replaced by a renamed copy of the late view, check_handoff_model.tcl read +7.6 to +31.0 ps at SS and +3.8
to +17.5 ps at FF on early arrivals and ended ``MODEL FAIL: 2 failed``.

Clock driver probe
------------------

A top that times the block flat drives ``clk`` with its own tree, so we read the block's internal hold with
other drivers on that pin. OpenSTA with A0's hand-off netlist, FF SPEF and func SDC, in a scratch script
that is not in the repository, read the same worst hold each time:

::

    as written (BUFx2 driver): hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI
    clk driven by BUFx12f: hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI
    clk driven by INVx1: hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI
    clk slew 5 ps: hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI
    clk slew 40 ps: hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI
    clk slew 80 ps: hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI

The change at the root is common to launch and capture and is removed with the common path. The margin
left inside the block is 2.2 ps at FF. Coupling to the top's wires over the block was not modelled.

Second load
-----------

A later change to the checks (scripts/check_handoff_flat.tcl and check_handoff_model.tcl) compares the views
at 20 fF as well, where their tables are interpolated, with the flat session's SPEF read again after the
load. On the same databases, ``make -k -j3 check-handoff`` for each revision:

::

    model SS max 20 fF: 1088 outputs against flat timing, view minus flat -1.6 (disp_cmd[567]) to -0.9 ps (apb_prdata[6]), 1088 within 5 ps
    model SS min 20 fF: 1088 outputs against flat timing, view minus flat -1.6 (disp_cmd[567]) to -0.7 ps (disp_cmd[911]), 1088 within 5 ps
    model FF max 20 fF: 1088 outputs against flat timing, view minus flat -1.7 (disp_cmd[567]) to -0.9 ps (disp_cmd[723]), 1088 within 5 ps
    model FF min 20 fF: 1088 outputs against flat timing, view minus flat -1.6 (disp_cmd[567]) to -0.8 ps (disp_cmd[723]), 1088 within 5 ps
    MODEL PASS

A0 and A1 gave the same lines. With the bad min views above, the 20 fF comparison failed as well (+7.0 to
+31.1 ps at SS, +3.2 to +17.2 ps at FF on early arrivals, ``MODEL FAIL: 4 failed``).

Not checked
-----------

The comparison is made at 4 and 20 fF, and at SS and FF (the TT views are written the same way but not
compared with flat timing). The views' input setup and hold constraints have
not been compared with flat timing; write_timing_model takes the largest margin over paths for both, which
is pessimistic for hold. There is still no view of the shift mode.
