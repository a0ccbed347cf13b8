# Oarlock-CSE

Oarlock-CSE is the command-stream front end of an edge inference accelerator. It fetches 128-bit commands for
16 hardware queues from rings in DRAM over an AXI4 read master, stages 64 commands per queue in four SRAMs,
decodes each with a microcoded parser, holds it until its waits on 2,048 hardware event counters are met, and
dispatches it to one of eight compute engines with credit flow control. It is one flat block, `oarlock`, in
ASAP7 at 937.5 MHz with 13 SRAM macros.

![Placed cells by unit, signoff-5](doc/img/signoff-5_units.png)

The picture shows signoff-5's final database, cells coloured by unit: green fetch, yellow staging, cyan
parser, magenta descriptor cache, red heads and select, dark green CSR and APB bridge, purple port stations,
blue event table and wait pool. Macros are filled in their unit's colour; the wide pink columns are the M7
supply straps, the thin lines the M5 straps, and the pins lie along the edges (engine bundles north, AXI
south, APB west, test east). The routed layout is in [runs/signoff-5_route.png](runs/signoff-5_route.png).

The specification is [doc/plan.rst](doc/plan.rst) (clocks, pipeline, floorplan) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers). Chip integration starts from
[doc/integration.rst](doc/integration.rst) (outline, pins, clocks, budgets, power, views). The review table is
[doc/design_review.rst](doc/design_review.rst) and the event-protocol models are described in
[doc/models.rst](doc/models.rst).

## Status

A0 is **signed off**: `make signoff` in a clean clone of commit 887680a gave

    SIGNOFF PASS oarlock: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the project's own checks passing (four-state reset, scan shift through all 16 chains, the floorplan check
on the final database, the A1 setup reserve). That run (signoff-6, [runs/signoff-6.rst](runs/signoff-6.rst))
had `build/` linked to the folder in which signoff-5 ([runs/signoff-5.rst](runs/signoff-5.rst)) had built every
stage from empty at the same flow content, so make rebuilt nothing and ran the sign-off on signoff-5's
database. `lock` reads N/A in a clone outside the project's folder; it passes in the checkout and in CI.
One requirement is not met and stands in signoff/pending under a project key, since sign-off has no check
of it: with 32 wait slots the dispatch rate falls under a full pool (DR-24, below). No file that a flow stage
reads has changed since commit 887680a. A1 is built from that database as a metal-only ECO but is not signed
off (below).

The RTL is frozen at commit 1f3c089 with `NUM_WAIT_SLOTS` at 32, and the 4:1 die is derived from that netlist
(doc/plan.rst, Floorplan).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | setup met in both modes at every corner, worst +18.6 ps | signoff-6 |
| Hold, every corner, both modes | 0 ps | met, worst +2.2 ps at FF (a scan path); ports +9.8 ps at FF | signoff-6 |
| Register clock-pin slew at TT | at most 60 ps | 36.8 ps worst of 10,780 pins | signoff-6 |
| Liberty slew and capacitance | at most 320 ps, 23.04 fF | met; worst slew 302.8 ps at SS and 271 ps at FF, capacitance 18.9 fF (signoff-4: 371 ps on scan_en) | signoff-6 |
| Port register skew, `clk` | at most 53.3 ps | 23.3 ps at SS | signoff-6 |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 1.0000 over a steady window of 4,000 cycles; 0.9998 over the cold start | signoff-6 bench |
| Dispatch rate the same from 32 to 64 slots | same | workload 1.0000 at both; with a full pool 0.2053 at 32 against 1.0000 at 64 (open) | bench-1 |
| Release latency | at most 8 cycles | 6 cycles | signoff-6 bench |
| Wait slots | 32 to 64, nearest 50,000 placed instances | 32 | place-6 |
| Placed instances (taps and fill aside) | about 50,000 | 66,383 at placement; 71,876 at the end | signoff-5 |
| Utilization | 52% | 52.3% at placement; 54.9% at the end | signoff-5 |
| Die | 4:1, at most 42,100 um2 | 409.32 x 102.33 um, 4.000:1, 41,886 um2; core 405.00 x 98.01 um | signoff-6 |
| SLVT share | at most 35% of instances | 10.4% (7,497 of 71,876) | signoff-5 |
| Spare cells | at least 2% of cell area, spread | 2.55% at the end; farthest free point 17.6 um from a spare flop (limit 20) | signoff-5 |
| Global-route overflow | none | 0 on every layer | signoff-5 |
| Static IR drop | at most 2% | 1.19% (fed at the M7 pin shapes) | signoff-6 |
| Power, workload at SS | - | 104.6 mW | signoff-6 |
| A1 setup reserve, credit check and round-robin mask | at least 60 ps at SS | 126.2 ps and 354.9 ps | signoff-6 |
| Mutants, coverage | 85% and 70% of mutants; coverage | 29 of 30 and 18 of 20; 100% of lines and branches | signoff-6 |
| Routing M1 to M7, DRC, LVS | clean | 0 opens, shorts or rule violations; DRC deck clean on its sampled windows; LVS pins traced (the kit has no device deck) | signoff-6 |

Layout and timing figures come from signoff-5 (`make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` in a fresh
build folder, stages built at commits 34de449 and 6a4c8b4) and its sign-off again as signoff-6 at commit
887680a, which wrote runs/signoff.csv. The bench figures come from signoff-6 and from `make bench-sizes`
(runs/bench-1.rst). Earlier runs are described in [runs/](runs/runs.rst).

## Closed and open

Closed:
- RTL of every unit at full size, with clock gates, synchronizers and SRAMs behind wrappers, and 32 wait slots
  with the full-pool path (dropped parse, retry, direct probe entries by turn); RTL freeze at commit 1f3c089.
  `NUM_WAIT_SLOTS` was set from the placed count: 77,093 instances at 64 slots and 62,367 at 32 in a trial of
  the same RTL (runs/place-6.rst), so 32 comes nearest 50,000; the frozen netlist places 66,383 on the 4:1 die.
- The self-checking top-level bench (twelve runs) and its reference model, with the model counterexamples as
  directed tests, now filling the 32-slot pool (dropped parses, direct probes, the retry turn, the case that
  deadlocks without probes, resets while queues retry, a microcode reload while a queue retries); a steady
  dispatch window beside the cold start; coverage and mutants in CI; the Murphi models
  (`make model`), with a third model of the full-pool path and its variants.
- The design review of the full-pool change (doc/design_review.rst, DR-24 to DR-29): the microcode-reload and
  head-write-edge faults are fixed in the RTL, the text faults in the documents.
- SDC for `func` and `shift`; the flow from ORFS synthesis through floorplan, power grid, taps, scan swap,
  global placement, spares, scan stitching, repair, detailed placement, clock trees with gate copies at the
  leaves and far registers moved to a nearer leaf, the scan reorder by leaf after the tree (hold cells after
  the tree 3,203 to 491), repair after the tree, global and detailed routing, a flavour-only ECO, fill, GDS and
  hand-off views.
- Spare cells spread: 270 clusters on a grid with a column in the strip east of D1 (17.6 um from a spare
  flop at most on signoff-5's final database).
- Own checks, each seen to fail on a bad input: the four-state reset simulation, the scan shift simulation
  through all 16 chains, the floorplan check (utilization, pin sides, macros, chains, layers, SLVT and spare
  share and spread), and the A1 setup reserve through the credit check and the round-robin mask
  (`make check-reserve-bad` asks for 1,000 ps and fails).

Closed in this round (signoff-5, signoff-6), each at its cause:
- The die, not only the core, is 4:1 (DR-30).
- Port hold is repaired with FF alone: with both corners loaded, the ports' reference register sat 24.7 ps
  after the FF mean that sign-off uses.
- The detailed route read the database from before the hold repair on the global routes; it now reads the
  repaired one.
- scan_en and test_mode are built as a designed tree after the clock tree's gate copies exist (spine along
  the strip, a subtree per tile, short leaves), instead of repair's 34-deep chain whose last nets spanned the
  die's height.
- The steady dispatch window reads 1.0; the full-pool rate at 32 and 64 slots is measured; four surviving
  mutants have tests, and coverage is 100%.
- CI stops after the scan stitch, with eleven flow threads beside the RTL checks' four. `.ci/run` on a clean
  clone of 887680a with an empty HOME passed in 33 minutes, beside the signoff-6 run on the same machine
  (global placement 22 minutes of it); alone it has not been timed, so the 20-minute aim is not shown met.

Open:
- DR-24: with 32 slots, heads that wait on counters nobody signals can fill the pool, and the other queues'
  parses are then dropped. Eight one-wait queues beside eight such heads run at 0.2053 operations a cycle,
  against 1.0000 at 64 slots, since each of their commands is parsed about five times (runs/bench-1.rst).
  The requirements keep the rate the same across 32 to 64 slots, so this is a deviation. The fix (slots held
  back for one-wait commands) changes the RTL and needs its own review and a new freeze; signoff/pending
  lists it.
- The workload's cold start misses one grant in 5,000 (0.9998) while the credits ramp: the parser completes
  exactly one command a cycle, so a pick lost to a descriptor fill is never won back (DR-23). The specified
  steady state reads 1.0.
- Mutants: the three survivors (a clock gate's reset term in staging, the parser's first-stage valid reset,
  and `core_ready` in the fetch's issue condition) cannot be shown by any input; the arguments are in
  runs/bench-1.rst.
- The placed count is 66,383 against about 50,000 at the smallest allowed pool; it is recorded, not padded or
  cut.
- A1 (the metal-only respin) has its specification, review (doc/design_review.rst, A1-1 to A1-6), RTL patch,
  model and bench patch, and ECO scripts on A0's routed database (runs/a1-eco-1.rst): the credit check by
  pin moves and two spare gates, the wrap flag by 26 spare cells, 85 nets routed again on signoff-5's
  database with every other wire unchanged, and sign-off's frozen (no cell added, removed, resized or moved)
  and equiv checks passing. The wrap flag is set one edge later than first specified (end of pin cycle 3),
  since A0's incrementer bit 15 had 55.8 ps of setup slack at SS in one bank. The A1 bench (`make a1-bench`)
  passes its 12 runs on the A1 RTL, and its ten A1 cases fail on A0's. A trial layer comparison of A0 and A1
  (runs/a1-layers-1.rst) finds every layer below M1 identical and differences on M1 to M7 and their vias
  only. A1's full sign-off, gate simulation of A1, A1's hand-off and release 1.0 have not run.
- The ECO with cells (`make eco_cells`, runs/eco-1.rst) repaired signoff-4's routed database in a trial: 22
  hold buffers and a repeater, only the 46 changed nets routed, every other wire identical (`compare_wires`,
  and `make eco-wires-bad` shows it failing on a cut wire), hold +4.7 ps and slew 312 ps at FF after it on the
  flow's own extraction. It was not signed off, and it is not in A0's chain, which closed without it.
- The hand-off views of signoff-5's database ([runs/handoff-2.rst](runs/handoff-2.rst)) read back clean and
  match flat timing within 0.4 ps on late arrivals, but their early clock-to-output is up to 17.5 ps late at
  FF, since each arc of write_timing_model has one table. Hold at the top's registers that the block feeds must
  be judged flat; `make check-handoff` fails on it.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout for the GDS, and `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through the scan stitch after global placement, the floorplan and scan check, and `signoff run --early` on that database |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make gds`, `make handoff` | on to the clock trees, routing, the ECO on the routed database, the final database and GDS; hand-off views in build/handoff/A0 (`HANDOFF_REVISION` and `HANDOFF_DB` for another database) |
| `make -k -j4 check-handoff` | the LEF against the layout, flat timing of the netlist, SPEF and SDC in OpenSTA, and the timing views against it |
| `make compare-layers A=... B=...`, `make compare-layers-bad` | two GDS files layer by layer, failing when a layer below M1 differs; and its two test inputs |
| `make picture`, `make pictures` | the routed layout picture, and the scaled copies in doc/img (ImageMagick) |
| `make signoff` | everything to GDS, then `signoff run signoff/oarlock.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation on the final netlist, and its five bad inputs |
| `make check-reserve`, `make check-reserve-bad` | setup slack kept for A1 through the credit check and the round-robin mask (60 ps at SS), and a run with an impossible reserve that must fail |
| `make a1-rtl`, `make a1-synth` | the A1 RTL (eco/a1_rtl.patch on a copy of rtl/) linted under build/a1, and its synthesis |
| `make a1 A1_BASE=...`, `make a1-timing`, `make a1-reserve` | the metal-only A1 database from A0's final one (default build/flow/final.odb) by eco/a1_credit.tcl and eco/a1_wrap.tcl, with only the changed nets routed, and its GDS in build/a1/flow; its timing in both modes and through every rewired net; the credit reserve |
| `make model` | the Murphi models (outside CI) |
| `make a1-bench` | the A1 testbench (tb/ with eco/a1_bench.patch) on the A1 RTL in build/a1/rtl, with signoff's simulator flags; `A1_RTL=rtl` runs it on A0, and `A1_RUNS=test=waits,case=wrap_read` makes single runs |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |
| `make bench-sizes` | the workload and rates runs at 32 and at 64 wait slots, figures side by side (outside CI, about 8 minutes) |

The four-state check was seen to fail on a bad input: `scripts/xcheck tests/cases/xcheck_bad/fifo_count_without_reset.patch`
stops with `XCHECK FAIL: sig_ready is unknown`, and with apb_bridge_no_req_reset.patch it stops with
`XCHECK FAIL: apb_pslverr is unknown`. `make check-floorplan-bad` builds two bad databases from
`CHECK_DB` and expects the floorplan check to fail on each: one macro rotated (tests/cases/rotate_macro.tcl,
`FAIL macro S0`) and a die 3.24 um taller, 3.877:1 (tests/cases/tall_die.tcl, `FAIL outline`, and the north
pins then fail their side); both failed as expected on the CI database of commit 6a4c8b4.
