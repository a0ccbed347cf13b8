cts-1: first clock trees
========================

The first clock tree runs, on two placed databases: the trial placement of place-3 (62.7% utilization) and
the placement resized to 52% (route-1). Each tree was judged by the clock arrival at every register clock
pin at SS with placement parasitics, and by the setup slack before any repair after the tree.

Stock tree, fixed leaf clusters
-------------------------------

``clock_tree_synthesis`` with leaf clusters of 20 registers and 40 um, one ICG per enable as synthesized, and
the SRAM clock pins hung straight on the nearest register leaf. Arrivals (ps) on the trial placement:

::

    spare    n=  296 min 447 p10 469 mean 511 p90 581 max 618
    ungated  n= 3491 min 447 p10 468 mean 497 p90 534 max 621
    gated    n= 8302 min 105 p10 458 mean 482 p90 506 max 546
    icg      n=  197 min 275 p10 336 mean 377 p90 420 max 445

Setup before repair was -309 ps over 2,187 endpoints. Three causes were read from the paths:

- A clock gate that fans out over the wait pool or the heads gets a subtree of two or three buffers, so its
  clock pin is about 120 ps before the registers that launch its enable. The worst paths ended on the wait
  pool's slot gates (-165 ps once the next cause was mended).
- An SRAM clock pin loads like 40 register clock pins (25 fF). Hung on a leaf of 20 registers, it slowed that
  leaf to 177 ps, and S3 landed on a leaf of the gate tree, 250 ps before its address registers.
- Five BUFx24 delay buffers at the root of the register tree balance it against the gate tree, so the
  registers sit at about 500 ps.

Gate copies at the leaves
-------------------------

Each ICG is now copied before the tree is built, so that each copy gates at most 16 registers within 20 um
(width plus height), and only ``clk`` and ``pclk`` get a tree, so a copy drives its registers directly. Each
macro clock pin gets its own BUFx16f from the net that feeds the nearest ungated leaf. The fixed clusters
were dropped: with them one leaf spanned x 2 to 95 um across S0 to S2 and took 250 ps. On the 52% placement
(1,923 gate copies):

::

    spare    n=  292 min 375 p10 394 mean 428 p90 464 max 519
    ungated  n= 3491 min 375 p10 392 mean 420 p90 443 max 502
    gated    n= 8302 min 88  p10 400 mean 426 p90 468 max 517
    icg      n= 2120 min 349 p10 366 mean 387 p90 416 max 465
    macro    n=   17 min 399 p10 399 mean 437 p90 464 max 509

(The gated minimum of 88 ps is the ``pclk`` domain.) Adding ``-distance_between_buffers 40`` made no
difference (p10 to p90 of 400 to 463 ps for the ungated registers).

The setup miss before repair stayed at -287 ps, now on the slot gates' enables for a different reason: the
enable net reaches three or four gate copies spread over the pool, and the ICG's setup time at SS is 70 to
95 ps. A placement with the gate clock pins taken 60 ps early and 50 ps of setup margin (place-4) still
started the tree's repair at -253 ps over 1,925 endpoints. The enables of the slot gates and of the CSR
register gates therefore need RTL changes, not repair.

Repair after the tree
---------------------

- ``repair_timing -setup`` with SS and FF both loaded made no progress line in 20 minutes; with SS alone it
  did 190 moves in 11 minutes (-287 to -94 ps), still far from done on 3,127 endpoints.
- ``repair_timing -hold`` at FF with both corners loaded ran four times slower than with FF alone. With FF
  alone, 5,757 endpoints from -129 ps were closed to the 10 ps margin in 413 s with 12,155 BUFx2, 3.8% of
  area, nearly all on scan paths between registers of different leaves. With the kit's HB delay cells freed,
  the same repair took 6,410 cells (2.8%).

The flow now repairs setup and hold in sessions of one corner each (flow/cts_repair.tcl, flow/cts_hold.tcl)
and frees the HB cells for hold. Not done: a scan reorder after the tree, which would take most of the hold
cells away, and a tree of our own that would remove the root delay buffers.
