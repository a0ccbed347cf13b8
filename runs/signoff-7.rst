signoff-7: A0 and B0 laid out again on the staging change
=========================================================

The staging change (runs/fetch-1.rst, runs/fetch-2.rst) edits rtl/, so A0, its metal-only respin A1 and B0
must be laid out again from the new RTL and signed off at the same targets. These runs started that work. None
of the three revisions reached a sign-off verdict on the present RTL, and release 1.2 (commit ea6c1bb) remains
the signed-off state.

Runs on the bank mapping alone (commit 66b3d56)
-----------------------------------------------

A0 was built to GDS at eight threads (synthesis 303 s, global placement 1,134 s, detailed route 5,723 s with
no DRC markers), with +11.0 ps of setup after the ECO in the flow's own timing. Sign-off failed on one item:

::

    FAIL  electrical   11 of 13 items passed, 1172 s
    slew/func/SS  4 pins over; worst _071540_/C 0.3311 ns (at most 0.32), _071539_/Y 0.3275 ns (at most 0.32)

Both pins are on staging's read-data multiplexer (``stage_rd_data[89]``), long wires from the SRAMs that came
out longer than the global-route estimate that the last slew repair used with 20% of margin. B0 had met the
same on its port nets (runs/b0-2.rst). A0 now repairs slew with 35% of margin, and b0/slew.patch, which gave B0
that margin alone, is removed. The scan-enable tree keeps its own 20% limit for its check with the wire RC
doubled: at 35% the limit fell to 208 ps and A0's tree, at 209.0 ps, stopped the flow there.

A1's ECO on that A0 failed first in eco/a1_wrap.tcl (no net of the function sought, and a STATUS bit gate
that synthesis had made an OAI22 rather than an AO32). The script now finds the carry in either polarity and
takes either gate form (commit 6f343e9), and its own simulation passed on that A0 (114 edits, 68 nets, 28
spares). Its ECO route was then stopped when the machine ran out of memory beside B0's route.

B0 without the global-placement fix read -217.9 ps at global placement and -96.6 ps after the tree's repair,
and was stopped. With b0/gpl.patch and the 35% margin it reached global route at +15.0 ps and was routed, but
the RTL changed again before its sign-off.

Runs on the 8-entry buffer
--------------------------

The first form of the buffer (commit d4877c4) failed timing at placement (fetch-2, SR-7): A0's worst path
ran from fetch's beat register into the report counts (-44.5 ps at 1,066.7 ps), and B0's repair ended at
-123.9 ps with 4,627 endpoints. Both runs were stopped.

On commit 07af092 (the second form), with ROUTE_THREADS = 14 and every other stage at eight threads:

================  ================  ================  ================  ================
Step              A0, 1,066.7 ps    B0, 937.5 ps      A0 at 66b3d56     B0 at 66b3d56
================  ================  ================  ================  ================
Global placement  -40.0 ps          -186.8 ps         -96.5 ps          -203.5 ps
Repair            +50.0 ps, 0       -66.6 ps, 3,967   -                 +2.9 ps
Placed instances  69,437, 54.0%     72,283, 54.8%     67,088, 52.4%     67,931, 52.8%
SLVT              10.3%             13.4%             10.9%             11.8%
Tree repair       +0.5 ps           -20.4 ps, 39      +3.0 ps           +0.1 ps
Global route      +15.3 ps          -18.5 ps, 48      +16.1 ps          +15.0 ps
================  ================  ================  ================  ================

Slack is the flow's own worst setup slack at SS after each repair step, with the failing endpoint count where
it missed. At global route both revisions start from staging's SRAM write data: A0 at -86.3 ps with 738
endpoints (``u_staging.g_bank[0].u_ram.u_macro/wd_in[25]``), which its repair closed, and B0 at -83.5 ps with
1,435 endpoints (``u_staging.g_bank[3]``), which its repair brought to -18.5 ps on 48 endpoints of the
wait pool's probe registers in 6,117 s, and port hold repair left -18.4 ps. The buffer's eight slots of 128 bits feed four SRAMs that span
110 um through two candidate multiplexers, so the write data has the distance and the logic in one cycle.
B0's repair after the tree took 2,328 s against 511 s on the earlier RTL.

A0's spare spread first failed the floorplan check on this database (22.7 um at 204.7 54.7, limit 20). That
point lies in the 0.01 um sliver between the halos of E1 and E2, which stand back to back, where there is no
row. The check now counts only points in rows, as its rule says (13.2 um), and a bad case that moves the spare
flops out of a 60 um band fails it.

A0's detailed route at 14 threads, beside CI and B0's global route, took 7,436 s and ended with no violation;
the flow's ECO left +11.8 ps of setup and +7.4 ps of hold in its own timing, with no cell slowed for hold.
On that final database the project's own checks passed: the floorplan and spare check (57.2% utilization,
SLVT 9.9%, unused spares 2.54% and 13.2 um), the setup reserve for A1 (99.0 ps through the credit check and
336.1 ps through the mask, 60 ps required) and the scan shift through 16 chains of 11,685 flops. Sign-off
(``signoff run signoff/oarlock.toml -j 14`` at commit 3572e76, whose flow inputs equal 07af092's, without
``--record``) ended ``SIGNOFF FAIL oarlock (not signed off): 27 passed; failed: slack, record``. Record
fails because runs/signoff.csv holds release 1.2's figures (cell area 11,569 against 10,659 um2, the
full-pool rate 0.25 against 0.2053, and the synthesized cells, timed endpoints and wire length); DRC, IR,
routing, clocks, power, gate simulation, mutants and goals passed. The slack item:

::

    FAIL  slack        39 of 42 items passed, 473 s
    fail hold/shift/SS: -0.008472 ns (at least 0), scan_in[15] to g_station[7].u_station.disp_cmd_q[44]$_DFF_P_/SI; 1 of 26473 endpoints miss
    fail hold/shift/FF: -0.010607 ns (at least 0), scan_in[15] to g_station[7].u_station.disp_cmd_q[44]$_DFF_P_/SI; 1 of 26473 endpoints miss
    PASS  electrical   13 of 13 items passed, 464 s

The miss is one scan input port to the first flop of chain 15, by 8.5 to 10.6 ps, in shift mode only. The
flow's port hold stage read no hold miss in either mode on the global routes, and the flow's ECO after the
detailed route did not report it. A delay cell on ``scan_in[15]``, placed and routed by a scripted ECO on the
routed database, is the fix that was not made.

What was not run
----------------

A1 was not built on the new A0, no revision was signed off on the present RTL, and B0 was not routed on it.
The hand-off views, the layer comparison and the pin comparison were not run on any new database.
