# Oarlock-CSE

Oarlock-CSE is the command-stream front end of an edge inference accelerator. It fetches 128-bit commands for
16 hardware queues from rings in DRAM over an AXI4 read master, stages 64 commands per queue in four SRAMs,
decodes each with a microcoded parser, holds it until its waits on 2,048 hardware event counters are met, and
dispatches it to one of eight compute engines with credit flow control. It is one flat block, `oarlock`, in
ASAP7 at 937.5 MHz with 13 SRAM macros.

![Routed layout of the frozen netlist](doc/img/signoff-4_route.png)

The specification is [doc/plan.rst](doc/plan.rst) (clocks, pipeline, floorplan) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers). The review table is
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
(hold, slew, dispatch rate) stands in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | setup met in both modes at every corner, worst +15.9 ps (signoff-3: -21.9 ps on 39 endpoints) | signoff-4 |
| Hold, every corner, both modes | 0 ps | -18.3 ps at FF on 9 AXI read-data input paths in func (TNS -89 ps), 10 in shift (signoff-3: -8.7 ps on 1) | signoff-4 |
| Register clock-pin slew at TT | at most 60 ps | 36.8 ps worst of 10,790 pins (signoff-3: 62.83 ps) | signoff-4 |
| Liberty slew and capacitance | at most 320 ps, 23.04 fF | slew 371 ps at FF, 362 ps at SS on 15 scan-enable pins of wait-slot clock gates; capacitance met | signoff-4 |
| Port register skew, `clk` | at most 53.3 ps | 32.0 ps at SS | signoff-4 |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 0.9998 (4,999 in 5,000 cycles) | bench workload |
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
  deadlocks without probes, resets while queues retry); coverage and mutants in CI; the Murphi models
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
- The workload measures 0.9998 operations a cycle against 1.0. The parser completes exactly one command a
  cycle, so the picks that descriptor fills cost during the credit ramp are never won back and one cycle in
  5,000 has no grant (doc/design_review.rst, DR-23). A fix needs a cache that takes a fill beside a lookup, or
  parse-ahead storage.
- With 32 slots, heads that wait on counters nobody signals can fill the pool, and the other queues' parses
  are then dropped, so the rate falls below one a cycle (DR-24). The interface states the pool condition; the
  rate under a full pool is not measured.
- Mutants: 27 of 30 and 17 of 20 caught in signoff-4 (limits 85% and 70%). The six survivors are listed in
  runs/signoff-4.rst and have no new test yet; two of them (the parser's first-stage valid reset, `core_ready`
  in the fetch's issue condition) survived earlier draws too. Line coverage is 99.7%: the fill-way update for a
  fill that meets a hit of its own set in its arrival cycle (rtl/desc_cache.v:198 and 199) is not reached.
- The placed count is 66,357 against about 50,000 at the smallest allowed pool; it is recorded, not padded or
  cut.
- A metal-only change (A1) needs an ECO that adds cells and routes only their nets. The flavour-only ECO adds
  none, and the detailed router, started on the routed wires, reworks the whole block (about 22 minutes for an
  unchanged database in a trial on signoff-3's route); a recipe that keeps the untouched wiring is not in the
  flow yet.
- CI takes about 30 to 40 minutes against the 20-minute aim (global placement is 13 minutes of it).
- `make handoff` was not run on signoff-4. flow/handoff.tcl now writes the timing views without the port
  driving cell and reads its SPEF back first; neither change has been run.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout for the GDS, and `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make gds`, `make handoff` | on to the clock trees, routing, the ECO on the routed database, the final database and GDS; hand-off views |
| `make picture`, `make pictures` | the routed layout picture, and the scaled copies in doc/img (ImageMagick) |
| `make signoff` | everything to GDS, then `signoff run signoff/oarlock.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation on the final netlist, and its five bad inputs |
| `make check-reserve`, `make check-reserve-bad` | setup slack kept for A1 through the credit check and the round-robin mask (60 ps at SS), and a run with an impossible reserve that must fail |
| `make a1-rtl`, `make a1-synth` | the A1 RTL (eco/a1_rtl.patch on a copy of rtl/) linted under build/a1, and its synthesis |
| `make a1 A1_BASE=...`, `make a1-timing`, `make a1-reserve` | the metal-only A1 database from A0's final one (default build/flow/final.odb) by eco/a1_credit.tcl and eco/a1_wrap.tcl, with only the changed nets routed, and its GDS in build/a1/flow; its timing in both modes and through every rewired net; the credit reserve |
| `make model` | the Murphi models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |

The four-state check was seen to fail on a bad input: `scripts/xcheck tests/cases/xcheck_bad/fifo_count_without_reset.patch`
stops with `XCHECK FAIL: sig_ready is unknown`, and with apb_bridge_no_req_reset.patch it stops with
`XCHECK FAIL: apb_pslverr is unknown`. The floorplan check was seen to fail on a database with one macro
rotated (tests/cases/rotate_macro.tcl).
