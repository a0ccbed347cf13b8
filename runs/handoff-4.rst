handoff-4: shift views, input setup and hold, pin comparison
============================================================

``make -j4 HANDOFF_AS_BUILT=1 handoff`` and ``make -k -j4 check-handoff`` for each revision at commit
e5b215f, on release-2's final databases and GDS files (A0 and A1), copied into a build folder that held
nothing else. Both revisions' views were written into empty folders, every session again. The build folder
holds no stage stamps, so ``HANDOFF_AS_BUILT=1`` passes ``-o`` for each final database and GDS to the
sub-makes, which would otherwise have started the flow again from synthesis. No flow stage ran.
``make -k check-handoff-bad`` then ran on each revision's views, ``make compare-pins`` on A0 against A1, and
``make compare-pins-bad``.

What was added
--------------

- A timing view of the shift mode for each corner, oarlock_shift_<corner>.lib and its view for early delays
  oarlock_shift_<corner>_min.lib, each pair written in its own session with one corner loaded, as the func
  views are. The shift views are written with ``scan_en`` free, as flow/check_timing.tcl times shift, since
  OpenSTA passes no clock edge through a clock gate whose SE is held at 1.
- check-handoff compares the shift views with flat timing of the netlist, SPEF and shift constraints in the
  same way as the func views (clock-to-output, late and early, at 4 and 20 fF, at SS and FF).
- check-handoff compares every input's setup and hold arc of each view with flat timing. Both sides are
  measured by one procedure (scripts/handoff_inputs.tcl): the required time at the input for a zero input
  delay on its clock, with the uncertainty taken off, turned into a setup requirement (the period less the
  latest arrival allowed) and a hold requirement (the earliest), by port, capture clock and edge. Setup is
  read from the late views and hold from the early views, as a top that reads both does. An arc on one side
  only fails, and so does an output timed on one side only.
- The model check takes the clock periods and each port's clock from the revision's own oarlock_<mode>.sdc
  instead of 1066.667 ps and a list of APB ports. An SDC clock or port delay line that it can't read fails.
- ``make check-handoff-bad`` (three bad views) and ``make compare-pins``, ``make compare-pins-bad``
  (scripts/compare_pins).

Cause and fix
-------------

The first run of the new comparison on release-2's A0 views failed on the two resets alone:

::

    model func SS setup inputs: 572 against flat timing, view minus flat -8983.42 (presetn pclk rise) to +0.00 ps (apb_pwdata[0] pclk fall), 570 within 0.5 ps
    FAIL model func SS setup inputs: presetn pclk rise differs from flat timing by -8983.42 ps
    FAIL model func SS setup inputs: rst_n clk rise differs from flat timing by -263.98 ps
    FAIL model func FF setup inputs: presetn pclk rise differs from flat timing by -8965.85 ps
    FAIL model func FF setup inputs: rst_n clk rise differs from flat timing by -175.79 ps

The constraints bound the resets' wire to the synchronizers with ``set_max_delay 1066.667
-ignore_clock_latency`` and give them no input delay. write_timing_model turned that bound into a setup check
against the clock at the synchronizer, with the clock tree's insertion taken off. The view therefore let
``rst_n`` arrive 264 ps later than flat timing allows at SS, and ``presetn`` about 9 ns later, because its arc
is checked against the 10 ns ``pclk`` period. flow/handoff.tcl now measures, in the session that writes the
view, flat timing's requirement for each input that the constraints give no input delay, with a zero input
delay on each clock, and sets those arcs to it in both views of the pair:

::

    handoff: oarlock_SS rst_n setup_rising rise to clk, -261.2 ps from the model, 2.8 ps set
    handoff: oarlock_SS presetn setup_rising rise to pclk, -51.2 ps from the model, 8932.3 ps set
    handoff: oarlock_shift_SS rst_n setup_rising rise to clk, -261.2 ps from the model, 8936.1 ps set

No other arc of the func views changed: each of the six func views of either revision differs from
release-2's in these two values only. The LEF and netlist of both revisions and A0's SDC files are byte for
byte release-2's, A1's SDC files list two derate lines in another order, and each SPEF differs in its date
line.

=========================================  ======================  ======================  ======================
Views minus flat timing, func, A0          release-2 views         handoff-4, A0           handoff-4, A1
=========================================  ======================  ======================  ======================
input setup, SS (572 arcs)                 570 within 0.002 ps,    -0.002 to +0.002 ps     -0.002 to +0.002 ps
                                           resets -8983 and -264
input setup, FF (572 arcs)                 570 within 0.002 ps,    -0.001 to +0.002 ps     -0.001 to +0.002 ps
                                           resets -8966 and -176
input hold, SS and FF (570 arcs)           within 0.0005 ps        within 0.0005 ps        within 0.0005 ps
make check-handoff                         FAIL (model)            PASS                    PASS
=========================================  ======================  ======================  ======================

Results
-------

Every check passed on both revisions. The abstract and the flat sessions read as in release-2 (A0 setup
+18.6 ps at SS, A1 +18.5 ps, hold +2.2 ps at FF on both). The figures are view minus flat timing, A0 and A1
alike unless both are given:

====================================  ===============================  ===============================
Comparison                            func                             shift
====================================  ===============================  ===============================
outputs with an arc                   1,088                            1,104 (the 16 ``scan_out`` too)
late clock-to-output, 4 fF            -0.39 to -0.21 ps at SS,         -0.39 to -0.21 ps at SS,
                                      -0.35 to -0.19 ps at FF          -0.35 to -0.19 ps at FF
early clock-to-output, 4 fF           -0.36 to -0.19 ps at SS,         the same
                                      -0.40 to -0.21 ps at FF
late clock-to-output, 20 fF           -1.63 to -0.92 ps at SS,         -1.63 to -0.92 ps at SS,
                                      -1.66 to -0.88 ps at FF          -1.66 to -0.77 ps at FF
early clock-to-output, 20 fF          -1.61 to -0.72 ps at SS,         the same
                                      -1.64 to -0.77 ps at FF
input setup arcs, SS and FF           572, within 0.002 ps             608, within 0.002 ps
input hold arcs, SS and FF            570, within 0.0005 ps            606, within 0.0005 ps
worst clock-to-output at SS           506.5 ps (A1 506.6)              827.8 ps (A1 827.9)
====================================  ===============================  ===============================

::

    model shift SS setup inputs: 608 against flat timing, view minus flat -0.002 (apb_paddr[9] pclk rise) to +0.002 ps (apb_pwdata[0] pclk fall), 608 within 0.5 ps, 0 only in the view, 0 only in flat timing
    model shift FF hold inputs: 606 against flat timing, view minus flat -0.000 (scan_en pclk fall) to +0.000 ps (sig_valid[1] clk fall), 606 within 0.5 ps, 0 only in the view, 0 only in flat timing
    MODEL PASS

The input arcs are scalars that write_timing_model takes from the same path search as flat timing, so the
two sides differ by the rounding of single-precision times and Liberty values, 0.002 ps at most. We set the
tolerance to 0.5 ps. That is 250 times the largest difference seen, well below any gate delay of the kit and
the 30 ps of the bad views, and a tenth of the 5 ps that the interpolated clock-to-output tables are given.

The shift views hold 16 scan inputs, ``scan_en`` on both clocks and the functional inputs at the 10 ns shift
clocks. ``scan_en`` needs 197.6 ps of setup and 173.2 ps of hold on ``clk`` at FF (414.4 ps of setup at SS),
which a top that switches it between shift and capture has to meet. With the SDC's minimum delay of 0 ps
on ``scan_en`` and no derates, the flat session at FF reads a hold slack of -3.2 ps on A0 and -2.4 ps on A1
at ``spare_238_flop/SE`` on that path.
Each shift session took 83 to 91 s and at most 1.55 GB, each func session 97 to 105 s and at most 1.61 GB.
Both revisions' views took 7 minutes 27 seconds at four jobs. A0's checks took 4.6 minutes and A1's
5.3 minutes.

The period follows the revision: with a scratch copy of A0's oarlock_func.sdc that declares ``clk`` at
937.5 ps, the model check read ``clocks clk 937.500 ps`` and a wrapper setup slack 129.2 ps smaller, and passed,
since the requirements do not depend on the period. A copy whose ``create_clock`` line carries a waveform
failed with ``FAIL model: unparsed clock``.

Bad views
---------

``make -k check-handoff-bad`` builds each case in build/handoff/<revision>/bad from links to the good views and
flat results, with one view replaced by a corrupted copy (tests/cases/view_edits.py). Each fails as expected
on both revisions:

====================  =================================================  =========================================
Case                  Corruption                                         Model check
====================  =================================================  =========================================
setup_30ps            ``axi_rdata[93]`` setup arc 30 ps later in         FAIL func SS setup inputs, +30.00 ps on
                      oarlock_SS.lib                                     both edges
hold_30ps             ``scan_in[5]`` hold arc 30 ps longer in            FAIL shift FF hold inputs, +30.00 ps on
                      oarlock_shift_FF_min.lib                           both edges
shift_is_func         every shift view replaced by the func view of      FAIL on 12 comparisons: the 16
                      its corner                                         ``scan_out`` and 36 input arcs timed in
                                                                         flat timing only, ``rst_n`` 8,933 ps
====================  =================================================  =========================================

::

    FAIL model func SS setup inputs: axi_rdata[93] clk rise differs from flat timing by +30.00 ps
    handoff-bad setup_30ps: fails as expected on axi_rdata[93]
    FAIL model shift FF hold inputs: scan_in[5] clk rise differs from flat timing by +30.00 ps
    handoff-bad hold_30ps: fails as expected on scan_in[5]
    FAIL model shift SS max 4 fF: scan_out[1] is timed in flat timing but has no arc in the view
    handoff-bad shift_is_func: fails as expected on scan_out

Pins
----

scripts/compare_pins reads two abstract LEFs and compares every pin's name, direction, layers and the
shapes of each port. A0's and A1's abstracts match:

::

    compare_pins: all 1464 pins of oarlock match in name, direction, layer and shape

``make compare-pins-bad`` moves one pin by one track (tests/cases/move_pin.py) and expects the comparison to
fail on that pin alone:

::

    moved disp_cmd[55] east by one M5 track (0.048 um): M5 23.136 102.138 23.16 102.33 to 23.184 102.138 23.208 102.33
    pin disp_cmd[55]: shapes differ, port 1: M5 RECT 23.136 102.138 23.16 102.33 in build/handoff/A0/oarlock.lef; port 1: M5 RECT 23.184 102.138 23.208 102.33 in build/compare_pins/move_pin.lef
    compare_pins: 1 of 1464 pins differ
    compare-pins-bad: fails as expected on disp_cmd[55]

A missing file and a LEF with one statement cut short both ended with exit 2.

Not run or not checked
----------------------

- The TT views of both modes are written the same way but not compared with flat timing.
- The input arcs are compared at a zero input transition, the one they are written at. They are scalars, so
  a top's own input slew does not change them, while in the netlist it would.
- The late views' hold arcs and the early views' setup arcs are written from the same values but are not
  read by the check.
- The shift views hold the capture paths at the shift clocks because ``scan_en`` is free. Capture at the
  func clock has no view.
- Sign-off and the flow were not run. The views were written from release-2's databases, whose GDS copies
  are identical to release-2's final.gds files.
- No revision at 937.5 ps exists yet, so the period was checked on a scratch SDC only.
