# Oarlock-CSE

Oarlock-CSE is the command-stream front end of an edge inference accelerator. It fetches 128-bit commands for
16 hardware queues from rings in DRAM over an AXI4 read master, stages 64 commands per queue in four SRAMs,
decodes each with a microcoded parser, holds it until its waits on 2,048 hardware event counters are met, and
dispatches it to one of eight compute engines with credit flow control. It is one flat block, `oarlock`, in
ASAP7 at 937.5 MHz with 13 SRAM macros.

![Routed layout of the frozen netlist](doc/img/signoff-3_route.png)

The specification is [doc/plan.rst](doc/plan.rst) (clocks, pipeline, floorplan) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers). The review table is
[doc/design_review.rst](doc/design_review.rst) and the event-protocol models are described in
[doc/models.rst](doc/models.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit bf73cdd. The latest whole `make signoff` runs
rebuilt the block from synthesis with the flow of commits 3528200 to e6081ac (signoff-2,
[runs/signoff-2.rst](runs/signoff-2.rst)), which repairs hold with both corners loaded and again on the global
routes and adds an ECO on the routed database, and then ran the ECO of commit 28e62e6 again on the same routed
database (signoff-3, [runs/signoff-3.rst](runs/signoff-3.rst)). signoff-3 reached

    SIGNOFF FAIL oarlock (not signed off): 24 passed; failed: electrical; open: slack, clocks, goals

in both modes, with the project's own scan shift, four-state reset, floorplan and A1-reserve checks passing
(spare spread aside). `electrical` failed only on a pending row that no longer matched a failure (removed);
every other miss stands in signoff/pending. The block lands within about 22 ps of closure at SS, but each
ECO routes the whole block again in detail, which moves other paths by as much, so the ECO alone does not
converge.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | setup WNS -21.9 ps on 39 endpoints, TNS -444 ps (signoff-2: -55.3 ps on 6; signoff-1: -26.0 ps on 45); met at TT and FF and in `shift` | signoff-3 |
| Hold, every corner, both modes | 0 ps | -8.7 ps at FF on 1 scan path in both modes (signoff-2: func met, shift -7.9 ps; signoff-1: -51.4 ps on 55) | signoff-3 |
| Register clock-pin slew at TT | at most 60 ps | 62.83 ps on 1 of 12,094 pins (spare_051_flop) | signoff-3 |
| Liberty slew and capacitance | at most 320 ps, 23.04 fF | 349 ps on 3 test enables of head clock gates; capacitance met (signoff-1: 433 ps on 243 pins) | signoff-3 |
| Port register skew, `clk` | at most 53.3 ps | 40.9 ps at SS | signoff-3 |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 0.9998 (4,999 in 5,000 cycles) | bench workload |
| Release latency | at most 8 cycles | 6 cycles | bench latency |
| Placed instances (taps and fill aside) | about 50,000 | 77,093 at placement, 86,722 after the tree, repair and ECO | signoff-3 |
| Utilization | 52% | 52.2% at placement (11,487 um2 of cells and taps on the outline sized for 11,400); 56.0% at the end | signoff-3 |
| Die | 4:1 | 419.04 x 108.00 um, 45,256 um2; core 414.72 x 103.68 um | signoff-3 |
| SLVT share | at most 35% of instances | 10.3% | signoff-3 |
| Spare cells | at least 2% of cell area, spread | 2.38%; farthest point 31.0 um from a spare flop (limit 20) | signoff-3 |
| Global-route overflow | none | 0 on every layer | signoff-2 |
| Static IR drop | at most 2% | VDD 1.77%, VSS 1.87% (fed at the M7 pin shapes) | signoff-3 |
| Power, workload at SS | - | 107.4 mW | signoff-3 |
| A1 setup reserve, credit check and round-robin mask | at least 60 ps at SS | 122.9 ps and 412.9 ps | signoff-3 |
| Routing M1 to M7, DRC, LVS | clean | 0 opens, shorts or rule violations; DRC deck clean on 93 of 462 windows; LVS pins traced (the kit has no device deck) | signoff-3 |

Layout and timing figures come from run signoff-3 unless the row names signoff-2: signoff-2 is `make signoff
FLOW_THREADS=8` in a fresh build folder, whose stages were built by commits f55320a (to placement), 3528200
(clock tree to routing) and e6081ac (ECO) with the same inputs as those commits' (each stage is stamped with
the hash of its inputs), with its sign-off at e6081ac; signoff-3 rebuilt the ECO and the stages after it at
commit 28e62e6 and ran `make signoff SIGNOFF_FLAGS=--record` there, which wrote runs/signoff.csv. The bench figures come from both runs and from
the CI rehearsals (`make ci` in a clean clone) of commits 3528200 and 14b1858, whose RTL and bench are this
README's. Each run is described in [runs/](runs/runs.rst).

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
- Whole `make signoff` runs to a sign-off verdict (signoff-1 from a fresh clone, signoff-2 from a fresh build
  folder, signoff-3 after a second ECO). Passing in signoff-3: placement, grid, macros, routing, DRC (sampled windows), LVS (pins traced),
  IR, power, parasitics, corners, constraints, exceptions, SDC, crossings, structure, RTL and equivalence,
  gate-level simulation, size, bench, coverage and mutants; capacitance, and hold at TT and SS.
- Repair after the tree with both corners loaded, hold repair on the global routes, and an ECO stage on the
  routed database (extraction at both corners, slew, hold and setup repair, a new detailed route from the
  kept guides).
- Own checks, each seen to fail on a bad input: the four-state reset simulation, the scan shift simulation
  through all 16 chains (passed on the final netlists of signoff-2 and signoff-3), the floorplan check
  (utilization, pin sides, macros, chains, layers, SLVT and spare share and spread), and the A1 setup reserve
  through the credit check and the round-robin mask (`make check-reserve-bad` asks for 1,000 ps and fails).
- The bench's check of dispatch during an APB reset is exact: queue 0 holds plain commands for engine 7, whose
  single credit returns as `presetn` falls, and the head must be dispatched within 19 cycles of that return. It
  passed on seeds 0 to 260, and failed at the first pulse when `select` was made to ignore heads during the APB
  reset. The readiness of the other queues' heads during a pulse is no longer checked.

Open (signoff/pending has a row for each):
- Setup at SS: -21.9 ps on 39 endpoints (descriptor-cache and wait-pool paths). Hold: -8.7 ps at FF on one
  scan path. The ECO repairs both on the extracted wires (setup to +20 ps, hold to +10 ps) and then routes the
  whole block again in detail, which moves other paths by up to 42 ps, so its rounds do not converge.
- The ECO routes the whole block again (about an hour) because the detailed router, started on the routed
  wires, reported about 1.59 million violations in its first pass whatever the edit (486 or 343 nets to
  route); the cause is not traced. A metal-only change will need that to work.
- Slew: 3 test enables of head clock gates at 349 ps against 320; one register clock pin (`spare_051_flop`,
  at the far end of its leaf) at 62.8 ps at TT against 60.
- The workload measures 0.9998 operations a cycle against 1.0. The parser completes exactly one command a
  cycle, so the picks that descriptor fills cost during the credit ramp are never won back and one cycle in
  5,000 has no grant (doc/design_review.rst, DR-23). A fix needs a cache that takes a fill beside a lookup, or
  parse-ahead storage.
- The strip east of D1 is 31 um from a spare flop (limit 20).
- `NUM_WAIT_SLOTS` is 64. The placed count is above 50,000 at every size from 32 to 64, so 32 comes nearest,
  but the pool-full path that sizes below 64 need is not built.
- Hold repair after the tree puts 3,203 delay cells (2.3% of area) mostly on scan paths between leaves, and
  another 976 come on the global routes and in the ECO. The chains are not reordered after the tree, and the
  tree's leaves arrive up to 84 ps apart at FF after routing (106 ps of skew at SS in signoff-2 and signoff-3).
- Three mutants of the current draw survive (29 of 30 and 18 of 20 caught in signoff-2 and signoff-3). None changes
  behaviour that the specification fixes, so none has a test: slot 54 keeping its probe after a broadcast of
  its own counter (one extra bank read, whose order against the update is free), the reset of the parser's first-stage valid (rtl/parser.v:153; the
  two-stage reset synchronizer clears `core_ready` first, so the flop cannot act), and `core_ready` in the
  fetch's issue condition (rtl/fetch.v:235; ENABLE can only be set while the core is ready and is cleared by
  the same reset). They rest on that reasoning and on simulation that compared every output of the
  twelve runs with the mutant applied by hand; no formal proof was run, and the bench activates the first two
  only in scratch tests that are not committed.
- `make handoff` ran on signoff-1's database (one session a corner: SS and FF Liberty and SPEF, LEF, netlist,
  SDC for both modes). Its timing views were written straight after the extraction, which left the timer with
  pin loads only; flow/handoff.tcl now reads its SPEF back first, and has not been run since. The views were
  not checked at a top level, nor whether the Liberty arcs include the SDC's port driving cell.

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
| `make model` | the Murphi models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |

The four-state check was seen to fail on a bad input: `scripts/xcheck tests/cases/xcheck_bad/fifo_count_without_reset.patch`
stops with `XCHECK FAIL: sig_ready is unknown`, and with apb_bridge_no_req_reset.patch it stops with
`XCHECK FAIL: apb_pslverr is unknown`. The floorplan check was seen to fail on a database with one macro
rotated (tests/cases/rotate_macro.tcl).
