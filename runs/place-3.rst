place-3: the CI flow from a clean checkout
==========================================

The flow of commit 04c25e7 run from a clean clone with an empty build folder and an empty HOME, as CI runs it
(``make place check-floorplan early``, 8 threads). It took 36 minutes, 18 of them in global placement.

::

    placed instances 75178 (taps 5768 and macros 13 aside)
    cell area 11135.7 um2, taps 168.2 um2, macros 10954.9 um2, core 35517.2 um2
    utilization 62.7% (cells, taps and macros over the core)
    L    24386 cells, 32.4%
    R    42009 cells, 55.9%
    SL    8783 cells, 11.7%
    place func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    place shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    even grid 2.57%, all spares 2.80% of placed cell area

Against place-2, the revised detailed-placement repair closed the -15.4 ps path into the staging write data.
The floorplan check failed on two items, which now stand in signoff/pending:

::

    FAIL utilization: 62.7% of the core, target 52% within 6 points
    FAIL station 1: 124 output flops centred at 39.61 um

The utilization follows from sizing the core from the plan's estimate of 7,500 um2 of cells, where the first
placement has 11,136 um2; the outline is set from 52% at RTL freeze. Station 1 sits over the channel between
S0 and S1, and the placer pulled its output flops west towards that channel.

``signoff run --early`` on this database passed lock (not applicable outside the project's home), placement
(taps), exceptions, constrained and sdc. Global routing was not run in this run; the congestion figures are
place-2's.

The whole ``.ci/run`` of commit f2a013b, from a clean clone with an empty HOME, then passed in 41 minutes
(function checks 2 minutes, four-state check under 1, flow 35, floorplan check and early run 4). Its placement
figures equal those above.

The flow's timing report at global placement prints a shift-mode WNS of -93,221 ps. That is the 12,000-pin
``scan_en`` net before repair buffers it; after repair both modes show 0.0 ps. The line is a stage report, not a
check.
