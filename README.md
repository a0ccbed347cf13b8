# Oarlock-CSE

Oarlock-CSE is the command-stream front end of an edge inference accelerator. It fetches 128-bit commands for
16 hardware queues from rings in DRAM over an AXI4 read master, stages 64 commands per queue in four SRAMs,
decodes each with a microcoded parser, holds it until its waits on 2,048 hardware event counters are met, and
dispatches it to one of eight compute engines with credit flow control. It is one flat block, `oarlock`, in
ASAP7 at 937.5 MHz with 13 SRAM macros.

![Placement of the trial netlist](doc/img/place.png)

The specification is [doc/plan.rst](doc/plan.rst) (clocks, pipeline, floorplan) and
[doc/interface.rst](doc/interface.rst) (ports, formats, registers). The review table is
[doc/design_review.rst](doc/design_review.rst) and the event-protocol models are described in
[doc/models.rst](doc/models.rst).

## Status

The design is **not signed off**. The trial netlist (before RTL freeze) has been taken through placement at
the 52% outline, the clock trees, hold repair, global and detailed routing (0 router markers), fill and a GDS (run route-1,
[runs/route-1.rst](runs/route-1.rst)). Only the placement, grid, macro, routing, DRC and LVS checks of `signoff`
were run on that database, and passed; `make signoff` has not yet reached a verdict.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | ideal clocks: 41 ps inside the limit at placement; after the tree: -253 ps before repair, on clock-gate enables | place-4, cts-1 |
| Scan shift, 100 MHz | met | WNS 0.0 ps at placement | place-4 |
| Hold, FF, after the tree | 0 ps | closed to a 10 ps margin on placement parasitics (6,410 HB cells) | cts-1 |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 0.9998 (4,999 in 5,000 cycles) | bench workload |
| Release latency | at most 8 cycles | 6 cycles | bench latency |
| Placed instances (taps and fill aside) | about 50,000 | 75,708 at placement; 91,360 after the tree and hold repair (trial netlist) | place-5, route-1 |
| SLVT share | at most 35% of instances | 10.5% | place-5 |
| Spare cells | at least 2% of cell area, spread | 2.72%; farthest point 32 um from a spare flop (limit 20) | place-5 |
| Utilization | 52% | 52.2% at placement | place-5 |
| Global-route overflow | none | 0 | route-1 |
| Static IR drop | at most 2% | not measured on a routed database yet | |
| Routing M1 to M7, DRC, LVS | clean | signoff routing 6/6 (no marker, open or short) DRC 3/3 on 93 of 462 windows, LVS 7/7 (pins traced, no device deck), trial netlist | route-1 |
| Timing of the routed trial netlist, OpenROAD extraction | setup and hold met | func: setup WNS -29.7 ps (one endpoint, hold buffers on it), hold -37.3 ps at FF; shift: setup 0.0, hold -32.9 ps | route-1 |

Placement figures come from run place-5, the CI run of commit eec10db (this README's RTL and flow up to
placement); the placement margin figure from place-4; clock-tree and routing figures from runs cts-1 and
route-1, which used the trial netlist of synth-1; the bench figures from
`signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench of this README's commit. Each run is described in
[runs/](runs/runs.rst).

## Closed and open

Closed:
- RTL of every unit at full size, with clock gates, synchronizers and SRAMs behind wrappers.
- The self-checking top-level bench (twelve runs) and its reference model, with the model counterexamples as
  directed tests; coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20 in control logic, both in
  CI; the Murphi models (`make model`).
- SDC for `func` and `shift`; the flow from ORFS synthesis through floorplan, power grid, taps, scan swap,
  global placement, spares, scan stitching, repair, detailed placement, clock trees with gate copies at the
  leaves, repair after the tree, global and detailed routing, fill, GDS and hand-off views; the crossing
  schemes in signoff/oarlock.toml (`--only crossings` passed 7 of 7).
- Own checks, each seen to fail on a bad input: the four-state reset simulation, the scan shift simulation
  through all 16 chains, and the floorplan check (utilization, pin sides, macros, chains, layers, SLVT and spare
  share and spread).

Open:
- The bench's `reset_apb` check of dispatch during an APB reset is now exact: queue 0 holds plain commands for
  engine 7, whose single credit returns as `presetn` falls, and the head must be dispatched within 19 cycles of
  that return (4 cycles of pipeline and 15 other queues ahead in round robin). It passed on seeds 0 to 260,
  and failed at the first pulse when `select` was made to ignore heads during the APB reset. The readiness of
  the other queues' heads during a pulse is no longer checked.
- The workload measures 0.9998 operations a cycle against 1.0 (signoff/pending). The parser completes exactly
  one command a cycle, so the picks that descriptor fills cost during the credit ramp are never won back and
  one cycle in 5,000 has no grant (doc/design_review.rst, DR-23). A fix needs a cache that takes a fill beside
  a lookup, or parse-ahead storage.
- `NUM_WAIT_SLOTS` is 64. The placed count is above 50,000 at every size from 32 to 64, so 32 comes nearest,
  but the pool-full path that sizes below 64 need is not built yet.
- Hold repair puts 6,410 delay cells on scan paths between leaves; the chains are not reordered after the tree.
- Mutants that survive the current draw and have no test yet: the reset term of a staging entry's clock gate
  (equivalent, the entry is read only while valid), a slot keeping its probe after a broadcast of its counter
  (costs one bank operation), the reset of the parser's first stage valid (rtl/parser.v:153), and
  ``core_ready`` in the fetch's issue condition (rtl/fetch.v:235).
- The strip east of D1 is 31 um from a spare flop (signoff/pending).
- RTL freeze, the outline from the frozen netlist, a routed database that passes the router's check, and a
  whole `make signoff` run are not done yet.
## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout for the GDS, and `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make gds`, `make handoff` | on to the clock trees, routing, the final database and GDS; hand-off views |
| `make signoff` | everything to GDS, then `signoff run signoff/oarlock.toml` and the project's own checks |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation on the final netlist, and its five bad inputs |
| `make model` | the Murphi models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |

The four-state check was seen to fail on a bad input: `scripts/xcheck tests/cases/xcheck_bad/fifo_count_without_reset.patch`
stops with `XCHECK FAIL: sig_ready is unknown`, and with apb_bridge_no_req_reset.patch it stops with
`XCHECK FAIL: apb_pslverr is unknown`. The floorplan check was seen to fail on a database with one macro
rotated (tests/cases/rotate_macro.tcl).
