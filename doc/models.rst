Protocol models
===============

The wait protocol between the event table, the wait pool and select is checked with two Murphi models in
``model/``. ``event_protocol.m`` holds the messages (signals, wait allocation and probes, slot clears, release
and credits) with free interleaving. ``bank_pipeline.m`` holds one event bank cycle by cycle, with its register
file, the X1, X2 and X3 stages, forwarding, the signal and probe sources, the broadcast, the wait slots, select
and credits. Both are cut down to the smallest sizes at which requests collide. They are run by ``make model``
(in ``model.mk``) and are not part of CI.

Running the models
------------------

``make model`` needs ``rumur`` (Debian package ``rumur``) and stops with a message if it is missing. Each model
is turned into a C verifier that runs four threads, compiled with ``-O2 -mcx16`` and run under a limit of 300
seconds. A model
that runs longer fails, and so does one whose log lacks "No error found". Three variants are then generated
from the models by changing one constant each, and each must fail on a named property. Logs are in
``build/model/``.

Results of one ``make model`` run on the project machine (rumur 2025.02.02, four threads):

================================  ==========================================  =========  ===========  ======  ====
Run                               Outcome                                     States     Rules fired  Time    Test
================================  ==========================================  =========  ===========  ======  ====
event_protocol                    no error                                    4,637,602  21,766,379   94 s
bank_pipeline                     no error                                    6,820,677  31,200,860   111 s
event_protocol_no_second_half     fails "the met test agrees with the         265        525          0 s     T4
                                  counter's progress"
bank_pipeline_no_x3               fails "counter value lost in the pipeline"  7,640      9,908        0 s     T1
bank_pipeline_drop_at_allocation  fails "met wait not cleared within the      7,822,376  24,985,643   86 s    T2
                                  bound"
================================  ==========================================  =========  ===========  ======  ====

The whole target took 5 minutes 44 seconds. The verifier searches with four threads, so the state count at
which a variant stops, and the trace it prints, can differ from run to run. The traces below are from this run.

Scaling
-------

Counters are 2 bits wide in both models and the window is 2, so a wait is met when
``(value - target) mod 4 < 2``. The window is half the modulus as 2^15 is half of 2^16, so the met test and
both halves of the software rule keep their shape. Software may issue a target at most 1 ahead, and until the
hardware finds the wait met the counter may pass the target by at most 1. Counters still wrap every four
signals.

Every counter value is stored relative to that counter's exact count, which the models keep at zero, and every
sequence number relative to the one the engine expects next. This merges states that differ only in the
number of signals so far, and it changes no behaviour while no value moves from one counter to another. In the
bank model only forwarding could move one, so the forwarding step asserts that the stage it takes the value
from belongs to the same counter. Without that assertion a forwarding match on the word alone, or on the lane
alone, passed unnoticed. We tried both on edited copies of the model: with the assertion the word-only match
fails after 2,022 states and the lane-only match after 49,114.

Event protocol model
--------------------

The model has two queues, each with one staged command and one head, two counters served by one bank, two wait
slots and one engine with two credits. A command carries at most one wait, so two slots cover two heads, as 64
slots cover 16 heads of four waits. Each rule is one message:

- Software issues a command, with or without a wait, with the target at most 1 ahead of the counter.
- An engine signals a counter. Up to two signals are on their way to the bank.
- The parser loads a head and enters its wait in a free slot in the same step, with a probe request.
- The bank applies a signal or takes a probe and reads the counter in that step. Up to two operations wait
  between the read and the broadcast, where the hardware has one (X2).
- The broadcast reaches every slot at once. A slot of that counter clears if the value meets its target, and
  otherwise drops a probe it has not issued.
- Select grants a head that owns no pending slot while a credit is left, and takes the credit.
- The engine takes the operation and later returns a credit. The station registers the return and the
  counter takes it in a later step.

A message that the receiver does not expect is an error: no free slot for a head, a slot clear for an empty
head, an operation for an engine with no free entry, an operation out of queue order, a credit return above
the initial count. A ghost bit per wait records whether the counter has been at the target since the wait was
issued.

The checks are:

- Data. A slot that clears has its reached bit set, and for every wait not yet found met the met test agrees
  with the reached bit.
- Ownership. A pending slot belongs to the head that allocated it (same queue and command).
- Credits. Credits at the counter, on the dispatch bus, in the engine, on the wire and in the station add up
  to the initial two.
- Order. The engine sees each queue's operations in issue order.
- Liveness. Once software stops, the model can always reach a state in which every remaining head waits on a
  target that its counter has not reached and no command is left in staging behind an empty head. While
  software runs, the block can always return to idle.

Rumur checks liveness as reachability from every state, not under fairness, so a path that starves one rule
forever is not reported. The bank model bounds response times cycle by cycle instead.

The model leaves out descriptors, EVT_VALUE reads, commands with more than one wait, more than one engine,
the pool-full path and resets. With the descriptor-present condition of select added, the model grew to 16.5
million states and the liveness proof had not finished after 300 seconds, so we took it out again.

Bank pipeline model
-------------------

The model holds bank 0 with counters 0, 5 and 17. Counter 0 is in word 0 lane 0, counter 5 in word 0 lane 1
and counter 17 in word 1 lane 0, so they cover a word match in another lane and a lane match in another word.
The model computes bank, word and lane with the hash of the specification and asserts at start that all three
fall in bank 0.

============  ==================================================================================
Part          In the model
============  ==================================================================================
Sources       one signal port with its station input register and a 2-entry FIFO that an empty
              FIFO bypasses, the probe requests of two slots, EVT_VALUE reads of counter 0
Arbitration   round robin over port, probes and read, and round robin among the slots' probes
Pipeline      X1 with the register file output, X2 (the broadcast), X3 (the lane written at the
              previous edge), register file of two words of two lanes with a lane mask
Wait pool     two slots with pending, probe request, one-hot owner, counter and target
Release       two heads, round-robin select, one credit, grant register, station output register,
              an engine that returns credits
Reset         core reset at any edge, then a sweep of both words in two edges with every port
              closed
============  ==================================================================================

One rule is the clock edge, and its parameter is what the parser loads at that edge: nothing, a head without a
wait, or a head with one wait on any counter and any target the software rule allows. A wait may be parsed
late, so its target can lie behind the counter. Signals, EVT_VALUE requests and credit returns load registers
that are read only at the next edge, so they are taken as rules between edges. The register file starts
undefined, so a read of it before the sweep ends would stop the run.

The checks are:

- Every operation's value at the increment step equals the exact count of its counter, and a forwarded value
  comes from the same counter.
- The register file, with the write still in X2, holds the exact count.
- A slot that clears has its counter at or past the target.
- A pending slot has exactly one owner, which is a valid head waiting on it, and a waiting head owns exactly
  one pending slot. No head is granted with a wait pending.
- The engine sees each queue's operations in order and never holds more than its credits. Credits add up to
  the initial count and never exceed it.
- The signal FIFO never overflows.
- A wait whose counter has reached the target stays pending for at most 7 edges, a port with a signal waiting
  wins arbitration within 2 edges, and a ready head with a credit is passed over at most once.

The bound of 7 is exact for this size. A run with the bound set to 6 failed after 5,047,019 states (71 s) on
this case: a slot whose wait was already met at allocation lost the bank to the EVT_VALUE read, the port and
the other slot's probe, then to the read and the port again, and won at the sixth edge after allocation. Its
broadcast cleared the slot two edges later. In general a probe waits at most one round of the bank's
requesters for each slot with a probe request ahead of it. With s requesters and n probing slots, a met wait
stays pending for at most s x n + 1 edges. We did not check the full size, where s is 10 (eight ports, the
probes and the read) and n can reach 64, which gives 641 edges.

The model leaves out seven of the eight ports, FIFO depth 4 (it uses 2), the other banks, EVT_VALUE reads of
counters 5 and 17, descriptors, commands with more than one wait, CREDIT writes and the pool-full path. In an
earlier version of the model without the state merging, cut to one queue, one slot and one credit, a second
port took the count from 39,729 states to 1,333,707 and reads of all three counters took it to 791,697. A
second port only adds a requester to the round robin, and collisions of the port with probes and reads already
exercise the FIFO, its bypass and ``sig_ready``.

Rules the specification needs
-----------------------------

Writing the models forced these decisions. Each should be stated in doc/interface.rst or doc/plan.rst.

- Select computes a queue's blocked bit from the slots' own pending and owner bits. A head must not keep its
  own copy of the slots it waits on. The first form of the event protocol model kept such a copy, updated by
  clear notices, and failed the ownership check in six steps (test T3).
- A head and all its slots are written at one edge, so select never sees the head without its waits.
- Allocation takes only slots that are free before the edge. A slot cleared at an edge can be allocated from
  the next edge on.
- A slot compares no broadcast at the edge at which it is allocated, neither to clear nor to drop its probe.
  Its probe covers that broadcast (test T2).
- The bank arbiter uses the registered probe requests, so a probe can win at the edge at which its slot clears
  or drops the request. That probe is harmless and needs no cancel, because its broadcast carries a value no
  older than any seen before.
- Forwarding needs a word and lane match, takes X2 before X3, and takes only signals. Probes and reads write
  nothing, so X3 holds only a write (test T1).
- An EVT_VALUE read passes through the bank like a probe. The models let the slots compare its broadcast like
  any other. This is safe either way, and the specification should say which.
- ``sig_ready`` for a port is high while its FIFO entries plus its input register leave room for one more,
  computed from registers only.
- Signals already accepted at the pins count toward the second half of the software rule from the cycle they
  are accepted. The models let software issue a target only when the signals in flight do not carry the
  counter past it.
- A probe's wait for its bank has the bound given above. The specification should state it, or give probes a
  higher share of the bank when many are waiting.

Directed tests from the counterexamples
---------------------------------------

Edges are numbered as in the pipeline table of doc/plan.rst: arbitration at edge 1 of an operation, increment
and broadcast register at edge 2, lane write and slot compare at edge 3. All operations below are in bank 0.
Counters 0, 5 and 17 are those of the bank model, and v is a counter's value before the test.

**T1. Read of a word at the edge of its write** (bank_pipeline_no_x3). A read of a counter two edges after a
signal to it meets the register file at the edge of that signal's write and gets the old word, so its value
must come from X3.

=====  ===================================================  =================================================
Edge   Run (trace of bank_pipeline_no_x3)                   Expected
=====  ===================================================  =================================================
A      signal to counter 0 wins, word 0 read                X1 holds the signal
A+1    probe of a wait on counter 17 wins                   X2 holds counter 0 at v + 1
A+2    probe of a wait on counter 0 (allocated at A+1)      the read returns the old word
       wins and reads word 0 while counter 0 is written
       with v + 1
A+3    X2 holds the probe of 17, X3 the write of 0          the probe of 0 takes v + 1 from X3
=====  ===================================================  =================================================

The test drives one port with otherwise idle bank 0, so that each signal bypasses the FIFO: ``sig_event`` 0, 17
and 0 in three consecutive pin cycles. Counter 0 must then read v + 2 through EVT_VALUE and counter 17 v + 1.
It is repeated with 5 in place of 17 (same word, other lane), and with a wait on counter 0 of target v + 1 in
place of the second signal, with the parse moved one cycle at a time so that one run puts its probe at A+2.
That wait must be released without a further signal.

**T2. Allocation at the edge of a broadcast** (bank_pipeline_drop_at_allocation). A slot allocated at the edge
at which the broadcast of its counter is compared must keep its probe request.

=====  ===================================================  =================================================
Edge   Run (trace of bank_pipeline_drop_at_allocation)      Expected
=====  ===================================================  =================================================
A      signal to counter 17 wins                            X1 holds the signal
A+1    increment                                            X2 holds counter 17 at v + 1
A+2    slots compare X2, and a wait on counter 17 with      the new slot is pending with its probe request
       target v (parsed late) is entered in a free slot     set
A+3    probe request of the slot                            the probe wins within the bound
later  broadcast of the probe                               the slot clears and the head is released
=====  ===================================================  =================================================

With the fault the slot dropped its probe on the broadcast at A+2 but did not compare it, and stayed pending
with no probe and no further signal. The test issues one command with a wait on counter 17 of target v, and one
signal to counter 17 with no other traffic on that counter. The pin cycle of the signal is moved one cycle at a
time over a window from eight cycles before the command's parse to two cycles after it. In every run the
operation must be dispatched and no further signal may be needed. It is repeated with target v + 1.

**T3. A slot reused while its old owner waits for a credit** (first form of event_protocol). Queue 0's wait is
met and its slot clears, but queue 0 is not granted yet. Queue 1's wait is then entered in the same slot.

- Queue 0 and queue 1 each have one command with a wait on counter 0. Queue 0's target is v, queue 1's is
  v + 1. CREDIT[e] is 0 for their engine.
- Queue 0 is parsed first. Its probe clears its slot, and queue 0 stays ungranted for lack of a credit.
- Queue 1 is parsed into the slot queue 0 left. With lowest-free allocation this holds when no other slot is
  in use.
- CREDIT[e] is written with 2. Queue 0's operation must be dispatched at once, and queue 1's must not be.
- One signal to counter 0 follows. Queue 1's operation must then be dispatched.

In the failing run both targets were met, and the ownership check fired when queue 1 was parsed, six steps in.

**T4. Wait parsed after its counter passed the target** (event_protocol_no_second_half). In the run a staged
wait on a counter had target v, and two signals took the counter to v + 2, one window past the target, before
the command was parsed. The met test then reads "not met", and the wait would hang until the counter comes
round. At full size the limits run tests both edges of the rule:

- A command is issued with a target 2^15 - 1 ahead of the counter, and signals bring the counter to the
  target. The operation must be dispatched.
- A command with a wait of target t is held in staging behind an earlier command of the same queue that waits
  on another counter. The counter is signalled to t + 2^15 - 1, then the earlier command is released. The held
  command must be dispatched straight after its probe.

**T5. Probe bound.** The bound run above gives a latency test. All eight ports stream signals to bank-0
counters that no wait uses, EVT_VALUE reads of a bank-0 counter are issued back to back, and every queue holds
commands whose four waits are on bank-0 counters and already met. Every operation must be dispatched, and the
time from each parse to the dispatch is recorded against the bound that the specification states (641 edges
by the formula above, plus select and the station).
