rates-2: the figures below twelve queues and under a full pool, over 24 seeds
==============================================================================

rates-1 gave eight queues with a wait and a signal as 0.95 to 0.98 operations a cycle from five seeds, and
the bench's one full-pool load as 0.2500 against 1.0000. Readings over 24 seeds of each load, on A1's
function at 32 and at 64 wait slots, fall below those figures, so doc/interface.rst, DR-1, DR-24, the README,
doc/integration.rst and signoff/pending now give the lowest figure read, or name the load behind each
figure. The figures are those of the readings below; the bench that read them is not in this repository,
and no run was repeated for this record.

Queues with a wait and a signal
-------------------------------

Microcode words 220 to 227, one word each, with LAST 1, FMT 0, WAIT_EN 1, SIG_EN 1, DESC_EN 0 and ENG =
word - 220. Queues 0 to n - 1, RING_SIZE 12, 4,800 / n + 200 format D commands each (800 for eight queues).
Command i of queue q has OPC 220 + (i mod 8), WAIT0 on a counter with that counter's present value as
target (met at its probe), and SIG on a counter: evenly spread, with WAIT0 in bank (i + q) mod 4 and SIG in
bank (i + q + 2) mod 4, or both counters at random. The AXI slave holds ``arready`` high and returns the
beats 12 cycles after the AR, one a cycle. ENABLE 1 with every CREDIT[e] at 0 for 1,500 cycles, then
CREDIT[e] = 16; each engine completes an operation 4 to 12 cycles after it, returns its credit then and
presents the command's signal, held until ``sig_ready``. Dispatches are counted over the 4,000 cycles that
start 600 cycles after the CREDIT writes. The two pool sizes read the same figures.

=============  ======  ================  ===================
Load           Queues  Read, 24 seeds    Stated now
=============  ======  ================  ===================
evenly spread  8       0.9425 - 0.9670   at least 0.94
at random      8       0.9725 - 0.9822   at least 0.94
at random      9       0.9950 - 0.9990   at least 0.99
at random      10      0.9995 - 1.0000   at least 0.999
both loads     12      1.0000            1.0
=============  ======  ================  ===================

Streams beside a full pool
--------------------------

For the streams, one-word format D microcode with WAIT_EN 1 and SIG_EN 1 for each engine, as above; for the
heads, one format W word per engine with WAIT_EN 0xF and SIG_EN 1. Queues 0, 2, ..., 14 take one format W
command each whose four waits are on counters that nothing signals, with targets one above their present
values; once each reads QSTATUS waiting, every CREDIT[e] is set to 0. Queues 1, 3, ..., 15, RING_SIZE 12,
take 800 format D commands each, and queue q's commands all wait on and signal one counter of its own, with
the counter's present value as target. The eight counters are distinct, drawn at random or with two of them
in each bank. After 1,500 cycles every CREDIT[e] is set to 16, and dispatches are counted over the 4,000
cycles that start 600 cycles later. AXI slave and engines as above.

=================  =====  ===================================  ====================
Counters           Slots  Read, 24 seeds                       Stated now
=================  =====  ===================================  ====================
at random          64     0.9575 - 1.0000 (below 1 on 23)      0.957 to 1.0000
two in each bank   64     0.9998 - 1.0000 (0.9998 on 5)        0.9998 to 1.0000
at random          32     0.1427 - 0.2500                      0.142 to 0.2500
two in each bank   32     0.2500                               0.2500
=================  =====  ===================================  ====================

The RTL of release 1.2 read 0.1333 to 0.2670 at 32 slots with the counters at random. The locked bench's
full-pool section, whose streams' counters sit two in each bank, reads 0.2500 at 32 and 1.0000 at 64 slots
(``make bench-sizes``, commit b08cf27).

Cause
-----

The one in rates-1: a one-wait queue is granted at most once every 7 cycles, and each bank grants round
robin over the signal ports, the probe and the APB read, so a probe that meets signals in its bank can cost
a grant cycle. Where several streams' counters share a bank, their probes and signals meet more often. From
twelve queues the rate is 1.0 on every load read, which is the requirement.
