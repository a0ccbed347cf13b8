Runs
====

One row per run that decided something. Timing is at SS with 5% OCV and 32 ps setup uncertainty, ideal clocks
before the tree, hold at FF after it. Overflow is the global router's total at the run's congestion stage. Area is placed cell area
without taps and macros.

============  ========================  ===========  ==========  ==========  =========  ===  ==========  ================
Run           Stage reached             WNS func     TNS func    Hold        Overflow   DRC  Area um2    Instances
============  ========================  ===========  ==========  ==========  =========  ===  ==========  ================
synth-1       synthesis                 -            -           -           -          -    9,595 (1)   71,634 cells (1)
place-1       detailed placement        -0.5 ps      -1.4 ps     0.0 ps      24,911     -    11,295.5    76,518
place-2       detailed placement        -15.4 ps     -1,010 ps   0.0 ps      15         -    11,135.8    75,179
place-3       detailed placement        0.0 ps       0.0 ps      0.0 ps      -          -    11,135.7    75,178
place-4       detailed placement        0.0 ps       0.0 ps      0.0 ps      -          -    11,250.3    76,010
place-5       detailed placement (CI)   0.0 ps       0.0 ps      0.0 ps      -          -    11,181.9    75,708
place-6       detailed placement (9)    0.0 ps       0.0 ps      0.0 ps      -          -    9,211.0     62,367
cts-1         clock tree                -287 ps (2)  -           -129 ps     -          -    -           -
cts-2         clock tree (8)            -11.3 ps     -56.2 ps    0.0 ps      -          -    -           -
route-1       GDS (3)                   -29.7 ps     -29.7 ps    -37.3 ps    0          0    13,045      91,360
signoff-1     sign-off verdict (4)      -26.0 ps     -338 ps     -51.4 ps    0          0    12,807      85,739 (5)
signoff-2     sign-off verdict (6)      -55.3 ps     -114 ps     -7.9 ps     0          0    12,933      86,679 (5)
signoff-3     sign-off verdict (7)      -21.9 ps     -444 ps     -8.7 ps     0          0    12,937      86,722 (5)
signoff-4     sign-off verdict (10)     +15.9 ps     0 ps        -18.3 ps    0          0    10,649      71,172 (5)
signoff-5     sign-off verdict (11)     +18.6 ps     0 ps        +2.2 ps     0          0    10,659      71,876 (5)
signoff-6     SIGNOFF PASS (12)         +18.6 ps     0 ps        +2.2 ps     0          0    10,659      71,876 (5)
a1-eco-1      A1 database, GDS (13)     +15.9 ps     0 ps        -14.9 ps    -          0    10,649      71,172 (5)
eco-1         ECO with cells (14)       +15.9 ps     0 ps        +4.7 ps     -          0    -           71,195 (5)
a1-signoff-1  A1 sign-off verdict (15)  +18.5 ps     0 ps        +2.2 ps     -          5    10,659      71,876 (5)
release-1 A0  SIGNOFF PASS (16)         +18.6 ps     0 ps        +2.2 ps     0          0    10,659      71,876 (5)
release-1 A1  SIGNOFF PASS (16)         +18.5 ps     0 ps        +2.2 ps     -          0    10,659      71,876 (5)
release-2 A0  SIGNOFF PASS (17)         +18.6 ps     0 ps        +2.2 ps     0          0    10,659      71,876 (5)
release-2 A1  SIGNOFF PASS (17)         +18.5 ps     0 ps        +2.2 ps     -          0    10,659      71,876 (5)
b0-2          sign-off, FAIL (18)       +10.6 ps     0 ps        +6.3 ps     0          0    10,772      73,471 (5)
release-3 A0  SIGNOFF PASS (20)         +18.6 ps     0 ps        +2.2 ps     0          0    10,659      71,876 (5)
release-3 A1  SIGNOFF PASS (20)         +18.5 ps     0 ps        +2.2 ps     -          0    10,659      71,876 (5)
release-3 B0  SIGNOFF PASS (21)         +9.2 ps      0 ps        +5.0 ps     0          0    11,021      75,114 (5)
release-4 A0  SIGNOFF PASS (22)         +18.6 ps     0 ps        +2.2 ps     0          0    10,659      71,876 (5)
release-4 A1  SIGNOFF PASS (22)         +18.5 ps     0 ps        +2.2 ps     -          0    10,659      71,876 (5)
release-4 B0  SIGNOFF PASS (22)         +9.2 ps      0 ps        +5.0 ps     0          0    11,021      75,114 (5)
signoff-7 A0  sign-off, FAIL (23)       -            -           -10.6 ps    -          0    10,286      69,437 (24)
signoff-7 B0  port hold (25)            -18.4 ps     -190 ps     0.0 ps      -          -    10,619      72,283 (24)
signoff-8 A0  SIGNOFF PASS (26)         +11.8 ps     0 ps        +7.4 ps     0          0    11,569      76,597 (5)
signoff-8 A1  SIGNOFF PASS (27)         +11.7 ps     0 ps        +7.4 ps     -          0    11,569      76,597 (5)
signoff-8 B0  port hold (28)            -46.5 ps     -2,497 ps   0.0 ps      -          -    -           -
signoff-9 A0  SIGNOFF PASS (29)         +11.8 ps     0 ps        +7.4 ps     0          0    11,569      76,597 (5)
signoff-9 A1  SIGNOFF PASS (29)         +11.7 ps     0 ps        +7.4 ps     -          0    11,569      76,597 (5)
signoff-9 B0  SIGNOFF PASS (29)         +11.1 ps     0 ps        +5.2 ps     0          0    11,674      78,665 (5)
============  ========================  ===========  ==========  ==========  =========  ===  ==========  ================

(1) Synthesized cells of the netlist, buffers included; area without macros.

(2) Propagated clocks on placement parasitics, before any repair after the tree; hold at FF.

(3) Timing with OpenROAD's own extraction, not sign-off's; DRC is the router's marker count. That extraction
reached neither corner (pin loads only); sign-off later read -401.8 ps setup and -76.3 ps hold on route-1.

(4) The frozen RTL (commit bf73cdd), ``make signoff`` at commit 70c3031: sign-off's own extraction and timing,
SIGNOFF FAIL on slack, clocks, electrical and record. DRC is sign-off's deck on its sampled windows.

(5) Logic instances after the tree and repair, taps and fill aside; 77,093 at placement.

(6) The frozen RTL, flow at commits 3528200 to e6081ac: hold repaired with both corners, again on the global
routes, and an ECO on the routed database that routes the block again in detail. SIGNOFF FAIL on electrical
and record, with slack, clocks and goals open. Hold is the shift-mode miss; func hold is met (+8.5 ps at FF).

(7) The ECO of signoff-2 run again on the same routed database with flow/eco.tcl of commit 28e62e6 (delay
cells for hold alone, 20 ps setup margin, hold repaired in shift too). SIGNOFF FAIL on electrical (a pending
row that no longer matched), with slack, clocks and goals open.

(8) A trial of the scan reorder after the tree on signoff-2's tree, after repair and hold repair; placement
parasitics.

(9) The frozen RTL with 32 wait slots and no full-pool path, on the outline of 64 slots: the trial that set
``NUM_WAIT_SLOTS``.

(10) The RTL frozen with 32 wait slots (commit 1f3c089), its own outline, the scan reorder after the tree and
a flavour-only ECO, from a fresh build folder. SIGNOFF FAIL on slack and clocks (each also on a pending row
that no longer matched a failure, removed), with electrical and goals open. Hold is the AXI input miss at FF.

(11) The 4:1 die, port hold repaired with FF alone, the route reading the hold-repaired database, and a designed
scan_en tree (commits 34de449 to 85a2522). SIGNOFF FAIL on slack and electrical only through their pending rows
(nothing failed under them; removed), with goals open on the dispatch rate.

(12) signoff-5's database, signed off again from a clean clone of commit 887680a with the renewed bench; make
rebuilt no stage. SIGNOFF PASS, with the project's own checks passing.

(13) The A1 respin in metal on signoff-4's final database: pin moves and 28 spare cells, with the 84 changed
nets routed again and every other wire held. Timing by OpenROAD's extraction; of sign-off, only frozen and
equiv ran (both PASS). DRC is the router's marker count.

(14) The stage ``eco_cells`` on signoff-4's database: 22 hold buffers and a repeater, with only the 46
changed nets routed. Flow's timing on its own extraction, which equals sign-off's for that database; DRC is
the router's count and a fresh check around the edit. No sign-off run.

(15) The A1 respin on signoff-5's final database (the one signed off as signoff-6), its second build: 28
spares and 86 nets routed again. SIGNOFF FAIL on electrical (slew on a wrap bit), routing (five M2
corner-spacing markers, the DRC column) and record. The third build, with the wrap bits buffered, passes
electrical, frozen and equiv; the rest of sign-off has not judged it.

(16) Release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 280d819, on signoff-5's A0
database and A1 rebuilt from it (32 spares, 90 nets edited and 4 held ones routed again in a second round).
Both verdicts with the release bars, the own checks on both and the layer comparison passed.

(17) Release 1.1: the same command in a clean clone of commit 796ace8 from an empty build folder. Every A0
stage and A1 were built in the run, and both databases came out identical to release-1's (DEF and netlist,
date lines aside). Both verdicts, the own checks, the layer comparison and the hand-off check passed.

(18) B0 with the global-placement trial patch (b0/trials/gpl.patch) at 937.5 ps. Timing is the flow's after
the ECO on its own extraction; sign-off (without release bars) fails electrical on four slew misses at SS,
with slack passing.

(20) ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of commit 9ae3327 from an empty
build folder. A0 and A1 came out with every sign-off figure and own check of release-2; B0's route was killed
out of memory in that run (runs/release-3.rst).

(21) B0 at 937.5 ps (1066.667 MHz). Its database was built in release-3's folder (the route run again alone
after the memory failure), recorded with ``--record`` and judged with the release bars from commit e02ae97 on
that database. WNS is sign-off's setup slack at 937.5 ps.

(22) Release 1.2: ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of commit ea6c1bb
from an empty build folder, all three revisions in one make (4 h 33 min). Every netlist and DEF is identical
to release-3's; hand-off views and their checks passed for A0, A1 and B0 in the same clone.

(23) The staging change (RTL of commit 07af092, flow inputs equal to those of commit 3572e76): A0 to GDS, then
sign-off at 3572e76: SIGNOFF FAIL on slack (one shift-mode hold path from ``scan_in[15]``) and record (the
rows are release 1.2's), with 27 items passing.
Hold is sign-off's; the flow's own ECO read +11.8 ps of setup and +7.4 ps of hold. DRC is the router's marker
count (runs/signoff-7.rst).

(24) Instances and area at placement.

(25) B0 on the same RTL, stopped before routing: the flow's own timing at global route after port hold
repair, at 937.5 ps (runs/signoff-7.rst).

(26) The staging change, signoff-7's routed database with the ECO with cells added to the chain (one hold cell
on ``scan_in[15]``): ``signoff run signoff/oarlock.toml --record`` at commit 9f564f7. Figures are
sign-off's (runs/signoff-8.rst).

(27) A1 built from signoff-8's A0 with the two script fixes of commits 18fa48e and 4da0525: ``signoff run
signoff/oarlock_a1.toml --record`` at commit 4da0525. A first build failed hold by 1.2 ps at FF on the wrap
flag and was built again (runs/signoff-8.rst).

(28) B0 with the microcode SRAM's clock one tree level earlier, from the tree on signoff-7's placement: the
flow's own timing after port hold repair, at 937.5 ps; stopped before detailed routing.

(29) ``make signoff FLOW_THREADS=8`` in a clean clone from an empty build folder, stage inputs of commit
371bac4 (3 h 57 min): A0 and A1 with signoff-8's figures, and B0 with b0/staging.patch and b0/scripts.patch
routed, repaired and signed off at 937.5 ps. Figures are sign-off's; each record check passed against
runs/signoff.csv (runs/signoff-9.rst).

Records: `synth-1 <synth-1.rst>`_, `place-1 <place-1.rst>`_, `place-2 <place-2.rst>`_, `place-3 <place-3.rst>`_,
`place-4 <place-4.rst>`_, `place-5 <place-5.rst>`_, `place-6 <place-6.rst>`_, `cts-1 <cts-1.rst>`_, `cts-2 <cts-2.rst>`_, `route-1 <route-1.rst>`_,
`signoff-1 <signoff-1.rst>`_, `signoff-2 <signoff-2.rst>`_,
`signoff-3 <signoff-3.rst>`_, `signoff-4 <signoff-4.rst>`_, `signoff-5 <signoff-5.rst>`_, `signoff-6 <signoff-6.rst>`_; hand-off views of A0: `handoff-1 <handoff-1.rst>`_ (signoff-4), `handoff-2 <handoff-2.rst>`_ (signoff-5); views of both revisions with views for early delays: `handoff-3 <handoff-3.rst>`_ (release-1); with views of the shift mode and the inputs' setup and hold checked, and the pin comparison: `handoff-4 <handoff-4.rst>`_ (release-2).
Bench: `bench-1 <bench-1.rst>`_ (dispatch rate at 32 and 64 wait slots), `bench-2 <bench-2.rst>`_ (three full-pool rules, none adopted). ECO with cells: `eco-1 <eco-1.rst>`_. A1: `a1-eco-1 <a1-eco-1.rst>`_, `a1-layers-1 <a1-layers-1.rst>`_ (layer comparison, trial), `a1-signoff-1 <a1-signoff-1.rst>`_, `a1-bench-trace <a1-bench-trace.rst>`_ (A0 and A1 dispatch figures). Release 1.0: `release-1 <release-1.rst>`_. Release 1.1, from an empty build folder: `release-2 <release-2.rst>`_. B0: `gpl-1 <gpl-1.rst>`_ (global placement's slack and time traced), `b0-1 <b0-1.rst>`_ (A0 at B0's period, B0's stages), `b0-2 <b0-2.rst>`_ (the placement trial), `release-3 <release-3.rst>`_ (A0, A1 and B0 from an empty build folder). Release 1.2: `release-4 <release-4.rst>`_. Staging and rates: `signoff-7 <signoff-7.rst>`_ (A0 and B0 laid out again on the staging change, not signed off), `signoff-8 <signoff-8.rst>`_ (A0 and A1 signed off on it, B0 again from the tree), `fetch-1 <fetch-1.rst>`_ (queues parsed in step), `fetch-2 <fetch-2.rst>`_ (queues equal modulo 4, the 8-entry write buffer), `rates-1 <rates-1.rst>`_ (waits and signals in the banks), `rates-2 <rates-2.rst>`_ (the same loads and the full pool over 24 seeds). All three revisions on the staging change from an empty build folder: `signoff-9 <signoff-9.rst>`_.
