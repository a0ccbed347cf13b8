signoff-9: A0, A1 and B0 on the staging change from an empty build folder
=========================================================================

``make signoff FLOW_THREADS=8`` in a clean clone of commit 0115041 beside the locked limits, with an empty
HOME and ``build/`` linked to an empty folder, started at 06:32. While A0 was in global placement the clone
was moved forward to commit 371bac4, whose only changes are documents and signoff/pending (the B0 setup row
taken out, below); every stage input of A0, A1 and B0 is the same at both commits. The make ended after 3 h
57 min with::

    SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oarlock_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FRONT-END IDENTICAL
    SIGNOFF PASS oarlock_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: A0, A1 and B0 passed

Sign-off ran without ``--record``, so its record check compared each revision's figures with
runs/signoff.csv and passed on all three (21, 21 and 20 items). The machine was another than signoff-8's,
and faster: A0's detailed route took 1,950 s at 14 threads and the whole make under four hours, against
4 h 33 min for release 1.2's.

A0 and A1
---------

A0's figures are signoff-8's: 76,597 logic instances, the ECO with cells adding one hold cell (the
``scan_in[15]`` path, shift hold -13.9 ps at SS and -9.3 ps at FF before it, +19.6 and +7.4 ps after), and
sign-off's setup +11.8 ps at SS and hold +7.4 ps at FF. A1 took 12 credit edits with no spare and 105 wrap
edits on 64 nets with 27 spares, its ECO route two rounds (one held net routed again), and read setup
+11.7 ps and hold +7.4 ps. The own checks passed on both: XCHECK PASS after 581 cycles, the scan shift through
16 chains of 11,685 flops, the floorplan and spare check (SLVT 9.9%; unused spares 2.54% and 13.2 um on A0,
2.50% and 18.1 um on A1), the setup reserve (99.0 ps through the credit check, 336.1 ps through the mask),
A1's rewired nets, and the 38 layers below M1 identical (``FRONT-END IDENTICAL``). Mutants: four survivors,
the same four as in signoff-8.

The first 20 hex digits of the SHA-256 of A0's final files::

    8a9acc120814ce992b82...  build/flow/final.def
    f5ed3828247ab3c0c1a0...  build/flow/final.v

B0
--

B0 carries b0/staging.patch (the write plan's selects from registers, commit 93c52a2) and b0/scripts.patch
(the microcode SRAM clocked one tree level earlier, commit 3ac0283). Its stages up to the route inputs ran
beside A0's, and its route, ECO and sign-off after A1's sign-off. The flow's own timing, at 937.5 ps:

==============================  =========  =====================================================================
Stage                           Time       Result
==============================  =========  =====================================================================
synthesis                       192 s      66,880 cells
global placement                173 s      -209.4 ps (func, ideal clocks)
repair, detailed placement      230, 311   -19.2 ps after placement repair
clock tree, repair after it     66, 534 s  -21.3 ps on 20 endpoints (``u_fetch.staged_any`` into ``accept_q``)
hold after the tree             200 s
global route, hold, port hold   704, 153,  overflow 0, 973,857 um of global routes; port hold 0.0 ps in
                                108 s      func and shift
detailed route                  1,860 s    0 violations after seven passes (26,033, 3,981, 2,797, 80, 2, 2, 0)
flavour ECO                     195 s      -3.5 ps on 22 endpoints to +6.7 ps by 29 cells to SLVT
ECO with cells                  500 s      one repeater on ``u_staging.g_entry[1].data[48]`` (slew 387.3 to
                                           273.4 ps); setup +11.1 ps at SS, hold +5.2 ps at FF
==============================  =========  =====================================================================

Sign-off, the figures of report.json:

===========================================  ==============================================================
Figure                                       B0 (signoff-9)
===========================================  ==============================================================
setup, func, SS                              +11.1 ps (``u_pool.g_slot[7]`` pending flag to engine 0's credit
                                             count); TT +120.8 ps, FF +177.0 ps
hold, worst of every mode and corner         +5.2 ps at FF (``u_fetch.beat_data[106]`` into staging entry 5)
output hold, output setup                    +27.6 ps at FF (``disp_cmd[384]``); +141.9 ps at SS (``axi_rready``)
port register skew, ``clk``                  45.0 ps at SS over 1,293 port registers (at most 46.9)
clock-pin slew at TT                         38.4 ps worst of 11,719 pins (at most 60)
Liberty slew, capacitance                    273.4 ps at SS, 241.5 ps at FF; 14.2 fF
static IR drop                               1.35% on VDD, 1.32% on VSS
power, workload at SS                        118.4 mW
placed instances, utilization                78,665 logic instances, 11,674.4 um2 of cells; 57.5%
routing, LVS, DRC                            0 router violations; LVS pins traced; deck clean on 91 of 451 windows
bench, coverage, mutants                     16 of 16; 100% of lines and branches with the directed bench (99.8%
                                             and 99.7% by the design's bench alone); 28 of 30, 18 of 20
dispatch rates                               1.0000 steady, 0.9998 cold, 0.2500 with a full pool
===========================================  ==============================================================

The own checks on the same final database, in the make: XCHECK PASS after 581 cycles on B0's RTL, the scan
shift through 16 chains of 11,715 flops, CHECK PASS (SLVT 12.7%, 9,990 of 78,665; 0 of 2,093 spares in use,
2.58% of cell area unused, farthest free point 11.3 um), and ``compare_pins``: all 1,464 pins of B0's
abstract equal to A0's.

::

    486e0a3379a5f5d6a6c9...  build/b0/flow/final.def
    08ed08fc79ef28a9a9c5...  build/b0/flow/final.v

The pending row
~~~~~~~~~~~~~~~

An earlier build of the same B0 inputs at commit 93c52a2, on the previous machine, read +11.4 ps of setup
after its ECO and was recorded with ``--record`` (its rows are in runs/signoff.csv, commit 0115041). Its
slack check failed one item of 43. That machine was replaced before the item was read. signoff/pending still
held the row ``oarlock_b0:slack:setup/*`` from the layouts that missed, and a row under which nothing fails
is itself a failure, so it was taken out (commit 371bac4). In this run the slack check has 42 items, as A0's,
and all pass, which agrees with the row being the failing item.

The two builds are not bit for bit alike: the detailed route took 26,033 violations into its first pass
here against 25,953, the flavour ECO swapped 29 cells against 28, and sign-off read +11.1 ps of setup and
+5.2 ps of hold against the recorded +11.4 and +5.6. Every stage up to the route inputs gave the same figures.
The record check passed, so every main figure is within 2% of the recorded row.

Hand-off views of B0
--------------------

In the same clone after the make, ``make -j4 handoff-B0`` and ``make -k -j4 check-handoff-B0``: ABSTRACT
PASS, FLAT PASS in seven sessions, MODEL PASS for func and shift. The views' clock-to-output was within 0.40
ps of flat timing at 4 fF and 1.67 ps at 20 fF, late and early, and every input's setup and hold within
0.006 ps. The pictures runs/signoff-9_b0_route.png and doc/img/signoff-9_b0_units.png were drawn from the
same database (``make b0-flow B0_TARGET=picture`` and ``unit-map``).

What this run does not show
---------------------------

- The hand-off views of A0 and A1 were not written again in this run; signoff-8's were, on databases with
  the same figures.
- The bad inputs of the own checks were not run again.
- Only 91 of the die's 451 DRC windows were judged, as the command draws them.
