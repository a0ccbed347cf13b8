signoff-8: A0 and A1 on the staging change, and B0 again from the tree
=======================================================================

A0's routed database of signoff-7 (RTL of commit 07af092) missed hold in shift mode by 10.6 ps at FF on one
path, ``scan_in[15]`` to the SI pin of chain 15's first flop. The flow's flavour ECO times func alone and
cannot add a cell, so nothing in the chain could see or mend it. The ECO with cells (runs/eco-1.rst), until
now a stage run on demand, follows the flavour ECO in the chain since commit 9f564f7: it extracts the routed
wires itself, times func and shift at SS and FF, adds hold cells and repeaters with every other cell
locked, and routes only the changed nets.

A0
--

The stage ran on signoff-7's ``eco.odb`` in 817 s at eight threads, with every earlier stage's stamp
unchanged::

    ECO: no sign-off SPEF of these wires (), so they are extracted here
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    0 new DRC markers in 1 windows around the edited nets after 1 rounds (0 markers there on the start database)
    nets: 76059 before, 76060 after, 2 differ, 2 of 2 edited, 0 beyond the edited nets
    compare_wires: PASS, 0 unexpected differences

The cell is an HB4xp67 between the port and its input buffer, at the east edge beside the test pins
(406.7, 59.7 um).

================  ==============  ==============  ==============  ==============
Flow timing       shift hold, SS  shift hold, FF  func hold, FF   func setup, SS
================  ==============  ==============  ==============  ==============
before            -13.9 ps (1)    -9.3 ps (1)     +7.4 ps         +11.8 ps
after             +19.6 ps        +7.4 ps         +7.4 ps         +11.8 ps
================  ==============  ==============  ==============  ==============

Sign-off, ``signoff run signoff/oarlock.toml -j 5 --record`` at commit 9f564f7, 4,113 s beside B0's tree
stages::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ==============================================================
Figure                                       A0 (signoff-8)
===========================================  ==============================================================
setup, func, SS                              +11.8 ps (``core_ready_q`` to a heads clock-gate enable)
hold, worst of every mode and corner         +7.4 ps at FF (an SI pin of station 3)
port register skew, ``clk``                  32.1 ps at SS (at most 53.3)
clock-pin slew at TT                         39.0 ps (at most 60)
Liberty slew, capacitance                    283.8 ps at SS, 12.6 fF
static IR drop                               1.19% on VDD, 1.16% on VSS
power, workload at SS                        106.0 mW
routing, LVS, DRC                            0 opens, shorts or violations; LVS pins traced; deck clean
equivalence                                  11,595 registers and 1,135 outputs against the synthesized netlist
bench, coverage, mutants                     16 of 16; 100% of 805 lines and 353 branches; 28 of 30, 18 of 20
dispatch rates                               1.0000 steady, 0.9998 cold, 0.2500 with a full pool
===========================================  ==============================================================

The project's own checks on the same final database passed: the floorplan and spare check (57.2%
utilization, SLVT 9.9%, unused spares 2.54% and farthest free point 13.2 um), the setup reserve for A1
(99.0 ps through the credit check, 336.1 ps through the mask) and the scan shift through 16 chains of 11,685
flops. final.tcl took a variable for A1 after this database was made (commit 18fa48e); A0's final step run
again with it on the same ``eco_cells.odb`` gave an identical DEF and netlist.

A1
--

``make a1`` first stopped in eco/a1_credit.tcl::

    Error: a1_credit.tcl, 191 engine 3: _045765_ of test _045766_ also feeds _112156_

Engine 3's zero test on this netlist is an OR4 of ``~count[4]``, ``~count[0]``, ``~count[1]`` and a NAND2
of bits 2 and 3, and that NAND2 also feeds the decrement. The script refused any net of the test with
another load, but moving the OR4's ``count_q[0]`` pin changes only the OR4. The check now covers the nets
from the moved pin to the test (commit 18fa48e). The credit change was then twelve pin moves and no spare
cell, and the wrap flag took 26 spares (102 edits on 63 nets). The ECO route needed a second round for two
corner-spacing markers and routed two held nets again beside the edit; ``compare_wires`` passed, and every
layer below M1 came out identical to A0's (``make a1-layers``).

A1's first sign-off failed slack on one path::

    FAIL  slack        41 of 42 items passed
    fail hold/func/FF: -0.00122 ns (at least 0), spare_074_flop/QN to spare_091_flop/D; 1 of 26463 endpoints miss

Bank 2's wrap flop hangs on a leaf reached at 183.6 ps at FF and the flag flop on one reached at 271.0 ps, and
the data path through the bank bit's buffer, the pair NAND2 and the AO22 takes 89.8 ps. The project's own
``make a1-timing`` read the same -1.2 ps on the net ``a1_bank2_wrap_inverted``. That run was stopped after
13 items had passed. A spare buffer beside the flag flop now drives its D (commit 4da0525), so each bank
bit's path into the flag gains a cell, and A1 was built again from A0's final database: 12 credit edits on
24 nets with no spare, and 105 wrap edits on 64 nets with 27 spares. Its route again took two rounds (one
corner-spacing marker, one held net routed again beside the edit), and ``make a1-timing`` read +9.4 ps of hold
on the flag path. Sign-off, ``signoff run signoff/oarlock_a1.toml -j 5 --record`` at commit 4da0525::

    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    SIGNOFF PASS oarlock_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================================  ==============================================================
Figure                                       A1 (signoff-8)
===========================================  ==============================================================
setup, func, SS                              +11.7 ps (the same path as A0's)
hold, worst of every mode and corner         +7.4 ps at FF (A0's path); +9.4 ps on the flag path
frozen base layers, placement, pins, tree    0 changes against A0
spare cells                                  27 taken of 2,044; 2.50% unused, farthest free point 18.1 um
IR drop, power                               1.19% and 1.16%; 106.0 mW
bench, coverage, mutants                     A1's bench; 100% of 809 lines and 353 branches; 28 of 30, 18 of 20
dispatch rates                               1.0000 steady, 1.0000 cold, 0.2500 with a full pool
===========================================  ==============================================================

The own checks on A1 passed: the floorplan and spare check, the credit and mask reserve (99.2 and 336.0 ps),
the scan shift through 16 chains, the four-state reset on A1's RTL, and the layer comparison, in which every
layer below M1 is identical to A0's (``FRONT-END IDENTICAL``; only routing layers differ).

B0
--

B0's global route in signoff-7 ended at -18.4 ps on 48 endpoints, each a read of the microcode SRAM through
the parser's wait decode into a wait slot's probe flag. On that database the SRAM's own inputs kept at least
102.0 ps (the next-address loop, whose two ends share the SRAM's clock) and 496.5 ps from registers, and its
clock buffer hung at 326.6 ps from a parent at 291.5 ps, whose own parent drove at 256.0 ps. B0's copy of
cts.tcl now hangs the microcode SRAM one tree level higher (b0/scripts.patch, commit 3ac0283), and B0 ran
again from the tree at eight threads:

===============================  ==========================  ==========================
Step, B0 at 937.5 ps             signoff-7                   signoff-8
===============================  ==========================  ==========================
tree repair                      -20.4 ps, 39 endpoints      -0.4 ps, 1 endpoint
global route, start of repair    -83.5 ps, 1,435             -73.0 ps, 1,539
global route, after repair       -18.5 ps, 48                -16.5 ps, 39
after port hold (flow timing)    -18.4 ps, TNS -190 ps       -46.5 ps, TNS -2,497 ps
stage time, tree to port hold    10,147 s                    6,215 s
===============================  ==========================  ==========================

The microcode SRAM's clock came 27 ps earlier (299.7 ps against 326.6 ps), and its worst path into the probe
flags rose to -6.9 ps. The global route's repair then ended on staging bank 0's read data into the descriptor
lookup's valid flag (``u_desc.look_valid0``, -16.0 ps), and the timing after port hold, on a fresh global
route estimate, read its worst on staging's SRAM write data::

    Startpoint: u_staging.valid[7]$_SDFF_PN0_   clock network delay 412.7 ps
    Endpoint:   u_staging.g_bank[3].u_ram.u_macro/wd_in[106]   clock network delay 298.6 ps
      503.0 QN, then the write plan (first, other, second) to 915.6 ps, the select tree, the candidate
      mux and the bank's AND-OR to 1239.4 ps
                             -46.5   slack (VIOLATED)

Worst slacks at the staging SRAMs on that database:

=========  ============  =============  ===============
SRAM       clock         write side     read side
=========  ============  =============  ===============
S0         366.4 ps      -23.0 ps       -16.0 ps
S1         364.4 ps      -19.4 ps       -12.9 ps
S2         343.2 ps      -45.3 ps       +22.0 ps
S3         343.1 ps      -46.5 ps       +23.1 ps
=========  ============  =============  ===============

S0 and S1 miss on both sides, so no clock move closes them, and the run was stopped at the start of
detailed routing. The write side needs fewer gates between the buffer's registers and the SRAM pins: the
plan's one-hot selects can be registered a cycle ahead, computed for each outcome of the cycle's writes and
picked by the late read, which keeps every cycle as it is. The read side of S0 and S1 runs about 390 ps from
``rd_out`` through the read multiplexer and 90 um of wire before the parser's logic starts.

B0 with the write plan from registers
-------------------------------------

b0/staging.patch (commit 93c52a2) keeps ``first``, ``second`` and the two plan bits in registers. At each edge
the next plan is worked out for each of the four outcomes of the cycle's two writes, from the registers and
the arriving entry (always the youngest), and the writes pick one just before the registers, so the late read
never passes through the age logic and the age logic is off the SRAM write data. The patch passed ``make
fetch-step`` (72 runs on A0's, A1's and B0's RTL), ``make b0-bench`` (bench 16 of 16, coverage),
``make b0-xcheck``, Verilator lint, and ``make b0-equiv``: SBY with abc bmc3 on both copies of staging from
reset, the SRAM wrappers cut out, every output and SRAM pin equal for 12 formal steps (two to a cycle, for
the gated entry clocks, so about four compared cycles, 403 s). A variant whose second ignores the arriving
entry failed it at step 5. Induction with k = 8 and abc pdr did not finish in 15 and 8 minutes, so the
equivalence is bounded only.

B0 from synthesis to placement with the patch, eight threads:

===============================  ==========================  ==========================
Step, B0 at 937.5 ps             signoff-7 (07af092)         with b0/staging.patch
===============================  ==========================  ==========================
global placement                 -186.8 ps                   -209.4 ps
repair                           -66.6 ps, 3,967             -26.6 ps, 1,809
placement, after its repair      -57.3 ps, 3,587             -19.2 ps, 1,808
placed instances, utilization    72,283, 54.8%               72,628, 54.8%
SLVT                             13.4%                       12.8%
===============================  ==========================  ==========================

With ideal clocks the worst path after placement runs from the microcode SRAM's read data into fetch's
``staged_any`` flags (-17.9 ps), which the earlier SRAM clock of b0/scripts.patch serves from the tree on. The
tree and global route were started on this placement and did not end within this record.

What was not run
----------------

B0 was not routed or signed off on the present RTL. ``make signoff`` was not run from a clean clone on the
present commit; A0 and A1 were built stage by stage in one build folder (A0's stages to the route at commit
07af092's content, then the ECO with cells and the final step).
