signoff-2: repair after global routing and an ECO on the routed database
=======================================================================

The RTL is the frozen one (commit bf73cdd). This run rebuilt the flow from synthesis in a fresh build folder
with ``FLOW_THREADS=8``: the stages up to placement at commit f55320a, the clock tree and routing at 3528200,
the ECO at e6081ac, then ``make signoff`` at e6081ac. The placement is the same as signoff-1's (77,093
instances, 52.2%), since nothing before the tree changed.

What changed before the run
---------------------------

signoff-1 left setup at -26.0 ps, hold at -51.4 ps (FF) and 243 pins over the slew limit after routing, none
of which the repairs on the placement and global-route estimates had seen. The changes, each with the reading
that called for it:

- Hold after the tree is repaired with SS and FF both loaded. At FF alone, under late data delays scaled by
  1.95 to stand for SS, the same repair left ``cts_hold func: setup WNS -116.5 ps`` on this run: its HB4xp67
  delay cells are 2.2 times slower at SS than at FF (report_dcalc, 100.2 against 45.1 ps) and the SS clock
  skew was not scaled. With both corners it left -14.3 ps and took 372 s.
- A new stage, ``grt_hold``, repairs hold on the global routes before detailed routing. The global-route
  estimate showed what routing had shown on signoff-1, ``worst slack min -49.1`` on 448 endpoints, which the
  stage took to +10.0 ps with 458 delay cells.
- Global-route setup repair keeps 15 ps of margin, and ``repair_design`` keeps 20% under the Liberty slew
  limit after the tree and after global routing. Gate copies drive at most 14 registers, not 16.
- An ``eco`` stage on the routed database (below), and scripts/check_reserve.tcl in ``make signoff``.

Flow
----

====================  =======  ==============================================================================
Stage                 Time     Result
====================  =======  ==============================================================================
synth to place        1,850 s  as signoff-1: 77,093 instances, 52.2%
cts                   101 s    1,896 gate copies (ICGx3, 14 registers at most), 75 tree buffers moved
cts_repair            126 s    463 buffers on 158 slew nets; setup at SS from -101.8 ps (743 endpoints) to +0.3
cts_hold              372 s    hold at FF from -121.4 ps (4,870 endpoints) to +10.0, 3,203 cells; setup -14.3
grt                   705 s    overflow 0; 186 slew buffers; setup from -60.9 to +15.0 ps (margin 15)
grt_hold              161 s    hold from -49.1 ps (448 endpoints) to +10.0, 458 cells; setup -5.3 ps
route                 3,859 s  0 router markers after 7 passes (30,644, 5,296, 4,199, 89, 20, 20, 0), 33 GB
eco                   3,469 s  below; 0 router markers after 7 passes
final, gds            40 s     fill, net renames, KLayout GDS
signoff run           1,356 s  SIGNOFF FAIL (below)
====================  =======  ==============================================================================

Times are wall-clock seconds from build/flow/logs/times.txt. The detailed route took half the time of
signoff-1's (7,390 s), from the same placement.

ECO on the routed database
--------------------------

Timing of route.odb on OpenROAD's extraction (``make build/flow/route.timing``):

::

    route func: setup WNS -24.7 ps, TNS -210.3 ps, hold WNS -43.1 ps

The hold repair on the global routes had not held: the worst path, ``u_csr.irq_q`` to ``spare_276_flop/SI``,
has its capture clock 84 ps after its launch clock at FF.

The stage reads route.odb with both corners, extracts the wires and reads the SPEF back for each corner, locks
every placed cell, and repairs slew (17 nets, 14 buffers), hold (190 endpoints, 516 delay cells to +10.0 ps)
and setup (59 endpoints from -24.7 ps to +10.3 ps, 31 cells resized). Resized cells are released to the
legalizer; the first attempt stopped with DPL-0033, because a cell sized up while locked overlapped its
neighbour. The incremental global route then gave new guides to 1,041 nets.

Started on the routed wires with 486 nets without wires, the detailed router reported

::

    Completing 30% with 1591275 violations.

in its first pass and was stopped, as on the trial after signoff-1 (1,582,283 at 40%, 343 nets). The count
does not follow the edit, and the cause in the router is not traced. The stage now takes every signal wire
off (84,775 nets) and routes again from the guides, which keeps every untouched net's global route; that took
58 minutes and converged to 0 markers.

Sign-off
--------

::

    SIGNOFF FAIL oarlock (not signed off): 24 passed; failed: electrical, record; open: slack, clocks, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same ``make signoff``: ``XCHECK PASS after 581 clk cycles``; ``scan_shift: PASS,
16 chains, 12090 flops``; the floorplan check passed every item but the spare spread (already pending), with
SLVT 8,850 of 86,679 logic instances (10.2%), spares 2.38% of the placed cell area and utilization 56.0%; the
reserve check passed (credit 112.9 ps, mask 411.5 ps, against 60).

==========================  ===========================  ===========================  ==========================
Item                        signoff-1                    signoff-2                    Cause in signoff-2
==========================  ===========================  ===========================  ==========================
setup func SS               -26.0 ps, 45 endpoints       -55.3 ps, 6 endpoints        see below
hold func FF                -51.4 ps, 55 endpoints       +8.5 ps                      met
hold shift FF               -51.4 ps, 56 endpoints       -7.9 ps, 1 endpoint          scan_in[15] to its chain
slew over 320 ps at SS      243 pins, 433 ps             15 pins, 602 ps              see below
capacitance                 met                          1 pin, 25.8 fF of 23.0       same net as the slew
clock-pin slew at TT        4 pins, 60.18 ps             1 pin, 63.87 ps              spare_051_flop
port skew, clk, SS          40.8 ps                      41.3 ps (limit 53.3)         met
IR drop VDD, VSS            1.77%, 1.87%                 1.77%, 1.87%                 met
power, workload at SS       107.0 mW                     107.4 mW                     -
==========================  ===========================  ===========================  ==========================

The worst setup path runs through ``wire25103``, an HB1xp67 that the ECO's ``repair_design`` had chosen as a
long wire's repeater, because the kit's delay cells had been freed for the hold repair at the top of the
stage. It takes 273 ps with 598 ps of output slew and is also the electrical failure (``_092077_/A``, 0.602 ns;
25.8 fF on ``wire25103/Y``). Three more setup misses (-19.2 to -7.2 ps) run through another such repeater,
``load_slew25104``. The remaining one, -16.3 ps on a wait-pool path that the ECO did not touch, shows how far
a new detailed route moves a path from the extraction that the ECO repaired against (10 ps of margin).

The other 13 slew misses are test-enable pins of wait-pool clock-gate copies at 321 to 331 ps. The shift hold
miss is ``scan_in[15]`` to the first register of chain 15, a path that only the ``shift`` constraints time; no
repair ran in that mode. ``record`` failed because hold and setup moved by more than 2% of the period from
runs/signoff.csv (signoff-1).

What followed
-------------

flow/eco.tcl frees the delay cells for the hold repair only, repairs slew with 20% margin and setup with
20 ps, and repairs hold in ``shift`` as well. That ECO is run signoff-3.

Not done in this run
--------------------

- The detailed router's response to an ECO on a routed database is not understood, so the ECO reroutes the
  whole block. A metal-only change will need the incremental route to work.
- The clock-pin slew at ``spare_051_flop`` is a leaf that reaches a spare flop far from its other registers;
  the ECO does not touch clock nets.
- Timing was not judged at TT by the flow; sign-off's TT setup and hold passed.
