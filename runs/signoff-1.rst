signoff-1: RTL freeze and the first whole sign-off run
======================================================

The RTL is frozen at commit bf73cdd. This run is ``make signoff FLOW_THREADS=8`` in a fresh clone, from
synthesis to GDS, then ``signoff run signoff/oarlock.toml`` and the project's own checks. The clone was made
at bf73cdd and moved to 4163fd3 (the tree-buffer move in flow/cts.tcl) before its clock-tree stage, to
2c5e2db (bench and README only) before its first sign-off, and to 70c3031 (net names in flow/final.tcl, below)
before the final database was built again and signed off. Every stage stamp is the hash of its inputs, so each
database is the one that 70c3031 builds.

What changed before the run
---------------------------

Three probes decided the last RTL and flow changes.

- ``signoff run --only`` on route-1's GDS read a setup WNS of -401.8 ps at SS where the flow had reported
  -29.7 ps. With SS and FF defined, ``extract_parasitics`` had reached neither corner, so the flow timed the
  routed design with pin loads only. flow/check_timing.tcl now writes the SPEF and reads it back for each
  corner, and then gives -401.8 ps as well.
- The same run failed ``electrical`` on 4.27 ns of slew: synthesis maps each constant to one tie cell, which
  drove 45 port buffers along the die edge. flow/repair.tcl gives every constant load its own tie cell (155).
- Its ``clocks`` check found 188 register clock pins over 60 ps at TT, all behind ICGx2 copies with 15 or 16
  registers, or two long leaves. The copies are now ICGx3.

After the tree, the first attempt on the freeze candidate (commit edc327a) started the setup repair
at -302.6 ps on 4,476 endpoints. Grouped by endpoint after ``repair_design`` (placement estimate, SS):

::

    GROUP 966 -302.644135 u_pool.g_slot[*].g_used.u_slot.u_gate.u_icg_*/ENA
    GROUP 212 -157.343811 u_heads.g_queue[*].u_gate_high.u_icg_*/ENA
    GROUP   9 -137.032272 u_parser.u_command_gate.u_icg_*/ENA
    GROUP  49 -134.192551 u_pool.g_slot[*].g_used.u_slot.probe_q$_SDFF_PN0_/D
    GROUP 210 -108.903442 u_pool.g_slot[*].g_used.u_slot.target_q[*]$_DFF_P_/D

The worst path started at the microcode SRAM, whose clock arrived 215 ps after the registers around it
(``clkbuf_macro_12``, hung at the parent of the nearest leaf, drove a long wire), and ran through the head
write to every slot's gate enable. Fixes:

- RTL: a free wait slot and an empty head load while the parser holds a command (``parser_busy``, two flops),
  since nothing reads a free slot's fields or an empty head's operation (doc/plan.rst, Clocks).
- flow/cts.tcl: the SRAM clock buffers hang one tree level higher; tree buffers left at H-tree tap points are
  moved beside their loads. On the same placement at TT (platform wire RC) the worst clock-net slew fell from
  490 to 192 ps and the register arrivals from 281-465 ps to 291-397 ps.

Flow
----

====================  =======  ==============================================================================
Stage                 Time     Result
====================  =======  ==============================================================================
synth                 333 s    20,434 um2 with macros (9,479 um2 of cells)
global_place          1,099 s  timed at ideal clocks: setup WNS -13.3 ps (func)
repair, place         266 s    155 tie cells; 77,093 instances (taps and macros aside), 52.2%
cts                   100 s    1,811 gate copies (ICGx3), 79 tree buffers moved, 17 macro clock buffers
cts_repair            135 s    setup at SS from -94.9 ps (735 endpoints) to +0.3 ps
cts_hold              212 s    hold at FF from -111.1 ps (4,870 endpoints) to -4.6 ps (1 endpoint), 234 cells
grt                   914 s    overflow 0; setup on the routed estimate from -175.2 ps to +0.3 ps
route                 7,390 s  0 router markers after 9 passes (30,689, 5,235, 3,994, 66, 11, 8, 7, 7, 0), 33 GB peak
final, gds            47 s     133,279 fill cells, 155 nets renamed (below), KLayout GDS
signoff run           1,624 s  SIGNOFF FAIL (below)
====================  =======  ==============================================================================

Placement of the frozen netlist, from build/flow/reports/place.txt:

::

    placed instances 77093 (taps 6310 and macros 13 aside)
    cell area 11303.3 um2, taps 184.0 um2, macros 10954.9 um2, core 42998.2 um2
    utilization 52.2% (cells, taps and macros over the core)

The outline was sized from 11,400 um2 of cells and taps (the freeze candidate's synthesis, scaled by place-5);
the placed netlist has 11,487 um2, so the utilization is 52.2% and not 52.0%.

Placement and its congestion map (``make congestion``: global routing of the placed database with a flat
0.25 adjustment, 0 overflow; M2 45%, M3 42%):

.. image:: ../doc/img/signoff-1_place.png

.. image:: ../doc/img/signoff-1_congestion.png

The map is densest over the central core between the event-table SRAMs and the descriptor cache, and in the
channel above the staging SRAMs; no layer overflows there.

Global routing after repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              593227        309243           52.13%             0 /  0 /  0
    M3              980591        463161           47.23%             0 /  0 /  0
    M4              914426        391624           42.83%             0 /  0 /  0
    M5              988683        192860           19.51%             0 /  0 /  0
    M6              735257        270755           36.82%             0 /  0 /  0
    M7              741674         16696            2.25%             0 /  0 /  0

The hold repair refuses a buffer that would break setup, and it judges setup at FF. Its late data delays are
scaled by 1.95 (SS over FF, measured on route-1, times the OCV derate), so it now left one scan path at
-4.6 ps rather than stacking buffers on an SS-critical path as it did on route-1.

The first attempt at sign-off on this database stopped in ``rtl``, ``structure``, ``crossings`` and ``equiv``:

::

    error run: yosys exited with 1: .../layout/final.v:348800: ERROR: Failed to detect width for identifier \_127696__82!

Verilog has one name space for nets and instances, and each tie cell added in repair had taken its net's name.
flow/final.tcl now renames such nets (155), which left the layout unchanged; ``make signoff`` was started again
(commit 70c3031), rebuilt only the final database and the GDS, and ran sign-off.

Sign-off
--------

The verdict, from ``make signoff`` (build/signoff/oarlock/report.json of that run):

::

    SIGNOFF FAIL oarlock (not signed off): 23 passed; failed: slack, clocks, electrical, record; open: goals;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=72508 die_area_um2=45256 core_area_um2=42998 cell_area_um2=12807
    wire_length_um=9.5527e+05 power_mw=107.04 period_ns=1.0667 setup_slack_ns=-0.025989 hold_slack_ns=-0.051398

``lock`` is not applicable in a clone outside the project's own folder. The project's own checks in the same
``make signoff``: ``XCHECK PASS after 581 clk cycles``; ``scan_shift: PASS, 16 chains, 12090 flops``; the
floorplan check passed every item but the spare spread (31.0 um, limit 20, already pending), with SLVT
8,910 of 85,739 logic instances (10.4%) and spares 2.40% of the placed cell area.

Failing items, each now in signoff/pending with its figure and cause:

==========================  ==========================================================================
Item                        Figure and first reading
==========================  ==========================================================================
slack setup/func/SS         -26.0 ps, 45 of 27,325 endpoints, 0.34 ns in all; every one a wait-pool path
                            from one slot's ``pending_q`` through the rank and allocation logic to another's
slack hold, both modes      FF -51.4 ps on 55 endpoints, TT -41.3 ps on 12, SS -28.9 ps on 8; scan paths
                            (QN to SI) between leaves, for example ``u_fetch.read_index[96]`` to
                            ``u_fetch.halt[8]``, whose capture leaf is 103 ps behind at FF
clocks slew/TT              60.18 ps on 4 of 12,094 register clock pins (limit 60)
electrical slew             0.433 ns at SS on 243 pins (limit 0.32), 194 of them SE pins of clock-gate
                            copies in the wait pool and the heads
record                      no runs/signoff.csv yet; ``signoff run --record`` on the same database then
                            wrote it (runs/signoff.csv, generated by signoff), with the same verdict
goals                       dispatch 0.9998 against 1.0 (pending, DR-23)
==========================  ==========================================================================

Worst setup and hold per mode and corner (sign-off's ``slack`` items):

=====  ======  ============  ======================================================================
Mode   Corner  Slack         Worst path, endpoints missing
=====  ======  ============  ======================================================================
func   SS      setup -26.0   ``u_pool.g_slot[30]...pending_q`` to ``g_slot[42]...pending_q/D``; 45 miss
func   TT      setup 193.1   ``axi_arready`` to ``u_fetch.u_ar_gate.u_icg/ENA``
func   FF      setup 273.9   ``axi_arready`` to ``u_fetch.u_ar_gate.u_icg/ENA``
shift  SS      setup 655.3   ``u_events.core_ready_q`` to ``u_bridge.u_ready_sync.stage1/D``
shift  TT      setup 782.4   same path
shift  FF      setup 848.9   same path
func   SS      hold -28.9    ``u_fetch.read_index[96]/QN`` to ``u_fetch.halt[8]/SI``; 8 miss
func   TT      hold -41.3    same path; 12 miss
func   FF      hold -51.4    same path; 55 miss
shift  SS      hold -28.9    same path; 9 miss
shift  TT      hold -41.3    same path; 13 miss
shift  FF      hold -51.4    same path; 56 miss
=====  ======  ============  ======================================================================

Slacks in ps.

The worst setup path at SS (func), abridged from timing/func/SS/setup.rpt:

::

    u_pool.g_slot[30].g_used.u_slot.pending_q$_SDFF_PN0_/CLK   0.3958 (clkbuf_leaf_137_clk_regs)
    ... OR4x1, OR4x1, BUFx2, OR3x1, NOR2x1, BUFx3 (fanout 22), AND3x1, AO21x1, AND2x2 (fanout 8),
        AO32x1, AO221x1, NAND3x1, AOI21x1, OA31x2
    u_pool.g_slot[42].g_used.u_slot.pending_q$_SDFF_PN0_/D     1.3518 arrival
    required 1.3258 (capture clock 1.3672, uncertainty -0.032, CRPR +0.025, setup -0.034)
    slack -0.0260

The worst hold path at FF, from timing/func/FF/hold.rpt:

::

    u_fetch.read_index[96]$_SDFFE_PN0P_/CLK   0.1904 (clkbuf_leaf_20_clk_regs)
    u_fetch.read_index[96]$_SDFFE_PN0P_/QN    0.2327
    u_fetch.halt[8]$_SDFFE_PN0P_/SI           0.2331 arrival
    capture clkbuf_leaf_21_clk_regs 0.2815 (0.1029 from clkbuf_4_1__f_clk_regs), CLK 0.2846
    required 0.2845, slack -0.0514

Setup in ``shift`` and at TT and FF passed in both modes. The other passing checks include ``routing`` (0
opens, shorts or rule violations in 85,141 nets), ``drc`` (258 rules on 93 of 462 windows, 0 wires or cells
missing from the GDS), ``lvs`` (pins traced; the kit has no device deck), ``ir`` (VDD 1.77%, VSS 1.87% at the
107 mW of the workload at SS, fed at the 39 M7 pin shapes of each rail), ``power`` (107 mW, activity of the
bench workload without glitches, macros at their stated power), ``gatesim`` (24 of 24 on the synthesized and
the final netlist), ``rtl`` and ``equiv`` (with scan held off), ``crossings`` 7 of 7, and port skew at every
corner (clk at most 40.8 ps against 53.3).

.. image:: ../doc/img/signoff-1_route.png

Not done in this run
--------------------

- No repair on the routed database. A trial ECO stage on route.odb (SS and FF loaded, the routed wires
  extracted and read back per corner, every placed cell locked, then ``repair_design``, ``repair_timing -hold
  -hold_margin 5`` and ``repair_timing -setup -skip_buffer_removal`` inside ``global_route
  -start_incremental`` / ``-end_incremental``, the wires of the 343 changed nets destroyed, and
  ``detailed_route``) gave on OpenROAD's extraction:

  ::

      [INFO RSZ-0038] Inserted 21 buffers in 24 nets.
      [INFO RSZ-0032] Inserted 45 hold buffers.               (90 endpoints, to +5.003 ps)
          final |  0 | 38 | 1 | 1 | 1 | +0.0% | 0.185 | ...  (45 setup endpoints)
      ECO: 343 nets rerouted

  Its detailed route then reported 1,582,283 violations at 40% of the first pass, with 41 GB in use, and was
  stopped; the stage was taken out of the flow again. The cause (the router re-judging the untouched wiring,
  perhaps because of the locked placement status or of guides missing for the other nets) is not traced.
- The remaining TT clock-pin slew comes from gate copies of 16 registers; a group size of 14 or an ICGx4 copy
  would close it.
- The hold repair at the tree saw placement parasitics only; leaf skew after routing grew by up to 100 ps.
