handoff-2: A0 views of signoff-5's database
===========================================

``make -j4 handoff`` and ``make -k -j4 check-handoff`` at commit 74b09a4 plus the change below, on signoff-5's
final database (the one signed off as signoff-6), into build/handoff/A0.

The first pass moved the output load of the timing views from the SDC's ``::timing_view`` guard into
flow/handoff.tcl (``set_load 0`` after the constraints), so that the SDC that every flow stage hashes stays as
it is. The views then read 9.8 to 12.3 ps late at SS against flat timing, as with the load kept: a load set
after the SPEF is timed wrongly until the SPEF is read again. flow/handoff.tcl now reads the SPEF again after
the load, and the late arrivals match.

::

    lef: BLOCK 409.320 x 102.330 um, die 409.320 x 102.330 um
    lef: 1464 pins, 1464 ports, 0 missing, 0 with other shapes
    flat func SS: setup 18.6 ps at u_pool.g_slot[31].g_used.u_slot.pending_q$_SDFF_PN0_/D, hold 20.6 ps
    flat func FF: setup 283.1 ps, hold 2.2 ps at u_heads.g_queue[1].op_high_q[35]$_DFF_P_/SI
    model: worst clock to output 302.1 ps at FF against 506.5 ps at SS (ratio 0.60), 0 outputs no faster at FF
    model SS max: 1088 outputs against flat timing, view minus flat -0.4 to -0.2 ps, 1088 within 5 ps
    model SS min: 1088 outputs against flat timing, view minus flat +7.6 to +31.0 ps, 0 within 5 ps
    FAIL model SS min: 1088 outputs differ from flat timing by more than 5.0 ps
    model FF max: 1088 outputs against flat timing, view minus flat -0.3 to -0.2 ps, 1088 within 5 ps
    model FF min: 1088 outputs against flat timing, view minus flat +3.8 to +17.5 ps, 35 within 5 ps
    FAIL model FF min: 1053 outputs differ from flat timing by more than 5.0 ps

=================================  ======================  ======================
Views against flat timing          handoff-1 (signoff-4)   handoff-2 (signoff-5)
=================================  ======================  ======================
late arrival, SS                   +0.4 to +1.5 ps         -0.4 to -0.2 ps
late arrival, FF                   +0.2 to +0.7 ps         -0.3 to -0.2 ps
early arrival, SS                  +8.4 to +34.9 ps        +7.6 to +31.0 ps
early arrival, FF                  +4.4 to +18.5 ps        +3.8 to +17.5 ps
=================================  ======================  ======================

The early arrivals stay a listed miss of ``make check-handoff``: write_timing_model gives each arc one table,
so hold at a top register that the block feeds reads optimistic by up to 17.5 ps at FF from the views, and is
to be judged flat. Session times: extraction 55 s, SDC 61 and 62 s, Liberty 74 to 81 s, at most 1.5 GB each.
Not checked: the views' input setup and hold constraints against flat timing, and capture mode.
