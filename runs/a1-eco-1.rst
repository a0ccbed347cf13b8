a1-eco-1: the A1 respin in metal on A0's routed database
========================================================

A1 is built from A0's final database of signoff-4's flow (a full run in its own build folder) by
``make a1 A1_BASE=<A0 build>/flow/final.odb FLOW_THREADS=4``, at commit 1646245. No cell is added, removed,
resized or moved: the credit check is changed by pin moves on existing gates and two spare gates, the wrap
flag by 26 spare cells, and only the 84 nets whose pins changed are routed again. The scripts find the logic
from the RTL register names and simulate the cones around them, so they hold no instance name of this run.

Credit check
------------

Each engine's ready term starts from a test of its five count bits for zero. The gate of that test that reads
count_q[0] has the pin moved onto count_q[1] of the same polarity, so the test reads count < 2. Engine 6 has
two such tests (an AND5 of the QN outputs and an OR5 of the inverted ones). In engine 5 the test is an AND3
of bits 2:0 into a NAND3, and the AND3 also feeds the decrement, so the NAND3 takes a new zero test of bits
2:1 from a spare NAND2 and INV instead.

======  ==========================================================  =====================
Engine  Change                                                      Spares
======  ==========================================================  =====================
0 to 3  AND5x2 pin B from count_q[0] to count_q[1]                  none
4       AND4x1 (into a NAND2 with count_q[4]) pin A, likewise       none
5       NAND3x1 pin C from the shared AND3 to NAND2 and INV of      spare_126_nand2 2.3 um,
        count_q[2:1]                                                spare_126_inv 0.4 um
6       AND5x2 pin B, and OR5x1 pin B (inverted bits), likewise     none
7       AND5x2 pin B, likewise                                      none
======  ==========================================================  =====================

Wrap flag
---------

A0's setup slack at SS at the broadcast register's bit-15 D pins is 76.3, 55.8, 204.8 and 208.2 ps in banks 0
to 3. A set in pin cycle 2 puts gates after bit 15 and a wire to the CSR into that cycle, which we judged to
need about 120 ps. We therefore moved the set to pin cycle 3, in the specification's section, its table of
cases and eco/a1_rtl.patch together. Each bank registers ``lookup_write_q & (&current_value)`` beside its
broadcast register, and ``evt_wrap_q`` ORs the four bits one edge later. A bench that checks the cycle must
expect the end of pin cycle 3.

No net of A0 carries current_value[15], since synthesis merged the hit_update select into the incrementer.
Each bank rebuilds ~current_value[15] in an AO22 from hit_update, its complement, update_value_q[15] (QN)
and the complement of the value forwarded from the retire stage or read from the register file, and NORs it
with the inverted carry into bit 15. The CSR side takes ten cells: the
flag flop, an INV for the flag, two NAND2 for the bank bits, two AO22 for
``reset released & ((flag & ~clear_q) | any wrap)``, and for STATUS bit 2 an AO22 of the decode, a NOR2 and
two gates on the event side of resp_rdata_q[2]'s AO32. That AO32's read-mux side has 26.0 ps of setup slack
in A0, and is left as it was.

=========================  ==============================================  ==========================
Use                        Spares                                          Distance
=========================  ==============================================  ==========================
bank 0 bit                 spare_082: flop, ao22, inv, nor2                9.6, 7.1, 6.2, 7.7 um
bank 1 bit                 spare_061: flop, ao22, inv, nor2                11.3, 13.5, 14.1, 12.7 um
bank 2 bit                 spare_104: flop, ao22, inv, nor2                10.5, 8.0, 7.6, 9.3 um
bank 3 bit                 spare_063: flop, ao22, inv, nor2                5.3, 7.6, 8.3, 7.0 um
flag                       spare_100_flop, spare_100_inv                   8.5, 5.8 um
bank bits ORed             spare_100_nand2, spare_122_nand2                8.2, 9.2 um
flag equation              spare_100_ao22, spare_122_ao22                  6.2, 7.9 um
STATUS bit 2               spare_101_ao22, spare_100_nor2,                 11.9, 7.3, 13.2, 10.5 um
                           spare_123_ao22, spare_101_nand2
=========================  ==============================================  ==========================

Distances are from the broadcast register's bit 15 for the banks and from the STATUS AO32 for the CSR, centre
to centre. Both scripts check each rewired function by simulation before they write the database.

Routing
-------

The cell ECO's route stage (flow/eco_cells_route.tcl) applies the 118 edits to A0's database, routes the 84
changed nets and holds the other 70,532 as special wiring. A first route that buffered the bank bits with
each cluster's BUFx2 stopped at one M2 short: spare_063_buf's output pin lies under a held wire of
clknet_leaf_170_clk_regs, which the router cannot move. The bank bits are therefore driven by the flops'
QN, at up to 286.2 ps of slew at SS against 320 ps.

::

    detailed route violations 0, antenna violations 0, 535 s
    nets: 70730 before, 70753 after, 84 differ, 84 of 84 edited, 0 beyond the edited nets
    compare_wires: PASS, 0 differences beyond the edit

Timing
------

OpenROAD's extraction, ``make a1-timing`` and ``make a1-reserve``, with the same figures read on A0's final
database for comparison:

=========================================  =============  =============
Figure                                     A0             A1
=========================================  =============  =============
setup WNS func at SS                       +15.9 ps       +15.9 ps
hold WNS at FF, func and shift             -14.9 ps       -14.9 ps
credit reserve (60 ps at SS)               118.9 ps       123.9 ps
broadcast bit 15 D, banks 0 to 3, SS       76.3, 55.8,    54.4, 43.1,
                                           204.8, 208.2   189.8, 196.6
                                           ps             ps
resp_rdata_q[2] D at SS                    26.0 ps        25.1 ps
bank bit D, setup SS / hold FF             -              95.4 / 44.7 ps at worst
flag D, setup SS / hold FF                 -              421.5 / 51.9 ps
STATUS bit 2 through the new gates, SS/FF  -              172.0 / 97.8 ps
engine 5 credit test, setup SS             130.3 ps       124.4 ps
=========================================  =============  =============

The broadcast register's bit 15 loses 12 to 22 ps to the wires of the carry and hit nets that the bank bits
tap, and engine 5's credit path 5.9 ps to its NAND2 and INV. Every new path meets hold at FF without a repair
(44.7 ps at worst, bank 2's bit), so no spare buffer or inverter was spent on hold. The hold figures of the
spare flops' own outputs (27.2 ps at worst) are their scan hops, as in A0.

Sign-off
--------

``signoff run signoff/oarlock_a1.toml --only frozen,equiv -D a0=<A0 build>/flow --out build/signoff/a1_partial``::

    PASS  equiv        6 of 6 items passed, 109 s
    PASS  frozen       7 of 7 items passed, 159 s
    SIGNOFF PARTIAL oarlock_a1 (not signed off): 2 passed; not run: ...

Equivalence proves 10,694 of 10,694 register next states and 1,135 outputs against build/a1/flow/synth.v
(``make a1-synth``), with no undecided point. The frozen figures are cells_added, cells_removed,
cells_resized and cells_moved 0, and nets_rerouted 84. A first equivalence run failed on 76 registers of the
dispatch path: the script had changed only the first of engine 6's two zero tests.

The signoff-5 database
----------------------

The same scripts built A1 from signoff-5's final database, the A0 signed off as signoff-6 (its own
floorplan, the same synthesis), with
``make a1 A1_DIR=build/a5 A1_BASE=<signoff-5 build>/flow/final.odb``. They chose other spares (12.3 um from
their anchors at most) and other buffered copies of the nets they tap. The route stage routed 85 nets in
877 s with no violation and left every other wire as it was. Sign-off's frozen and equiv checks pass on it as
well (``-D a0=<signoff-5 build>/flow -D a1=build/a5/flow``), with nets_rerouted 85, and the credit reserve is
137.2 ps.

Not checked
-----------

- The rest of sign-off on the A1 database, with timing, electrical and the decks by sign-off's own
  extraction, and the goals check itself.
- Gate simulation of A1 and sign-off's ``rtl`` check. The A1 bench (eco/a1_bench.patch, ``make a1-bench``)
  passes its 12 runs on the A1 RTL with the set in pin cycle 3; it has not run on the A1 netlist.
- Timing through the rewired nets on signoff-5's database, and its broadcast register's slack.
- The pins' access points: the route stage clears them on the held nets and the router sets them again only
  where it works (99,514 of 265,417 pins after the route).
- Both A1 builds used the route step as it stood at commit f4f24f5. The later version in the flow (fill
  cells named ``eco_fill_``, nets to route again or keep from the window check) has not built A1.
