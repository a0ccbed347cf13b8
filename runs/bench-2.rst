bench-2: three attempts at the full-pool rate (DR-24), in RTL simulation
==========================================================================

With 32 wait slots, eight heads of four waits on counters that nothing signals hold every slot, and the
streams of one-wait commands beside them run at 0.2053 operations a cycle against 1.0000 at 64 slots
(bench-1). The cause has two parts. A one-wait parse finds no slot, so it is dropped, and a dropped parse is
picked again in the parser's round robin, where it takes a parser cycle from a queue that could write its
head. We tried three rules that attack both parts. Each was an RTL change on top of the frozen RTL (commit
1f3c089, unchanged at e473a7e); the diffs are in runs/bench-2/ (``git diff`` from e473a7e). None was adopted.

=========  ==========================================================================================
Attempt    Rule
=========  ==========================================================================================
1          A parse with two or more open waits needs four free slots among slots 0 to 15 (the rank
           network's prefix at slot 15), one with a single open wait needs one free slot anywhere, and
           one with none is never dropped. Waits go to the first free slots in index order, so
           multi-wait heads hold only slots 0 to 15. A queue with RETRY set is picked only in a cycle
           in which no other queue is eligible.
2          As 1, with the multi-wait region at slots 0 to 23.
3          As 1, and a one-wait head takes the first free slot among 16 to 31 before any of 0 to 15.
=========  ==========================================================================================

Attempt 1 never drops a one-wait parse. A multi-wait head holds only slots 0 to 15, so slots 16 to 31 hold
one-wait heads only, one slot each. The queue being parsed has no head, so at most 15 other heads exist and
at most 15 of the 16 upper slots are pending. The same holds for attempt 3. In attempt 2 six four-wait heads
fill slots 0 to 23 and eight one-wait heads fill 24 to 31, and a fifteenth queue's one-wait parse is dropped;
a directed probe showed 393 such drops of queue 14.

Figures
-------

``make bench-sizes`` (workload and rates at 32 and 64 slots) on an archive of each commit. At 32 slots the
committed rates test stops at a case that parks a two-wait head in slots 27 and 28, which the new rules
forbid ("16.000 cycles per operation, the pipeline gives 8.0"), so the last two figures at 32 slots come
from an uncommitted copy of the bench whose rate checks print instead of failing, whose ``fill_pool``
accepts a retrying queue, and whose release bound is 4,000 cycles.

==================================  =======  =======  =======  =======  =======  =======  =======  =======
figure                              frozen            1                 2                 3
----------------------------------  ----------------  ----------------  ----------------  ----------------
slots                               32       64       32       64       32       64       32       64
==================================  =======  =======  =======  =======  =======  =======  =======  =======
dispatch_per_cycle                  1.0000   1.0000   1.0000   1.0000   1.0000   1.0000   1.0000   1.0000
dispatch_per_cycle_cold             0.9998   0.9998   0.9998   0.9998   0.9998   0.9998   0.9998   0.9998
pool_full_dispatch_per_cycle        0.2053   1.0000   1.0000   1.0000   1.0000   1.0000   1.0000   1.0000
format W four-wait stream           0.790    0.789    0.693    0.789    0.755    0.789    0.693    0.789
==================================  =======  =======  =======  =======  =======  =======  =======  =======

At 64 slots the runs have the same cycle counts as the frozen RTL, since the rules apply only below 64.

``signoff run signoff/oarlock.toml --only design,bench`` at 32 slots passed 12 of 16 items with every
attempt. The four failures (rates, limits, ucode, reset_core) expect the frozen rule, for example eight
four-wait heads in the pool (``POOL_HEADS``), where the new rules take four (six in attempt 2). The bench
stops each test at its first failure, so their later cases did not run.

Why none was adopted
--------------------

- The size dependence moves instead of going away. Attempts 1 and 3 keep 16 slots for one-wait heads, so
  multi-wait heads get 16, and the format W stream falls to 0.693 at 32 slots against 0.789 at 64, below
  the specification's 0.7. With 24 slots for multi-wait heads (attempt 2) it reads 0.755, but the
  one-wait guarantee is gone.
- Retrying last has no bound. In the full-pool run a retrying queue whose waits were met at the start of
  the window dispatched 2,023 cycles later, once the streams ran dry, so the specification's bounded probe
  interval no longer holds. An age limit would bound it at a cost of one parser cycle in N while queues
  retry, which is again a rate below the 64-slot figure.
- A multi-wait parse is dropped whenever slots 0 to 15 hold fewer than four free, even with 16 free above.

The review of the change (doc/design_review.rst, DR-31 to DR-35), by a reviewer with only the requirements
and the specification, found two more cases against it: eight heads of two waits on unsignalled counters
beside streams of two met waits, which the frozen rule runs at 1.0 and the new rules drop at every parse,
and a retrying queue that is never read while the streams run, so that its wait can pass out of the window.
It also argues that no admission rule at 32 slots can keep both rates. The rule decides from the pool's
flops and the microword, which look the same for the k-th unsignalled head as for the k-th head of a
format W stream. The full-pool case needs the multi-wait share at 24 slots or fewer, and the format W
stream measured 0.693, 0.755 and 0.790 at 16, 24 and 32.

Two ways out lie outside the frozen design. About 40 slots with the frozen rule would carry the eight-head
case (32 slots held, 3 for the streams' waits in flight, 4 for the room test) for about 480 um2 of cells,
within the present die at about 53.4%, but only for that case. 64 slots drop no parse at all, but placed
11,303 um2 of cells against 9,211 at 32 in the same trial (place-6), which at 52% needs a core of about
43,200 um2, above the 42,100 um2 that the specification allows for the whole die. Either is a new RTL freeze
and a full rebuild, and neither was run. The miss stays listed in signoff/pending with the frozen design's
figure.

Not run
-------

No synthesis, flow, gate simulation, coverage or mutants for any attempt. Logic depth was estimated from the
RTL: one more level on the pick path to the staging SRAM pins (the merge of two encoders) and one or two on
the drop path in every attempt, and one or two more on the head write into the slots in attempt 3.
