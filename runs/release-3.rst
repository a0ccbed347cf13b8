release-3: A0, A1 and B0 from an empty build folder
===================================================

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of commit 9ae3327 beside the locked
limits, with an empty HOME and ``build/`` linked to an empty folder, started at 21:49. At that commit
``make signoff`` built B0's stages beside A0's, with one detailed route at a time on a lock file. The machine
was new, so no database of release 1.1 (release-2) was left to compare with.

A0 and A1
---------

A0 was built from the committed files in 5,405 s of stages (global placement 651 s, detailed route 2,902 s),
A1 from A0's final database in 803 s (its ECO route 579 s), and both were judged with the release bars:

::

    SIGNOFF PASS oarlock_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FRONT-END IDENTICAL
    SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: A0 and A1 passed

Every figure that the sign-off command prints is the one of release-2 (runs/release-2.rst):

::

    A0  setup_slack_ns=0.018611 hold_slack_ns=0.002189 power_mw=104.56 cell_area_um2=10659 wire_length_um=7.7592e+05
    A1  setup_slack_ns=0.018548 hold_slack_ns=0.002189 power_mw=104.54 cell_area_um2=10659 wire_length_um=7.7656e+05
    A0  bench_dispatch_per_cycle_cold=0.9998 bench_dispatch_per_cycle=1 bench_pool_full_dispatch_per_cycle=0.2053
    A1  bench_dispatch_per_cycle_cold=1 bench_dispatch_per_cycle=1 bench_pool_full_dispatch_per_cycle=0.2503

and so are the own checks' (XCHECK PASS after 581 cycles on both RTLs, scan shift through 16 chains of 10,776
flops on both netlists, CHECK PASS with 2.55% and 2.51% of unused spares, RESERVE PASS at 126.2 and 354.9 ps,
A1's rewired paths at 0.0 ps in func, and the front-end layers identical). The release's record check
compared both runs with runs/signoff.csv and passed. With release-2's files gone, A0 and A1 are judged the same
as release 1.1's by these figures and the record rows, not by a comparison of files. For the next release to
compare files, the SHA-256 of this run's netlists and DEF (which carry no date line) are:

::

    f7e6407b1070e86816cf...  build/flow/final.def
    d919b6ff952dd6f93af6...  build/flow/final.v
    0bf6802af4aeba8d47d8...  build/a1/flow/final.def
    8b9dd59ecbe6fbe7b99a...  build/a1/flow/final.v

(the first 20 hex digits of each).

B0
--

B0's stages up to the route inputs ran beside A0's and matched b0-1's figures (runs/b0-1.rst). B0 then waited
on the lock while A0's route ran, and started its own route at about 23:19, when A0's had ended. A1's ECO
route (8 GB) and A0's sign-off (about 13 GB in the command and its tools) then ran beside it, and at 23:26,
with B0's route at 23 GB and growing, the kernel ran out of memory and killed the router:

::

    Out of memory: Killed process 22526 (openroad.bin) total-vm:23816204kB, anon-rss:23222576kB

The lock kept two routes apart but nothing else, and the route alone peaks at 28.7 GB (A0's in this run).
``make signoff: B0 build failed`` followed, and the run went on with A0 and A1. Commit 4923899 changes
``make signoff`` so that B0's route, ECO, final database and sign-off start only once A0's and A1's build and
sign-off are done (b0-preroute runs beside them), and drops the lock.

In this run's folder, B0's own checks after A0 and A1 then rebuilt B0 from its route on, since the pin
comparison reads B0's abstract, with nothing else running beside it.
That make ended at 01:06 (196 minutes in all) with ``make signoff: failed: B0 B0-checks``: B0's scan shift
and floorplan check had run before B0's final database existed, and the pin comparison, which built it,
passed:

::

    compare_pins: all 1464 pins of oarlock match in name, direction, layer and shape

B0's route took 2,906 s alone (0 markers after five passes: 22,975, 3,615, 2,210, 42, 0), and the ECO on the
routed database swapped five cells to SLVT, taking setup from -1.3 to +9.2 ps with hold at +5.0 ps (the
flow's own extraction), as in b0-1.

B0's sign-off and own checks
----------------------------

In the same clone and folder, without a rebuild (the database above):

1. ``make signoff-b0-run SIGNOFF_FLAGS=--record`` wrote B0's 18 rows into runs/signoff.csv, which were
   committed as e02ae97. A record run can't use the release bars; its verdict was
   ``SIGNOFF PASS oarlock_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
2. ``make b0-scan-shift``, ``make b0-check-final``, ``make -j3 handoff-B0`` and ``make -k -j3
   check-handoff-B0`` beside it.
3. The clone moved to commit e02ae97 (a fast-forward that changed no B0 input, so no stage ran again), and
   ``signoff run signoff/oarlock_b0.toml -j 7 --release`` on the database:

::

    SIGNOFF PASS oarlock_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.009218 hold_slack_ns=0.005007 power_mw=118.82 cell_area_um2=11021
             wire_length_um=7.8612e+05 bench_dispatch_per_cycle=1 bench_dispatch_per_cycle_cold=0.9998
             bench_release_latency_cycles=6 bench_pool_full_dispatch_per_cycle=0.2 bench_cycles=27882

    XCHECK PASS after 581 clk cycles (B0's RTL)
    scan_shift: PASS, 16 chains, 10787 flops
    CHECK PASS (SLVT 12.4%, 9,289 of 75,114; unused spares 2.52%, 276 spare flops, farthest free point 18.5 um)
    compare_pins: all 1464 pins of oarlock match in name, direction, layer and shape
    ABSTRACT PASS, FLAT PASS (7 sessions), MODEL PASS (func, shift)

=======================================  ==============================================================
Figure (B0, sign-off with release bars)  Value
=======================================  ==============================================================
setup, func, SS                          +9.2 ps at 937.5 ps
hold, FF, func and shift                 +5.0 ps
port register skew, ``clk``, SS          23.7 ps (at most 46.9), over 1,293 port registers
register clock-pin slew, TT              37.7 ps (at most 60), 10,791 pins
Liberty slew and capacitance             302.9 ps at SS, 270 ps at FF; 16.4 fF
mean ``clk`` insertion                   333.0 ps at SS, 248.0 at TT, 201.8 at FF
static IR drop                           1.36% on VDD and 1.32% on VSS, at the event banks' register files
power, workload at SS                    118.8 mW (leakage 3.0 mW, macros 93.3 mW)
mutants                                  30 of 30 caught (one proved equivalent, one set aside), control
                                         18 of 20
coverage                                 99.74% of lines, 99.73% of branches: desc_cache.v lines 196 and
                                         197 (``pend_way`` when a fill arrives as the waiting one of its set is written) not reached
                                         by A1's bench at B0's clock
=======================================  ==============================================================

The coverage bar is 90%, so the check passes, but A1's bench on A0 reaches every line; at 937.5 ps, with the
APB at 10 ns, its schedule no longer meets that case. A directed test beside the locked bench would reach it;
none was written in this run (tests/tb_desc_fill.sv came later and reaches it).

The bad inputs of the hand-off and pin checks were run on B0's views as well, in the same folder
(flow.mk's ``check-handoff-bad`` inside B0's copy with B0's hand-off folder, and ``make compare-pins-bad
PINS_BASE=build/handoff/B0/oarlock.lef``); each failed as expected:

::

    handoff-bad hold_30ps: fails as expected on scan_in[5]
    handoff-bad setup_30ps: fails as expected on axi_rdata[93]
    handoff-bad shift_is_func: fails as expected on scan_out
    compare-pins-bad: fails as expected on disp_cmd[55]

What this run does not show
---------------------------

- It is not release 1.2: B0's verdict comes from a sign-off on a database that this run built in two makes
  (the second routing B0 alone), not from one ``make signoff`` of an empty folder, and the release bars ran
  from commit e02ae97 on a database that commit 9ae3327 built.
