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
