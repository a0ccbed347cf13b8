release-2: release 1.1 from an empty build folder
=================================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of commit 796ace8 beside the locked
limits, with an empty HOME and ``build/`` linked to an empty folder, then ``make -j4 handoff`` and
``make -k -j3 check-handoff`` for each revision in the same clone. Release 1.0 (release-1) had reused the A0
stages that signoff-5 built. Here every A0 stage was built from the committed files: synthesis, floorplan,
placement, the clock trees, routing, the ECO, the final database and the GDS, then A1 from A0's final
database. Commit 796ace8 differs from release 1.0 in the hand-off views (a view for early delays beside each
corner's Liberty view, runs/handoff-3.rst) and in a Makefile guard that ends the three "overriding recipe"
warnings of every ``make signoff``. No flow, constraint or RTL file changed, so both databases should come
out as before.

::

    SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oarlock_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: A0 and A1 passed

    real    190m49.192s

The run took 3 hours 11 minutes on the 15-core machine, with a CI rehearsal and a four-thread placement
probe beside it for about an hour. The A0 stages took 6,833 s (detailed route 3,370 s, global placement
975 s), the A1 build 837 s (its ECO route 728 s), and each revision's sign-off 40 to 45 minutes.

Repeatability
-------------

The run rebuilt both revisions exactly as release 1.0 had them. With the date lines left out, A0's
final.def and final.v are identical to those of signoff-5, and A1's to those of release-1. Every figure that
the sign-off command prints is the same for both revisions:

::

    A0  setup_slack_ns=0.018611 hold_slack_ns=0.002189 power_mw=104.56 cell_area_um2=10659 wire_length_um=7.7592e+05
    A1  setup_slack_ns=0.018548 hold_slack_ns=0.002189 power_mw=104.54 cell_area_um2=10659 wire_length_um=7.7656e+05
    A0  bench_dispatch_per_cycle_cold=0.9998 bench_dispatch_per_cycle=1 bench_pool_full_dispatch_per_cycle=0.2053
    A1  bench_dispatch_per_cycle_cold=1 bench_dispatch_per_cycle=1 bench_pool_full_dispatch_per_cycle=0.2503

The worst paths, the layer table and the figure table of runs/release-1.rst therefore hold for this run
unchanged. The layer comparison's report (build/compare_layers/A0_A1.txt) is line for line the one of
release-1. The GDS files differ from release-1's only in their header dates, which the layer comparison
does not read. The A1 ECO route took the same two rounds, with the same four M2 corner-spacing markers
cleared in the second, and compare_wires passed again.

Own checks
----------

::

    A0  XCHECK PASS after 581 clk cycles
    A0  scan_shift: PASS, 16 chains, 10776 flops
    A0  CHECK PASS (spare share 2.55%, 270 unused spare flops, farthest free point 17.6 um)
    A0  RESERVE PASS (credit 126.2 ps, mask 354.9 ps at SS, reserve 60.0 ps)
    A1  XCHECK PASS after 581 clk cycles (A1 RTL)
    A1  scan_shift: PASS, 16 chains, 10776 flops
    A1  CHECK PASS (unused spare share 2.51%, 265 unused spare flops, farthest free point 17.7 um)
    A1  final func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    A1  final shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -21.0 ps
    A0/A1  FRONT-END IDENTICAL

``final shift`` is the flow's own view with ``scan_en`` free, explained in runs/release-1.rst.

Hand-off views
--------------

``make -j4 handoff`` wrote both revisions' views from the databases of this run in 7 minutes, each
corner's Liberty pair in one session. ``make check-handoff`` passed on both:

::

    A0  ABSTRACT PASS, FLAT PASS (5 sessions), MODEL PASS
    A1  ABSTRACT PASS, FLAT PASS (5 sessions), MODEL PASS
    A1  flat func SS: setup 18.5 ps at u_pool.g_slot[31].g_used.u_slot.pending_q$_SDFF_PN0_/D
    A1  flat func FF: hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI
    A0, A1  model SS min: 1088 outputs against flat timing, view minus flat -0.4 to -0.2 ps, 1088 within 5 ps
    A0, A1  model FF min: 1088 outputs against flat timing, view minus flat -0.4 to -0.2 ps, 1088 within 5 ps

Not run
-------

The ECO with cells (``make eco_cells``) is not in A0's chain. The faults, levels and rebuilt checks have
nothing to judge. A release run may not record, so the record check compared this run with the rows of
runs/signoff.csv (A0's renewed in signoff-6, commit 42fbf33, and A1's added at commit 280d819), and passed.
