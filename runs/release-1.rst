release-1: release 1.0, A0 and A1 signed off
==============================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of commit 280d819, in a folder beside
the locked limits so that ``lock`` compares them. ``build/`` was linked to the folder in which signoff-5 had
built every A0 stage from empty. Every A0 stage's inputs hash as they did there (no flow file has changed
since commit 6a4c8b4), so make rebuilt no A0 stage. A1 was rebuilt from A0's final database in the run: the
two spare-edit scripts, the ECO route in rounds, A0's final step and the GDS. Then the sign-off command judged
both revisions with the release bars, A0's own checks ran beside A1's build and sign-off, and A1's own checks
and the layer comparison followed.

::

    SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oarlock_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: A0 and A1 passed

The record check compares the run's figures with runs/signoff.csv, whose A1 rows were written by the A1
sign-off with ``--record`` at commit 8fd55fe on the same A1 database (SIGNOFF PASS oarlock_a1: 29 passed),
since a release run may not record.

A1 route in rounds
------------------

The first full A1 sign-off (a1-signoff-1) failed its routing check on five M2 corner-spacing markers between
rewired nets and nets that the route step had held as fixed shapes. The router does not check every rule
against such shapes. eco/a1_route.tcl now checks windows around the edited nets afresh on A0's database and on
the result, and sends the nets of each new marker to a second round, in which the edited nets are routed again
beside the held ones, now regular nets with their wires. In this run:

::

    A1: new marker in round 1: {Corner Spacing} M2 {140828 50382 140845 50400} {net:_032450_ net:_033218_} inner
    A1: new marker in round 1: {Corner Spacing} M2 {153401 50040 153418 50058} {net:net12458 net:_032936_} inner
    A1: new marker in round 1: {Corner Spacing} M2 {225176 32796 225193 32814} {net:_046212_ net:net11278} inner
    A1: new marker in round 1: {Corner Spacing} M2 {225824 61146 225841 61164} {net:_000311_ net:_001995_} inner
    A1: 2 rounds, 0 new DRC markers in 1 windows around the edited nets (115 there on A0), 1 new ones at the
        checker's work-unit edges, 4 held nets routed again beside the edit
    compare_wires: PASS, 0 unexpected differences

=====================================  ======================  ======================
Figure                                 a1-signoff-1            release-1
=====================================  ======================  ======================
spares taken                           28                      32
nets routed again                      86                      90 edited, 4 beside
worst slew at SS                       334.6 ps (FAIL)         302.8 ps
M2 corner-spacing markers              5 (FAIL)                0
setup at SS, hold at FF                +18.5 ps, +2.2 ps       +18.5 ps, +2.2 ps
=====================================  ======================  ======================

Worst paths
-----------

The worst path of each mode, corner and check in sign-off's reports (timing/MODE/CORNER/setup.rpt and
hold.rpt), A0 first:

::

    oarlock func SS setup         18.6 ps  u_events.g_bank[2].u_pipe.update_value_q[3]$_DFFE_PP_ -> u_pool.g_slot[31].g_used.u_slot.pending_q$_SDFF_PN0_
    oarlock func SS hold          20.6 ps  u_fetch.beat_data[89]$_DFF_P_ -> u_desc.pend_data[89]$_DFF_P_
    oarlock func FF setup        282.0 ps  axi_arready -> u_fetch.u_ar_gate.u_icg
    oarlock func FF hold           2.2 ps  u_heads.g_queue[5].op_high_q[25]$_DFF_P_ -> u_heads.g_queue[1].op_high_q[35]$_DFF_P_
    oarlock shift SS setup       649.1 ps  u_events.core_ready_q$_SDFF_PN0_ -> u_bridge.u_ready_sync.stage1$_DFF_P_
    oarlock shift SS hold         20.6 ps  u_fetch.beat_data[89]$_DFF_P_ -> u_desc.pend_data[89]$_DFF_P_
    oarlock shift FF setup       838.6 ps  u_events.core_ready_q$_SDFF_PN0_ -> u_bridge.u_ready_sync.stage1$_DFF_P_
    oarlock shift FF hold          2.2 ps  u_heads.g_queue[5].op_high_q[25]$_DFF_P_ -> u_heads.g_queue[1].op_high_q[35]$_DFF_P_
    oarlock_a1 func SS setup      18.5 ps  u_events.g_bank[2].u_pipe.update_value_q[3]$_DFFE_PP_ -> u_pool.g_slot[31].g_used.u_slot.pending_q$_SDFF_PN0_
    oarlock_a1 func SS hold       20.6 ps  u_fetch.beat_data[89]$_DFF_P_ -> u_desc.pend_data[89]$_DFF_P_
    oarlock_a1 func FF setup     283.2 ps  axi_arready -> u_fetch.u_ar_gate.u_icg
    oarlock_a1 func FF hold        2.2 ps  u_heads.g_queue[5].op_high_q[25]$_DFF_P_ -> u_heads.g_queue[1].op_high_q[35]$_DFF_P_
    oarlock_a1 shift SS setup    649.0 ps  u_events.core_ready_q$_SDFF_PN0_ -> u_bridge.u_ready_sync.stage1$_DFF_P_
    oarlock_a1 shift SS hold      20.6 ps  u_fetch.beat_data[89]$_DFF_P_ -> u_desc.pend_data[89]$_DFF_P_
    oarlock_a1 shift FF setup    838.6 ps  u_events.core_ready_q$_SDFF_PN0_ -> u_bridge.u_ready_sync.stage1$_DFF_P_
    oarlock_a1 shift FF hold       2.2 ps  u_heads.g_queue[5].op_high_q[25]$_DFF_P_ -> u_heads.g_queue[1].op_high_q[35]$_DFF_P_

In ``func`` at SS the worst setup path runs from a bank's broadcast register to a wait slot's pending flop,
the compare of the broadcast against the slot's target. In both modes the worst hold path at FF is a scan
hop between two head registers. A1's worst paths are A0's, within 0.1 ps.

Own checks and layer comparison
-------------------------------

::

    A0  XCHECK PASS after 581 clk cycles
    A0  scan_shift: PASS, 16 chains, 10776 flops
    A0  CHECK PASS (spare share 2.55%, 0 of 1,890 spares in use, farthest free point 17.6 um)
    A0  PASS credit: 40 registers, worst setup slack 126.2 ps at SS (reserve 60.0 ps)
    A0  PASS mask: 15 registers, worst setup slack 354.9 ps at SS (reserve 60.0 ps)
    A1  XCHECK PASS after 581 clk cycles (A1 RTL)
    A1  scan_shift: PASS, 16 chains, 10776 flops
    A1  CHECK PASS (32 of 1,890 spares in use, unused share 2.51%, farthest free point 17.7 um)
    A1  final func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    A1  final shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -21.0 ps
    A0/A1  other layers differ: 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
    A0/A1  FRONT-END IDENTICAL

``final shift`` is the flow's own check (flow/check_timing.tcl), which times the shift mode with ``scan_en``
and ``test_mode`` free, as the flow's SDC leaves them. It reads -21.0 ps of hold where sign-off, with both held
at 1 by case analysis, reads +2.2 ps. The flow's worst hold path (build/a1/flow/reports/final_shift.rpt) runs
from the ``scan_en`` port through the scan-enable tree to the SE pin of spare_238_flop at FF: the port's input
delay counts from the 185.9 ps reference arrival, and the flop's clock arrives at 270.5 ps. Sign-off holds
``scan_en`` constant in both modes, so it does not time this path; a tester that switches ``scan_en`` must
time it itself (doc/integration.rst, Scan). The flow's check was not run on A0's final database in this run. The layer comparison (build/compare_layers/A0_A1.txt,
330 s) finds all 18 front-end layers, the pin layers and the cell boundaries identical, and M1 to M7 with
V1 to V6 different:

=========  ==========  ==========  =========  ==========
Layer      A0 shapes   A1 shapes   A0 only    A1 only
=========  ==========  ==========  =========  ==========
M1          1,759,326   1,759,357        166         197
M2          1,194,660   1,194,892      1,559       1,794
V1          2,998,517   2,998,548        174         205
V2            534,392     534,532        735         875
M3            993,911     994,509      1,416       2,014
V3            152,778     153,029        101         352
M4            273,225     273,722        170         667
V4             74,183      74,250          6          73
M5             84,528      84,694         18         184
V5             14,426      14,464          4          42
M6             18,189      18,254          6          71
V6             39,736      39,740          0           4
M7              2,040       2,046          0           6
=========  ==========  ==========  =========  ==========

Figures
-------

=========================================  ======================  ======================
Figure                                     A0                      A1
=========================================  ======================  ======================
setup, SS                                  +18.6 ps                +18.5 ps
hold, FF                                   +2.2 ps                 +2.2 ps
worst slew, SS and FF                      302.8 ps, 271 ps        302.8 ps, 271 ps
port register skew, func, clk, SS          23.3 ps                 23.3 ps
IR drop, VDD and VSS                       1.19%, 1.16%            1.19%, 1.16%
power, workload at SS                      104.6 mW                104.5 mW
dispatch, steady window and cold start     1.0000, 0.9998          1.0000, 1.0000
dispatch, full pool at 32 slots            0.2053                  0.2503
mutants (all, control)                     29/30, 18/20            29/30, 18/20
line and branch coverage                   100%, 100%              100%, 100%
cells added, removed, resized, moved       -                       0, 0, 0, 0
=========================================  ======================  ======================

A1's bench (tb/ with eco/a1_bench.patch) reads 1.0000 over the cold start and 0.2503 with a full pool,
against A0's 0.9998 (DR-23) and 0.2053. The two benches differ in the credit rules that A1 changes. The
difference was traced later in runs/a1-bench-trace.rst: A1 runs as A0 with one credit fewer per engine, and
both figures follow that schedule.

Hand-off views
--------------

After the run, ``make -j4 handoff`` in the same clone wrote both revisions' views (build/handoff/A0 and A1,
about 8 minutes each), and ``make -k -j3 check-handoff HANDOFF_REVISION=A1 HANDOFF_DB=build/a1/flow/final.odb``
read A1's back. A1's LEF is byte for byte A0's. Flat timing of A1's netlist, SPEF and SDC matches sign-off
(setup +18.5 ps at SS, hold +2.2 ps at FF in ``func``), and the timing views fail against it on the early
clock-to-output exactly as A0's did in handoff-2:

::

    ABSTRACT PASS
    flat func FF: setup 279.5 ps at u_fetch.u_ar_gate.u_icg/ENA, hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI
    model FF max: 1088 outputs against flat timing, view minus flat -0.3 (disp_cmd[383]) to -0.2 ps (disp_cmd[425]), 1088 within 5 ps
    model FF min: 1088 outputs against flat timing, view minus flat +3.8 (apb_prdata[12]) to +17.5 ps (axi_arvalid), 35 within 5 ps
    FAIL model FF min: 1053 outputs differ from flat timing by more than 5.0 ps
    MODEL FAIL: 2 failed

This is the listed miss of the hand-off views: each arc of write_timing_model has one table, so the early
clock-to-output is late by up to 31.0 ps at SS and 17.5 ps at FF, and hold at a top's registers that the
block feeds must be judged flat. A0's views were not read back again in this run.

Not run
-------

The ECO with cells (``make eco_cells``) is not in A0's chain. The faults, levels and rebuilt checks have
nothing to judge (no ``[[fault]]``, no hardened partition, no committed view).
