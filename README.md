# Oarlock-CSE

Oarlock-CSE is the command-stream front end of an edge inference accelerator. It fetches 128-bit commands for
16 hardware queues from rings in DRAM over an AXI4 read master, stages 64 commands per queue in four SRAMs,
decodes each with a microcoded parser, holds it until its waits on 2,048 hardware event counters are met, and
dispatches it to one of eight compute engines with credit flow control. It is one flat block, `oarlock`, in
ASAP7 at 937.5 MHz with 13 SRAM macros.

![Routed layout of the frozen netlist](doc/img/signoff-1_route.png)

The specification is [doc/plan.rst](doc/plan.rst) (clocks, pipeline, floorplan) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers). The review table is
[doc/design_review.rst](doc/design_review.rst) and the event-protocol models are described in
[doc/models.rst](doc/models.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit bf73cdd. The first whole `make signoff`, from a
fresh clone to GDS (run signoff-1, [runs/signoff-1.rst](runs/signoff-1.rst), flow at commit 70c3031), reached
the verdict

    SIGNOFF FAIL oarlock (not signed off): 23 passed; failed: slack, clocks, electrical, record; open: goals

in both modes, with the project's own scan shift, four-state reset and floorplan checks passing (spare spread
aside). Every failing item now stands in signoff/pending with its figure and cause, except `record`, whose
figures were then written to runs/signoff.csv; no repair has yet been run on the routed database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | setup WNS -26.0 ps on 45 endpoints (wait-pool pending paths); met at TT and FF and in `shift` | signoff-1 |
| Hold, every corner, both modes | 0 ps | FF -51.4 ps on 55 endpoints, SS -28.9 ps on 8 (scan paths between leaves) | signoff-1 |
| Register clock-pin slew at TT | at most 60 ps | 60.18 ps on 4 of 12,094 pins | signoff-1 |
| Liberty slew | at most 320 ps | 433 ps on 243 pins, 194 of them test enables of clock-gate copies | signoff-1 |
| Port register skew, `clk` | at most 53.3 ps | 40.8 ps at SS | signoff-1 |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 0.9998 (4,999 in 5,000 cycles) | bench workload |
| Release latency | at most 8 cycles | 6 cycles | bench latency |
| Placed instances (taps and fill aside) | about 50,000 | 77,093 at placement, 85,739 after the tree and repair | signoff-1 |
| Utilization | 52% | 52.2% at placement (11,487 um2 of cells and taps on the outline sized for 11,400) | signoff-1 |
| Die | 4:1 | 419.04 x 108.00 um, 45,256 um2; core 414.72 x 103.68 um | signoff-1 |
| SLVT share | at most 35% of instances | 10.4% | signoff-1 |
| Spare cells | at least 2% of cell area, spread | 2.40%; farthest point 31.0 um from a spare flop (limit 20) | signoff-1 |
| Global-route overflow | none | 0 on every layer | signoff-1 |
| Static IR drop | at most 2% | VDD 1.77%, VSS 1.87% (fed at the M7 pin shapes) | signoff-1 |
| Power, workload at SS | - | 107 mW | signoff-1 |
| Routing M1 to M7, DRC, LVS | clean | 0 opens, shorts or rule violations; DRC deck clean on 93 of 462 windows; LVS pins traced (the kit has no device deck) | signoff-1 |

Layout and timing figures come from run signoff-1: `make signoff FLOW_THREADS=8` in a fresh clone, whose
stages were built by commits bf73cdd to 70c3031 with the same inputs (each stage is stamped with the hash of
its inputs), and whose sign-off ran at commit 70c3031 with the bench of 2c5e2db. The bench figures come from
that run and from the CI rehearsals (`make ci` in a clean clone) of commits 2c5e2db and d71cf4d, whose RTL
and bench are this README's. Each run
is described in [runs/](runs/runs.rst).

## Closed and open

Closed:
- RTL of every unit at full size, with clock gates, synchronizers and SRAMs behind wrappers; RTL freeze at
  commit bf73cdd, with the outline derived from the frozen netlist (doc/plan.rst, Floorplan).
- The self-checking top-level bench (twelve runs) and its reference model, with the model counterexamples as
  directed tests; coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20 in control logic, both in
  CI; the Murphi models (`make model`).
- SDC for `func` and `shift`; the flow from ORFS synthesis through floorplan, power grid, taps, scan swap,
  global placement, spares, scan stitching, repair, detailed placement, clock trees with gate copies at the
  leaves, repair after the tree, global and detailed routing, fill, GDS and hand-off views.
- A whole `make signoff` from a fresh clone to a sign-off verdict (signoff-1). Passing there: placement, grid,
  macros, routing, DRC (sampled windows), LVS (pins traced), IR, power, parasitics, corners, constraints,
  exceptions, SDC, crossings, structure, RTL and equivalence, gate-level simulation, size, bench, coverage and
  mutants.
- Own checks, each seen to fail on a bad input: the four-state reset simulation, the scan shift simulation
  through all 16 chains (passed on the final netlist of signoff-1), and the floorplan check (utilization, pin
  sides, macros, chains, layers, SLVT and spare share and spread).
- The bench's check of dispatch during an APB reset is exact: queue 0 holds plain commands for engine 7, whose
  single credit returns as `presetn` falls, and the head must be dispatched within 19 cycles of that return. It
  passed on seeds 0 to 260, and failed at the first pulse when `select` was made to ignore heads during the APB
  reset. The readiness of the other queues' heads during a pulse is no longer checked.

Open (signoff/pending has a row for each):
- Setup at SS after routing: -26.0 ps on 45 wait-pool paths. Hold: -51.4 ps at FF on 55 scan paths between
  leaves, whose skew grew after routing. Neither is repaired on the routed database yet. A trial ECO after
  signoff-1 (extraction per corner, every placed cell locked, repair_design, hold and setup repair, the 343
  changed nets' wires removed, incremental global route, detailed route) repaired 24 slew nets, 90 hold
  endpoints (to +5.0 ps) and 45 setup endpoints (to +0.19 ps) on OpenROAD's extraction, but its detailed
  route reported 1,582,283 violations at 40% of the first pass (41 GB) and was stopped. It is not in the
  flow; finding why the router treats the untouched wiring so is the next step.
- Slew: 243 pins over 320 ps at SS, 194 of them test enables of clock-gate copies added after the scan-enable
  tree was built; 4 register clock pins at 60.18 ps at TT against 60.
- `record`: signoff-1 ran without `--record`, so there was no runs/signoff.csv to compare with. A second
  sign-off run on the same database with `--record` wrote runs/signoff.csv (same verdict and figures), which
  the next run compares with.
- The workload measures 0.9998 operations a cycle against 1.0. The parser completes exactly one command a
  cycle, so the picks that descriptor fills cost during the credit ramp are never won back and one cycle in
  5,000 has no grant (doc/design_review.rst, DR-23). A fix needs a cache that takes a fill beside a lookup, or
  parse-ahead storage.
- The strip east of D1 is 31 um from a spare flop (limit 20).
- `NUM_WAIT_SLOTS` is 64. The placed count is above 50,000 at every size from 32 to 64, so 32 comes nearest,
  but the pool-full path that sizes below 64 need is not built.
- Hold repair after the tree puts 234 delay cells (2.3% of area) on scan paths; the chains are not reordered
  after the tree.
- Four mutants of the current draw survive (28 of 30 and 18 of 20 caught). None changes behaviour that the
  specification fixes, so none has a test: the reset term of a staging entry's clock gate (the entry is read
  only while valid), slot 54 keeping its probe after a broadcast of its own counter (one extra bank read,
  whose order against the update is free), the reset of the parser's first-stage valid (rtl/parser.v:153; the
  two-stage reset synchronizer clears `core_ready` first, so the flop cannot act), and `core_ready` in the
  fetch's issue condition (rtl/fetch.v:235; ENABLE can only be set while the core is ready and is cleared by
  the same reset). The last three rest on that reasoning and on simulation that compared every output of the
  twelve runs with the mutant applied by hand; no formal proof was run, and the bench activates the second and
  third only in scratch tests that are not committed.
- `make handoff` ran on signoff-1's database (one session a corner: SS and FF Liberty and SPEF, LEF, netlist,
  SDC for both modes; clk to `disp_valid[0]` 334 ps at SS into 1.44 fF). The views were not checked at a top
  level, nor whether the Liberty arcs include the SDC's port driving cell (they were written with it set).

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout for the GDS, and `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make gds`, `make handoff` | on to the clock trees, routing, the ECO on the routed database, the final database and GDS; hand-off views |
| `make picture`, `make pictures` | the routed layout picture, and the scaled copies in doc/img (ImageMagick) |
| `make signoff` | everything to GDS, then `signoff run signoff/oarlock.toml` and the project's own checks |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation on the final netlist, and its five bad inputs |
| `make check-reserve`, `make check-reserve-bad` | setup slack kept for A1 through the credit check and the round-robin mask (60 ps at SS), and a run with an impossible reserve that must fail |
| `make model` | the Murphi models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |

The four-state check was seen to fail on a bad input: `scripts/xcheck tests/cases/xcheck_bad/fifo_count_without_reset.patch`
stops with `XCHECK FAIL: sig_ready is unknown`, and with apb_bridge_no_req_reset.patch it stops with
`XCHECK FAIL: apb_pslverr is unknown`. The floorplan check was seen to fail on a database with one macro
rotated (tests/cases/rotate_macro.tcl).
