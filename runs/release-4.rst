release-4: release 1.2, A0, A1 and B0 from an empty build folder
=================================================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of commit ea6c1bb beside the locked
limits, with an empty HOME and ``build/`` linked to an empty folder, started at 04:51. At that commit
``make signoff`` builds B0's stages up to the route inputs beside A0's, then A1 from A0's final database, signs
off A0 and A1, and only then routes B0, runs its ECO and signs it off alone (commit 4923899, after release-3's
memory failure). A CI rehearsal of a later commit ran beside A0's route, and A0's and A1's hand-off views beside B0's.

A0 and A1
---------

A0 was built in 5,860 s of stages (global placement 731 s, detailed route 3,230 s, slower than release-3's
2,902 s with the CI rehearsal beside it) and A1 in 850 s (its ECO route 574 s). The SHA-256 of the netlists
and DEF files equal release-3's in the 20 hex digits that runs/release-3.rst records, so the files are the
same:

::

    f7e6407b1070e86816cf...  build/flow/final.def
    d919b6ff952dd6f93af6...  build/flow/final.v
    0bf6802af4aeba8d47d8...  build/a1/flow/final.def
    8b9dd59ecbe6fbe7b99a...  build/a1/flow/final.v

Release-3's folder was still on the machine, so the files were also compared in full: the netlists and
DEF files of all three revisions are byte for byte those of release-3, and the three GDS files differ only in
the date fields of their library and structure records (compared once by hand, with those fields blanked).
Release-3's figures and record rows equal release-2's (release 1.1), so both revisions are release 1.1's
databases. The verdicts, with the release bars:

::

    SIGNOFF PASS oarlock_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FRONT-END IDENTICAL
    SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: A0 and A1 passed

    A0  setup_slack_ns=0.018611 hold_slack_ns=0.002189 power_mw=104.56 cell_area_um2=10659 wire_length_um=7.7592e+05
    A1  setup_slack_ns=0.018548 hold_slack_ns=0.002189 power_mw=104.54 cell_area_um2=10659 wire_length_um=7.7656e+05

The own checks gave release-3's lines: XCHECK PASS after 581 cycles on both RTLs, scan shift through 16 chains
of 10,776 flops on both netlists, CHECK PASS with 2.55% (A0) and 2.51% (A1) of unused spares, RESERVE PASS at
126.2 and 354.9 ps, and the 38 layers below M1 identical (364 s).

B0
--

B0's stages up to the route inputs ran beside A0's (global placement 677 s, -168.5 ps and -101.3 ns as in
b0-1). Its route started at 07:39, after A0's and A1's sign-off, with nothing but the hand-off views of A0
and A1 (two single-thread sessions) beside it, and took 3,280 s to 0 markers after five passes (22,975,
3,615, 2,210, 42, 0), as release-3's did. The ECO took setup from -1.3 to +9.2 ps with five cells to SLVT
and hold at +5.0 ps, and the final netlist and DEF have the SHA-256 of the files that were signed off in
release-3's folder (compared in full with that folder's files; the first 20 hex digits):

::

    d69c7e18dd6d41886bbb...  build/b0/flow/final.def
    2f4983f1239634ffff93...  build/b0/flow/final.v

Sign-off with the release bars, and the record check against B0's rows in runs/signoff.csv:

::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=11021 wire_length_um=7.8612e+05 power_mw=118.82 period_ns=0.9375
             setup_slack_ns=0.009218 hold_slack_ns=0.005007 timed_endpoints=51110 ...
    SIGNOFF PASS oarlock_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    XCHECK PASS after 581 clk cycles
    scan_shift: PASS, 16 chains, 10787 flops
    PASS slvt share: 9289 of 75114 logic instances, 12.4%, limit 35%
    PASS spare share: 277.7 um2 of 11020.8 um2 placed cell area in unused spares, 2.52%, floor 2%
    PASS spare spread: 276 unused spare flops, farthest free point 18.5 um from one (at 204.7 49.7), limit 20 um
    CHECK PASS
    compare_pins: all 1464 pins of oarlock match in name, direction, layer and shape
    make signoff: A0, A1 and B0 passed

The make ended at 09:24, 4 hours 33 minutes after it started. Mutants were 30 of 30 (two set aside by rule,
where release-3's run had one set aside and one proved equivalent) and 18 of 20 in control logic (survivors
106 and 107, the same two as on A1). Coverage by the released bench alone was 99.7%, with desc_cache.v lines
196 and 197 unreached as in release-3; the directed bench tests/tb_desc_fill.sv, which reaches them, came
after commit ea6c1bb and does not count at a release. DRC judged 91 of the die's 451 windows, as the command
draws them.

Hand-off
--------

In the same clone, ``make -j2 handoff HANDOFF_AS_BUILT=1`` wrote A0's and A1's views while B0 was routed
(two sessions of 1.6 GB beside the router's 28 GB), then ``make -k -j2 check-handoff`` ran for A0 and for A1
(``HANDOFF_REVISION=A1 HANDOFF_DB=build/a1/flow/final.odb``), and after the make, ``make -j4 handoff-B0`` and
``make -k -j4 check-handoff-B0``. Every check passed on every revision (ABSTRACT PASS, FLAT PASS in seven
sessions, MODEL PASS for func and shift), with the views' clock-to-output within these bounds of flat timing:

==========  ==============  ===============  ==========================
Revision    at 4 fF         at 20 fF         input setup and hold arcs
==========  ==============  ===============  ==========================
A0          0.40 ps         1.66 ps          0.002 ps
A1          0.40 ps         1.66 ps          0.002 ps
B0          0.46 ps         1.90 ps          0.003 ps
==========  ==============  ===============  ==========================

These are handoff-4's and release-3's figures.

What this run does not show
---------------------------

- The bad inputs of the own checks (``check-handoff-bad``, ``compare-pins-bad``, ``compare-layers-bad`` and
  the rest) were not run again here. Each was seen failing on its bad input in earlier runs (release-3 for
  B0's views and pins).
- A CI rehearsal of a later commit (d8a6ecb) ran beside A0's route, which made that route 328 s slower than
  release-3's, and A0's and A1's hand-off views were written beside B0's route. Neither changed a result: the
  files are identical and the flow is repeatable at a fixed thread count.
- What sign-off does not judge stays as the README lists it: the full-pool rate at 32 slots (pending), the
  SRAM models' typical-only timing views and their power, which make the SRAM paths, power and IR drop
  estimates, and DRC on the windows that the command draws.
