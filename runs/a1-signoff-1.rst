a1-signoff-1: A1 on signoff-5's database, judged by sign-off
=============================================================

``make a1 FLOW_THREADS=4`` and ``make a1-synth`` built A1 from A0's final database of signoff-5 (the one signed
off as signoff-6), with ``build/`` linked to that run's folder, and
``signoff run signoff/oarlock_a1.toml -j 4 --out build/signoff/oarlock_a1`` judged it. The A1 bench is now the
patched copy in build/a1/tb, so bench, coverage, mutants, gate simulation and activity ran the A1 bench on the
A1 RTL and netlists. Every A0 stage hashed as before and none was rebuilt. The A1 database was built three
times, and the run below judged the second.

Spare spread
------------

On the first build the floorplan check, which now counts only spares still unused, failed:

::

    INFO spares: 28 of 1890 spare cells in use, 270 ties, 270 clusters with an unused cell
    PASS spare share: 267.7 um2 of 10659.0 um2 placed cell area in unused spares, 2.51%, floor 2%
    FAIL spare spread: 265 unused spare flops, farthest free point 22.9 um from one (at 229.7 44.7), limit 20 um

Bank 2's wrap bit had taken spare_097_flop, the last spare flop within 20 um of the strip between the event
counter register files. The ECO now takes a spare flop only where every free core point keeps another free
spare flop within 20 um (eco/common.tcl). Bank 2 then takes spare_117_flop, 17.9 um from its broadcast
register instead of 7.6 um, and the farthest free point is 17.7 um. A0 reads 0 of 1,890 spares in use, 2.55%
and 17.6 um, as before the change.

Sign-off of the second build
----------------------------

::

    PASS  frozen       7 of 7 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 930 s
    FAIL  electrical   11 of 13 items passed, 1384 s
            fail slew/func/SS: 3 pins over; worst spare_094_nand2/A 0.3346 ns (at most 0.32),
                 u_events.g_bank[0].u_pipe.retire_value_q[5]$_DFF_P_/SI 0.3288 ns (at most 0.32)
            fail slew/shift/SS: the same 3 pins
    PASS  slack        42 of 42 items passed, 1388 s
    FAIL  routing      5 of 6 items passed, 3635 s
            fail rules/Corner_Spacing/M2: 5 in routing/violations.txt: _000311_ and _001995_ at 225.833 61.155 um,
                 _032450_ and _033218_ at 140.837 50.391 um, _032936_ and net12458 at 153.410 50.049 um and 2 more

::

    PASS  bench        16 of 16 items passed, 2642 s
    PASS  mutants      2 of 2 items passed, 4832 s
    PASS  gatesim      24 of 24 items passed, 4232 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oarlock_a1: run once with --record, and commit it
    SIGNOFF FAIL oarlock_a1 (not signed off): 27 passed; failed: routing, electrical, record; not applicable:
        antenna, rebuilt, levels, faults

Setup slack was +18.5 ps at SS and hold slack +2.2 ps at FF, power 104.5 mW and IR drop 1.19%, each within
0.1 ps or 0.1 mW of signoff-6. The mutant survivors are A0's three. ``record`` fails until a run with
``--record`` writes rows for oarlock_a1 (``make signoff SIGNOFF_FLAGS=--record`` passes the flag to both
configurations).

Slew. Each bank's wrap bit was driven by its spare flop's QN, which also feeds the flop's scan successor. The
nets run 73 to 121 um (half perimeter) to the NAND2 pair beside the CSR, and bank 0's net (spare_059_flop/QN)
reached 334.6 ps at SS on sign-off's extraction. a1-eco-1 had read 286.2 ps on OpenROAD's own extraction of
signoff-4's database. Each bank bit is now driven by a spare buffer beside its flop (spare_059_buf,
spare_077_buf, spare_117_buf, spare_060_buf), so the QN net is only the short hop to the buffer and the scan
successor. The third build routed 90 nets with no router violation and every other wire unchanged.

Routing. The five M2 corner-spacing markers lie between an edited net and a held one: engine 5's credit test
(_001995_), the STATUS read path beside the CSR (_032450_, _032936_) and the bank bits near the event table. The
route step holds every other net as fixed shapes and does not check every rule against them. The on-demand
ECO with cells (flow/eco_cells.tcl) checks windows around the edit afresh and routes the nets of a new marker
again, but the A1 chain calls the route step once, without that check. It is not fixed here: the A1 rule needs
the same window check and second round.

Own checks and views of the third build
---------------------------------------

::

    XCHECK PASS after 581 clk cycles                          (make a1-xcheck, the A1 RTL)
    scan_shift: PASS, 16 chains, 10776 flops                  (make a1-scan-shift)
    INFO spares: 32 of 1890 spare cells in use, 270 ties, 270 clusters with an unused cell
    PASS spare share: 267.4 um2 of 10659.0 um2 placed cell area in unused spares, 2.51%, floor 2%
    PASS spare spread: 265 unused spare flops, farthest free point 17.7 um from one (at 229.7 39.7), limit 20 um
    CHECK PASS                                                (make a1-check-final)
    final func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    final shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -21.0 ps   (make a1-timing, OpenROAD's extraction)
    FRONT-END IDENTICAL                                       (make a1-layers, 444 s)

The shift hold figure of a1-timing is the flow's own check with ``scan_en`` free and both corners in one
session; sign-off's hold in shift was +2.2 ps at FF on the second build. Both xcheck bad inputs still fail on
the A1 RTL (``XCHECK_RTL=build/a1/rtl``), as on A0. ``make handoff-A1`` wrote the 13 views into build/handoff/A1
in sessions of 14 to 123 s. The LEF equals A0's byte for byte.

Through the rewired nets, a1-timing reads 39.7 ps of setup slack at SS at worst (bank 0's broadcast bit 15),
16.6 ps of hold slack at FF (a spare flop's scan hop) and 184.0 ps of slew (bank 3's buffered bit), on
OpenROAD's extraction.

=====================================  ======================  ======================  ======================
Figure                                 first build             second build            third build
=====================================  ======================  ======================  ======================
spares taken                           28                      28                      32
nets routed again                      85                      86                      90
unused spares, share                   2.51%                   2.51%                   2.51%
farthest free point from a spare flop  22.9 um (FAIL)          17.7 um                 17.7 um
worst slew at SS, sign-off             -                       334.6 ps (FAIL)         302.8 ps
M2 corner-spacing markers, sign-off    -                       5 (FAIL)                not run
=====================================  ======================  ======================  ======================

Not checked
-----------

- The full sign-off of the third build, which is the one that eco/ now builds. Only its electrical, frozen and
  equiv checks ran (``--only electrical`` and ``--only frozen,equiv``, with ``-D a1=`` naming its folder), and
  all three pass.
- The routing markers above are open on every build.
- ``make check-handoff`` on the A1 views, and ``make signoff`` as a whole (its A0 half was only dry-run).
