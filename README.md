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

The design is **not signed off**. The RTL is frozen at commit bf73cdd. The latest whole `make signoff` (run
signoff-2, [runs/signoff-2.rst](runs/signoff-2.rst)) rebuilt the block from synthesis with the flow of commits
3528200 to e6081ac, which repairs hold with both corners loaded and again on the global routes, and adds an
ECO on the routed database. It reached

    SIGNOFF FAIL oarlock (not signed off): 24 passed; failed: electrical, record; open: slack, clocks, goals

in both modes, with the project's own scan shift, four-state reset, floorplan and A1-reserve checks passing
(spare spread aside). Hold in `func` is met at every corner. The remaining misses are few and traced: five of
the six setup misses and the electrical failure come from slow delay cells that the ECO used as wire
repeaters, one shift-mode hold path was never repaired, and one spare flop's clock pin is at 63.9 ps at TT.
`record` failed because the slacks moved from signoff-1's figures in runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | setup WNS -55.3 ps on 6 endpoints (signoff-1: -26.0 ps on 45); met at TT and FF and in `shift` | signoff-2 |
| Hold, every corner, both modes | 0 ps | `func` met (+8.5 ps at FF); `shift` -7.9 ps at FF on 1 endpoint, scan_in[15] (signoff-1: -51.4 ps on 55) | signoff-2 |
| Register clock-pin slew at TT | at most 60 ps | 63.87 ps on 1 of 12,094 pins (spare_051_flop) | signoff-2 |
| Liberty slew and capacitance | at most 320 ps, 23.04 fF | 602 ps on 2 pins of one ECO wire repeater and 331 ps on 13 test enables; 25.8 fF on the repeater | signoff-2 |
| Port register skew, `clk` | at most 53.3 ps | 41.3 ps at SS | signoff-2 |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 0.9998 (4,999 in 5,000 cycles) | bench workload |
| Release latency | at most 8 cycles | 6 cycles | bench latency |
| Placed instances (taps and fill aside) | about 50,000 | 77,093 at placement, 86,679 after the tree, repair and ECO | signoff-2 |
| Utilization | 52% | 52.2% at placement (11,487 um2 of cells and taps on the outline sized for 11,400); 56.0% at the end | signoff-2 |
| Die | 4:1 | 419.04 x 108.00 um, 45,256 um2; core 414.72 x 103.68 um | signoff-2 |
| SLVT share | at most 35% of instances | 10.2% | signoff-2 |
| Spare cells | at least 2% of cell area, spread | 2.38%; farthest point 31.0 um from a spare flop (limit 20) | signoff-2 |
| Global-route overflow | none | 0 on every layer | signoff-2 |
| Static IR drop | at most 2% | VDD 1.77%, VSS 1.87% (fed at the M7 pin shapes) | signoff-2 |
| Power, workload at SS | - | 107.4 mW | signoff-2 |
| A1 setup reserve, credit check and round-robin mask | at least 60 ps at SS | 112.9 ps and 411.5 ps | signoff-2 |
| Routing M1 to M7, DRC, LVS | clean | 0 opens, shorts or rule violations; DRC deck clean on 93 of 462 windows; LVS pins traced (the kit has no device deck) | signoff-2 |

Layout and timing figures come from run signoff-2: `make signoff FLOW_THREADS=8` in a fresh build folder,
whose stages were built by commits f55320a (to placement), 3528200 (clock tree to routing) and e6081ac (ECO)
with the same inputs as those commits' (each stage is stamped with the hash of its inputs), and whose
sign-off ran at commit e6081ac. The bench figures come from that run and from the CI rehearsals (`make ci` in
a clean clone) of commits 3528200 and 14b1858, whose RTL and bench are this README's. Each run is described
in [runs/](runs/runs.rst).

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
  folder). Passing in signoff-2: placement, grid, macros, routing, DRC (sampled windows), LVS (pins traced),
  IR, power, parasitics, corners, constraints, exceptions, SDC, crossings, structure, RTL and equivalence,
  gate-level simulation, size, bench, coverage and mutants; hold in `func` at every corner.
- Repair after the tree with both corners loaded, hold repair on the global routes, and an ECO stage on the
  routed database (extraction at both corners, slew, hold and setup repair, a new detailed route from the
  kept guides).
- Own checks, each seen to fail on a bad input: the four-state reset simulation, the scan shift simulation
  through all 16 chains (passed on the final netlist of signoff-2), the floorplan check (utilization, pin
  sides, macros, chains, layers, SLVT and spare share and spread), and the A1 setup reserve through the credit
  check and the round-robin mask (`make check-reserve-bad` asks for 1,000 ps and fails).
- The bench's check of dispatch during an APB reset is exact: queue 0 holds plain commands for engine 7, whose
  single credit returns as `presetn` falls, and the head must be dispatched within 19 cycles of that return. It
  passed on seeds 0 to 260, and failed at the first pulse when `select` was made to ignore heads during the APB
  reset. The readiness of the other queues' heads during a pulse is no longer checked.

Open (signoff/pending has a row for each):
- Setup at SS: -55.3 ps on 6 endpoints. The worst and three others run through two HB1xp67 delay cells that
  the ECO's `repair_design` took as wire repeaters, because the delay cells had been freed for the hold repair
  at the top of the stage; the same cell is the slew (602 ps) and capacitance (25.8 fF) failure. The sixth,
  -16.3 ps on a wait-pool path, moved from the extraction that the ECO repaired against when the block was
  routed again. flow/eco.tcl now frees the delay cells for hold alone and keeps 20 ps of setup margin; that
  ECO has not been through sign-off yet.
- Hold in `shift`: -7.9 ps at FF from `scan_in[15]` to the first register of its chain, a path that only the
  shift constraints time. The ECO now repairs hold in `shift` as well (not yet through sign-off).
- The ECO routes the whole block again (58 minutes): started on the routed wires, the detailed router reported
  about 1.59 million violations in its first pass whatever the edit, and the cause is not traced. A
  metal-only change will need that to work.
- Slew: 13 test-enable pins of wait-pool gate copies at 321 to 331 ps against 320; one register clock pin
  (`spare_051_flop`, at the far end of its leaf) at 63.9 ps at TT against 60.
- `record`: the slacks moved from signoff-1's figures in runs/signoff.csv by more than 2% of the period; the
  file is renewed with `--record` once a run is kept.
- The workload measures 0.9998 operations a cycle against 1.0. The parser completes exactly one command a
  cycle, so the picks that descriptor fills cost during the credit ramp are never won back and one cycle in
  5,000 has no grant (doc/design_review.rst, DR-23). A fix needs a cache that takes a fill beside a lookup, or
  parse-ahead storage.
- The strip east of D1 is 31 um from a spare flop (limit 20).
- `NUM_WAIT_SLOTS` is 64. The placed count is above 50,000 at every size from 32 to 64, so 32 comes nearest,
  but the pool-full path that sizes below 64 need is not built.
- Hold repair after the tree puts 3,203 delay cells (2.3% of area) mostly on scan paths between leaves, and
  another 974 come on the global routes and in the ECO. The chains are not reordered after the tree, and the
  tree's leaves arrive up to 84 ps apart at FF after routing (106 ps of skew at SS in signoff-2).
- Three mutants of the current draw survive (29 of 30 and 18 of 20 caught in signoff-2). None changes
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
