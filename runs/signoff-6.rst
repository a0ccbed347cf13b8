signoff-6: SIGNOFF PASS on the signoff-5 database with the renewed bench
========================================================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 887680a, with ``build/`` linked
to the folder in which signoff-5 had built every stage from empty. Every stage's inputs hash as they did
there (the flow files have not changed since commit 6a4c8b4), so make rebuilt no stage and ran the sign-off
command and the project's own checks on signoff-5's final database. What changed since signoff-5 is the
bench (a steady dispatch window, the full-pool run, new cases for four mutants and for the fill that meets a
hit of its own set, the microcode reload while a queue retries) and signoff/pending, from which the hold and
slew rows had been removed.

::

    SIGNOFF PASS oarlock: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    XCHECK PASS after 581 clk cycles
    scan_shift: PASS, 16 chains, 10776 flops
    CHECK PASS
    RESERVE PASS

``lock`` reads N/A in the clone, which lies outside the folder that holds the locked limits; in the project's
own checkout it passes (CI runs it in ``make function``). ``record`` wrote runs/signoff.csv.

=======================================  ==========================  ==========================
Figure                                   signoff-5                   signoff-6
=======================================  ==========================  ==========================
setup, SS                                +18.6 ps                    +18.6 ps
hold, FF                                 +2.2 ps                     +2.2 ps
port register skew, func, clk            -                           23.3 ps at SS (limit 53.3)
dispatch, steady window                  -                           1.0000
dispatch, cold start (the old window)    0.9998                      0.9998
dispatch, full pool at 32 slots          -                           0.2053 (1.0000 at 64, bench-1)
mutants (all, control)                   28/30, 17/20                29/30 (96.7%), 18/20 (90%)
line and branch coverage                 99.7%, 99.7%                100%, 100%
power, workload at SS                    104.3 mW                    104.6 mW
IR drop                                  1.19%                       1.19%
=======================================  ==========================  ==========================

The full-pool rate at 32 slots is below the 64-slot figure, which the requirements rule out. It stands in
signoff/pending under a project key (sign-off has no check of it) and is open; see DR-24.

Not run: the hand-off views and the layer comparison of this database, and A1.
