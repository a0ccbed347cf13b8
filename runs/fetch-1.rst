fetch-1: queues parsed in step, staging bank conflicts and rready
=================================================================

The specification promises one operation a cycle with at least eight queues holding single-microword commands
whose descriptors hit. We measured it with eight queues of 700 format D commands, each with one wait that is
already met when probed, 16 credits an engine, and staging filled before the credits are written
(tests/tb_fetch_step.sv, ``make fetch-step``). At commit 5c34674, A0's, A1's and B0's RTL all fell short:

::

    streams  32 slots, read latency  12: FAIL 0.9738 (3 s) 0.9738 operations per cycle over 4000 cycles, below 1.0
    streams  32 slots, read latency 100: FAIL 0.9862 (3 s) 0.9862 operations per cycle over 4000 cycles, below 1.0
    streams  64 slots, read latency  12: FAIL 0.9738 (3 s) 0.9738 operations per cycle over 4000 cycles, below 1.0
    blocked  64 slots, read latency  12: FAIL 0.9732 (3 s) 0.9732 operations per cycle over 4000 cycles, below 1.0
    fetch_step: read data in the window: 3889 beats taken, 111 cycles with rready low, 0 with no beat due

Seeds 2 and 3 read 0.9675 to 0.9882. The case ``blocked`` puts eight four-wait heads whose counters are never
signalled beside the eight streams, at 64 slots.

Cause
-----

A scratch copy of the bench printed staging's read bank, write-buffer level and write candidates each cycle
(A1's RTL, read latency 12, queue, index and one-hot bank of the two candidates):

::

    T 6087 rd 0010 lvl 0 wr 1 q6 i9  | c0 1/0010 q6 c1 0/0010 q6 write 00 | rready 1 rvalid 1
    T 6088 rd 0010 lvl 1 wr 1 q7 i9  | c0 1/0010 q6 c1 1/0010 q7 write 00 | rready 1 rvalid 0
    T 6090 rd 0010 lvl 2 wr 1 q0 i10 | c0 1/0010 q6 c1 1/0010 q7 write 00 | rready 1 rvalid 1
    T 6091 rd 0010 lvl 3 wr 1 q0 i11 | c0 1/0010 q6 c1 1/0010 q7 write 00 | rready 0 rvalid 1
    T 6093 rd 0010 lvl 4 wr 0 q1 i10 | c0 1/0010 q6 c1 1/0010 q7 write 00 | rready 0 rvalid 1
    T 6094 rd 0100 lvl 4 wr 0 q1 i10 | c0 1/0010 q6 c1 1/0010 q7 write 01 | rready 0 rvalid 1

The eight queues are granted in turn and consume in step, so the parser read one bank for eight cycles in a
row (bank 1 from cycle 6086 to 6093). With entry i of every queue in bank i mod 4, the entries that fetch asks
for as the queues consume land in the bank that the parser has just read, so the candidates waited there
until the reads moved on. A burst that was held back then met the reads again in its next bank, since both
move one bank a cycle. The four-entry buffer filled and fetch lowered ``rready``, which it did while the level
plus the beat in its input register was above two, whether or not a write went in that cycle. The R channel
carries at most one entry a cycle, so every beat refused was lost for good and staging drained.

Fix
---

Entry i of queue q is now held in bank (i - q) mod 4. Queues parsed in turn at one index read the banks in
descending order, one bank a cycle, while a burst climbs through them, so a held-back write finds its bank
free in the next cycle. ``rready`` is now high while the buffer holds at most two entries after the writes of
the current edge, which keeps the same two beats of margin for the beats already accepted. No cycle count
changes: the pick, the read and the write each keep their edges.

The first form (commit fdd0768) computed each candidate's bank in staging as (index - queue) mod 4 and
took the level after writes into fetch's ``rready`` flop. B0's global placement on it read -269.1 ps and
-299 ns (release 1.2: -168.5 ps and -101.3 ns), and two of its three worst paths ran through the new logic:

::

    Endpoint: u_fetch.rready_q$_SDFF_PN0_                 -248.8   slack (VIOLATED)
    Endpoint: u_staging.g_bank[3].u_ram.u_macro (wd_in)   -244.6   slack (VIOLATED)

Both started at fetch's beat input register. In the second form (commit 66b3d56) fetch keeps the one-hot
bank of each queue's next entry to receive, rotated as the read index advances, and staging stores it with
each buffered entry, so the write path has no adder. The ``rready`` flop sits in staging beside the buffer
count. That run was stopped at A0's global route and started again on 66b3d56 (signoff-7). A scratch
lockstep comparison of the two forms, each output port printed once a ``clk`` and once a ``pclk`` cycle, gave
identical files for the twelve runs of the locked bench at 32 slots, workload and rates at 64 slots, and the
directed bench's streams and blocked runs for seeds 1 and 2. The same comparison found the first difference at
cycle 6,512 of the workload in a copy with queue 0's bank register reset to bank 1.

We ran the bench on each part of the fix alone, in scratch copies of the RTL, seeds 1 to 3, all five runs
(``rready low`` is from seed 3):

================================  ==============================  =====================================
RTL                               streams and blocked, 3 seeds    rready low of 4,000 (32 slots,
                                                                  latency 12 / 100, blocked)
================================  ==============================  =====================================
5c34674                           0.9675 to 0.9882, all fail      111 / 176 / 160
bank (i + q) mod 4                1.0000 in all 15                6 / 0 / 4
bank (i - q) mod 4                1.0000 in all 15                94 / 80 / 87
rready after writes alone         0.9782 to 0.9915, all fail      69 / 32 / 103
both (fdd0768, first form)        1.0000 in all 15                0 / 0 / 1
================================  ==============================  =====================================

Either bank rotation alone restores the rate, but (i - q) mod 4 alone still refuses about 2% of the beats,
with staging full enough to hide it. (i + q) mod 4 refuses fewer here, but there the reads and the beats of a
burst climb together, which a scratch run with queues {0, 1, 2, 3, 4, 8, 12, 13} and read latency 100 showed
as 0.991 and 0.992 in two blocks of 1,000 cycles. The rready rule alone leaves the reads in one bank. Both
changes together refuse at most one beat in 4,000.

At fdd0768 the bench passes on A0's, A1's and B0's RTL, seeds 1 to 6 on A0, and at 66b3d56 on all three,
seeds 1 to 3 on A0, with the same ``rready`` counts:

::

    blocked  64 slots, read latency  12: PASS 1.0000 (2 s)
    streams  32 slots, read latency  12: PASS 1.0000 (2 s)
    streams  32 slots, read latency 100: PASS 1.0000 (2 s)
    streams  64 slots, read latency  12: PASS 1.0000 (2 s)
    streams  64 slots, read latency 100: PASS 1.0000 (2 s)
    fetch_step: read data in the window: 4000 beats taken, 0 cycles with rready low, 0 with no beat due

The locked bench passed all twelve runs on both forms (``signoff run --only lock,design,bench``, 16 of 16
items, release latency 6), and the four-state reset check passed. The full-pool figure of the locked bench
moved from 0.2053 to 0.2584 at 32 slots (``make bench-sizes``: 1.0000 at 64). That section depends on the
cycle in which it starts (runs/a1-bench-trace.rst), and the change was not traced there.

What this run does not show
---------------------------

- A bank can still be read in consecutive cycles, by queues whose numbers are equal modulo 4 and are picked
  one after another, or by queues waiting to be picked. Scratch runs with queues {0, 1, 2, 3, 4, 8, 12, 13}
  and {0, 1, 4, 5, 8, 9, 12, 13} read 1.0000 at the fix, with ``rready`` low in up to 3% of the cycles while
  staging stayed full enough, but no bench case holds them.
- The rates at four bank operations a cycle were not measured again.
- The timing of the new path from the parser's pick through staging's write decision into fetch's ``rready``
  flop is judged by the layout runs that follow (signoff-7).
