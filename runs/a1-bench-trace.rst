a1-bench-trace: A0 and A1 dispatch figures, traced by cycle
===========================================================

A1's bench reads 1.0000 over the workload's cold start and 0.2503 with a full pool, where A0 reads 0.9998 and
0.2053 (release-1). We traced the workload and rates runs of both revisions cycle by cycle. Neither figure
moves because of the bench patch, and the two-credit rule does not act in either measurement window. It acts
earlier, once in each run while credits ramp, by withholding one grant that A0 makes on an engine's last
credit. From there the two runs follow different schedules into the windows, and both figures depend on that
history. A1 is exactly A0 with one usable credit fewer per engine, as the specification says, and the bench
loads 12 credits on both revisions.

The builds were made as scripts/a1_bench makes them (signoff's simulator flags, the same RAM models and seed),
in scratch copies under build/. Each bench copy also printed, in every cycle of a chosen range, select's ready
vector and grant, the heads' valid, pending and blocked flags, the eight credit counts, the parser's pick,
parse and drop, RETRY and the retry turn. The print block only reads signals, and runs with it have the cycle
counts of runs without it. rtl/, tb/ and eco/ are unchanged.

Figures
-------

=========================================  ======  ======  =========  ===============  ===========================
Run                                        Cold    Steady  Full pool  Cycles           Command
=========================================  ======  ======  =========  ===============  ===========================
A0, tb/ on rtl/                            0.9998  1.0000  0.2053     26,458, 33,371   (a)
A1, A1 bench on build/a1/rtl               1.0000  1.0000  0.2503     26,411, 31,655   (b)
A1 bench on rtl/                           FAIL    -       FAIL       -                (c)
tb/ on build/a1/rtl                        1.0000  1.0000  0.2503     26,411, 31,655   scratch
A1, each CREDIT write one higher           0.9998  1.0000  0.2053     26,458, 33,371   scratch
A0, each non-zero CREDIT write one lower   1.0000  1.0000  0.2503     26,411, 31,655   scratch
=========================================  ======  ======  =========  ===============  ===========================

The cycle counts are those of the workload and rates runs. The commands were:

- (a) ``BENCH_SIZES=32 make bench-sizes``. The scratch build of tb/ on rtl/ with a1_bench's flags gave the same
  figures and cycle counts.
- (b) ``make a1-bench A1_RUNS="test=workload test=rates"``.
- (c) ``make a1-bench A1_RTL=rtl A1_RUNS="test=workload test=rates"``, which stops both runs where A0 grants on
  one credit:

::

    a1-bench test=rates: FAIL: BENCH FAIL: dispatch to engine 3 in cycle 14018 with 1 credits, fewer than two (loaded 8, returned 0, used 7)
    a1-bench test=workload: FAIL: BENCH FAIL: dispatch to engine 5 in cycle 6799 with 1 credits, fewer than two (loaded 12, returned 0, used 11)

The unpatched bench on A1's RTL prints the same trace as the patched one in every cycle of both runs. The
patch leaves the workload and rates tests as they are, apart from the model's credit check. A1 with every
CREDIT write one above the bench's value prints A0's trace in every cycle of both runs, with each count one
higher, and A0 with every non-zero write one lower prints A1's. This is the rule of the A1 section in
doc/interface.rst (n credits on A1 keep n - 1 operations in flight, as n - 1 do on A0).

Cold start
----------

The ramp loads 12 credits into engines 0 to 7 in turn, 56 cycles apart, from cycle 6505 to 6899 on both
revisions. When engine 5 is loaded, twelve of the sixteen parked heads wait for it, and A0 grants it twelve
times in a row. The twelfth grant, queue 8 in cycle 6797, uses the last credit. A1 withholds it, and the runs
part there (``take`` is the grant, ``cr`` the counts of engines 0 to 7):

::

    A0  6796 take=0020 rdy=0120 hv=ffe3 blk=2003 cr=12 12 12 12 12 2 0 0
    A0  6797 take=0100 rdy=0100 hv=ffc7 blk=0007 cr=12 12 12 12 12 1 0 0
    A1  6796 take=0020 rdy=0120 hv=ffe3 blk=2003 cr=12 12 12 12 12 2 0 0
    A1  6797 take=0000 rdy=0000 hv=ffc7 blk=0007 cr=12 12 12 12 12 1 0 0

From cycle 6400 to the window at 7435, A0 makes 586 grants and 576 head writes, and A1 makes 584 and 575.
Descriptor fills cost A0 14 picks and A1 15. A0 therefore enters the window with six parsed heads and A1 with
seven. In the window the parser picks in every cycle on both revisions and no fill arrives, so the number of
heads holds unless a grant is missed. A head is blocked after its write while its wait is probed, for three
cycles in most cases and for up to eight. With six heads, A0's ready set runs empty once:

::

    A0  10735 take=0020 rdy=0020 hv=07e0 blk=07c0
    A0  10736 take=0000 rdy=0000 hv=0fc0 blk=0fc0
    A0  10737 take=0100 rdy=0300 hv=1fc0 blk=1cc0

Queue 6's head, written in cycle 10731, stays blocked for seven cycles, and queue 8's, written two cycles
later, for four. In cycle 10736 all six heads are blocked. That missing grant is the empty dispatch cycle
10738 that the bench reports, and A0 holds seven heads from then on.

=============================  ===================================  ===================================
Cold window, 5,000 cycles      A0                                   A1
=============================  ===================================  ===================================
valid heads                    6 in 3,304 cycles, then 7 in 1,696   7 in every cycle
fewest ready heads             0 (cycle 10736)                      1
head held by credit alone      never                                47 cycles, each with another grant
=============================  ===================================  ===================================

This is DR-23 as recorded. The picks that fills cost during the ramp are won back only by a cycle without a
grant, and how many heads the ramp leaves for the window depends on its schedule. With the ramp loading other
counts, A0 itself reads:

===========================  ======  ======  ======  ======  ======  ======  ======
Credits loaded, A0           9       10      11      12      13      14      15
===========================  ======  ======  ======  ======  ======  ======  ======
``dispatch_per_cycle_cold``  0.9998  0.9996  1.0000  0.9998  0.9998  0.9998  1.0000
===========================  ======  ======  ======  ======  ======  ======  ======

A1's 1.0000 is A0's figure at 11 credits. A1 does not change DR-23. The steady window holds 13 heads on both
revisions and has no empty cycle on either.

Full pool
---------

The rates run parts at cycle 14016, in the format W stream, where engine 3, loaded with 8, reaches one credit
and A0 grants queue 8 on it. A1's full-pool section starts 9 cycles earlier as a result (credits loaded from
cycle 18409 instead of 18418). In the window no count falls below 11 on either revision, so the credit rule
plays no part there.

The parser picks in every cycle of the window, and every pick of a stream queue is a parse of its next
command, so the rate is one operation per mean number of parses of a command. Queue 9 alone takes four parses
per command on A0, and every other stream queue takes five (199 commands of four and 1,393 of five, 4.875 on
average). Every stream queue takes four on A1 (1,589 commands). A0's heads are written in groups {10},
{14, 15, 8}, {9} and {11, 12, 13}, repeating every 39 cycles, and A1's in groups {8, 9, 10, 11}, {14, 15}
and {12, 13}, every 32 cycles. Queue 10 shows the difference. The parse that sets its RETRY loads no entry,
and on A1 the turn reaches it one parse sooner:

::

    A0  20016 dropped  retry=fb00 turn=11     A1  20014 dropped  retry=f300 turn=12
    A0  20023 dropped  retry=3e00 turn=11     A1  20022 dropped  retry=3f00 turn=8
    A0  20031 dropped  retry=fd00 turn=9      A1  20030 dropped  retry=cf00 turn=10
    A0  20039 dropped  retry=c700 turn=10     A1  20038 written
    A0  20047 written

A0's sequence is the one that bench-1 traced. Once entered, each pattern repeats to the end of the window, and
the one taken depends on the phase at which the section starts. We delayed the start of A0's full-pool
section by a few cycles:

=========================  ======================  =========
Run                        Cycles waited           Full pool
=========================  ======================  =========
A0                         0 and 1                 0.2053
A0                         2 to 10                 0.2502
A0                         11 to 16                0.2054
A0 with A1's schedule      0 to 3                  0.2503
A0 with A1's schedule      4 to 8                  0.2051
=========================  ======================  =========

The rows for A1's schedule are A0 with each non-zero CREDIT write one lower, which runs as A1. bench-1 also
recorded 0.2500 from an earlier version of the run.

Verdict
-------

The difference follows from the A1 specification and points at no bench or RTL fault. Every A1 grant had two
credits or more (the A1 model checks each one), A1 runs cycle for cycle as A0 with one credit fewer, and the
bench's unchanged load of 12 credits gives A1 11 usable ones. Both figures depend on where the ramp or the
preceding sections leave the parser, the heads and the retry turn. A1's 1.0000 over the cold start does not
mean DR-23 is closed, and its 0.2503 with a full pool is not a better DR-24 rate, since A0 reads 0.2502 with
its own pool section started two cycles later.

Two points follow for the records. The full-pool figure takes one of two values about 22% apart, so a change of
a few cycles anywhere ahead of that section in the rates run can move it, and the figure recorded in
runs/signoff.csv with it. A like-for-like comparison of the two revisions would load 13 credits on A1, as the
specification's software notes say.

Not run
-------

Only the workload and rates runs were made. The other ten runs, the A1 wrap and credit cases, gate
simulation, coverage, mutants and sign-off were not run, nor anything at 64 slots. A1 loaded with 11 credits
was not run. Its figures follow from A0's at 10 through the equivalence above. Why queue 6's wait took three
cycles longer to be found met than queue 8's was not traced (the bank's signals and probes were not printed).
The pool patterns were compared only for the two phases seen here.
