place-5: CI run of commit eec10db
=================================

``.ci/run`` of commit eec10db (the staging write rule and the ENABLE rule in the RTL) from a clean clone with an
empty HOME, on a machine that was also running a detailed route on 8 threads. It passed in 60 minutes
(function checks with coverage and mutants 15 minutes, the flow through placement most of the rest).

::

    placed instances 75708 (taps 6300 and macros 13 aside)
    cell area 11181.9 um2, taps 183.7 um2, macros 10954.9 um2, core 42774.5 um2
    utilization 52.2% (cells, taps and macros over the core)
    L    24972 cells, 33.0%
    R    42813 cells, 56.6%
    SL    7923 cells, 10.5%
    place func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    place shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    even grid 2.63%, all spares 2.85% of placed cell area

The floorplan check passed with one row open (spare spread, 32.0 um at the strip east of D1), and
``signoff run --early`` passed. Mutants: 28 of 30 and 18 of 20 in control logic; coverage 100% of lines and
branches. The run of commit a5ec04f before the RTL change also passed, in 60 minutes.
