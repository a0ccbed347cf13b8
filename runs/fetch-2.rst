fetch-2: queues equal modulo 4 parsed in turn, and the staging write buffer
===========================================================================

After fetch-1, eight one-wait queues 0 to 7 read 1.0000, but other sets of queues still lost beats. The
case ``classes`` of tests/tb_fetch_step.sv runs queues 0, 1, 2, 3, 4, 8, 12 and 13 with RING_SIZE 14, one met
wait a command, 16 credits an engine after 1,500 cycles of staging, and windows of 12,000 or 60,000 cycles.
On the RTL of commit 6f343e9 (A0's function; A1's read the same) every run of the twelve fails:

================================  =========  ========  ========================
Run (slots:latency:seed:window)   Verdict    Rate      rready low, beat waiting
================================  =========  ========  ========================
32:100:5, 12,000                  FAIL       0.99933   152
32:100:10, 12,000                 FAIL       0.99983   165
64:100:11, 12,000                 FAIL       0.99992   171
64:100:12, 12,000                 FAIL       0.99983   139
32:12:3, 60,000                   FAIL       0.99968   242
32:12:7, 60,000                   FAIL       0.99935   275
32:100:2, 60,000                  FAIL       0.99955   202
32:100:3, 60,000                  FAIL       0.99850   282
64:12:4, 60,000                   FAIL       0.99965   236
64:12:5, 60,000                   FAIL       0.99940   244
64:100:1, 60,000                  FAIL       0.99990   137
64:100:6, 60,000                  FAIL       0.99937   241
================================  =========  ========  ========================

Over seeds 1 to 17 at 12,000 cycles, 4 runs of 17 fail at latency 100 and none at 12; at 60,000 cycles 7 of
8 fail at each latency. 32 and 64 slots give the same figures for every seed.

Cause
-----

Granted in the order 0, 1, 2, 3, 4, 8, 12, 13, queues 4, 8 and 12, like queue 0 four cycles before them, read
bank (i - q) mod 4 = i mod 4 in consecutive cycles. The write buffer's second candidate was held back
whenever the oldest was cancelled and both belonged to one queue, so a burst whose first entry met the reads
stopped every later entry of its queue. The four entries filled, ``rready`` fell, and since R carries one
entry a cycle and dispatch takes one, each refused beat was lost for good. The same happens for any queues
that read one bank in a run, such as queues whose indices differ.

Fix
---

The buffer now holds eight entries. Two writes are planned a cycle: the oldest entry, and the oldest of
those in another bank, of any queue. A read cancels the write in its bank. An entry written ahead of an older
one of its queue adds its count to that entry, which reports all of them to fetch when it is written, so
``staged`` still counts only entries whose predecessors are in the SRAM. ``rready`` is high while at most six
entries remain after the writes of the edge.

The first form (commit d4877c4) let an arriving entry be written in its own cycle and kept the buffer as an
ordered list of positions. It passed the benches, but at A0's placement the worst path ran from fetch's beat
register through the list, the second candidate's pick and a queue compare into the report counts:

::

    place func: setup WNS -44.5 ps, TNS -2561.0 ps, hold WNS 0.0 ps
    Startpoint: u_fetch.beat_id[3]$_DFF_P_
    Endpoint: u_staging.owed[1][1]$_SDFFE_PP0P_                -44.5   slack (VIOLATED)

B0's repair before the tree ended at -123.9 ps with 4,627 failing endpoints (worst at the report counts and
the SRAM write data), against +2.9 ps on the RTL before the change, and both runs were stopped. In the second
form (commit 07af092) every entry waits at least a cycle, and each entry keeps its age and whether it shares a
bank and a queue with each other entry as bits set at arrival, so the plan starts at registers and has no
comparator. The extra cycle changes no stated cycle count: an entry is staged a cycle later, 64 entries ahead
of the parser.

A first simulation of the second form dispatched queue 7's entry 77 in place of entry 76: the oldest entry
and the entries in other banks were computed in one combinational loop, so the simulator read a partly
updated vector and planned two writes into one bank. The two steps are now separate loops.

Results
-------

On commit 07af092, ``scripts/fetch_step design.json`` passes all 17 runs (the five of fetch-1 and the twelve
above), every one at 1.0000 or 1.00000 with ``rready`` never low, and the locked bench passes its 16 items.

Two probes with a scratch copy of the bench, not committed:

- Queues 0, 4, 8, 12, 3, 7, 11 and 15 (the SR-5 set of doc/design_review.rst), seed 1, 12,000 cycles at 32
  slots: 6f343e9 reads 0.99933 (228 cycles with ``rready`` low) at latency 12 and 0.99992 (104) at 100; the
  new RTL reads 1.00000 with ``rready`` never low at both.
- Queues whose indices were first set apart by q mod 4, so that all of them read one bank in each round: both
  RTLs read 1.00000 (0 to 2 cycles with ``rready`` low on 6f343e9), so this probe did not load the buffer and
  says nothing about runs of reads longer than four.
