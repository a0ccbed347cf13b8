bench-1: dispatch rate at 32 and 64 wait slots
==============================================

``make bench-sizes`` runs the bench's workload and rates runs twice, with ``NUM_WAIT_SLOTS`` at 32 and at 64.
The script (scripts/bench_sizes) builds the bench with ``WAIT_SLOTS`` defined, which sets the parameter of
``dut`` by a ``defparam``, so the RTL and the sign-off bench stay as they are. It uses the kit's RAM models
with their write corrected, the project's regfile model and a behavioural model of the ICGx1 clock gate, and
builds at -O0, because the bench's initial block takes about 35 minutes to compile at -O1.

::

    figure                              32 slots    64 slots
    dispatch_per_cycle                    1.0000      1.0000
    dispatch_per_cycle_cold               0.9998      0.9998
    pool_full_dispatch_per_cycle          0.2053      1.0000

The two runs passed at both sizes.

Workload
--------

The workload's commands carry one wait each, so they hold at most 16 slots and no parse is dropped at either
size. Its two figures are therefore the same at 32 and 64 slots.

``dispatch_per_cycle_cold`` is taken over the 5,000 cycles that follow the credit ramp, while 48 descriptors
are used for the first time. It misses one grant (cycle 10738), the pick that a descriptor fill costs and
that a parser of one command a cycle never wins back (doc/design_review.rst, DR-23). The run then drains,
rings 330 more commands a queue on the same 64 descriptors, now cached, and ramps the credits again.
``dispatch_per_cycle`` is taken over the 4,000 cycles after that ramp and has no empty cycle:

::

    workload: dispatch_per_cycle_cold: no dispatch in cycles 10738 to 10738
    workload: dispatch_per_cycle_cold: 4999 operations in the 5000-cycle window from cycle 7435
    workload: dispatch_per_cycle: 4000 operations in the 4000-cycle window from cycle 18843

Full pool
---------

The last section of the rates run fills the pool with eight heads of four waits on counters that nothing
signals (queues 0 to 7), while queues 8 to 15 each stream 320 commands of one wait. Each stream waits on its
own counter, 16 commands behind, so every wait is met when it is parsed, and the queues' counters lie two to
a bank. The figure is the stream queues' rate over 1,600 operations, taken 300 cycles after the credits are
loaded.

At 64 slots no parse is dropped and the streams run at one operation a cycle. At 32 slots the rate falls by
79%, to 0.2053, because every command is parsed five times on average instead of once. We traced it in a
scratch build with a bind module that printed the parser's parse and drop, the RETRY flags, the turn and the
loads of the direct entries. The parser serves the eight queues in turn, so a queue is parsed every 8 cycles,
and queue 10 (bank 2) shows the pattern of most commands:

::

    cycle  parse of queue 10          RETRY  turn  entry load
    24027  (previous command dispatched)
    24033  dropped                    fb00   11    -       sets RETRY, every entry busy
    24040  dropped                    3e00   11    -       turn at queue 11
    24048  dropped                    fd00   9     -       turn at queue 9
    24056  dropped                    c700   10    bank 2  holds the turn
    24064  head written               ff00   14    -       remembered result, no slot
    24066  (dispatched, 39 cycles after the previous one)

The parse that sets RETRY loads no entry, by rule, and the turn reaches the queue only after the other
retrying queues have each had a dropped parse of their own, one every 8 cycles. Over the 1,600 operations of
the window the trace counted 1,379 commands of five parses and 217 of four, 4.86 on average, which gives
8 / (8 x 4.86) = 0.206. Where the turn comes one parse earlier a command takes four parses: an earlier
version of the run, which left the round robins in other phases, read 0.2500 throughout. The interface's
bound of one operation every three cycles holds in both cases.

The reduced rate is the one that DR-24 accepts. Without parse-ahead storage or a parser faster than one
command a cycle, a dropped parse costs a parser cycle that the other queues cannot use.

Mutant survivors
----------------

``make function`` at this commit reads 29 of 30 (one set aside) and 18 of 20 (one proved equivalent). Three
survivors are left, and no input sequence can show any of them:

- Mutant 3, the reset term of the clock gate of staging write-buffer entry 3 (rtl/clock_gate.v:11, in
  ``u_staging.g_entry[3].u_gate``). The registers behind that gate have no reset and are read only while the
  entry is buffered. An entry becomes buffered only at the edge at which it takes an arriving beat, and the
  gate's enable for that edge does not involve the reset term. Sign-off proved it equivalent in one run and
  left it undecided in two others.
- Mutant 106, the reset of ``p1_valid`` (rtl/parser.v:160). The reset synchronizer holds the core reset low
  for at least two clock edges. At the second, ``core_ready`` is already 0, so the pick is empty and
  ``p1_valid`` is 0 with or without its reset. It differs only between the first two reset edges, where every
  register that it reaches is reset at the second edge, lies behind a clock gate that the reset holds open,
  or (the descriptor cache's lookup registers and the SRAM outputs) is read only after a later lookup.
- Mutant 107, ``core_ready`` in the fetch's issue condition (rtl/fetch.v:235). ENABLE is written only by a
  request that the bridge takes, which needs ``core_ready``, and a core reset clears ENABLE and ``core_ready``
  at the same edge. ENABLE therefore implies ``core_ready``, and ``enable & core_ready`` equals ``enable``.

Not checked
-----------

The 64-slot build is a simulation only. It was not synthesized, gate-simulated or signed off, and it runs
the same bench without change. The pool was not measured with seven heads of four waits (28 slots), where
DR-24 expects about one operation every two cycles.
