route-1: first pass through the clock tree and routing
======================================================

The trial netlist (synth-1) on the 52% outline, placed by the flow of commit 638a71b without its clock-gate
advance, setup margin and strip spares (placement 52.2%, 75,629 instances), then the clock tree of flow/cts.tcl with gate copies at the
leaves (runs/cts-1.rst), 8 threads. Its purpose was to take the flow through every stage and find what breaks,
so setup was not repaired after the tree (only ``repair_design``); hold was.

Stages and times:

=================  =======  ==========================================================================
Stage              Time     Result
=================  =======  ==========================================================================
cts                116 s    1,923 gate copies, 17 macro clock buffers; arrivals in cts-1
repair_design      -        444 buffers on 124 nets, mostly the enables of the gate copies
cts_hold           413 s    5,757 hold endpoints from -129.4 ps at FF to the 10 ps margin, 12,155 BUFx2
grt                807 s    overflow 0 on every layer; 7 minutes of it pin access
route              8,064 s  0 markers after 8 passes; the stage then failed at fill (below); run again
final              -        132,384 fill cells, final DEF, netlist and database
gds                -        148 MB, streamed by KLayout
=================  =======  ==========================================================================

Global routing, after ``repair_design`` on the routed estimate (84 buffers on 49 nets):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              746045        370706           49.69%             0 /  0 /  0
    M3             1174862        501435           42.68%             0 /  0 /  0
    M4              908693        365122           40.18%             0 /  0 /  0
    M5              986906        152474           15.45%             0 /  0 /  0
    M6              733080        257091           35.07%             0 /  0 /  0
    M7              739658         14608            1.97%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1151169 um

The database then held 91,360 placed instances (taps aside) and 13,045 um2 of cells, 56.5% of the core with
taps and macros; 12,155 of the instances are hold buffers and 2,120 are clock gates.

Detailed routing (``detailed_route``, up to 64 iterations) converged in 2 hours 14 minutes, with a peak of
33 GB. Its first pass took 40 minutes and left 33,870 markers, most of them on M2:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    303      0    125      0     45      0      7      0
    EOL                  0   2192      0    379      0    170      0      9      0      1      0      1
    Metal Spacing      599    820      0   1766      0    316      0     21      0     42      0      1
    Recheck             29   4016      0   2832      0   1069      0    224      0     38      0      2
    Short                0   2905    123    798     33    441     20     90     14     96      1      2
    eolKeepOut           0  12177      0   1239      0    867      0     48      0      6      0      3

The repair passes then left 6,947, 5,667, 173, 2, 1, 1 and 0 markers, and ``check_antennas`` found no
violation (ASAP7's technology LEF has no antenna rules). The stage then failed at fill:

::

    [ERROR DPL-0050] No fillers found for LVTN.

The fill list held only RVT cells, and each row takes the implant of the cells beside it. The routed database
was not saved, because the stage wrote it only after fill. The flow now writes the routed database straight
after detailed routing and places fill, of all three flavours, in the final stage. Detailed routing was run
again from the same database, with the same result (0 markers, 2 hours 13 minutes), and the final stage then
placed 132,384 fill cells. The GDS was streamed by KLayout from the final DEF (148 MB; the macro cells are
empty, since the kit has no layout for them). The first stream failed because KLayout takes the format from
the file name (``final.gds.new``); the flow now writes ``final.new.gds`` and renames it.

.. image:: ../doc/img/route.png

Timing of the routed database with OpenROAD's own extraction (``flow/check_timing.tcl``, SS for setup and FF
for hold, both loaded, mode ``func``), which is not sign-off's:

::

    final func: setup WNS -29.7 ps, TNS -29.7 ps, hold WNS -37.3 ps
    final shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -32.9 ps

The one setup miss ends at a wait slot's pending flop, and seven of the cells on it are hold buffers
(``hold19774`` to ``hold27529``, about 200 ps). The hold repair ran with FF alone, so it could not see that
this path has little setup slack at SS. Hold misses by 37 ps after extraction against the 10 ps margin taken
on placement parasitics, and by 33 ps in shift.

``signoff run --only placement,macros,grid,routing,antenna`` on this database:

::

    PASS  placement    4 of 4 items passed, 44 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  macros       19 of 19 items passed, 127 s
    PASS  routing      6 of 6 items passed, 977 s
    N/A   antenna      the kit has no antenna rules
    figures: die_area_um2=45027 core_area_um2=42775 cell_area_um2=13045 wire_length_um=9.6707e+05

The routing check notes that nets with a non-default rule were held to the LEF's spacing.
``signoff run --only drc`` on the GDS:

::

    PASS  drc          3 of 3 items passed, 662 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 93 of the die's 462 windows; --seed draws others
            note: 45347 markers lie in 17 rules that stock blocks break too, and are not judged

The deck ran on a sample of windows, so the other 369 are not yet checked. ``signoff run --only lvs``:

::

    PASS  lvs          7 of 7 items passed, 224 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Sign-off timing, power, IR and the function checks on the netlist were not run here.

Changes that follow, for the next run:

- Hold repair with the HB delay cells freed: 6,410 cells instead of 12,155 on the same database.
- Global-route adjustments of 0.5 on M2 and 0.35 on M3 (0.25 above), to leave the detailed router more of
  the layers where most markers were. Tried on this run's database: still no overflow, M2 demand from 370,706
  to 311,153 and M3 from 501,435 to 466,536, the difference moving to M4 and M5.
- Setup repair after the tree, in a session with SS alone, once the clock-gate enables come from flops.
- Hold repair that also sees setup at SS, or a setup repair after it that may not remove hold buffers, so that
  hold cells are not stacked on paths that are critical at SS.
