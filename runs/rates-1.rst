rates-1: one operation a cycle with waits and signals in the banks
==================================================================

doc/interface.rst promised one operation a cycle from eight queues under any bank load of at most three
operations a cycle spread over the banks. We measured it on the RTL of commit 7fb140b with a scratch copy of
tests/tb_fetch_step.sv (not committed): queues 0 to n - 1 with RING_SIZE 12 and 800 format D commands each,
microcode words 220 to 227 with WAIT_EN and SIG_EN set, read latency 12, 1,500 cycles of staging with every
CREDIT[e] at 0, then CREDIT[e] = 16 and a window of 4,000 cycles from 600 cycles after the writes. Each engine
completes an operation 4 to 12 cycles after it, returns its credit and presents the command's signal, held
until ``sig_ready``. Every wait is on a counter that no command signals, with its present value as target, so
it is met at its probe. Seeds 1 to 5 at 32 and at 64 slots; the two sizes gave the same figure for every seed.

=====================================================  ======  ===============  ====================
Load                                                   Queues  Rate             ``rready`` low
=====================================================  ======  ===============  ====================
WAIT0 in bank (i + q) mod 4, SIG in (i + q + 2) mod 4  8       0.9457 - 0.9580  0
Wait and signal counters at random                     8       0.9732 - 0.9805  0
Wait and signal counters at random                     9       0.9975 - 0.9988  0
Wait and signal counters at random                     10      0.9998 - 1.0000  0
Wait and signal counters at random                     12      1.0000           0
Wait and signal counters at random                     16      1.0000           0
=====================================================  ======  ===============  ====================

Every run dispatched all its operations in ring order and ended with the expected register state. With the
first load, 9, 10, 12 and 16 queues read 1.0000 (seeds 1 to 3), and without the signals 8 queues read
1.0000.

Cause
-----

A queue whose command has one met wait is granted at most once every 7 cycles (doc/plan.rst, Pipeline), so
eight queues leave one cycle to spare in each turn. Each bank grants round robin over the eight ports'
signals, the probe and the APB read, so a probe that meets signals in its bank waits and the grant cycle is
lost. Diagnostic runs of the first load counted the probe requests not granted at once in the window: none
without signals, 124 to 409 with each signal in its wait's bank, and 1,366 to 1,399 with the signal two banks
on. The requirement of one command a cycle holds from twelve queues, so the specification now states twelve,
or eight when the commands carry no signal, and gives the figures for fewer.
