b0-1: B0 on A0's flow at 937.5 ps
==================================

B0 is A1's RTL and bench on A0's flow, floorplan and settings, with ``clk`` at 937.5 ps and the crossing and reset
bounds at one period (b0/constraints.patch). This record has the closure plan, the analysis it came from, and
the B0 build that was signed off.

Run b0-1 was ``make b0 FLOW_THREADS=8`` on an earlier machine, on commit de4da7f's B0 files. It was routed and
repaired there, but the machine was replaced before its sign-off ended, and its logs were lost with it. The
flow is repeatable at a fixed thread count, and release-3 (runs/release-3.rst) built B0 again from the same
files at eight threads: every figure that b0-1's notes kept (global placement's -168.5 ps and -101.3 ns,
68,997 placed instances, 12.2% SLVT at placement, the resizer's line of 901 hold buffers after the tree,
global-route overflow 0) came out the same. The figures below are release-3's, from its logs.

Analysis: A0 at B0's period
---------------------------

``make b0-margin MARGIN_DB=<release-3>/build/flow/place.odb`` times A0's placed database (release-3, identical
to release 1.1's at every recorded figure) with B0's constraints, ideal clocks and the placement estimate. With
A0's own constraints (1066.667 ps) and a band of 130 ps, the same script counts the endpoints that a 129 ps
shorter cycle takes below zero:

::

    MARGIN place.odb at 1066.7 ps (placement estimate): WNS 50.7 ps, TNS 0.0 ns, 0 endpoints failing, 2190 more within 130 ps
    MARGIN place.odb at 937.5 ps (placement estimate): WNS -78.5 ps, TNS -39.9 ns, 2131 endpoints failing, 1143 more within 20 ps

============  ==========================  =========================  ============
Unit          failing at 937.5 ps         within 20 ps of failing    worst
============  ==========================  =========================  ============
u_heads       669                         681                        -19.2 ps
u_staging     559                         12                         -73.7 ps
u_desc        297                         104                        -78.5 ps
u_events      270                         116                        -53.3 ps
u_pool        173                         123                        -71.9 ps
u_fetch       95                          88                         -55.3 ps
u_dispatch    30                          8                          -46.5 ps
u_csr         25                          5                          -77.4 ps
u_parser      7                           5                          -4.8 ps
u_select      5                           1                          -35.1 ps
g_station[0]  1                           0                          -64.6 ps
============  ==========================  =========================  ============

(The two counts differ, 2,190 and 2,131, because the 937.5 ps constraints also shorten the crossing and reset
bounds and the 130 ps band is 0.8 ps wider than the cut.) A0's final database timed on its sign-off
parasitics at 937.5 ps on that machine read -110.6 ps and 3,705 failing endpoints, led by the event
bank's broadcast register to a wait slot's pending flop through a 145 ps hold buffer; that figure's logs were
lost too and it was not timed again.

What it decided: the miss is spread over every unit that has a deep cone, at placement 2,131 endpoints and at
worst 78.5 ps, with no single path or unit far ahead of the rest. An RTL change in one unit (the replicated
broadcast register of the plan) would take a few hundred endpoints of u_events and u_pool and leave the heads,
staging and the descriptor cache. The first lever was therefore the flow at the new period: synthesis mapped
for 937.5 ps and every repair stage aimed at it, A0's floorplan and settings unchanged, and the SLVT ceiling
(35%) left to repair. RTL was to follow only if that left a cone short.

The build
---------

Stage figures of B0 in release-3 (flow's own timing: SS, 5% OCV, 32 ps setup uncertainty, 937.5 ps; ideal
clocks before the tree, hold at FF after it):

==============================  ==============================================================
Stage                           Figure
==============================  ==============================================================
synthesis                       8,266 um2 of cells (A0: 8,242 um2 at 1066.667 ps)
global placement                646 s; WNS -168.5 ps, TNS -101.3 ns (A0's placer, runs/gpl-1.rst)
repair after the scan stitch    WNS -34.5 ps, 3,417 endpoints
detailed placement              WNS -13.6 ps after repair, 2,192 endpoints; 68,997 instances,
                                53.1% utilization, SLVT 12.2% (8,429)
repair after the tree           -0.08 ps, 2 endpoints; 2,082 hold cells
global route                    overflow 0; 939,816 um; setup +15.1 ps after repair; 142 hold
                                buffers
port hold                       func and shift 0.0 ps, worst port hold at FF -18.0 ps before
==============================  ==============================================================

The hold cells are counted in the databases (instances named hold*, 2,082 in cts_hold.odb and none in
cts_repair.odb). The resizer's own line for that step, ``Inserted 901 hold buffers`` (RSZ-0032), undercounts
them, so the figure of 901 in earlier notes is the message and not the database. On the global routes its
count of 142 equals the database's.

The route, the ECO and sign-off are in runs/release-3.rst.
