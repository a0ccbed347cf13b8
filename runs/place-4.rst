place-4: the core at 52%, and placement with margin for the tree
=================================================================

The flow of commit 638a71b through detailed placement, on the netlist of synth-1, 8 threads. The core is sized
from the cells and taps that place-3 measured (11,300 um2) instead of the plan's first estimate, and placement
now takes the clock gates' clock pins 60 ps early and keeps 50 ps of setup margin (runs/cts-1.rst gives the
reasons). A column of spare clusters was added in the bridge's strip west of S0.

::

    placed instances 76010 (taps 6300 and macros 13 aside)
    cell area 11250.3 um2, taps 183.7 um2, macros 10954.9 um2, core 42774.5 um2
    utilization 52.3% (cells, taps and macros over the core)
    L    24864 cells, 32.7%
    R    41524 cells, 54.6%
    SL    9622 cells, 12.7%
    placed cells 10720.0 um2, cluster 1.006 um2, even grid 282 clusters at 9.75 x 10.25 um, 306 in all
    even grid 2.65%, all spares 2.87% of placed cell area

Repair at placement ended with every path at least 41 ps inside the margin-free limit (``WNS 41.358`` in the
repair table, 53 ps after the second repair on the legal placement), for 0.6% more cell area than the same
placement without margin (11,184.7 um2). The flow's reports show 0.0 ps in both modes, since they print only
negative slack.

The floorplan check passed, with one row open:

::

    PASS utilization: 52.3% of the core, target 52% within 6 points
    PASS slvt share: 9622 of 76010 logic instances, 12.7%, limit 35%
    PASS spare share: 307.8 um2 of 11250.3 um2 placed cell area, 2.74%, floor 2%
    OPEN spare spread: 306 spare flops, farthest free point 31.3 um from one (at 414.7 64.7), limit 20 um

Before the strip column the bridge strip was 31 um and the strip east of D1 40 um from a spare flop. The east
strip has 3.9 um of rows, less than a cluster and its 1 um clearance, and stays in signoff/pending. Station 1's
output flops are now centred at 73.5 um, under their bundle, so that pending row was removed with the
utilization row.

Global placement took 21 minutes of the 37.
