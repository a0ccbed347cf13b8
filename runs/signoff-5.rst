signoff-5: 4:1 die, port hold at FF alone, the hold-repaired database routed, a designed scan_en tree
=====================================================================================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh build folder, on the RTL frozen at commit
1f3c089. The stages to global placement were built at commit 34de449 (the 4:1 die), the rest from the flow of
commit 6a4c8b4 (scan_enable and port_hold stages, the route reading the hold-repaired database); the sign-off
ran at commit 85a2522, whose stage inputs equal 6a4c8b4's. Each stage is stamped with the hash of its inputs.

Causes and fixes
----------------

Four faults of signoff-4 were traced to their cause before this run.

- Outline. The core was 4:1 and the die 3.88:1 (402.84 by 103.95 um), but the die is the outline that chip
  integration places. flow/floorplan.tcl now solves for a 4:1 die with the 2.16 um margin: 409.32 by
  102.33 um (41,886 um2), core 405.00 by 98.01 um. The channel above the 84 um SRAMs is 14.0 um (47 rows), and
  global routing had no overflow (DR-30).
- Hold on the AXI inputs. Read again on signoff-4's extracted wires, the failing endpoint
  ``u_fetch.beat_data[115]`` showed +6.5 ps in the flow's two-corner session and -18.3 ps at sign-off. The wires
  and the capture clock agreed within 2 ps. The difference was the reference: with SS and FF loaded,
  at_mean_arrival takes the register nearest the mean of both corners, and that register
  (``u_staging.g_entry[0].data[100]``) arrived at FF 24.7 ps after the FF mean that sign-off uses alone. Port
  hold is now repaired in a stage of its own with FF alone (flow/port_hold.tcl), from the shift constraints with
  scan_en and test_mode free, which hold every port of both modes.
- The hold repair on the global routes never reached the route. flow/route.tcl read grt.odb, not grt_hold.odb,
  so signoff-4's 168 hold buffers on the global routes were dropped, and the records that called those paths
  repaired to +10 ps described a database that was not routed. The route now reads port_hold.odb.
- Slew on scan_en. Repair had built scan_en as a chain 34 buffers deep, and the tree's clock-gate copies then
  joined their original gate's enable net, so one net took 58 pins over 87 um of the die's height
  (``u_pool.g_slot[9]``, ``[10]`` and ``[29]``). It read 154 ps on the placement estimate and 370 ps extracted,
  because its wires lie on M2 and M3 at about 45 ohm/um against the estimate's 32, with many vias. A new stage
  after the scan reorder (flow/scan_enable.tcl) rebuilds scan_en and test_mode: a spine of eight BUFx12f along
  the strip from the east pins, a subtree in each of sixteen tiles, and leaves of at most 32 pins within 24 um,
  all dont_touch. It checks the tree's slew again with the wire resistance and capacitance doubled.

The signoff-4 record named the hold misses as nine AXI read-data paths. Read again, func had seven
``axi_rdata`` paths, ``axi_rvalid`` and one scan path between two CSR registers
(``u_csr.g_queue[10].base_lo_q[19]`` to ``g_queue[2].base_lo_q[11]``, -14.9 ps, 64 ps of clock skew between
their leaves at FF); shift added ``scan_in[15]``.

The block from synthesis to the route
-------------------------------------

::

    synthesis       62632 cells, 10510 registers
    placed instances 66383 (taps 6019 and macros 13 aside)
    cell area 9631.9 um2, taps 175.5 um2, macros 10954.9 um2, core 39694.1 um2, utilization 52.3%
    even grid 2.70%, all spares 2.97% of placed cell area, 270 clusters
    33 registers moved to a nearer leaf                                     (cts)
    scan_en: 12483 loads, 191 buffers of repair removed, new buffers leaf 543 branch1 131 branch2 34
      branch3 14 spine 8 branch4 2                                          (scan_enable)
    worst slew at the tree's pins: 166.8 ps estimated, 203.6 ps with the wire resistance and
      capacitance doubled (limit 256 ps)
    [INFO RSZ-0032] Inserted 38 hold buffers.                               (cts_hold)
    Total          4515346       1338230           29.64%             0 /  0 /  0   (global route)
    [INFO RSZ-0032] Inserted 75 hold buffers.                               (grt_hold)
    worst port hold at FF before: 11.1 ps ... 0 delay cells                 (port_hold)
    [INFO DRT-0199]   Number of violations = 0.                             (detailed route, 4,018 s)

cts_hold found 1,740 endpoints and inserted 38 buffers (signoff-4: 491). The rest are the flow's own view of
scan_en paths, which it times with scan_en free; sign-off holds scan_en constant in both modes, and the tree
is dont_touch. The detailed route ran beside a CI trial and took 67 minutes (signoff-4: 52).

=============================  ============  ===========  ===========  ==========
Stage (flow's own timing)      setup WNS     setup TNS    hold WNS     time
=============================  ============  ===========  ===========  ==========
global placement               -30.7 ps      -538 ps      -6.3 ps      829 s
after port hold (global        +15.8 ps      0 ps         0.0 ps       60 s
routes)
ECO session, extracted         +18.6 ps      -            +2.2 ps      208 s
=============================  ============  ===========  ===========  ==========

The flavour-only ECO found nothing to swap.

Sign-off
--------

::

    SIGNOFF FAIL oarlock (not signed off): 25 passed; failed: slack, electrical; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   13 of 14 items passed, 393 s
            fail pending/slew/*: nothing fails under the pending row oarlock:electrical:slew/*: remove the row
    FAIL  slack        42 of 43 items passed, 414 s
            fail pending/hold/*: nothing fails under the pending row oarlock:slack:hold/*: remove the row
    OPEN  goals        4 of 5 items passed, 0 s

slack and electrical failed only on their pending rows: every hold and slew item passed, and both rows were
removed. goals is open on the dispatch rate (0.9998, the cold-start window; DR-23). The project's own checks
passed: ``XCHECK PASS``, ``scan_shift: PASS, 16 chains, 10776 flops``, ``CHECK PASS`` on the final database
(outline, utilization 54.9%, SLVT 10.4%, spare share 2.55%, spare spread 17.6 um) and ``RESERVE PASS``
(credit 126.2 ps, mask 354.9 ps, reserve 60 ps).

=======================================  ==========================  ==========================
Figure                                   signoff-4                   signoff-5
=======================================  ==========================  ==========================
die                                      402.84 x 103.95 um, 3.88:1  409.32 x 102.33 um, 4.00:1
setup, SS                                +15.9 ps                    +18.6 ps
hold, FF                                 -18.3 ps (9 in func)        +2.2 ps
worst port hold, FF                      -18.3 ps                    +9.8 ps (apb_pwrite)
worst slew                               371 ps at FF (limit 320)    302.8 ps at SS, 271 ps at FF
clock-pin slew, TT                       36.8 ps                     36.8 ps
IR drop                                  1.64%                       1.19%
power, workload at SS                    104.3 mW                    104.3 mW
placed instances at the end              71,172                      71,876
utilization at the end                   54.4%                       54.9%
mutants (all, control)                   27/30, 17/20                28/30 (93.3%), 17/20 (85%)
line coverage                            99.7%                       99.7%
=======================================  ==========================  ==========================

Worst paths at sign-off (``build/signoff/oarlock/timing``):

::

    func SS setup  +18.6 ps  u_events.g_bank[2].u_pipe.update_value_q[3] -> u_pool.g_slot[31].g_used.u_slot.pending_q
    func FF hold    +2.2 ps  u_heads.g_queue[5].op_high_q[25]/QN -> u_heads.g_queue[1].op_high_q[35]/SI
    shift SS hold  +20.6 ps  u_fetch.beat_data[89] -> u_desc.pend_data[89]
    shift FF hold   +2.2 ps  the func FF path above (shift clocks the same chains)
    port, FF hold   +9.8 ps  apb_pwrite -> u_bridge.hold_write

What went unchecked: the flow's own timing at cts_hold and grt (their timing checks are not on the path to
the route and were not run); the hand-off views of this database; the A1 ECO on it.
