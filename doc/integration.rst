Oarlock-CSE integration notes
=============================

``oarlock`` is one flat hard block in ASAP7, the command-stream front end of the accelerator, clocked at
937.5 MHz with 13 SRAM macros. It is routed on M1 to M7 and its supply pins are M7 straps. These notes give what
chip integration needs to place, power, clock and time it. Revision A0 is the final database that run
signoff-5 built (runs/signoff-5.rst), signed off again with the release bars in release 1.0
(runs/release-1.rst, ``SIGNOFF PASS``) and rebuilt identically from an empty build folder in release 1.1
(runs/release-2.rst) and release 1.2 (runs/release-4.rst), each with ``SIGNOFF PASS``.
Its views were written by ``make handoff`` in run handoff-2 (runs/handoff-2.rst), its timing views again,
with the views for early delays, in handoff-3 (runs/handoff-3.rst), and all views of both revisions in
release 1.1 (runs/release-2.rst). Run handoff-4 (runs/handoff-4.rst) wrote them again from release 1.1's
databases with views of the shift mode, and ``make check-handoff`` passed on both revisions there, with the
views' input setup and hold compared with flat timing. Revision A1, a metal-only
respin of that database, is described under A1 changes, and B0, the speed grade at 1066.667 MHz with A1's
function, under B0 speed grade at the end. Each figure below names the run it comes from, and what is still
open is listed under Open items.

The present RTL carries the staging change made after release 1.2 (an 8-entry write buffer in staging). On
it, A0 is the final database of run signoff-8 and A1 its metal-only respin, both ``SIGNOFF PASS``
(runs/signoff-8.rst), and ``make signoff`` built A0, A1 and B0 again from an empty build folder in run
signoff-9 and signed off all three (runs/signoff-9.rst), A0 and A1 with signoff-8's figures. The floorplan,
pin, power-grid and clock-tree scripts of A0 are those of release 1.2, and only the ECO with cells joined the
chain. Figures that name release 1.2's runs were measured on release 1.2's databases.

Hand-off views
--------------

``make handoff`` writes A0's views from build/flow/final.odb into build/handoff/A0, then A1's from
build/a1/flow/final.odb into build/handoff/A1 (``make handoff-A0`` and ``make handoff-A1`` write one). The
extraction, each Liberty view and each SDC are written in an OpenROAD session of their own, and
``make check-handoff`` reads them back as a top would.

=========================  ======================================  ===============  ========================================
File                       Content                                 Size             Checked
=========================  ======================================  ===============  ========================================
oarlock.gds                layout, a copy of the flow's final.gds  116.6 MB         all 38 layers identical to final.gds
                                                                                    (scripts/compare_layers)
oarlock.lef                abstract: outline, 1,464 pins,          236 kB           outline, pin directions and every pin
                           obstructions                                             shape equal to the layout's
oarlock.v                  netlist, fill, decap and tap cells      14.6 MB          linked in OpenSTA with the kit's Liberty
                           included, no supply ports
oarlock_SS.spef, _TT, _FF  extracted wires                         141.0 MB each    every net with a load annotated
oarlock_func.sdc,          constraints of each mode as the flow    608 kB,          read back in OpenSTA without a warning
oarlock_shift.sdc          reads them                              588 kB
oarlock_SS.lib, _TT, _FF   timing views of the func mode, late     1.35 to 1.36 MB  every netlist port linked; late
                           (max) delays                                             clock-to-output and input setup
                                                                                    against flat timing; FF faster than SS
oarlock_SS_min.lib, _TT,   the same views for early (min) delays   1.35 to 1.36 MB  early clock-to-output and input hold
_FF                                                                                 against flat timing
oarlock_shift_SS.lib,      timing views of the shift mode, late    1.38 MB          as the func views, against flat timing
_TT, _FF                   delays                                                   of the shift constraints
oarlock_shift_SS_min.lib,  the shift views for early delays        1.38 MB          as the func views for early delays
_TT, _FF
=========================  ======================================  ===============  ========================================

``make compare-pins B=<other revision>/oarlock.lef`` compares another revision's abstract with A0's pin by pin
(name, direction, layer and every shape of every port) and fails on any difference. A1's abstract matches
A0's on all 1,464 pins (handoff-4).

The kit's extraction rules hold one process corner, so the three SPEF files are copies of a single
extraction. That extraction is identical to sign-off's own in signoff-6, apart from its date line. With the
netlist, the SPEF and the func SDC, OpenSTA reads a setup slack of +18.6 ps at SS (handoff-2), the figure of
signoff-5 and signoff-6. The fill, decap and tap cells of the netlist have no Liberty view and stay black boxes
there.

Outline and layers
------------------

===================  ======================================================================================
Item                 A0 (signoff-5)
===================  ======================================================================================
die                  409.32 x 102.33 um (41,886 um2, 4.00:1), origin at the lower-left corner
core                 405.00 x 98.01 um, 2.16 um inside each die edge
LEF class            BLOCK
signal routing       M2 to M7
supply pins          VDD and VSS on M7
obstructions         the whole outline on M1 to M7 and on the threshold-implant layers
free over the block  M8 and M9
===================  ======================================================================================

The abstract is written with ``-bloat_occupied_layers``, so it obstructs every layer that the block uses over
the whole outline. The top can therefore cross the block only on M8 and M9, and it reaches the signal pins only
at the die edge. Each signal pin is 0.024 um wide and reaches 0.192 um into the die.

Pin map
-------

Positions are pin centres along the edge, in um from the die's lower-left corner (A0 LEF, handoff-2). Every
row runs from its first pin to its last at one pitch.

=====  ===================================================  ====  =====  =====  =========  =========
Side   Bundle, first pin to last                            Pins  Layer  Pitch  From       To
=====  ===================================================  ====  =====  =====  =========  =========
north  engine 0: ``disp_valid[0]``, ``disp_cmd[127:0]``,    143   M5     0.288  x 7.020    x 47.916
       ``cred_return[0]``, ``sig_valid[0]``,
       ``sig_event[10:0]``, ``sig_ready[0]``
north  engine 1, same order                                 143   M5     0.288  x 57.660   x 98.556
north  engine 2                                             143   M5     0.288  x 108.252  x 149.148
north  engine 3                                             143   M5     0.288  x 158.892  x 199.788
north  engine 4                                             143   M5     0.288  x 209.532  x 250.428
north  engine 5                                             143   M5     0.288  x 260.172  x 301.068
north  engine 6                                             143   M5     0.288  x 310.764  x 351.660
north  engine 7                                             143   M5     0.288  x 361.404  x 402.300
south  AR channel: ``axi_arvalid``, ``axi_arready``,        60    M5     0.288  x 185.532  x 202.524
       ``araddr[0:39]``, ``arid``, ``arlen``, ``arsize``,
       ``arburst[1]`` last
south  ``clk``                                              1     M5     -      x 203.964
south  ``rst_n``                                            1     M5     -      x 205.404
south  R channel: ``axi_rvalid``, ``axi_rready``,           138   M5     0.288  x 206.844  x 246.300
       ``rdata[0:127]``, ``rid``, ``rresp``, ``axi_rlast``
       last
west   APB: ``apb_paddr[0:11]``, ``psel``, ``penable``,     84    M4     0.576  y 27.276   y 75.084
       ``pwrite``, ``pwdata[0:31]``, ``pclk`` (y 54.348),
       ``presetn`` (y 54.924), ``prdata[0:31]``,
       ``pready``, ``pslverr``, ``irq``
east   ``test_mode``, ``scan_en``, then ``scan_in[c]``      34    M4     0.576  y 41.676   y 60.684
       and ``scan_out[c]`` in turn for c = 0 to 15
=====  ===================================================  ====  =====  =====  =========  =========

In engine e's bundle the ``disp_cmd`` bits are 128e to 128e + 127 and the ``sig_event`` bits 11e to
11e + 10, lowest first. Each bundle spans 40.9 um and is centred in its eighth (50.6 um) of the core width,
over the engine's port station.

Clocks and resets
-----------------

=====  =================  ============  =====  ==========  ===========================================
Clock  Pin                ``func``      shift  Pin load    Mean insertion at the registers (rise)
=====  =================  ============  =====  ==========  ===========================================
clk    south, M5          1066.667 ps   10 ns  13.4 fF     337.0 ps at SS, 250.0 at TT, 202.3 at FF
pclk   west, M4           10 ns         10 ns  3.1 fF      70.6 ps at SS, 52.7 at TT, 42.7 at FF
=====  =================  ============  =====  ==========  ===========================================

The insertion is sign-off's mean arrival of the active edge over the block's registers at each corner
(signoff-6, the same in func and shift), which is also the arrival that the port budgets count from. The pin
load is the capacitance that the SS view gives the pin (handoff-2). The two clocks are asynchronous, and every
crossing lies inside the APB bridge (doc/plan.rst, Clocks, resets and modes). The SDC drives every input,
``clk`` included, with a BUFx2_ASAP7_75t_R, which takes about 50 ps at SS to drive the ``clk`` pin itself
(44.1 ps early and 52.9 ps late under the derates, on the handoff-2 netlist and SPEF). A top that drives ``clk``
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
register is ``g_station[2].u_station.disp_cmd_q[55]`` for ``clk`` in func, ``u_desc.valid_way0[7]`` in shift
and ``u_bridge.prdata_q[19]`` for ``pclk`` (handoff-2). A budget therefore counts from a clock edge inside the
block, and a top whose registers at the other end are clocked at about the same insertion gets the budget as
written. The other constraints are the same in both modes:

- BUFx2_ASAP7_75t_R on every input and 4 fF on every output;
- 32 ps setup and 8 ps hold uncertainty on both clocks;
- derates of 0.95 and 1.05 on cells and nets, and 0.90 and 1.10 on the macros;
- port registers clocked within 5% of the period (53.3 ps) of the mean arrival. signoff-6 read 23.3 ps at SS
  for ``clk`` over its 1,293 port registers.

The func SDC holds ``test_mode`` and ``scan_en`` at 0, and the shift SDC holds both at 1. In OpenSTA a clock gate
whose test enable is held at 1 passes no clock edge, so the shift SDC as written leaves 8,194 endpoints
unconstrained there (handoff-2 views). We time shift with ``scan_en`` free, as flow/check_timing.tcl does.
Sign-off times the gated registers itself.

Flat timing of the hand-off netlist, SPEF and SDC in OpenSTA (``make check-handoff``, handoff-2):

=====  ======  ===============================================  ===============================================
Mode   Corner  Setup                                            Hold
=====  ======  ===============================================  ===============================================
func   SS      +18.6 ps (``u_pool.g_slot[31].g_used.u_slot``    +20.6 ps (``u_desc.pend_data[89]``)
               ``.pending_q``)
func   FF      +283.1 ps (enable of ``u_fetch.u_ar_gate``)      +2.2 ps (scan input of
                                                                ``u_heads.g_queue[1].op_high_q[35]``)
shift  SS      +649.1 ps (gated registers untimed)              +33.0 ps (``u_bridge.hold_write``)
=====  ======  ===============================================  ===============================================

signoff-6 reads the same +18.6 ps setup at SS and +2.2 ps hold at FF on the same paths. Hold at the ports is
met in both modes at every corner there. The worst port of each kind is at FF:

=================  ==============  =============================================  ==========
Port               Kind            Register                                       Hold slack
=================  ==============  =============================================  ==========
``apb_pwrite``     ``pclk`` input  ``u_bridge.hold_write``                        +9.8 ps
``axi_rdata[93]``  ``clk`` input   ``u_fetch.beat_data[93]``                      +25.9 ps
``disp_cmd[658]``  output          ``g_station[5].u_station.disp_cmd_q[18]``      +28.8 ps
=================  ==============  =============================================  ==========

The slacks are taken at the budgets' minimum of 0 ps, so a top that meets that minimum needs no delay of its
own on these paths.

Timing views
------------

The views oarlock_SS, oarlock_TT and oarlock_FF (0.63 V at 100 C, 0.70 V at 25 C, 0.77 V at 0 C) hold one
cell, ``oarlock``, timed in the func mode from the extracted wires. The views oarlock_shift_SS, _TT and _FF
hold the same cell timed in the shift mode. They are written without the port driving cell and load, since
write_timing_model counts the driving cell into every arc and adds the load under every point of its load
tables. The top's own driver and load take their place. A view has no derate either, so the top applies its
own to the ``oarlock`` cell.

Points to note when timing the top with the views (handoff-2, handoff-3, handoff-4):

- The clock tree is inside the arcs. Time the top with propagated clocks: with ideal clocks, OpenSTA takes the
  views' clock tree paths off every arc.
- The worst clock-to-output at 4 fF is 506.5 ps at SS, 375.1 ps at TT and 302.1 ps at FF. Late arrivals match
  nominal flat timing of the netlist (no derates, the views' own constraints) to within 0.4 ps at SS and
  0.3 ps at FF.
- Read each corner's pair as the max and min libraries (``read_liberty -max oarlock_FF.lib`` and
  ``read_liberty -min oarlock_FF_min.lib``, or ``define_scene -liberty_max`` and ``-liberty_min``).
  write_timing_model gives every clock-to-output arc the late arrival only, so the late view alone reads the
  early clock-to-output up to 31.0 ps late at SS and 17.5 ps at FF, which makes hold at a register fed by the
  block look better than it is. In the min views each clock-to-output table is moved by the early minus the
  late arrival, and their early arrivals match flat timing within 0.4 ps at SS and FF at 4 fF, and within
  1.7 ps at 20 fF (handoff-3).
- Each input's setup arc is read from the late view and its hold arc from the early view. Both match flat
  timing's requirement for a zero input delay within 0.002 ps at SS and FF, in both modes (handoff-4). The
  arcs are scalars, written at a zero input transition.

  ==========================================  ==================  ==================
  Requirement at the block's pin, func        SS                  FF
  ==========================================  ==================  ==================
  setup, worst ``clk`` input                  171.6 ps            39.0 ps
                                              (``sig_valid[3]``)  (``sig_valid[0]``)
  setup, worst ``pclk`` input                 471.0 ps            255.6 ps
                                              (``apb_paddr[4]``)  (``apb_paddr[4]``)
  hold, worst ``clk`` input                   160.2 ps            120.0 ps
                                              (``sig_valid[7]``)  (``cred_return[7]``)
  hold, worst ``pclk`` input                  1.6 ps              11.2 ps
                                              (``apb_pwrite``)    (``apb_pwrite``)
  ==========================================  ==================  ==================

  The figures count from the clock edge at the block's pin, with the clock tree inside the block, so the
  hold requirements stand above zero by about the tree's insertion less the input's own path.
- The resets' arcs state the block's bound on them, which write_timing_model cannot take from the
  constraints (``set_max_delay -ignore_clock_latency``). flow/handoff.tcl sets them to flat timing's figure:
  ``rst_n`` needs 2.8 ps of setup on ``clk`` at SS in func, and ``presetn`` 8,932.3 ps on ``pclk``, which is
  an arrival at most 1,067.7 ps after the ``pclk`` edge (handoff-4).
- The shift views are written with ``scan_en`` free, so they hold the shift paths, the capture paths at the
  10 ns shift clocks, and ``scan_en``'s own setup and hold. ``scan_en`` needs 197.6 ps of setup and 173.2 ps
  of hold on ``clk`` at FF (handoff-4). A top that holds ``scan_en`` at 1 in shift takes those arcs off
  itself. Every shift view has 1,104 clock-to-output arcs, the 16 ``scan_out`` among them, and the worst at
  4 fF is 827.8 ps at SS and 504.5 ps at FF.
- Hold inside the block is +2.2 ps at FF in ``func``, and it stays so with ``clk`` driven by BUFx12f or INVx1
  or given a 5 to 80 ps transition (handoff-3), since the root is common to launch and capture. Coupling to
  the top's wires over the block is not in that figure.
- Ports without an arc are the constant outputs (``axi_araddr[3:0]``, ``axi_arlen[7:2]``, ``axi_arsize``,
  ``axi_arburst`` and ``disp_cmd`` bits 31:28 of each engine), the unread inputs (``apb_paddr[1:0]``,
  ``axi_rlast``, ``axi_rresp[0]``) and the test ports, which the func mode holds.
- VDD and VSS appear as plain input pins, and the cell's area (21,387 um2) is the area of its cells and macros,
  not the outline's.

Power
-----

VDD and VSS are 38 M7 straps each, 0.544 um wide at a pitch of 10.8 um, running from y 2.151 to 100.179 um.
The VSS straps run from x 3.888 to 403.488 um and the VDD straps from x 4.560 to 404.160 um (left edges, A0
LEF). Below them the grid has M1 and M2 followpins (0.018 um at 0.54 um), M5 straps (0.12 um at 5.4 um) and M6
straps (0.288 um at 5.4 um), and the macros' M4 rails are picked up by the M5 straps that pass over them
(flow/pdn.tcl).

================================  ==============================  ===========
Figure                            Value                           Run
================================  ==============================  ===========
static IR drop, VDD and VSS       1.19% and 1.16% (limit 2%)      signoff-6
power, workload at SS             104.6 mW                        signoff-6
supply at SS                      0.63 V                          -
macro power assumed               4.0 mW a 256x128, 2.5 mW the     signoff-6
                                  256x64, 2.0 mW a register
                                  file, 1.5 mW a 256x32
================================  ==============================  ===========

Sign-off feeds each net over the whole of its M7 pin shapes, so the drop figures hold for a top that joins
every strap along its length, for example by an M8 mesh over the block. A top that feeds fewer points will
read more. The worst drop (7.5 mV on VDD) lies at the event-counter register files in the middle of the die.
The average current is 166 mA, or about 4.4 mA a strap.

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

The flops are in 16 chains, 10,776 in all, stitched by location and restitched by clock-tree leaf after the
tree (signoff-5). Chain 0 holds the ``pclk`` domain's flops and chains 1 to 15 the ``clk`` domain's.

=====================================  =====  =========================================
Chains                                 Clock  Flops each
=====================================  =====  =========================================
0                                      pclk   84
1 to 3, 5 to 7, 9 to 11, 13 to 15      clk    713
4, 8, 12                               clk    712
=====================================  =====  =========================================

In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. ``scan_en`` is also the clock gates'
test enable, so every gate is open. An AND2 with ``test_mode`` gates each chain's input and output, so
``scan_out`` is 0 while ``test_mode`` is 0. The scan flops (SDFHx1) pass QN on, so a chain of odd length
inverts. The shift simulation on the final netlist passed through all 16 chains in signoff-5 and signoff-6
(``make scan-shift``). Capture with ``test_mode`` at 1 and ``scan_en`` at 0 has no SDC of its own.

``scan_en`` and ``test_mode`` reach their loads through a buffer tree built after the clock tree
(flow/scan_enable.tcl), all of it dont_touch. A spine of BUFx12f buffers runs from the east pins along the
middle of the die, one buffer for each eighth of the core width. Each spine buffer drives a subtree in the north
and the south tile of its eighth, and each leaf drives at most 32 pins within a half perimeter of 24 um. In
signoff-5 the tree took ``scan_en`` to 12,483 pins through 732 buffers and ``test_mode`` to 33 pins through 6.
Its worst slew was 166.8 ps, and 203.6 ps with the wire resistance and capacitance doubled, against the 256 ps
that the stage allows. Each pin is a single load to the top (6.0 fF for ``scan_en`` and 7.4 fF for
``test_mode`` in the SS view).

Both SDC modes hold ``scan_en`` and ``test_mode`` constant, so no path through the tree is timed. A top that
switches ``scan_en`` between shift and capture at speed must time that path itself. With ``scan_en`` free and
the shift SDC's input delay, the flow's own check reads a hold miss of 21.0 ps at FF from the pin to the SE
pin of a flop on a late clock leaf (runs/release-1.rst), so such a top needs at least 21.0 ps more hold on
``scan_en`` than the budget gives.

Open items
----------

- The views of both modes were compared with flat timing at SS and FF, at 4 and 20 fF for clock-to-output
  and at a zero input transition for the inputs' setup and hold (handoff-4). The TT views are written the
  same way but not compared, and capture at the func clock with ``test_mode`` at 1 has no view of its own.
- With 32 wait slots the dispatch rate falls under a full pool: eight one-wait queues beside eight heads that
  wait on counters nobody signals run at 0.142 to 0.2500 operations a cycle, against 0.957 to 1.0000 at 64
  slots, with each stream's counter at random over 24 seeds; with two of the streams' counters in each bank,
  as in the bench, 0.2500 against 0.9998 to 1.0000 (the bench itself reads 1.0000 at 64; DR-24,
  runs/bench-1.rst, runs/rates-2.rst). Three admission rules were simulated and reviewed (runs/bench-2.rst), and none keeps
  both this rate and the four-wait rate at 32 slots. A block with more slots would need a new freeze and
  would come with a new netlist and new views.
- The workload's cold start dispatches 0.9998 operations a cycle while the credits ramp. The specified steady
  state reads 1.0000 (DR-23, signoff-6).
- The placed count is 66,383 against about 50,000 at the smallest allowed pool. It is recorded, not padded or
  cut.
- Four mutants survive on the present RTL: the parser's first-stage valid reset, ``core_ready`` in the fetch's
  issue condition, a reset term of a staging slot's clock gate, and one slot never taken as the second write
  of the staging buffer. No input shows the first three, and the last changes only when an entry is written.
- Release 1.2's views and databases, on the RTL before the staging change, are those of commit ea6c1bb.
- B0: A1's bench at B0's clock leaves two lines of desc_cache.v unreached (99.8% of lines and 99.7% of
  branches in signoff-9, 100% with the directed bench tests/tb_desc_fill.sv), and its full-pool section reads
  0.2500 operations a cycle (0.2000 at release 1.2; DR-24).
- B0's port register skew on ``clk`` is 45.0 ps at SS against its limit of 46.9 ps (signoff-9), the figure
  nearest its limit.

A1 changes
----------

A1 is a metal-only respin of A0's final database. Every cell keeps its master, place and orientation, and the
outline, pins, supply grid, clock tree and scan chains are those of A0. Two changes are made by moving pins of
existing gates and by wiring spare cells into the logic, and only the nets whose pins changed are routed
again. Everything in these notes holds for A1 except where this section says otherwise. The behaviour is
specified in doc/interface.rst (A1 changes), with its cases and software notes.

What software sees
~~~~~~~~~~~~~~~~~~

============  ===========  =======================================  =======================================
Register      Offset       A0                                       A1
============  ===========  =======================================  =======================================
CREDIT[e]     0x040 + 4e   an operation is sent while the count is  an operation is sent while the count is
                           at least 1                               at least 2; writes, reads and returns
                                                                    as in A0
STATUS        0x014        bit 2 reserved, reads 0                  bit 2 EVT_WRAP, sticky, set when a
                                                                    signal takes a counter from 0xFFFF to
                                                                    0x0000
CTRL          0x010        bit 1 CLEAR clears AXI_ERR, UC_ERR and   bit 1 CLEAR clears EVT_WRAP as well
                           QERR
ID            0x000        0x4F43_0100                              0x4F43_0100
============  ===========  =======================================  =======================================

A signal accepted in pin cycle 0 that wraps its counter sets EVT_WRAP at the end of pin cycle 3. The flag has
no bit in IRQ_MASK, so it never raises ``irq``, and a core reset clears it. Since ID is the same, the revision
must be known from outside the block. Software that loads CREDIT[e] with 1 on A0 must load at least 2 on A1,
because an engine with a single credit receives no operation. No port, pin or clock changes.

How A1 is built
~~~~~~~~~~~~~~~

``make a1`` runs eco/a1_credit.tcl and eco/a1_wrap.tcl on build/flow/final.odb, then eco/a1_route.tcl, which
applies the edits with the cell ECO's route step (the changed nets routed, every other net held) and checks
windows around the edit on A0 and on the result, routing the nets of each new marker again in a further
round, then A0's final step and GDS, all in build/a1/flow. The scripts find the logic by its RTL register names and check each rewired function by
simulation. eco/a1_rtl.patch and eco/a1_bench.patch give the A1 RTL and bench, and ``make a1-rtl`` applies them
to copies in build/a1, which build/a1/design.json names.

- Credit check: the gate of each engine's zero test that reads ``count_q[0]`` has that pin moved onto
  ``count_q[1]``, twelve pin moves in all (engines 2, 3, 6 and 7 have two such tests). Where that gate's
  output also feeds the decrement (engine 5 in release 1.2's netlist), the test's next gate takes a new test
  of ``count_q[2:1]`` from a spare NAND2 and inverter instead; the present netlist has no such case.
- Wrap flag: each bank registers its wrap bit in a spare flop beside its broadcast register, from a spare
  AO22, inverter and NOR2, and a spare buffer beside the flop drives the bit to the CSR. The flag flop, its
  equation and the STATUS bit 2 read take spare cells beside the CSR read path, and a spare buffer drives the
  flag flop's D for hold, since its leaf can lag a bank flop's by 90 ps at FF.

==========================================  ===================================================
Figure                                      A1 (runs/signoff-8.rst)
==========================================  ===================================================
cells added, removed, resized or moved      0 (sign-off's frozen check)
spare cells taken                           27 of 2,044
nets routed again                           88 edited, and 1 held net beside a corner-spacing
                                            marker in a second round; every other wire unchanged
                                            (compare_wires)
unused spares left                          2.50% of cell area, farthest free point 18.1 um
                                            from a spare flop (limit 20 um)
equivalence with the A1 RTL                 every register and output (sign-off's equiv)
layers below M1 against A0                  identical, shape for shape
==========================================  ===================================================

Layer comparison
~~~~~~~~~~~~~~~~

``make signoff`` compares build/flow/final.gds with build/a1/flow/final.gds by scripts/compare_layers, writes
the table to build/compare_layers/A0_A1.txt and fails if any layer below M1 differs. Every front-end layer
(wells, fins, gates, gate cuts, active, selects, local interconnect, V0, SDT and the threshold implants) is
identical, and so are the pin layers and the cell boundaries. The differences lie on the routing layers
(release-1):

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

A1 views
~~~~~~~~

build/handoff/A1 holds the same files as build/handoff/A0, written by ``make handoff-A1`` from
build/a1/flow/final.odb in the same sessions. The LEF is byte for byte A0's, so the outline, pin map and supply
straps above hold for A1 unchanged. The netlist, SPEF and Liberty views are A1's own, and a top must take all
of them from one revision. The SDC keeps A0's budgets, but the register that it names as the one nearest the
mean ``clk`` arrival is another (``g_station[2].u_station.disp_valid_q`` in func and
``u_fetch.request_index[72]`` in shift). ``pclk`` keeps ``u_bridge.prdata_q[19]``.

Open for A1
~~~~~~~~~~~

- A1 is signed off (runs/release-1.rst). Its figures are A0's within 0.1 ps and 0.1 mW: setup +18.5 ps at SS,
  hold +2.2 ps at FF, worst slew 302.8 ps at SS, IR drop 1.19%, power 104.5 mW. On the present RTL, A1 is
  signed off in signoff-8 (runs/signoff-8.rst).
- ``make check-handoff`` on the A1 views passes (handoff-4): the abstract, flat timing, which equals
  sign-off's, the func and shift views' late and early clock-to-output within 0.4 ps of flat timing at 4 fF,
  and their input setup and hold within 0.002 ps. ``make compare-pins`` finds all 1,464 pins of A1's
  abstract equal to A0's.

B0 speed grade
--------------

B0 is the block for a part with LPDDR5X-8533: ``clk`` at 1066.667 MHz (937.5 ps), with A1's function, as a
drop-in for A0 and A1. It is a new full-mask revision: cells, macros' places, grid and tree may differ from
A0's, while the outline, the pins, the ports and the hand-off cell ``oarlock`` stay. The behaviour is A1's
(doc/interface.rst, B0). Its database is the one that ``make signoff`` built from an empty folder and
signed off in run signoff-9, on the present RTL with the staging change (runs/signoff-9.rst). Every figure in
this section comes from that database's sign-off or from ``make check-handoff-B0`` on its views, unless it
names another run. Release 1.2's B0, on the RTL before the staging change, stays buildable at commit ea6c1bb
(runs/release-4.rst).

What changes and why
~~~~~~~~~~~~~~~~~~~~

================================  ================================  ================================
Item                              A0 and A1                         B0
================================  ================================  ================================
``clk`` period in ``func``        1066.667 ps                       937.5 ps
crossing and reset bounds         1066.667 ps                       937.5 ps
port register skew limit          53.3 ps (5%)                      46.9 ps (5%)
outside delays                    430, 480, 530 ps and 4 ns         the same (the top's wires and
                                                                    the engines' and NoC's paths do
                                                                    not change)
``pclk``, ``shift``               10 ns                             10 ns
SRAM power for the drop           4.0, 2.5, 2.0, 1.5 mW             4.56, 2.85, 2.28, 1.71 mW
RTL                               A0's; A1 by a metal ECO           A1's RTL (eco/a1_rtl.patch), with
                                                                    staging's write plan from registers
                                                                    (b0/staging.patch)
floorplan, macros, grid, tree     A0's                              A0's settings, built again; the
                                                                    microcode SRAM's clock one tree
                                                                    level earlier (b0/scripts.patch)
================================  ================================  ================================

The block takes the whole of the shorter cycle inside itself, since the budgets stay. The floorplan, the
macro places, the grid and the tree settings are A0's; synthesis, placement, the tree and every repair ran
again at the new period (runs/b0-1.rst, where A0's placement timed at 937.5 ps shows 2,131 failing endpoints
spread over every deep unit, at worst -78.5 ps). The spares were placed again, so no spare is in use.
b0/staging.patch selects the staging write plan from registers set a cycle ahead, one set for each outcome of
the cycle's writes, so every cycle count stays as it is; without it B0 read -57.3 ps after placement repair,
with it -19.2 ps. b0/scripts.patch takes the microcode SRAM's clock one tree level higher, for its reads
into fetch's staged flags.

.. image:: img/signoff-9_b0_units.png

B0's final database (signoff-9), cells coloured by unit as in the README's picture of A0: the macros sit where
A0's do, and the units fall in the same regions. The routed layout is in runs/signoff-9_b0_route.png. Both were
drawn by flow/unit_map.tcl and flow/picture.tcl in B0's copy (the flow.mk targets reports/unit_map.png and
reports/eco.png with ``FLOW_DIR`` at B0's flow folder) and reduced to 64 and 128 colours with ImageMagick.

Figures
~~~~~~~

=====================================  ==================================================================
Figure                                 B0
=====================================  ==================================================================
setup, worst, SS                       +11.1 ps (a wait slot's pending flag to engine 0's credit count)
hold, worst, FF                        +5.2 ps (``u_fetch.beat_data[106]`` into staging entry 5)
port register skew, ``clk``, SS        45.0 ps at SS over 1,293 port registers (at most 46.9)
mean insertion at the registers        342.2 ps at SS, 255.4 at TT, 207.8 at FF for ``clk``; 74.9 ps at SS for ``pclk``
power, workload at SS                  118.4 mW (A0 106.0)
static IR drop                         1.35% on VDD, 1.32% on VSS
placed instances, cell area            78,665 logic instances, 11,674.4 um2; 57.5% utilization
SLVT share                             12.7% (9,990 instances)
unused spares                          2.58% of cell area, farthest free point 11.3 um from a spare flop
scan                                   16 chains, 11,715 flops, all shifted (scan_shift)
=====================================  ==================================================================

B0 has 30 more scan flops than A0 (11,715 against 11,685): its RTL carries A1's function and staging's write
plan from registers, and its spares were placed again on its own grid (299 unused spare flops against A0's
292).

Views
~~~~~

``make handoff-B0`` writes B0's views into build/handoff/B0, from build/b0/flow/final.odb and B0's
constraints, with the same files, sessions and checks as A0's (one session a corner). In signoff-9's clone,
``make check-handoff-B0`` passed on them: the abstract against the layout, flat timing in both modes (seven
sessions), and the func and shift views against flat timing (clock-to-output within 0.40 ps at 4 fF and
1.67 ps at 20 fF, late and early; every input's setup and hold within 0.006 ps). ``make b0-pins`` compares
B0's abstract with A0's pin by pin, and all 1,464 pins match in name, direction, layer and shape.

The requirements at the pins below are flat timing's, as ``make check-handoff-B0`` wrote them in its check
folder (func mode, a zero input transition, 4 fF on the outputs), on signoff-9's database:

==========================================  ======================  ====================
Requirement at the block's pin, func, B0    SS                      FF
==========================================  ======================  ====================
setup, worst ``clk`` input                  51.0 ps                 21.1 ps
                                            (``sig_valid[0]``)      (``sig_valid[0]``)
setup, worst ``pclk`` input                 437.3 ps                245.1 ps
                                            (``apb_paddr[5]``)      (``apb_paddr[5]``)
hold, worst ``clk`` input                   155.7 ps                121.4 ps
                                            (``cred_return[0]``)    (``axi_rdata[109]``)
hold, worst ``pclk`` input                  -51.0 ps                -12.0 ps
                                            (``apb_psel``)          (``apb_psel``)
worst clock-to-output at 4 fF               535.9 ps                313.0 ps
                                            (``disp_cmd[957]``)     (``axi_rready``)
==========================================  ======================  ====================

``rst_n`` needs 1.8 ps of setup on ``clk`` at SS in func, and ``presetn`` 9,073.6 ps on ``pclk``.
``scan_en`` needs 169.2 ps of setup on ``clk`` at FF in the shift view. A top built for A0's views reads
B0's, with B0's clock, in their place: the cell, its pins and its ports are the same.
