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

The design is **not signed off**. It has reached placement (trial netlist, before RTL freeze); clock tree,
routing, GDS and the full sign-off run are not done yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS, OCV 5%, 32 ps setup uncertainty | 937.5 MHz | WNS 0.0 ps at placement (ideal clocks) | place-3 |
| Scan shift, 100 MHz | met | WNS 0.0 ps at placement | place-3 |
| Hold at placement (ideal clocks) | 0 ps | 0.0 ps | place-3 |
| Dispatch rate, workload of 16 queues | at least 1.0 per cycle | 0.9998 (4,999 in 5,000 cycles) | bench workload |
| Release latency | at most 8 cycles | 6 cycles | bench latency |
| Placed instances (taps and fill aside) | about 50,000 | 75,178 | place-3 |
| SLVT share | at most 35% of instances | 11.7% | place-3 |
| Spare cells | at least 2% of cell area | 2.80% (even grid 2.57%) at placement | place-3 |
| Utilization | 52% at RTL freeze | 62.7% (core from the 7,500 um2 estimate) | place-3 |
| Global-route overflow at placement | none over S0 to S3 | 15 in all, at most 1 a tile | place-2 |
| Static IR drop | at most 2% | not measured yet | |
| Routing M1 to M7, DRC, LVS | clean | not routed yet | |

Timing, count and area figures come from run place-3, the CI flow of commit 04c25e7 from a clean checkout; the
overflow from place-2; the bench figures from `signoff run --only lock,design,bench` on the bench of this
README's commit. Each run is described in [runs/](runs/runs.rst).

## Closed and open

Closed:
- RTL of every unit at full size, with clock gates, synchronizers and SRAMs behind wrappers.
- The self-checking top-level bench (twelve runs) and its reference model; the Murphi models (`make model`).
- SDC for `func` and `shift`; the flow from ORFS synthesis through floorplan, power grid, taps, scan swap,
  global placement, spares, scan stitching, repair and detailed placement.

Open:
- The workload measures 0.9998 operations a cycle against 1.0. Under this load the parser refills a granted
  queue 9 to 10 cycles after its grant instead of 3, so at times no head is ready.
- `NUM_WAIT_SLOTS` is 64. The placed count is above 50,000 at every size from 32 to 64, so 32 comes nearest,
  but the pool-full path that sizes below 64 need is not built yet.
- The core is sized from the plan's estimate of 7,500 um2 of cells, so utilization is 62.7% until the outline
  is set from 52% at RTL freeze; station 1's output flops sit west of its bundle (both in `signoff/pending`).
- The Murphi counterexamples T1 to T3 (doc/models.rst) are not yet directed tests of the bench.
- Mutants and coverage are not yet in CI; clock tree, routing, GDS and `make signoff` are not written yet.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, and `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, the four-state reset simulation, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis to detailed placement in `build/flow/` |
| `make model` | the Murphi models (outside CI) |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |

The four-state check was seen to fail on a bad input: `scripts/xcheck tests/cases/xcheck_bad/fifo_count_without_reset.patch`
stops with `XCHECK FAIL: sig_ready is unknown`. The floorplan check was seen to fail on a database with one macro
rotated (tests/cases/rotate_macro.tcl).
