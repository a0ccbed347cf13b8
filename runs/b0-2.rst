b0-2: B0 with the global-placement fix, to the routing stage's inputs
=====================================================================

``make b0-flow B0_DIR=build/b0-gpl B0_TRIAL=b0/trials/gpl.patch B0_TARGET=<B0_DIR>/flow/port_hold.timing
FLOW_THREADS=8`` of commit f2b6bce, beside the release-3 run on the
same machine. The patch (runs/gpl-1.rst) removes the 6,266 synthesis buffers that do not drive a port before
global placement and takes the four inputs that drive nothing (``apb_paddr[1:0]``, ``axi_rlast``,
``axi_rresp[0]``) out of that stage's timing. Everything else is B0's flow as released (release-3, the b0-1
flow). A first run of this configuration in an earlier session reached the same figures up to global routing
before the machine was replaced; its logs were lost, and this run's logs are the source of every figure below.

Stage by stage, against B0 as released (release-3's B0 build, identical to b0-1):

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
hold buffers after the tree     901                                  15
global route, overflow          0                                    0
global route, wire length       939,816 um                           891,338 um
global route, setup repair      +15.1 ps                             +15.1 ps
hold buffers on global routes   142                                  55
port hold, func and shift       0.0 ps in both                       0.0 ps in both
==============================  ===================================  ===================================

Setup repair's figures are the ``final`` rows of each stage's repair_timing table (SS, OCV, 32 ps
uncertainty, 937.5 ps); the placement rows have ideal clocks, the later ones the tree.

What it shows: removing the synthesis buffers cut global placement by 459 s and its TNS by three quarters, but
the placement it left had a worse worst path (-353.6 ps at the descriptor cache's lookup flags), and repair
before the tree could not bring that path back as far as B0's own (-55.4 against -13.6 ps). After the tree both
were repaired to within 0.1 ps, and both reached +15.1 ps on the global routes. The patched run needed far
fewer hold buffers (15 against 901 after the tree, 55 against 142 on the global routes) and 5% less wire. Why
the hold count fell sixtyfold was not traced; the hold reports of the two runs were not compared. The run was
not routed, since its route did not fit the machine beside the release run's, so B0 as released keeps the
b0-1 flow, and the patch stays in b0/trials for a later revision.
