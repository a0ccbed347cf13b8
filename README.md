# Oarlock-CSE

Oarlock-CSE is the command-stream front end of an edge inference accelerator. It fetches 128-bit commands for
16 hardware queues from rings in DRAM over an AXI4 read master, stages 64 commands per queue in four SRAMs,
decodes each with a microcoded parser, holds it until its waits on 2,048 hardware event counters are met, and
dispatches it to one of eight compute engines with credit flow control. It is one flat block, `oarlock`, in
ASAP7 at 937.5 MHz with 13 SRAM macros.

![Routed layout of the frozen netlist](doc/img/signoff-4_route.png)

The specification is [doc/plan.rst](doc/plan.rst) (clocks, pipeline, floorplan) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers). Chip integration starts from
[doc/integration.rst](doc/integration.rst) (outline, pins, clocks, budgets, power, views). The review table is
[doc/design_review.rst](doc/design_review.rst) and the event-protocol models are described in
[doc/models.rst](doc/models.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 1f3c089 with `NUM_WAIT_SLOTS` at 32 and the
full-pool path that sizes below 64 need, and the outline is derived from that netlist (doc/plan.rst,
Floorplan). The latest whole `make signoff` (signoff-4, [runs/signoff-4.rst](runs/signoff-4.rst)) rebuilt the
block from synthesis in a fresh build folder, with the scan chains stitched again after the clock tree and an
ECO that changes threshold flavours only, and reached

    SIGNOFF FAIL oarlock (not signed off): 24 passed; failed: slack, clocks; open: electrical, goals

with the project's own checks passing: four-state reset, scan shift through all 16 reordered chains, the
floorplan check on the final database (spare spread included) and the A1 reserve. `slack` and `clocks`
failed each also on a pending row that no longer matched a failure (setup and clock-pin slew are now met).
With both rows removed, `signoff run signoff/oarlock.toml` on the same database at commit bb259d9 reached
`SIGNOFF OPEN oarlock (not signed off): 26 passed; open: slack, electrical, goals`: every remaining miss
(hold, slew, dispatch rate) stood in signoff/pending. The bench's dispatch figure is now taken over a steady
window, where it reads 1.0, so its pending row is gone; no whole sign-off run has been made since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | setup met in both modes at every corner, worst +15.9 ps (signoff-3: -21.9 ps on 39 endpoints) | signoff-4 |
| Hold, every corner, both modes | 0 ps | -18.3 ps at FF on 9 AXI read-data input paths in func (TNS -89 ps), 10 in shift (signoff-3: -8.7 ps on 1) | signoff-4 |
| Register clock-pin slew at TT | at most 60 ps | 36.8 ps worst of 10,790 pins (signoff-3: 62.83 ps) | signoff-4 |
| Liberty slew and capacitance | at most 320 ps, 23.04 fF | slew 371 ps at FF, 362 ps at SS on 15 scan-enable pins of wait-slot clock gates; capacitance met | signoff-4 |
| Port register skew, `clk` | at most 53.3 ps | 32.0 ps at SS | signoff-4 |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 1.0000 in a steady 4,000-cycle window; 0.9998 over the cold start (4,999 in 5,000 cycles) | bench workload |
| Dispatch rate of eight one-wait queues beside a full pool | - | 0.2053 at 32 slots, 1.0000 at 64 | bench rates, runs/bench-1.rst |
| Release latency | at most 8 cycles | 6 cycles | bench latency |
| Wait slots | 32 to 64, nearest 50,000 placed instances | 32 | place-6 |
| Placed instances (taps and fill aside) | about 50,000 | 66,357 at placement; 71,172 at the end | signoff-4 |
| Utilization | 52% | 52.3% at placement (9,804 um2 of cells and taps on the outline sized for 9,730); 54.4% at the end | signoff-4 |
| Die | 4:1 | 402.84 x 103.95 um, 41,875 um2; core 398.52 x 99.63 um | signoff-4 |
| SLVT share | at most 35% of instances | 10.2% (7,275 of 71,172) | signoff-4 |
| Spare cells | at least 2% of cell area, spread | 2.65% at the end; farthest point 12.9 um from a spare flop at placement (limit 20) | signoff-4 |
| Global-route overflow | none | 0 on every layer | signoff-4 |
| Static IR drop | at most 2% | VDD 1.64%, VSS 1.59% (fed at the M7 pin shapes) | signoff-4 |
| Power, workload at SS | - | 104.3 mW | signoff-4 |
| A1 setup reserve, credit check and round-robin mask | at least 60 ps at SS | 118.9 ps and 312.5 ps | signoff-4 |
| Routing M1 to M7, DRC, LVS | clean | 0 opens, shorts or rule violations; DRC deck clean on its sampled windows; LVS pins traced (the kit has no device deck) | signoff-4 |

Layout and timing figures come from run signoff-4: `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` in a
fresh build folder, whose stages were built by commits 1f3c089 (to placement), faedc13 (clock tree to
detailed route) and 68ba19c (ECO, final database, GDS and the sign-off run), each stage stamped with the hash
of its inputs; it wrote runs/signoff.csv. The bench figures come from the same run and from the CI rehearsal
of commit 6145557 (`.ci/run` in a clean clone with an empty HOME, passed in 37 minutes beside the route).
Earlier runs (signoff-1 to signoff-3, at 64 wait slots) are described in [runs/](runs/runs.rst).

## Closed and open

Closed:
- RTL of every unit at full size, with clock gates, synchronizers and SRAMs behind wrappers, and 32 wait slots
  with the full-pool path (dropped parse, retry, direct probe entries by turn); RTL freeze at commit 1f3c089.
  `NUM_WAIT_SLOTS` was set from the placed count: 77,093 instances at 64 slots and 62,367 at 32 in a trial of
  the same RTL (runs/place-6.rst), so 32 comes nearest 50,000; the frozen netlist places 66,357.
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
- Spare cells spread: the strip east of D1 now holds a column of clusters (12.9 um from a spare flop at most).
- Own checks, each seen to fail on a bad input: the four-state reset simulation, the scan shift simulation
  through all 16 chains, the floorplan check (utilization, pin sides, macros, chains, layers, SLVT and spare
  share and spread), and the A1 setup reserve through the credit check and the round-robin mask
  (`make check-reserve-bad` asks for 1,000 ps and fails).

Open (signoff/pending has a row for each):
- Hold at FF: -18.3 ps on 9 AXI read-data input paths (for example `axi_rdata[115]` to `u_fetch.beat_data[115]`),
  repaired to +10 ps on the global routes. The ECO changes flavours only and adds no delay cell, and it found
  no cell on these paths to slow.
- Slew: 15 scan-enable pins of the wait-slot clock gates at up to 371 ps at FF (362 ps at SS) against 320 ps;
  the ECO adds no repeater.
- With 32 slots, heads that wait on counters nobody signals can fill the pool, and the other queues' parses
  are then dropped (DR-24). Eight one-wait queues beside eight such heads run at 0.2053 operations a cycle,
  against 1.0000 at 64 slots, since each of their commands is parsed about five times (runs/bench-1.rst).
  The interface states the pool condition.
- The workload's cold start still misses one grant in 5,000 (0.9998): the parser completes exactly one
  command a cycle, so a pick lost to a descriptor fill during the credit ramp is never won back (DR-23). Its
  steady window, with the descriptors cached, reads 1.0.
- Mutants: 29 of 30 and 18 of 20 caught in `make function` (limits 85% and 70%; signoff-4 read 27 and 17).
  The three survivors (a clock gate's reset term in staging, the parser's first-stage valid reset, and
  `core_ready` in the fetch's issue condition) cannot be shown by any input; the arguments are in
  runs/bench-1.rst. Line and branch coverage are 100%.
- The placed count is 66,357 against about 50,000 at the smallest allowed pool; it is recorded, not padded or
  cut.
- A metal-only change (A1) needs an ECO that adds cells and routes only their nets. The flavour-only ECO adds
  none, and the detailed router, started on the routed wires, reworks the whole block (about 22 minutes for an
  unchanged database in a trial on signoff-3's route); a recipe that keeps the untouched wiring is not in the
  flow yet.
- CI takes about 30 to 40 minutes against the 20-minute aim (global placement is 13 minutes of it).
- The hand-off views of A0 (signoff-4's database, [runs/handoff-1.rst](runs/handoff-1.rst)) read back clean,
  but their early clock-to-output is up to 18.5 ps late at FF, since each arc of write_timing_model has one
  table. Hold at the top's registers that the block feeds must be judged flat; `make check-handoff` fails on it.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout for the GDS, and `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make gds`, `make handoff` | on to the clock trees, routing, the ECO on the routed database, the final database and GDS; hand-off views in build/handoff/A0 (`HANDOFF_REVISION` and `HANDOFF_DB` for another database) |
| `make -k -j4 check-handoff` | the LEF against the layout, flat timing of the netlist, SPEF and SDC in OpenSTA, and the timing views against it |
| `make compare-layers A=... B=...`, `make compare-layers-bad` | two GDS files layer by layer, failing when a layer below M1 differs; and its two test inputs |
| `make picture`, `make pictures` | the routed layout picture, and the scaled copies in doc/img (ImageMagick) |
| `make signoff` | everything to GDS, then `signoff run signoff/oarlock.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation on the final netlist, and its five bad inputs |
| `make check-reserve`, `make check-reserve-bad` | setup slack kept for A1 through the credit check and the round-robin mask (60 ps at SS), and a run with an impossible reserve that must fail |
| `make model` | the Murphi models (outside CI) |
| `make a1-rtl`, `make a1-synth` | the A1 copy of rtl/ with eco/a1_rtl.patch applied and linted in `build/a1/`, and its synthesis with the A0 script and settings in `build/a1/flow/` |
| `make a1-bench` | the A1 testbench (tb/ with eco/a1_bench.patch) on the A1 RTL in build/a1/rtl, with signoff's simulator flags; `A1_RTL=rtl` runs it on A0, and `A1_RUNS=test=waits,case=wrap_read` makes single runs |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |
| `make bench-sizes` | the workload and rates runs at 32 and at 64 wait slots, figures side by side (outside CI, about 8 minutes) |

The four-state check was seen to fail on a bad input: `scripts/xcheck tests/cases/xcheck_bad/fifo_count_without_reset.patch`
stops with `XCHECK FAIL: sig_ready is unknown`, and with apb_bridge_no_req_reset.patch it stops with
`XCHECK FAIL: apb_pslverr is unknown`. `make check-floorplan-bad` builds two bad databases from
`CHECK_DB` and expects the floorplan check to fail on each: one macro rotated (tests/cases/rotate_macro.tcl,
`FAIL macro S0`) and a die 3.24 um taller, 3.877:1 (tests/cases/tall_die.tcl, `FAIL outline`, and the north
pins then fail their side); both failed as expected on the CI database of commit 6a4c8b4.
