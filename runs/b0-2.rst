b0-2: B0 with the global-placement fix
======================================

``make b0-flow B0_DIR=build/b0-gpl B0_TRIAL=b0/trials/gpl.patch B0_TARGET=<B0_DIR>/flow/port_hold.timing
FLOW_THREADS=8`` of commit f2b6bce, beside the release-3 run on the
same machine. The patch (runs/gpl-1.rst) removes the 6,266 synthesis buffers that do not drive a port before
global placement and takes the four inputs that drive nothing (``apb_paddr[1:0]``, ``axi_rlast``,
``axi_rresp[0]``) out of that stage's timing. Everything else is B0's flow as signed off (release-3, the b0-1
flow). A first run of this configuration on an earlier machine reached the same figures up to global routing
before the machine was replaced; its logs were lost, and this run's logs are the source of every figure below.

Stage by stage, against B0 as signed off (release-3's B0 build, identical to b0-1):

==============================  ===================================  ===================================
Stage, figure                   B0 (release-3)                       b0-2 (with the patch)
==============================  ===================================  ===================================
global placement, time          646 s                                187 s
after it, ideal clocks          WNS -168.5 ps, TNS -101.3 ns         WNS -353.6 ps, TNS -28.7 ns
repair after the scan stitch    -34.5 ps, 3,417 endpoints            -63.0 ps, 2,620 endpoints
                                (u_pool slot probe_q)                (u_desc.look_valid1)
detailed placement repair       -13.6 ps, 2,192 endpoints            -55.4 ps, 931 endpoints
                                                                     (u_desc.look_valid0)
placed instances                68,997                               68,562
SLVT share at placement         12.2% (8,429)                        11.8% (8,062)
repair after the tree           -0.08 ps, 2 endpoints                +0.13 ps, 0 endpoints
hold cells after the tree       2,082                                1,646
global route, overflow          0                                    0
global route, wire length       939,816 um                           891,338 um
global route, setup repair      +15.1 ps                             +15.1 ps
hold buffers on global routes   142                                  55
port hold, func and shift       0.0 ps in both                       0.0 ps in both
detailed route                  2,906 s, 0 markers after 5 passes    2,712 s, 0 markers after 8 passes
ECO on the routed database      -1.3 to +9.2 ps, 5 cells to SLVT     -12.0 to +10.6 ps, 82 cells to SLVT
hold after the ECO, FF          +5.0 ps                              +6.3 ps
logic instances at the end      75,114                               73,471
placed cell area at the end     11,020.8 um2                         10,771.9 um2
SLVT share at the end           12.4%                                12.1%
unused spares                   2.52%, 18.5 um                       2.58%, 18.1 um
scan shift                      PASS, 16 chains, 10,787 flops        PASS, 16 chains, 10,787 flops
==============================  ===================================  ===================================

Setup repair's figures are the ``final`` rows of each stage's repair_timing table (SS, OCV, 32 ps
uncertainty, 937.5 ps); the placement rows have ideal clocks, the later ones the tree.

What it shows: removing the synthesis buffers cut global placement by 459 s and its TNS by three quarters, but
the placement it left had a worse worst path (-353.6 ps at the descriptor cache's lookup flags), and repair
before the tree could not bring that path back as far as B0's own (-55.4 against -13.6 ps). After the tree both
were repaired to within 0.1 ps, and both reached +15.1 ps on the global routes. The patched run needed fewer hold
cells (1,646 against 2,082 after the tree, 55 against 142 on the global routes), in line with its fewer
failing hold endpoints before repair (1,695 against 2,144), and 5% less wire. The hold cells are counted in
each database (instances named hold*). The resizer's line after the tree reads 15 and 901 (RSZ-0032), which
is not the number of cells that it added, and an earlier version of this note took it for one.

The route and the rest of the flow ran later on the same machine (``make b0 B0_DIR=build/b0-gpl
B0_TRIAL=b0/trials/gpl.patch FLOW_THREADS=8``, alone on the machine after release-3's sign-off runs). The
routed database lost more setup than B0's (-12.0 against -1.3 ps before the ECO), and the ECO's flavour swaps
took it to +10.6 ps; it ended with 1,643 fewer instances and 2.3% less cell area than B0. The floorplan
check (scripts/check_floorplan.tcl on its final database) passed, with the figures above, and so did the scan
shift. Its sign-off is below.

Sign-off
--------

``signoff run signoff/oarlock_b0.toml -j 7`` on this database (a scratch clone whose build/b0 links to
build/b0-gpl) fails electrical, on four data pins over the slew limit at SS in both modes:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_fetch.beat_data[104]$_DFF_P_/D 0.3706 ns (at most 0.32),
            u_fetch.beat_data[103]$_DFF_P_/D 0.3392 ns (at most 0.32)
    PASS  slack        42 of 42 items passed

The four pins are on two nets, each a weak driver on a long wire that global placement made. The input
buffer of ``axi_rdata[104]`` (a BUFx2 under its south pin at x = 238 um) drives the port register 146 um to the
west, where global placement put it, and ``axi_rdata[103]`` is the same at 141 um. An AO22x1 of the R flavour in
the staging read mux drives 44 um. The flow's last slew repair is ``repair_design`` at global route on its
estimate, with 20% of margin (256 ps). The ECO after it swaps flavours for timing only and does not look at
slew. Read again on this run's databases with the flow's own scripts (global-route estimate on grt.odb, the
flow's extraction on final.odb, which gives the same slews as sign-off's SPEF):

==============================  ==========  ========================  ==========================
Pin at SS                       wire        estimate at global route  extracted after routing
==============================  ==========  ========================  ==========================
beat_data[104] D (BUFx2)        146 um      28.3 fF, 223.8 ps         38.2 fF, 370.6 ps
beat_data[103] D (BUFx2)        141 um      27.3 fF, 214.8 ps         35.8 fF, 339.2 ps
_070684_ C (AO22x1_R)           44 um       15.5 fF, 253.5 ps         20.3 fF, 330.0 ps
==============================  ==========  ========================  ==========================

The routed wires carry 31 to 35% more capacitance than the estimate, and the slew rises by half, so a 20%
margin does not cover such nets. In B0 as signed off the same port register lies 82 um from its buffer and
passes. A build with the patch would need a slew check on the ECO's extraction, and a larger margin or a
wire-length limit on port nets at global route. Neither was tried. The trial database is therefore not
signable as it stands, which is one more reason that B0 keeps the b0-1 flow. The verdict:

::

    SIGNOFF FAIL oarlock_b0 (not signed off): 27 passed; failed: electrical, record
            fail cell_area_um2: 10772, recorded as 11021 (within 220)
            fail wire_length_um: 7.4167e+05, recorded as 7.8612e+05 (within 1.57e+04)
    figures: setup_slack_ns=0.010616 hold_slack_ns=0.006256 power_mw=117.01 cell_area_um2=10772

The record check compares with B0's rows (release-3's database), which this different database is not meant
to match: it has 2.3% less cell area and 5.7% less wire. Every other check passed, slack among them at
+10.6 ps of setup and +6.3 ps of hold, and 117.0 mW against B0's 118.8.


B0 as signed off (release-3) keeps the b0-1 flow, and the patch stays in b0/trials: it is a
candidate for the next B0 build, not part of the one judged here.
