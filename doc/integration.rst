Oarlock-CSE integration notes
=============================

``oarlock`` is one flat hard block in ASAP7, the command-stream front end of the accelerator, clocked at
937.5 MHz with 13 SRAM macros. It is routed on M1 to M7 and its supply pins are M7 straps. These notes give what
chip integration needs to place, power, clock and time it. Revision A0 is the final database of run signoff-4
(runs/signoff-4.rst), and every figure below comes from that run or from the views that ``make handoff`` wrote
from its database. The block is not signed off: the misses are listed under Open items.

Hand-off views
--------------

We write the views with ``make handoff HANDOFF_DB=<final.odb>`` into build/handoff/A0. The extraction, each
Liberty view and each SDC are written in an OpenROAD session of their own, and ``make check-handoff`` reads
them back as a top would.

=========================  ======================================  =============  ========================================
File                       Content                                 Size           Checked
=========================  ======================================  =============  ========================================
oarlock.gds                layout, a copy of the flow's final.gds  115.4 MB       all 38 layers identical to final.gds
                                                                                  (scripts/compare_layers)
oarlock.lef                abstract: outline, 1,464 pins,          235 kB         outline, pin directions and every pin
                           obstructions                                           shape equal to the layout's
oarlock.v                  netlist, fill, decap and tap cells      14.3 MB        linked in OpenSTA with the kit's Liberty
                           included, no supply ports
oarlock_SS.spef, _TT, _FF  extracted wires                         140.5 MB each  every net with a load annotated
oarlock_func.sdc,          constraints of each mode as the flow    595 kB,        read back in OpenSTA without a warning
oarlock_shift.sdc          reads them                              580 kB
oarlock_SS.lib, _TT, _FF   timing views of the func mode           1.35 MB each   every netlist port linked; late
                                                                                  clock-to-output against flat timing;
                                                                                  FF faster than SS
=========================  ======================================  =============  ========================================

The kit's extraction rules hold one process corner, so the three SPEF files are copies of a single
extraction. That extraction is identical to sign-off's own, apart from its date line. With the netlist, the
SPEF and the func SDC, OpenSTA reads a setup slack of +15.9 ps at SS, the figure of signoff-4. The fill, decap
and tap cells of the netlist have no Liberty view and stay black boxes there.

Outline and layers
------------------

===================  ======================================================================================
Item                 A0 (signoff-4)
===================  ======================================================================================
die                  402.84 x 103.95 um (41,875 um2), origin at the lower-left corner
core                 398.52 x 99.63 um, 2.16 um inside each die edge
LEF class            BLOCK
signal routing       M2 to M7
supply pins          VDD and VSS on M7
obstructions         the whole outline on M1 to M7 and on the threshold-implant layers
free over the block  M8 and M9
===================  ======================================================================================

The abstract is written with ``-bloat_occupied_layers``, so it obstructs every layer that the block uses over
the whole outline. The top can therefore cross the block only on M8 and M9, and it reaches the signal pins only
at the die edge. Each signal pin is 0.024 um wide and reaches 0.192 um into the die.

Note that the head of the repository no longer builds this outline. Commit 34de449 makes the die itself 4:1
(409.32 x 102.33 um, core 405.00 x 98.01 um), so the next build moves pins and straps, and this note must then
be renewed from that build's LEF.

Pin map
-------

Positions are pin centres along the edge, in um from the die's lower-left corner (A0 LEF). Every row runs from
its first pin to its last at one pitch.

=====  ===================================================  ====  =====  =====  =========  =========
Side   Bundle, first pin to last                            Pins  Layer  Pitch  From       To
=====  ===================================================  ====  =====  =====  =========  =========
north  engine 0: ``disp_valid[0]``, ``disp_cmd[127:0]``,    143   M5     0.288  x 6.636    x 47.532
       ``cred_return[0]``, ``sig_valid[0]``,
       ``sig_event[10:0]``, ``sig_ready[0]``
north  engine 1, same order                                 143   M5     0.288  x 56.412   x 97.308
north  engine 2                                             143   M5     0.288  x 106.236  x 147.132
north  engine 3                                             143   M5     0.288  x 156.060  x 196.956
north  engine 4                                             143   M5     0.288  x 205.884  x 246.780
north  engine 5                                             143   M5     0.288  x 255.708  x 296.604
north  engine 6                                             143   M5     0.288  x 305.532  x 346.428
north  engine 7                                             143   M5     0.288  x 355.308  x 396.204
south  AR channel: ``axi_arvalid``, ``axi_arready``,        60    M5     0.288  x 182.268  x 199.260
       ``araddr[0:39]``, ``arid``, ``arlen``, ``arsize``,
       ``arburst[1]`` last
south  ``clk``                                              1     M5     -      x 200.700
south  ``rst_n``                                            1     M5     -      x 202.140
south  R channel: ``axi_rvalid``, ``axi_rready``,           138   M5     0.288  x 203.580  x 243.036
       ``rdata[0:127]``, ``rid``, ``rresp``, ``axi_rlast``
       last
west   APB: ``apb_paddr[0:11]``, ``psel``, ``penable``,     84    M4     0.576  y 28.092   y 75.900
       ``pwrite``, ``pwdata[0:31]``, ``pclk`` (y 55.164),
       ``presetn`` (y 55.740), ``prdata[0:31]``,
       ``pready``, ``pslverr``, ``irq``
east   ``test_mode``, ``scan_en``, then ``scan_in[c]``      34    M4     0.576  y 42.492   y 61.500
       and ``scan_out[c]`` in turn for c = 0 to 15
=====  ===================================================  ====  =====  =====  =========  =========

In engine e's bundle the ``disp_cmd`` bits are 128e to 128e + 127 and the ``sig_event`` bits 11e to
11e + 10, lowest first. Each bundle spans 40.9 um and is centred in its eighth (49.8 um) of the core width,
over the engine's port station.

Clocks and resets
-----------------

=====  =================  ============  =====  ==========  ===========================================
Clock  Pin                ``func``      shift  Pin load    Insertion, earliest to latest sink (rise)
=====  =================  ============  =====  ==========  ===========================================
clk    south, M5          1066.667 ps   10 ns  11.8 fF     215 to 342 ps at SS, 169 to 277 at TT,
                                                           143 to 241 at FF
pclk   west, M4           10 ns         10 ns  2.9 fF      50 to 56 ps at SS, 39 to 44 at TT, 33 to 37 at FF
=====  =================  ============  =====  ==========  ===========================================

The insertion is the clock tree path that the timing views give for each corner, from the pin to its earliest
and latest clocked sink. The two clocks are asynchronous, and every crossing lies inside the APB
bridge (doc/plan.rst, Clocks, resets and modes). The SDC drives every input, ``clk`` included, with a
BUFx2_ASAP7_75t_R, which takes about 46 ps at SS to drive the ``clk`` pin itself. A top that drives ``clk``
harder gains that time on every path.

=========  ===============================================  ==========================================
Reset      Behaviour                                        Minimum length
=========  ===============================================  ==========================================
rst_n      active low, asserted asynchronously, released    3 ``clk`` cycles (3.2 ns)
           through two ``clk`` flops
presetn    active low, asserted asynchronously, released    3 ``pclk`` cycles (30 ns), which also
           through two ``pclk`` flops                       outlasts the longest core-side access
                                                            (about 21 ns)
=========  ===============================================  ==========================================

The path from each reset pin to its synchronizer is bounded to 1066.667 ps (``set_max_delay`` without clock
latency) and has no hold check. In shift, ``test_mode`` holds both synchronized resets inactive. After
``rst_n`` the core stays in reset for the 128-cycle counter sweep (doc/interface.rst, Clocks and resets).

Port budgets
------------

A budget is the share of the cycle given to the outside. Inputs arrive at most that long after the clock edge,
and outputs must be captured by the outside within it. Every minimum is 0 ps.

===========================================  =====  ========  ========
Ports                                        Clock  Input     Output
===========================================  =====  ========  ========
``disp_valid``, ``disp_cmd``                 clk    -         430 ps
``cred_return``                              clk    430 ps    -
``sig_valid``, ``sig_event``, ``sig_ready``  clk    480 ps    480 ps
``axi_*``                                    clk    530 ps    530 ps
``apb_*``, ``irq``                           pclk   4,000 ps  4,000 ps
every port in shift                          both   4,000 ps  4,000 ps
===========================================  =====  ========  ========

In shift, the APB ports, ``irq`` and the ends of chain 0 are on ``pclk`` and every other port is on ``clk``.
The delays are set against the clock as it arrives at the register nearest the clock's mean arrival
(``at_mean_arrival`` of the sign-off kit's sdc.tcl, written out as ``-reference_pin``). In the written SDC that
register is ``u_heads.g_queue[8].op_high_q[15]`` for ``clk`` in func, ``u_fetch.beat_data[115]`` in shift and
``u_bridge.prdata_q[18]`` for ``pclk``. A budget therefore counts from a clock edge inside the block, and a top
whose registers at the other end are clocked at about the same insertion gets the budget as written. The other
constraints are the same in both modes:

- BUFx2_ASAP7_75t_R on every input and 4 fF on every output;
- 32 ps setup and 8 ps hold uncertainty on both clocks;
- derates of 0.95 and 1.05 on cells and nets, and 0.90 and 1.10 on the macros;
- port registers clocked within 5% of the period (53.3 ps) of the mean arrival. signoff-4 read 32.0 ps at SS.

The func SDC holds ``test_mode`` and ``scan_en`` at 0, and the shift SDC holds both at 1. In OpenSTA a clock gate
whose test enable is held at 1 passes no clock edge, so the shift SDC as written leaves 8,194 endpoints
unconstrained there. We time shift with ``scan_en`` free, as flow/check_timing.tcl does. Sign-off times the
gated registers itself.

Flat timing of the hand-off netlist, SPEF and SDC in OpenSTA (``make check-handoff``, A0):

=====  ======  =====================================  =======================================
Mode   Corner  Setup                                  Hold
=====  ======  =====================================  =======================================
func   SS      +15.9 ps (``u_desc.look_valid0``)      -13.5 ps (``u_fetch.beat_data[115]``)
func   FF      +241.3 ps                              -20.4 ps (``u_fetch.beat_data[115]``)
shift  SS      +698.1 ps (gated registers untimed)    -19.8 ps (``u_fetch.beat_data[115]``)
=====  ======  =====================================  =======================================

signoff-4 read the func hold at FF as -18.3 ps on the same path.

Timing views
------------

The views oarlock_SS, oarlock_TT and oarlock_FF (0.63 V at 100 C, 0.70 V at 25 C, 0.77 V at 0 C) hold one
cell, ``oarlock``, timed in the func mode from the extracted wires. They are written without the port driving
cell and load, since write_timing_model counts the driving cell into every arc and adds the load under every
point of its load tables. The top's own driver and load take their place. A view has no derate either, so the
top applies its own to the ``oarlock`` cell.

Points to note when timing the top with the views:

- The clock tree is inside the arcs. Time the top with propagated clocks: with ideal clocks, OpenSTA takes the
  views' clock tree paths off every arc.
- The worst clock-to-output at 4 fF is 523.5 ps at SS, 384.0 ps at TT and 306.0 ps at FF. Late arrivals match
  nominal flat timing of the netlist (no derates, the views' own constraints) to within 1.5 ps at SS and
  0.7 ps at FF.
- An arc has one table, so the early arrival at an output is the late path on the early clock tree. The views'
  early clock-to-output is 8.4 to 34.9 ps later than flat timing at SS and 4.4 to 18.5 ps later at FF, so hold
  read from the views at a register fed by the block is optimistic by up to 18.5 ps at FF. Hold at the block's
  boundary must be judged flat (netlist, SPEF and SDC) until this is mended; ``make check-handoff`` fails on it.
- Ports without an arc are the constant outputs (``axi_araddr[3:0]``, ``axi_arlen[7:2]``, ``axi_arsize``,
  ``axi_arburst`` and ``disp_cmd`` bits 31:28 of each engine), the unread inputs (``apb_paddr[1:0]``,
  ``axi_rlast``, ``axi_rresp[0]``) and the test ports, which the func mode holds.
- VDD and VSS appear as plain input pins, and the cell's area (21,377 um2) is the area of its cells and macros,
  not the outline's.

Power
-----

VDD and VSS are 37 M7 straps each, 0.544 um wide at a pitch of 10.8 um, running from y 2.151 to 101.799 um.
The VSS straps start at x 3.888 um and the VDD straps at x 4.560 um. Below them the grid has M1 and M2
followpins (0.018 um at 0.54 um), M5 straps (0.12 um at 5.4 um) and M6 straps (0.288 um at 5.4 um), and the
macros' M4 rails are picked up by the M5 straps that pass over them (flow/pdn.tcl).

================================  ==============================  ===========
Figure                            Value                           Run
================================  ==============================  ===========
static IR drop, VDD and VSS       1.64% and 1.59% (limit 2%)      signoff-4
power, workload at SS             104.3 mW                        signoff-4
supply at SS                      0.63 V                          -
macro power assumed               4.0 mW a 256x128, 2.5 mW the     signoff-4
                                  256x64, 2.0 mW a register
                                  file, 1.5 mW a 256x32
================================  ==============================  ===========

Sign-off feeds each net over the whole of its M7 pin shapes, so the drop figures hold for a top that joins
every strap along its length, for example by an M8 mesh over the block. A top that feeds fewer points will
read more. The average current is 166 mA, or about 4.5 mA a strap.

Macros
------

====================  ==============================  ==============  =================================
Master                Instances                       Size (um)       Place
====================  ==============================  ==============  =================================
fakeram_256x128       S0 to S3 (staging), D0 and D1   16.72 x 84      on the south core edge
                      (descriptor data)
fakeram_256x64        UC (microcode)                  16.72 x 42      beside S3
fakeram7_256x32       T0 and T1 (descriptor tags)     8.36 x 42       west of D0, T0 over T1
fakeregfile_128x64    E0 to E3 (event counters)       8.36 x 33.6     two facing pairs, centred on
                                                                      the die
====================  ==============================  ==============  =================================

Each macro has a single typical timing view, which is used at every corner under a 10% derate each way. Every
figure that rests on a macro arc is therefore an estimate. That covers the setup and hold of paths into and
out of the macros, and those arcs of the hand-off views that pass through a macro. The macros have no layout
in the kit, so their cells in the GDS are empty, and no layout check sees inside them.

Scan
----

The flops are in 16 chains, 10,786 in all, stitched by location and restitched by clock-tree leaf after the
tree. Chain 0 holds the ``pclk`` domain's flops and chains 1 to 15 the ``clk`` domain's.

=====================================  =====  =========================================
Chains                                 Clock  Flops each
=====================================  =====  =========================================
0                                      pclk   84
1, 3, 5, 8, 10, 13, 15                 clk    714
2, 4, 6, 7, 9, 11, 12, 14              clk    713
=====================================  =====  =========================================

In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. ``scan_en`` is also the clock gates'
test enable, so every gate is open. An AND2 with ``test_mode`` gates each chain's input and output, so
``scan_out`` is 0 while ``test_mode`` is 0. The scan flops (SDFHx1) pass QN on, so a chain of odd length
inverts. The shift simulation on the final netlist of signoff-4 passed through all 16 chains
(``make scan-shift``). Capture with ``test_mode`` at 1 and ``scan_en`` at 0 has no SDC of its own.

Open items
----------

- Hold at FF is -18.3 ps on 9 AXI read-data input paths, for example ``axi_rdata[115]`` to
  ``u_fetch.beat_data[115]`` (signoff-4). Read data that reaches the pins at least 18.3 ps after the budget's
  minimum of 0 ps would cover it at the top.
- Slew is 371 ps at FF (362 ps at SS) on 15 scan-enable pins of the wait-slot clock gates, against 320 ps.
- The timing views' early clock-to-output is late by up to 18.5 ps at FF (Timing views), and there is no
  view of the shift mode.
- The dispatch rate of the workload is 0.9998 operations a cycle against 1.0 (README, Closed and open).
- The next build carries the outline of commit 34de449, so the pin map and the strap positions will move.

A1 changes
----------

**Reserved for revision A1.** The change list is written with the A1 database. doc/plan.rst (Slack reserve for
A1) gives its intended scope. Its layout must leave every layer below M1 as in A0, which
``make compare-layers A=build/handoff/A0/oarlock.gds B=build/handoff/A1/oarlock.gds`` checks.
