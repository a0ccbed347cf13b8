# Oarlock-CSE

Oarlock-CSE is the command-stream front end of an edge inference accelerator. It fetches 128-bit commands for
16 hardware queues from rings in DRAM over an AXI4 read master, stages 64 commands per queue in four SRAMs,
decodes each with a microcoded parser, holds it until its waits on 2,048 hardware event counters are met, and
dispatches it to one of eight compute engines with credit flow control. It is one flat block, `oarlock`, in
ASAP7 at 937.5 MHz with 13 SRAM macros. Revision A1 is its metal-only respin, and B0 a speed grade with A1's
function at 1066.667 MHz in the same outline and pins.

![Placed cells by unit, signoff-8](doc/img/signoff-8_units.png)

The picture shows signoff-8's final A0 database, cells coloured by unit: green fetch, yellow staging, cyan
parser, magenta descriptor cache, red heads and select, dark green CSR and APB bridge, purple port stations,
blue event table and wait pool. Macros are filled in their unit's colour; the wide pink columns are the M7
supply straps, the thin lines the M5 straps, and the pins lie along the edges (engine bundles north, AXI
south, APB west, test east). The routed layout is in [runs/signoff-8_route.png](runs/signoff-8_route.png).

The specification is [doc/plan.rst](doc/plan.rst) (clocks, pipeline, floorplan) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers). Chip integration starts from
[doc/integration.rst](doc/integration.rst) (outline, pins, clocks, budgets, power, views). The review table is
[doc/design_review.rst](doc/design_review.rst) and the event-protocol models are described in
[doc/models.rst](doc/models.rst).

## Status

The present RTL carries the staging change (commits 66b3d56 to 07af092, runs/fetch-1.rst, runs/fetch-2.rst):
entry i of queue q is held in bank (i - q) mod 4, `rready` is a flop in staging, and an 8-entry write buffer
writes past entries that a read holds back. On it, A0, A1 and B0 are **signed off** by `make signoff
FLOW_THREADS=8` in a clean clone from an empty build folder (runs/signoff-9.rst, commit 371bac4 for every
stage input, 3 h 57 min):

    SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oarlock_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FRONT-END IDENTICAL
    SIGNOFF PASS oarlock_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: A0, A1 and B0 passed

Each sign-off compared its figures with runs/signoff.csv and passed. The project's own checks passed in the
same make: four-state reset, scan shift through 16 chains, the floorplan and spare check on all three, A0's
setup reserve for A1, the timing of A1's rewired nets, every layer below M1 identical between A0 and A1, and
B0's 1,464 pins equal to A0's. A0's figures are those of signoff-8, where A0 and A1 were first signed off on
this RTL (runs/signoff-8.rst): the ECO with cells, a stage of the chain, adds one delay cell on `scan_in[15]`,
whose shift-mode hold only sign-off had read, and A1 takes twelve pin moves and 27 spare cells.

B0 carries two changes of its own for the shorter cycle: b0/staging.patch takes the staging write plan's
one-hot selects from registers set a cycle ahead (commit 93c52a2), and b0/scripts.patch clocks the microcode
SRAM one tree level earlier (commit 3ac0283). Its setup is +11.1 ps at SS and its hold +5.2 ps at FF; its
port register skew, 45.0 ps at SS against 46.9, is the figure nearest its limit.

Release 1.2 is commit ea6c1bb. `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone of that
commit, with an empty HOME and an empty build folder, built A0, A1 and B0 and judged all three with the
release bars (runs/release-4.rst, 4 hours 33 minutes); its three databases stay buildable at that commit, and
tests/cases/eco_spare/spare_104_hold.txt names nets of release 1.2's A0 and runs at that commit.

B0 (doc/plan.rst, "Speed grade B0") is A1's RTL and bench on A0's flow and floorplan at 937.5 ps (1066.667
MHz), built from a patched copy of the sources (scripts/b0_tree, b0/*.patch) so that A0's and A1's files stay
as released.

One requirement that sign-off does not check is not met, and stands in signoff/pending under a project key:
with 32 wait slots the dispatch rate falls under a full pool (DR-24, below). Three rules were tried in
RTL simulation and reviewed (runs/bench-2.rst); none keeps both the one-wait and the four-wait rates at 32
slots, so the frozen RTL stays.

The RTL was frozen at commit 1f3c089 with `NUM_WAIT_SLOTS` at 32, and the 4:1 die is derived from that netlist
(doc/plan.rst, Floorplan). The staging change after release 1.2 is the only RTL change since. A1 is the
metal-only respin of A0's final database (doc/interface.rst, A1 changes).

| Target | Specification | A0 (signoff-9) | A1 (signoff-9) | B0 (signoff-9) |
|---|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | met in both modes at every corner, worst +11.8 ps | worst +11.7 ps | 1066.667 MHz (937.5 ps): met in both modes at every corner, worst +11.1 ps |
| Hold, every corner, both modes | 0 ps | worst +7.4 ps at FF (a scan path) | worst +7.4 ps at FF | worst +5.2 ps at FF |
| Register clock-pin slew at TT | at most 60 ps | 39.0 ps worst of 11,689 pins | 39.0 ps | 38.4 ps worst of 11,719 pins |
| Liberty slew and capacitance | at most 320 ps, 23.04 fF | 283.8 ps at SS, 259.7 ps at FF; 12.6 fF | the same | 273.4 ps at SS, 241.5 ps at FF; 14.2 fF |
| Port register skew, `clk` | at most 53.3 ps | 32.1 ps at SS | 32.1 ps at SS | 45.0 ps at SS (at most 46.9 ps, 5% of 937.5) |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 1.0000 over a steady window of 4,000 cycles; 0.9998 over the cold start | 1.0000 and 1.0000 (A0's schedule with one credit fewer, a1-bench-trace) | 1.0000 steady, 0.9998 cold (A1's bench) |
| Dispatch rate the same from 32 to 64 slots | same | workload 1.0000 at both; with a full pool 0.2500 at 32 against 1.0000 at 64 in the bench, whose streams' counters sit two in each bank, and 0.142 to 0.2500 against 0.957 to 1.0000 with each stream's counter at random (open, DR-24) | 0.2500 with a full pool (the same cause) | 0.2500 with a full pool (the same cause) |
| Release latency | at most 8 cycles | 6 cycles | 6 cycles | 6 cycles |
| Wait slots | 32 to 64, nearest 50,000 placed instances | 32 | 32 | 32 |
| Placed instances (taps and fill aside) | about 50,000 | 69,437 at placement; 76,597 at the end | 76,597 | 72,628 at placement; 78,665 at the end |
| Utilization | 52% | 54.0% at placement; 57.2% at the end | the same | 54.8% at placement; 57.5% at the end |
| Die | 4:1, at most 42,100 um2 | 409.32 x 102.33 um, 4.000:1, 41,886 um2; core 405.00 x 98.01 um | the same outline | A0's outline; all 1,464 pins equal to A0's (compare_pins) |
| SLVT share | at most 35% of instances | 9.9% (7,584 of 76,597) | the same | 12.7% (9,990 of 78,665) |
| Spare cells | at least 2% of cell area, spread | 2.54% at the end; farthest free point 13.2 um from a spare flop (limit 20) | 27 of 2,044 in use; 2.50% unused, 18.1 um | 2.58% unused, farthest free point 11.3 um |
| Metal-only respin | no cell added, removed, resized or moved; layers below M1 identical | - | 0, 0, 0, 0 (sign-off's frozen check); every layer below M1 identical | - (a full-mask revision) |
| Global-route overflow | none | 0 on every layer | - | 0 on every layer |
| Static IR drop | at most 2% | 1.19% on VDD, 1.16% on VSS (fed at the M7 pin shapes) | the same | 1.35% on VDD, 1.32% on VSS (SRAMs at 4.56, 2.85, 2.28, 1.71 mW) |
| Power, workload at SS | - | 106.0 mW | 106.0 mW | 118.4 mW |
| A1 setup reserve, credit check and round-robin mask | at least 60 ps at SS | 99.0 ps and 336.1 ps | - | - |
| Mutants, coverage | 85% and 70% of mutants; coverage | 28 of 30 and 18 of 20; 100% of lines and branches | the same on the A1 bench | 28 of 30 and 18 of 20; 100% of lines and branches with the directed bench (99.8% and 99.7% by A1's bench alone) |
| Routing M1 to M7, DRC, LVS | clean | 0 opens, shorts or rule violations; DRC deck clean on its sampled windows; LVS pins traced (the kit has no device deck) | the same | the same |

Every figure of the table comes from signoff-9 (runs/signoff-9.rst): `make signoff` in a clean clone at
commit 371bac4 (the stage inputs of every later commit up to the one that records it are the same), its three
sign-off reports, the own checks in the same make, and the placement reports of A0 and B0 in that build.
A0's and A1's figures equal signoff-8's. Earlier runs are described
in [runs/](runs/runs.rst).

## Closed and open

Closed:
- RTL of every unit at full size, with clock gates, synchronizers and SRAMs behind wrappers, and 32 wait slots
  with the full-pool path (dropped parse, retry, direct probe entries by turn); RTL freeze at commit 1f3c089.
  `NUM_WAIT_SLOTS` was set from the placed count: 77,093 instances at 64 slots and 62,367 at 32 in a trial of
  the same RTL (runs/place-6.rst), so 32 comes nearest 50,000; the frozen netlist places 66,383 on the 4:1 die.
- The self-checking top-level bench (twelve runs) and its reference model, with the model counterexamples as
  directed tests, filling the 32-slot pool (dropped parses, direct probes, the retry turn, the case that
  deadlocks without probes, resets while queues retry, a microcode reload while a queue retries); a steady
  dispatch window beside the cold start; coverage and mutants in CI; the Murphi models (`make model`).
- SDC for `func` and `shift`; the flow from ORFS synthesis through floorplan, power grid, taps, scan swap,
  global placement, spares, scan stitching, repair, detailed placement, clock trees with gate copies at the
  leaves, the scan reorder by leaf, the scan-enable tree, repair after the tree, hold repair on the global
  routes (ports at FF alone), global and detailed routing, a flavour-only ECO, an ECO with delay cells and
  repeaters that routes only the changed nets, fill, GDS and hand-off views.
- A0 and A1 on the staging change: signed off in signoff-8, A0 after a delay cell on `scan_in[15]` by the
  ECO with cells, now a stage of the chain, and A1 from its final database with twelve pin moves for the
  credit check and 27 spare cells for the wrap flag (runs/signoff-8.rst); built again with the same figures
  and signed off by `make signoff` from an empty build folder in signoff-9 (runs/signoff-9.rst).
- Release 1.2: A0 signed off with the release bars, and A1 built from its final database and signed off with the same
  limits, both from an empty build folder (release-2, and identically again in release 1.2). A1 changes only spare cells' connections and metal: 32 spare cells and 90 nets, with
  the ECO route run in rounds until the windows around the edit are clean, every other wire unchanged, no
  cell added, removed, resized or moved, and every layer below M1 identical to A0's.
- `make signoff` builds A0, then A1 from A0's final database, runs both sign-off configurations and the own
  checks on both, and compares the two GDS files layer by layer; B0's stages up to routing run beside A0's,
  and B0's route, ECO, sign-off and own checks follow alone once A0 and A1 are done. `make handoff` writes
  the views of A0 and A1, and `make handoff-B0` those of B0. Each corner has Liberty views of the func and the shift mode, each for late and for early
  delays, and `make check-handoff` passes on both revisions: the LEF against the layout, flat timing equal to
  sign-off's, the views' late and early clock-to-output within 0.4 ps of flat timing at 4 fF and 1.7 ps at
  20 fF, and their input setup and hold within 0.002 ps (runs/handoff-4.rst). The resets' setup arcs are set
  to flat timing's bound, which write_timing_model had made 264 ps too loose for `rst_n` at SS. A1's abstract
  matches A0's on all 1,464 pins (`make compare-pins`).
- Own checks, each seen to fail on a bad input: the four-state reset simulation, the scan shift simulation
  through all 16 chains, the floorplan check (utilization, pin sides, macros, chains, layers, SLVT and the
  share and spread of the spares still unused), A0's setup reserve for A1 (`make check-reserve-bad`), the
  layer comparison (`make compare-layers-bad`, a cell moved by four sites), the wire comparison of the ECO
  route (`make eco-wires-bad`), the views' comparison with flat timing (`make check-handoff-bad`, an input's
  setup or hold arc moved by 30 ps, the shift views replaced by the func views) and the pin comparison
  (`make compare-pins-bad`, a pin moved by one track).
- CI stops after the scan stitch, with eleven flow threads beside the RTL checks' four. Since B0, it also runs
  `signoff run --only lock,design,bench,coverage` on `oarlock_b0` (A1's bench at 937.5 ps, and the directed
  bench tests/tb_desc_fill.sv for coverage).
- B0, the speed grade at 1066.667 MHz (doc/plan.rst, doc/integration.rst "B0 speed grade", runs/b0-1.rst):
  A1's RTL on A0's flow and floorplan at the new period, built from a patched copy of the sources so that A0's
  and A1's inputs stay as released. On the staging change (signoff-9, runs/signoff-9.rst): sign-off PASS
  (setup +11.1 ps at SS, hold +5.2 ps at FF), the four-state reset, the scan shift through 16 chains of
  11,715 flops, the floorplan and spare check (SLVT 12.7%, spares 2.58% and 11.3 um), every pin equal to
  A0's (`make b0-pins`), and `make check-handoff-B0` on its views. At this period the staging change needs
  two changes of B0's own: b0/staging.patch takes the write plan's one-hot selects from registers set a
  cycle ahead, one set for each outcome of the cycle's writes, picked by the late read, so every cycle stays
  as it is (placement repair -57.3 to -19.2 ps); it passes `make fetch-step`, `make b0-bench`, `make
  b0-xcheck` and a bounded equivalence with the frozen staging (`make b0-equiv`, 12 formal steps, about four
  compared cycles, seen to fail on a wrong variant; no unbounded proof). b0/scripts.patch clocks the
  microcode SRAM one tree level earlier, for its reads into fetch's staged flags. B0's release 1.2 layout,
  on the RTL before the staging change, stays buildable at commit ea6c1bb (runs/release-4.rst).
- Global placement's -4 ns slack and its 10.5-minute rebuffering were traced to four unread inputs and to the
  synthesis buffers on the supply nets (runs/gpl-1.rst). The fix, b0/gpl.patch, took B0's global placement
  from 646 to 187 s, needed 1,646 hold cells after the tree against 2,082, and routed and repaired to +10.6 ps
  of setup and +6.3 ps of hold with 1,643 fewer instances than B0 (runs/b0-2.rst). B0 carries it since
  commit 95530b6; A0 does not, so that A0's placement stays that of its flow.
- Staging: entry i of queue q is held in bank (i - q) mod 4, `rready` is a flop in staging, and an 8-entry
  write buffer writes past entries that a read holds back, passing their staging reports to the oldest
  entry of their queue (doc/plan.rst, Pipeline). tests/tb_fetch_step.sv (`make fetch-step`, in CI, and
  an extra bench of all three sign-off configurations) runs eight queues parsed in step, queues 0 1 2 3 4 8
  12 13, and queues 0 4 8 12 3 7 11 15 at 32 and 64 slots on A0's, A1's and B0's RTL: all 21 of those runs
  read 1.0000 with `rready` never low. The RTL of commit 5c34674 failed the five runs of eight queues, and
  that of commit 6f343e9, with the bank mapping but the 4-entry buffer, fails the 16 others
  (runs/fetch-1.rst, runs/fetch-2.rst). Three more runs, the case retries at 32 slots, fill the buffer behind
  parses retried in one bank while other queues wait on entries still in it, and check every operation.
- The rate of one operation a cycle is stated from twelve queues, or eight when the commands carry no
  signal; eight queues whose commands each carry a wait and a signal read at least 0.94, nine at least 0.99
  and ten at least 0.999, since a probe that meets signals in its bank loses the one spare cycle
  (runs/rates-1.rst, runs/rates-2.rst).

Open:
- The hand-off views of signoff-8's A0 and A1 were written (`make handoff-A0`, `make handoff-A1` with
  `HANDOFF_AS_BUILT=1`) and `make check-handoff` passed on both (the abstract, seven flat-timing sessions and
  both modes' views against flat timing); `make compare-pins` found all 1,464 pins of A1's abstract equal to
  A0's. signoff-9 rebuilt A0 and A1 with the same figures but did not write their views again.
- `make b0-equiv` is bounded (12 steps from reset) and outside CI, so the write plan from registers has no
  unbounded proof of equivalence with the frozen staging; the benches above check it in simulation.
- DR-24: with 32 slots, heads that wait on counters nobody signals can fill the pool, and the other queues'
  parses are then dropped. Eight one-wait queues, each stream waiting on and signalling its own counter,
  beside eight such heads run at 0.142 to 0.2500 operations a cycle at 32 slots against 0.957 to 1.0000 at
  64 with each stream's counter at random, and at 0.2500 against 0.9998 to 1.0000 with two of the counters
  in each bank, over 24 seeds each on the present RTL (runs/rates-2.rst). The locked bench, whose counters
  sit two in each bank, reads 0.2500 against 1.0000 (`make bench-sizes` on commit b08cf27; 0.2053 at 32
  slots at release 1.2, runs/bench-1.rst). The requirements keep the rate the same across 32 to 64 slots, so
  this is a deviation, listed in signoff/pending. Three admission rules that keep slots for
  one-wait heads were simulated and reviewed (runs/bench-2.rst, DR-31 to DR-35): they bring the streams to
  1.0 but the format W stream from 0.789 to 0.693 (0.755 with a larger share, which loses the one-wait
  guarantee), and leave retrying queues unread while streams run. No rule at 32 slots keeps both. About 40
  slots would carry this case and 64 slots every case, but each is a new freeze, and 64 does not fit the
  42,100 um2 die.
  The full-pool figure depends on the cycle in which that section starts: on release 1.2's A0 it read 0.2053,
  0.2502 or 0.2054 with the section delayed by 0 to 1, 2 to 10 or 11 to 16 cycles (runs/a1-bench-trace.rst).
  Every reading is far below 1.0.
- A1's bench reads 1.0000 over the cold start against A0's 0.9998 (signoff-9; at release 1.2 also 0.2503
  with a full pool against A0's 0.2053, where both now read 0.2500).
  Neither is a change of DR-23 or DR-24: the two-credit rule withholds one grant while credits ramp, and A1
  then runs exactly as A0 loaded with one credit fewer (A0 with 11 credits reads 1.0000 cold), so the
  figures follow the schedule, not the revision (runs/a1-bench-trace.rst). The A1 bench loads 12 credits
  as A0's does, so A1 keeps one operation fewer in flight at each engine. A bench that compares like with
  like would load 13 on A1, as the software notes of doc/interface.rst say. A scratch build with every
  CREDIT write one higher read A0's figures on A1 (0.9998, 1.0000 and 0.2053, runs/a1-bench-trace.rst);
  the committed A1 bench was not changed.
- The hand-off views of both modes were compared with flat timing at SS and FF. The TT views are not
  compared, and the input arcs were checked at a zero input transition only (runs/handoff-4.rst). The same
  holds for B0's views.
- B0's bench reads 0.2500 with a full pool on the present RTL, as A0's and A1's (DR-24, the same cause; it
  read 0.2000 at release 1.2). It runs 27,861 cycles against A1's 26,448, since the APB accesses at 10 ns
  take more `clk` cycles at 937.5 ps, and the full-pool figure depends on the cycle in which its section
  starts (runs/a1-bench-trace.rst).
- A1's bench at B0's clock leaves two lines of rtl/desc_cache.v unreached (196 and 197, the waiting fill's way
  when a new fill of its set arrives in the cycle that it is written): 99.7% of lines and branches against 100%
  on A0, above the 90% bar. The bar at a release counts the design's own bench alone, so B0 stays at 99.8%
  of lines and 99.7% of branches there (signoff-9). A directed bench beside the locked one, tests/tb_desc_fill.sv, returns two descriptor fills of one
  set in consecutive cycles and checks that both are then held (no second read). It is an extra bench of
  `oarlock_b0`, which `make b0-bench` and CI run with coverage, and with it coverage reads 100%. It fails on a
  copy of the RTL whose arm at line 197 takes `lru[new_set]` (`descriptor 13540 read 2 times, expected 1`).
- The workload's cold start misses one grant in 5,000 (0.9998) while the credits ramp: the parser completes
  exactly one command a cycle, so a pick lost to a descriptor fill is never won back (DR-23). The specified
  steady state reads 1.0.
- CI: `.ci/run` on a clean clone of e3500db with an empty HOME, alone on the machine, passed in 21 minutes
  46 seconds, against the 20-minute aim. Global placement took 853 s of it at eleven threads, and the RTL
  checks ran beside it. On a clean clone of a91cd07, beside the release run's flow, it took 27 minutes 31
  seconds (global placement 1,088 s). A probe of the frozen global placement at four threads with a time on
  each log line (15 minutes in all) spent 10.5 minutes in the placer's timing-driven rebuffering at the
  first timing-driven iteration, which works through 57,096 pins; the second took 38 s. A CI under 20
  minutes needs that step changed, and with it the frozen placement (the cause is traced in runs/gpl-1.rst).
  With the B0 bench added, `.ci/run` on a clean clone of 4a25ba3 with an empty HOME, alone on the machine,
  took 24 minutes 33 seconds (global placement 961 s; the RTL checks' 655 s and B0's bench 245 s beside it).
  With B0's coverage and the directed bench added, a clean clone of d8a6ecb took 26 minutes 4 seconds beside
  the release run's A0 route (global placement 1,025 s; A0's RTL checks 685 s, then B0's bench and coverage
  532 s, beside the flow). A clean clone of dec10ea, alone on the machine, passed in 22 minutes 22 seconds
  (global placement 896 s). With `make fetch-step` and the groups runs added, a clean clone of 96c0f2b
  passed in 45 minutes 33 seconds beside A0's 14-thread route and two other simulation runs (a load near 27
  on 15 cores); it was not timed alone, and the three retries runs added after it were run by `make
  fetch-step`, the B0 bench and a sign-off mutants run, not by a full CI rehearsal. A clean clone of
  4da0525 with an empty HOME passed in 28 minutes 39 seconds beside A1's sign-off and hand-off runs.
  CI on a clean checkout of 93c52a2 passed in 27 minutes 59 seconds, and at the stop after commit f77e48a in
  35 minutes 38 seconds.
- Mutants: on the present RTL four survive the draw (`make function` with the retries runs, 28 of 30 and 18
  of 20): the parser's first-stage valid reset and `core_ready` in the fetch's issue condition, as before
  (runs/bench-1.rst); a reset term of staging slot 3's clock gate, which touches only registers that load at
  arrival and are read under `valid`; and slot 6 never taken as the second write, which changes only when it
  is written. In every case that judges the rate the buffer held at most five entries, so no such run can
  show the last one. The streams and groups runs alone left slot 5's data, the owner of a deferred report and
  a report count add uncaught; the retries runs catch them.
- The placed count is 66,383 against about 50,000 at the smallest allowed pool; it is recorded, not padded or
  cut.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout for the GDS, and `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then `--only lock,design,bench,coverage` on `oarlock_b0`, `make fetch-step`, the four-state reset simulation, the flow through the scan stitch after global placement, the floorplan and scan check, and `signoff run --early` on that database |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make gds`, `make handoff` | on to the clock trees, routing, the flavour ECO and the ECO with cells on the routed database, the final database and GDS; hand-off views of A0 in build/handoff/A0 and of A1 in build/handoff/A1 (`make handoff-A0`, `make handoff-A1` for one; `HANDOFF_AS_BUILT=1` takes final databases that have no stage stamps as they are) |
| `make -k -j4 check-handoff`, `make check-handoff-bad` | the LEF against the layout, flat timing of the netlist, SPEF and SDC in OpenSTA, and the func and shift views' clock-to-output and input setup and hold against it; and three bad views that must fail it |
| `make compare-pins B=...`, `make compare-pins-bad` | another revision's abstract LEF against A0's pin by pin, failing on any difference of name, direction, layer or shape; and a copy with one pin moved by one track |
| `make compare-layers A=... B=...`, `make compare-layers-bad` | two GDS files layer by layer, failing when a layer below M1 differs; and its two test inputs |
| `make picture`, `make pictures` | the routed layout picture, and the scaled copies in doc/img (ImageMagick) |
| `make signoff` | A0 to GDS, then A0's sign-off and own checks beside the A1 build from A0's final database, A1's sign-off (signoff/oarlock_a1.toml) and own checks, and the layer comparison of the two GDS files; B0's stages up to routing beside all that, then B0's route, ECO, final database, sign-off (signoff/oarlock_b0.toml) and own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make b0`, `make signoff-b0`, `make b0-bench` | B0's copy of the sources in build/b0/src (A1's RTL and bench patches, then b0/*.patch) and its flow to GDS in build/b0/flow; B0's sign-off and own checks (`b0-xcheck`, `b0-scan-shift`, `b0-check-final`, `b0-pins`); its bench alone. `B0_DIR=build/b0-NAME B0_TRIAL=b0/trials/NAME.patch` builds a trial in a folder of its own |
| `make handoff-B0`, `make check-handoff-B0`, `make b0-pins` | B0's views in build/handoff/B0, their checks as for A0, and B0's abstract against A0's pin by pin |
| `make b0-equiv` | staging of B0 (b0/staging.patch) against the frozen staging from reset, bounded (SBY, 12 steps) |
| `make b0-margin MARGIN_DB=...` | a database timed at B0's period, with the failing endpoints and those within 20 ps counted by unit |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation on the final netlist, and its five bad inputs |
| `make check-reserve`, `make check-reserve-bad` | setup slack kept for A1 through the credit check and the round-robin mask (60 ps at SS), and a run with an impossible reserve that must fail |
| `make a1-rtl`, `make a1-synth` | the A1 RTL (eco/a1_rtl.patch on a copy of rtl/) linted under build/a1, and its synthesis |
| `make a1 A1_BASE=...`, `make a1-timing`, `make a1-reserve` | the metal-only A1 database from A0's final one (default build/flow/final.odb) by eco/a1_credit.tcl and eco/a1_wrap.tcl, routed by eco/a1_route.tcl (only the changed nets, in rounds until the windows around the edit are clean), and its GDS in build/a1/flow; its timing in both modes and through every rewired net; the credit reserve |
| `make model` | the Murphi models (outside CI) |
| `make a1-bench` | the A1 testbench (tb/ with eco/a1_bench.patch) on the A1 RTL in build/a1/rtl, with signoff's simulator flags; `A1_RTL=rtl` runs it on A0, and `A1_RUNS=test=waits,case=wrap_read` makes single runs |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |
| `make fetch-step` | tests/tb_fetch_step.sv on A0's, A1's and B0's RTL: 24 runs, of queues parsed in step and of queues whose numbers are equal modulo 4 at 32 and 64 slots, each judged on one operation a cycle, and of parses retried in one bank (in CI, about 6 minutes) |
| `make bench-sizes` | the workload and rates runs at 32 and at 64 wait slots, figures side by side (outside CI, about 8 minutes) |

The four-state check was seen to fail on a bad input: `scripts/xcheck tests/cases/xcheck_bad/fifo_count_without_reset.patch`
stops with `XCHECK FAIL: sig_ready is unknown`, and with apb_bridge_no_req_reset.patch it stops with
`XCHECK FAIL: apb_pslverr is unknown`. `make check-floorplan-bad` builds two bad databases from
`CHECK_DB` and expects the floorplan check to fail on each: one macro rotated (tests/cases/rotate_macro.tcl,
`FAIL macro S0`) and a die 3.24 um taller, 3.877:1 (tests/cases/tall_die.tcl, `FAIL outline`, and the north
pins then fail their side); both failed as expected on the CI database of commit 6a4c8b4. A third,
tests/cases/spare_gap.tcl, moves the spare flops between x 100 and 160 um to the core's west edge and failed
the spare spread (51.5 um at 134.7 54.7, limit 20) on the scan-stitch database of commit 07af092.
