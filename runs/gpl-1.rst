gpl-1: the placer's -4 ns slack and its slow first rebuffering
===============================================================

A0's global placement prints the same worst slack in both of its timing-driven iterations, although the
flow's own check on the finished placement reads -30.7 ps at 1066.667 ps, and it spends about 10.5 of its
15 minutes (four threads) in the first iteration's rebuffering:

::

    [INFO GPL-0106] Timing-driven: worst slack -4e-09
    Iter | Area | Removed Buffers | Inserted Buffers | Pins Remaining
    0    | +0.0% |      0 |    0 | 57096
    final| -2.0% |   8957 | 4576 |     0

We traced both on A0's scan_swap.odb of release-2, read with B0's constraints (937.5 ps), in scratch
sessions at four threads. Nothing here changes A0's stages.

Cause of the -4 ns
------------------

Four inputs drive no load in the netlist (``apb_paddr[1:0]``, ``axi_rlast``, ``axi_rresp[0]``; the last two
are listed as unread in signoff/oarlock.toml) but keep their input delays. The timer gives a driver without
loads minus its arrival as slack, and the resizer's table of driver slacks for the placer keeps it:

::

    apb_paddr[0] -3.999999886872274e-9
    apb_paddr[1] -3.999999886872274e-9
    axi_rlast -5.299999883412454e-10
    axi_rresp[0] -5.299999883412454e-10
    _016950_ -1.258576576290693e-10        (the first real net)

The placer scales its net weights from the worst of these slacks, so the real critical nets (-126 ps at
overflow 0.63) got weights near 1 instead of up to 5, and timing-driven placement did almost nothing.

Cause of the slow rebuffering
-----------------------------

Synthesis leaves 6,539 buffers, and the pdn stage's ``global_connect`` puts them on VDD and VSS (68,664 pins
each). The first rebuffering removes nearly all of them, and for each one it walks the pin lists of both
supply nets and invalidates their delays. With a time stamp on each debug line (``set_debug_level EST
estimate_parasitics 1``):

::

    180.4611 [DEBUG RSZ-rebuffer] [iter 16148] buffering pin _096354_/Y ...
    180.5622 [DEBUG EST-estimate_parasitics] net VDD delays from fanin invalidated
    180.6180 [DEBUG EST-estimate_parasitics] net VSS delays from fanin invalidated
    180.9337 [DEBUG RSZ-rebuffer] [iter 16149] buffering pin _095947_/Y ...

Over the first 18,400 pins, the 930 whose edits touched the supplies took 151.7 ms each and the rest under
1 ms. All 300 sampled slow pins drive a synthesis buffer. The resizer's own buffers are not on the supplies
until a later ``global_connect``, which is why the second pass took 26 s. The fanout out of synthesis is not
the cause: synthesis did buffer its trees (up to 1,550 loads).

Fix
---

The trial patch b0/trials/gpl.patch (flow/global_place.tcl in B0's copy) removes the synthesis buffers before the placer starts, which takes
about 3 s outside the timer's incremental loop, and takes the inputs that drive nothing out of timing for this
stage alone. The ports are found from the database, so the list follows the netlist. The SDC stays as it is,
since the flow's port check and the hand-off views read it.

================  ==============  =====================  ============  ==========  ==========
Run (gpl-1)       Stage time      First rebuffering      WNS           TNS         HPWL
================  ==============  =====================  ============  ==========  ==========
A0's script       622 s           64 + 438 s             -155.5 ps     -113.9 ns   545,562 um
false path only   556 s           40 + 398 s             -135.2 ps     -36.7 ns    566,284 um
buffers only      174 s           6 + 19 s               -190.0 ps     -59.8 ns    519,838 um
both              176 s           6 + 19 s               -158.1 ps     -28.1 ns    527,508 um
================  ==============  =====================  ============  ==========  ==========

The first B0 run that carried the fix (b0-2) stopped at the scan reorder after the tree:

::

    Error: scan_order.tcl, 58 chain 0 does not end at scan_out_gate_0 after 84 flops

Removing every buffer had merged the 61 constant outputs, the scan outputs among them, onto one tie net,
so the stitch of each chain took the previous chain's scan-out gate off that net. The stage now keeps the
buffers that drive a port (79 of 6,345) and removes the other 6,266. They are passed by name, since
``remove_buffers`` given a list it cannot match removes every buffer.

Timing is the flow's check after global placement, func, SS, ideal clocks, 937.5 ps. The table's runs removed
every buffer, port buffers too; the trial patch keeps the port buffers, and its figures in B0's flow are in
runs/b0-2.rst. Each configuration ran once, two at a time on a shared machine, so the stage times may be a few
percent off and WNS differences of 20 to 30 ps may lie within the placer's own variation. The fix was not run
at A0's period, and the stages after global placement were not run in this trace. B0 as released does not
carry the patch (doc/plan.rst, "Speed grade B0").
