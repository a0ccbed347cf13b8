eco-1: hold buffers and a repeater on signoff-4's routed database, with only the changed nets routed
======================================================================================================

The new stage ``eco_cells`` runs on the flavour-only ECO's database (``make eco_cells``). It is not in A0's
chain to the final database, since A0 (signoff-5) closed without it. We ran it on a copy of
signoff-4's build folder, whose ``eco.odb`` is the database that signoff-4 signed off, with sign-off's
parasitics of the rerun at commit bb259d9 (same database)::

    make eco_cells FLOW_DIR=<copy> FLOW_SPEF=<rerun>/parasitics/CORNER.spef -o <copy>/eco.odb

with the default 8 threads. The database then misses hold by 18.7 ps at FF on 9 endpoints in func and 10 in
shift (AXI read data, two scan inputs and a few SI pins), and slew on 15 clock-gate SE pins of one scan-enable
net, ``net17920`` (a BUFx24 driving 57 loads over 87 um).

How the stage works
-------------------

A timing session reads the database with SS and FF and the SPEF of each corner, and times func and shift at
once: the shift SDC is read first and the functional one over it, scan_en and test_mode start no path, and
the scan ports' setup is left to shift's own period. Hold is repaired by ``repair_timing -hold`` with the HB
cells, 5 ps of margin at FF and 10 ps of setup kept at SS. A net with a pin over its slew limit gets a
repeater for its far loads, placed at their centre. The resizer's own ``repair_design`` buffered
``net17920`` at its driver with a second BUFx24 for all 57 loads, which met the placement estimate (154 ps
estimated against 370 ps extracted) and would not have changed the routed wire. Every existing cell is locked
for ``detailed_placement`` and its status restored after. The session writes the additions and new
connections to ``reports/eco_cells_edits.txt``; a moved, resized or removed cell stops it.

A plain session applies the edits to the routed database, takes the wires off the nets they touch, routes
those globally in incremental mode, and hands every other net to the detailed router as special wiring
(wire and guides held aside and put back after). The router then only builds work units where a changed net
is. Windows of 2 um around the edited nets are then checked afresh with the router's checker on the start
and the result databases, because the router does not check every rule against the frozen shapes. A new
marker away from the checker's work-unit edges sends its nets to another round on the result.
``scripts/compare_wires`` then compares the DEF of both databases net by net, and the timing of each mode is
read on the flow's own extraction of the result. The flow's extraction of ``eco.odb`` equals sign-off's SPEF
except for the date and the fill names of the name map, so the two sides of the table below compare
directly.

What it did
-----------

::

    ECO: 15 pins of net17920 over their limit
    ECO: eco_repeater_017958 (BUFx2_ASAP7_75t_R) takes 15 of 57 loads of net17920 at (264.9, 34.0), estimated slew 44% of the limit
    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    ECO: 23 cells added, 129 edits
    ECO: 23 cells added, 0 fill cells removed, 46 nets edited, 0 rerouted, 0 kept as they are but not frozen
    ECO: 70570 nets frozen, 0 odd rectangles grown by 1 nm
    [INFO DRT-0199]   Number of violations = 52.      (then 5, 1, 0)
    ECO: new marker Lef58EolKeepOut M5 {262152 84779 262152 84819} {net:_004431_ net:net17920} inner
    ECO: 0 cells added, 0 fill cells removed, 0 nets edited, 1 rerouted, 1 kept as they are but not frozen
    [INFO DRT-0199]   Number of violations = 39.      (then 5, 1, 0)
    0 new DRC markers in 13 windows around the edited nets after 2 rounds (157 markers there on the start
    database); 4 new ones at the checker's work-unit edges, as every marker of the start database there
    components: 23 added, 0 other removed or changed; fill 0 removed, 0 added, 0 replaced
    special nets: 0 changed
    nets: 70730 before, 70753 after, 46 differ, 46 of 46 edited, 0 beyond the edited nets
    compare_wires: PASS, 0 unexpected differences

All 22 hold buffers are HB4xp67. Fifteen sit between a port and its input buffer (eleven AXI read inputs,
``scan_in[14]`` and ``scan_in[15]``, ``sig_valid[3]`` and ``sig_event[21]``); the other seven are in front of
five SI pins and two gates. The router's report was 0 after each round, and ``check_antennas`` found nothing
on the whole block.

The first round left three EOL keep-out markers on M5 between ``net17920`` and the frozen ``_004431_``, which
the router had not seen. In the second round ``net17920`` was routed again with ``_004431_`` as a regular net
with its wire; the router cleared the markers and left ``_004431_`` as it was, so no net beyond the edit
changed. The four new markers at work-unit edges are single-net M2 markers on ``_005879_``, an edited net;
all 157 markers of the start database in the same windows lie within 40 nm of such an edge, and the router,
which saw that net's shapes whole, reported none.

=================  =============  =============  =============  =============
Figure             before, SS     before, FF     after, SS      after, FF
=================  =============  =============  =============  =============
func setup WNS     +15.9 ps       +239.3 ps      +15.9 ps       +239.3 ps
func setup TNS     0 ps           0 ps           0 ps           0 ps
func hold WNS      -13.3 ps (5)   -18.7 ps (9)   +15.2 ps       +5.3 ps
shift setup WNS    +698.1 ps      +863.9 ps      +698.1 ps      +863.9 ps
shift hold WNS     -20.0 ps (8)   -19.3 ps (10)  +10.7 ps       +4.7 ps
worst slew         362.3 ps (14)  370.5 ps (15)  294.9 ps (0)   312.0 ps (0)
=================  =============  =============  =============  =============

Endpoints or pins over the limit are in parentheses. The slew limit is 320 ps. After the ECO the worst slew is
``spare_170_flop/SE`` on another scan-enable net (``net15490``), which read 312.0 ps before as well and is
not touched. On the repeated net the worst pin reads 191.5 ps at FF, and ``u_fetch.beat_data[115]`` has +24.4
ps of hold at FF. Sign-off read hold as -18.3 ps at FF and -13.5 ps at SS in both modes. The flow's shift
figure at SS is worse (-20.0 ps); we have not traced why.

Time and memory
---------------

===================================  ==========
Step (8 threads)                     time
===================================  ==========
choice of edits (timing beside it)   205 s
route, round 1                       342 s
windows checked, round 1 (both)      246 s
route, round 2                       208 s
windows checked, round 2             121 s
wire comparison                      11 s
timing after (both modes)            171 s
whole stage                          1,304 s
===================================  ==========

The window check is the largest job, at 13.2 GB, since the checker loads the whole block; the route session
peaks at 9.4 GB and the timing session at 3.2 GB. Two runs at 6 threads took 1,447 and 1,229 s. All three runs
wrote the same edit list, the same timing and the same DEF (``compare_wires`` between their results: 0 nets
differ).

Other cases
-----------

- ``make eco-spare``: ``spare_104_buf`` (BUFx2) is taken off its tie and put in front of
  ``u_fetch.beat_data[115]/D`` by the edit list in tests/cases/eco_spare, as the metal-only respin would do
  it. Three nets were routed in 117 s with no violation, no net beyond them changed, and the windows showed no
  new marker. Its timing was not read.
- ``make eco-wires-bad``: the wire of ``_000000_`` is taken off before the route, which routes it again.
  The comparison reports ``net _000000_: wiring`` and ``compare_wires: FAIL, 1 unexpected differences``,
  so the target passes.
- The stage on the final database, with its 116,451 fill cells. The first attempt stopped with EST-0104,
  since the fill was removed after the parasitics were read; it is now removed before. The second removed 33
  fill cells under the new cells and filled the gaps with 44, but ``filler_placement`` reused the names of
  removed ones, so the comparison saw 15 fill cells change master; the gaps now take names of their own, and
  the comparison counts fill apart. The third run (1,373 s at 6 threads) placed the same cells as on the
  database without fill, with ``fill 33 removed, 44 added, 0 replaced``, no other cell or net changed beyond
  the edit, no new marker in the windows and the same timing.

- Without a SPEF of these wires (``FLOW_SPEF`` empty), the stage extracts them itself; run up to the edit
  list, it wrote the same list.

Not checked, and weak points
----------------------------

- No sign-off run on the result, and the final database and GDS were not built from it.
- The router destroys every access point and writes back only those of the pins that it analysed: 265,417
  pins had a preferred point before, 18,467 after. ``pin_access`` restores every one of them exactly (checked
  on the first result) but takes 365 s, and the stage does not run it. The points steer later global routes
  only.
- The windows cover 2 um around the edited nets' pins. The work-unit edge rule is taken from what the checker
  marked on the start database, so a real marker within 40 nm of such an edge would pass as one.
- The repeater is sized on the placement estimate, which read 154 ps where the extraction read 370 ps on the
  original net; the routed result met with room (191.5 ps), but a longer branch might not.
- Only nets over their limit are repaired, so the scan-enable pins at 312 ps stay within 3% of it.
- The sign-off SPEF matches only the database it was written from; after a sign-off of the stage's own result
  the stage extracts the wires itself, with the same figures.
