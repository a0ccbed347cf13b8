place-1: first placement of the full-size design
================================================

Flow from synth-1 through floorplan, power grid, taps, scan swap, global placement, spares, scan stitching,
repair and detailed placement, on a core of 376.9 x 94.2 um sized from the plan's estimate of 7,500 um2 of cells
at 52%.

::

    placed instances 76518 (taps 5702 and macros 13 aside)
    cell area 11295.5 um2, taps 166.3 um2, macros 10954.9 um2, core 35517.2 um2
    utilization 63.1% (cells, taps and macros over the core)
    place func: setup WNS -0.5 ps, TNS -1.4 ps, hold WNS 0.0 ps
    place shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps

Placed count and the wait-pool size. The placed count is 76,518 at 64 slots. The wait pool is about a third of
the synthesized cells, so 32 slots would remove about half of it, some 12,000 instances, and leave about 64,000.
Every size from 32 to 64 therefore lies above 50,000, and 32 comes nearest. Sizes below 64 need the pool-full
path (a command whose waits find no free slot stays in staging and is probed directly), which is not built yet.
``NUM_WAIT_SLOTS`` stays at 64 until it is; this is listed as open.

Global route of this placement (flow/congestion.tcl):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              685717        366824           53.49%            10 /  0 / 3380
    M4              709589        334512           47.14%            10 /  0 / 8622
    M6              610799        267263           43.76%            15 /  1 / 12395
    Total          4319426       1755289           40.64%            40 / 24 / 24911

The overflow is on the horizontal layers. With the event banks centred in the central core, the placer pulled
the wait pool east towards the descriptor cache, and the east-west traffic of the pool and the heads crowded
over the tag SRAMs. The next run (place-2) centres the banks on the die.
