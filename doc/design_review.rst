Design review
=============

Each row is a case that failed when it was worked through the architecture, with its severity, the fix or the
reason for none, and the run or check that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Label
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - One queue cannot dispatch back to back. Granted at edge g, its next head is written at g + 3, and with
       one met wait it is probed and cleared in time for a grant at g + 7 at the earliest.
     - serious
     - The rate of one operation a cycle is a sum over queues and holds while at least twelve queues hold
       work, or eight when the commands carry no signal. Eight queues whose commands each carry one wait and
       one signal read at least 0.94, since a probe that waits while signals take its bank costs the one spare
       cycle (runs/rates-1.rst, runs/rates-2.rst). doc/interface.rst gives the figures for one queue alone (one operation every
       4 cycles without waits, every 7 with one met wait).
     - workload (``FIGURE dispatch_per_cycle`` at least 1.0 over 16 queues in a steady window), rates (one
       queue)
   * - DR-2
     - Event-bank bandwidth. Four waits and a signal cost five bank operations against four a cycle, which
       limits such commands to 0.8 a cycle. With the bank taken from ``c[1:0]`` alone, counters 0, 4, 8 and
       12 all fell in bank 0 and the rate dropped to 0.25.
     - serious
     - The bank index is hashed (``c[1:0] ^ c[3:2] ^ c[5:4] ^ c[7:6] ^ c[9:8]``). Probes write nothing and
       are dropped when the slot has already seen a broadcast of its counter. doc/interface.rst states the
       condition for one operation a cycle and the rate for four-wait commands.
     - workload (counters at strides of 4, 16 and 64), rates (four-wait commands)
   * - DR-3
     - Latency counted from the sampling edge. With ``sig_valid`` in pin cycle 0 and the output register
       loaded at edge 6, ``disp_valid`` came in cycle 7, which left room for one repeater stage instead of
       two.
     - serious
     - Latency counts pin cycles, and the slot compare reads the bank's broadcast register directly because
       the pool sits beside the banks. The plan gives six pin cycles against the limit of eight.
     - latency (``FIGURE release_latency_cycles`` at most 8)
   * - DR-4
     - Stale staging read. A beat for an idle queue met a parser read in the same SRAM and waited in the
       write buffer. The parser picked that queue in the next cycle and read the entry left from the ring's
       previous lap.
     - minor
     - An entry counts as staged only once its SRAM write is done.
     - staging (a beat forced against a parser read)
   * - DR-5
     - Core reset during an APB transfer. ``rst_n`` cleared the acknowledge and the read data one edge after
       the core raised the acknowledge, so the ``pclk`` side completed the read with a cleared word and
       PSLVERR low. A short ``rst_n`` could also end before the bridge dropped its request, and the core then
       performed a write that had been answered with PSLVERR.
     - serious
     - The holding registers have no reset and load only at a handshake. After its reset the core takes a
       new request only once it has seen the request low. The bridge sees the core's reset state through
       ``core_ready`` (DR-19). doc/plan.rst derives the minimum ``rst_n``.
     - reset_apb, reset_min (``rst_n`` asserted in each ``clk`` cycle of a read and of a write, then an
       access in the first cycle after)
   * - DR-6
     - Access during the counter sweep. After a core reset alone, a doorbell could release a command that
       waits on counter 2047 before the sweep had cleared it. A probe's write-back could also restore a stale
       value after the sweep.
     - serious
     - The core counts as in reset until the sweep ends, for every port. Probes write nothing, and the sweep
       owns the register files' write ports.
     - reset_core (core reset alone, doorbell first, waits on counters 2032 to 2047)
   * - DR-7
     - Synchronous reset behind a closed clock gate. A head whose gate enable stayed 0 during ``rst_n`` kept
       its valid bit and old operation and dispatched it once credits were written. Wait slots kept stale
       pending bits in the same way.
     - serious
     - The clock gate wrapper ORs its domain's synchronized reset into the enable.
     - four-state reset simulation (scripts/xcheck), reset_core (heads and slots empty after a reset with
       every unit idle)
   * - DR-8
     - Wait window at the wrap. A counter at 0 meets target 0x8001 at once, and a fallback probe that is
       starved can miss the window.
     - minor
     - Software issues a target at most 2^15 - 1 ahead of the counter. Fallback probes get a round-robin turn
       on each bank.
     - limits (counters near 0xFFFF, targets at both edges of the window)
   * - DR-9
     - The pool-full path cannot be reached with 64 slots, since 16 heads hold at most 64 waits.
     - minor
     - The path is generated only when ``NUM_WAIT_SLOTS`` is below 64, and the bench fills the pool at the
       chosen size.
     - waits (pool-full run)
   * - DR-10
     - A spare flop on a gated clock leaf cannot take the A1 counter-wrap flag, because a CLEAR written while
       the event table is idle never reaches it.
     - minor
     - Every spare flop sits on an ungated ``clk`` leaf.
     - spare-cell check
   * - DR-11
     - A reserved STATUS bit leaves no read term in the netlist for A1 to use.
     - minor
     - STATUS bit 2 is kept free, and spare cells are placed near the CSR read path as well as near the
       incrementers.
     - spare-cell check, A1 ECO run (planned)
   * - DR-12
     - During core reset the bridge's own registers would have answered with PSLVERR like core registers, so
       software could not read the core's reset state.
     - minor
     - The bridge's registers (ID, BRIDGE_STATUS) answer normally during core reset.
     - reset_core (BRIDGE_STATUS read during core reset)
   * - DR-13
     - ``scan_in`` reached a timed endpoint in ``func`` without a budget, because the SI arcs of ASAP7's SDFH
       flops do not depend on SE.
     - minor
     - ``scan_in`` and ``scan_out`` are gated by ``test_mode``, so both are constant in ``func``.
     - CI's unconstrained-endpoint check, ``signoff run --early`` in ``func``, scan shift simulation
   * - DR-14
     - East-west wiring over S0 to S3. With the CSRs at the west edge about 1,690 wires crossed the staging
       SRAMs, where M6 and the channel's M4 give about 1,100 routable tracks.
     - serious
     - ``csr`` sits in the central core and only the ``pclk`` side of the bridge stays at the west edge, so
       about 80 wires cross.
     - first global-route congestion map (runs/)
   * - DR-15
     - The locked ``cells`` figure lets synthesis reach 150,000 cells, three times the planned size.
     - serious as reported
     - Not changed. The figure is a ceiling at twice the estimate, because synthesis settings alone move the
       count by half. The planned 50,000 placed instances are held by the project's own count and by
       ``NUM_WAIT_SLOTS``.
     - placed instance count (runs/)
   * - DR-16
     - The placed count exceeds the synthesized count. About 13,600 instances are added after synthesis
       (SRAM hold buffers, scan hold, port buffers, spares, clock tree), so 50,000 synthesized cells would
       give about 64,000 placed.
     - minor
     - ``NUM_WAIT_SLOTS`` is set from the first placed count.
     - placed instance count (runs/)
   * - DR-17
     - Spares fall below 2%. A grid of 2% of the placed area drops to 1.8% once hold, port and repair
       buffers are added.
     - minor
     - The spare grid holds 2.5% at placement, and the share is checked on the final database.
     - spare-cell check
   * - DR-18
     - Cached descriptors could not be invalidated, so descriptors rewritten in DRAM kept reaching the engines
       from the cache.
     - serious
     - A CTRL.DESC_INV pulse clears every valid flag, and a fill in flight at that time completes its command
       without becoming valid.
     - desc
   * - DR-19
     - The core's reset state reached ``pclk`` logic asynchronously, through a synchronizer of ``rst_n``
       clocked by ``pclk``. The bridge's state, PREADY and PSLVERR flops could capture a mix of old and new
       values and hang the APB master.
     - serious
     - ``core_ready``, a ``clk`` flop cleared by core reset and set when the sweep ends, is taken into
       ``pclk`` through ``sync_2ff``. It drives BRIDGE_STATUS and the bridge's PSLVERR decision, and no
       ``rst_n`` reaches a ``pclk`` flop.
     - reset_core, reset_apb, reset_min, four-state reset simulation (scripts/xcheck)
   * - DR-20
     - A wait parsed late could hang. When its counter had passed the target by 2^15 or more before the
       command was parsed, the met test read "not met" until the counter came round again.
     - serious
     - The second half of the software rule in doc/interface.rst: until the hardware has found a wait met,
       its counter never passes the target by more than 2^15 - 1. Both limits of the rule are tested.
     - limits, ``make model`` (variant without the second half fails)
   * - DR-21
     - BRIDGE_STATUS showed the core as released before the sweep had ended, so software that polled it had
       its first writes rejected.
     - minor
     - BRIDGE_STATUS.CORE_READY is driven by the same ``core_ready`` flop as DR-19.
     - reset_core (BRIDGE_STATUS polled through the sweep)
   * - DR-22
     - After the clock tree, a clock gate's clock pin arrives before the registers that launch its enable, and
       the ICG's setup time at SS is 70 to 95 ps. The wait pool's slot-gate enable (the whole rank and pick
       network) and the CSR gate enables (the bridge's address decode) missed by 253 to 287 ps before repair.
     - serious
     - Gates are copied to the leaves before the tree, and placement takes their clock pins 60 ps early. The
       enables come from flops: the CSR registers load one cycle after the request from registered strobes,
       and a free wait slot or an empty head loads while the parser holds a command. The SRAM clocks hang one
       tree level higher, so that the microcode SRAM is no longer 215 ps late. After the tree the repair then
       started at -94.9 ps (was -302.6 ps) and closed setup at the placement estimate.
     - cts-1, signoff-1
   * - DR-23
     - The parser completes at most one command a cycle, which is also the grant rate, so a pick lost to a
       descriptor fill is only won back by a cycle without a grant. After the workload's credit ramp eight
       queues wait to be parsed, and one cycle in 5,000 has no grant.
     - serious
     - Not fixed: it needs a cache that takes a fill beside a lookup, or parse-ahead storage of about 3,900
       flops. A staging write-buffer rule that held back other queues' writes was fixed with it.
     - workload (``dispatch_per_cycle_cold`` 0.9998 over the credit ramp; the steady window, with every
       descriptor cached, reads 1.0)
   * - DR-24
     - With 32 slots, heads that wait on counters nobody signals can hold every slot (eight four-wait heads),
       and every parse of the other queues is then dropped. Eight one-wait streams beside eight such heads
       read 0.142 to 0.2500 operations a cycle at 32 slots against 0.957 to 1.0000 at 64 with each stream's
       counter at random, and 0.2500 against 0.9998 to 1.0000 with two counters in each bank, over 24 seeds
       (runs/rates-2.rst); the locked bench, with two in each bank, reads 0.2500 against 1.0000 (0.2053 at
       release 1.2, bench-1).
     - serious
     - Not fixed. Three rules were simulated (runs/bench-2.rst): 16 or 24 slots kept for one-wait heads,
       with retrying queues picked last. With 16 the streams run at 1.0 but the format W stream falls from
       0.789 to 0.693, below the specification's 0.7, and with 24 it reads 0.755 and a one-wait parse can
       again be dropped. The review of that change (DR-31 to DR-35) argues from the measured rates that no
       admission rule at 32 slots keeps both. Listed in signoff/pending.
     - workload (at most 16 slots in use), rates (``FIGURE pool_full_dispatch_per_cycle``), ``make
       bench-sizes`` (runs/bench-1.rst, runs/bench-2.rst)
   * - DR-25
     - A queue retries with a wait found met. Software stops the parser and reloads the microword at the
       command's OPC so that another field becomes that wait. The remembered result then stands for a counter
       that was never checked, and the command is dispatched before its target.
     - serious
     - Fixed: every microword written forgets the remembered results and frees the direct entries.
     - ucode (the microword of a retrying command rewritten from format D to W, so that WAIT0 names an
       unsignalled counter)
   * - DR-26
     - An entry that compares at the edge of its own queue's head write kept its result, which then stood for
       the next command of the queue (model counterexample).
     - serious
     - Fixed: such an entry is freed without effect, as is one still in flight.
     - pool_retry_result_kept and pool_retry_entry_kept (model), limits
   * - DR-27
     - Retried parses of queues whose next entries lie in one staging bank read that bank every cycle, so its
       writes waited in the buffer for good and fetch stopped behind them.
     - serious
     - Fixed: after 16 cycles in which reads cancel the oldest write, the parser skips one pick.
     - limits (full pool); the directed case that found it was not committed
   * - DR-28
     - The text said that RING_HEAD and the staged count do not move while a parse is dropped, but fetch keeps
       staging later entries of a retrying queue.
     - minor
     - Fixed in the text: the dropped parse consumes nothing.
     - limits
   * - DR-29
     - The parser-time bound of k + 2 cycles for a command of k microwords does not hold for a command that
       is dropped and parsed again; the descriptor LRU on a dropped parse, and the coding of the room test,
       were not stated.
     - minor
     - Fixed in the text: the bound is per parse, a dropped parse updates no LRU, and the room test is a
       thermometer bit meaning at least four free slots.
     - desc, limits
   * - DR-30
     - The outline that chip integration places is the die. With the core at 4:1 and a 2.16 um margin on
       every side, the die was 402.84 by 103.95 um, 3.88:1 (signoff-4).
     - serious
     - Fixed: the die is 4:1 and the core is sized from it (doc/plan.rst, Floorplan): 409.32 by 102.33 um,
       core 405.00 by 98.01 um at 52.1%. The channel above the 84 um SRAMs narrows from 15.6 to 14.0 um.
     - the floorplan check (die aspect and area) and the limits' outline goals; global route of signoff-5
   * - DR-31
     - Proposed full-pool rule (16 slots kept for one-wait heads, retrying queues picked last). Sixteen
       queues of format W commands can hold only slots 0 to 15, so four heads wait and twelve queues retry,
       and the stream falls to 0.693 against 0.789 at 64 slots.
     - serious
     - Not adopted. Any region small enough to keep a slot for every one-wait parse starves this stream.
     - runs/bench-2.rst (attempts 1 and 3)
   * - DR-32
     - Same rule. Eight heads of two waits on unsignalled counters beside eight streams of two met waits: the
       frozen rule runs it at 1.0 (16 slots stay free), the proposal drops every stream parse while slots
       16 to 31 are empty.
     - serious
     - Not adopted. Letting multi-wait heads into slots 16 to 31 brings DR-24 back.
     - not simulated (worked by hand)
   * - DR-33
     - Same rule. Streams at one operation a cycle leave no cycle without an eligible queue outside retry, so
       a retrying queue is never parsed, none of its counters is read, and after 2^15 signals its wait can
       no longer be found met. The bounded-read rule of doc/interface.rst breaks (2,023 cycles measured).
     - serious
     - Not adopted. A forced pick every K cycles bounds it at a cost of 1/K of the rate.
     - runs/bench-2.rst (scratch bench)
   * - DR-34
     - Capacity. The drop is decided from the pool's flops and the microword, so the rule sees the same state
       for the k-th unsignalled head as for the k-th head of a format W stream. The full-pool case needs the
       multi-wait share at 24 slots or fewer, and the format W stream measured 0.693, 0.755 and 0.790 at 16,
       24 and 32, so no share keeps both. Eight unsignalled heads need 32 slots, so at least one retrying
       queue must also take parser cycles to be read.
     - serious
     - No fix at 32 slots. About 40 slots with the frozen rule would carry the eight-head case (32 held, 3
       for the streams in flight, 4 for the room test), for about 480 um2; 64 slots (11,303 um2 of cells
       in place-6) do not fit the 42,100 um2 die. Either needs a new freeze.
     - runs/bench-2.rst
   * - DR-35
     - The proposal names slots 0 to 15 and 16 to 31, so a 48-slot pool would use only 32.
     - minor
     - Not adopted; a rule would be stated as a share of ``NUM_WAIT_SLOTS``.
     - none (text)

A1 change
---------

The A1 section of doc/interface.rst was reviewed in the same way, by a reviewer who had only the requirements
and that section with the plan it rests on. Cases are named by the A1 bench's ``+case=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Label
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1-1
     - A credit path that ends A0 at 12 ps of slack passes every flow step and sign-off, and a rebuild of
       count >= 2 from spare gates (NAND2 of two NOR2) costs about 105 ps against the 60 ps reserve.
     - serious
     - The reserve is measured on A0's final database by ``make check-reserve``, which fails below 60 ps
       (signoff-5: 126.2 ps through the credit check, 354.9 ps through the mask). In A0's netlist the
       nonzero test of seven engines takes count[0] into a gate of its own, so A1 there is a pin moved to
       count[1]; one engine needs a NAND2 and an inverter from a spare cluster.
     - check-reserve; the A1 ECO's timing at SS
   * - A1-2
     - Setting EVT_WRAP at the end of pin cycle 2 puts the wrap detect after bit 15 of the incrementer, in the
       event table's stage-2 cycle, for which the plan keeps no reserve.
     - serious
     - Fixed: A0's broadcast bit 15 has 55.8 to 208.2 ps of setup slack at SS (signoff-4's database), so each
       bank registers its wrap bit beside the broadcast register in a spare flop, and EVT_WRAP is set one
       edge later, at the end of pin cycle 3 (doc/interface.rst). The bank bits cost bit 15 12 to 22 ps.
     - wrap_read, wrap_banks, wrap_clear at cycle 3 (each fails with the flag one edge early or late);
       runs/a1-eco-1.rst
   * - A1-3
     - The note said that n operations in flight need an engine with room for n + 1; the last credit is never
       used, so room for n suffices.
     - minor
     - Fixed in the software notes.
     - credit_two
   * - A1-4
     - A driver cannot tell A1 from A0, but must load one more credit on A1.
     - minor
     - Not changed: an ID change would be a third change. The notes say that the revision must be known from
       outside the block.
     - none (text)
   * - A1-5
     - A driver that waits for STATUS equal to 0x8 hangs on A1 after a wrap.
     - minor
     - Fixed in the software notes: bit 2 is masked in whole-register compares.
     - waits
   * - A1-6
     - A flag raised between the STATUS read and the CLEAR is lost.
     - minor
     - Fixed in the software notes, with the note that a persisting fetch or descriptor error is raised again.
     - none (text)
   * - BR-1
     - Speed grade B0. With the outside delays scaled with the period (378, 422 and 466 ps), the block could
       drive ``disp_cmd`` up to 559.5 ps after the clock, and an engine that still needs its 430 ps would see
       989.5 ps against a 937.5 ps cycle. The signal and AXI ports fall 58 and 64 ps short the same way, since
       the pins, the top-level wires and the engines' and NoC's paths do not change.
     - serious
     - Fixed: B0 keeps A0's outside delays (430, 480, 530 ps and 4 ns), so the block itself takes the whole
       129 ps of the shorter cycle.
     - B0's constraints against its limits (sign-off's sdc check on ``oarlock_b0``)
   * - BR-2
     - A top module named after B0's configuration builds no bench, since the released benches instantiate
       ``oarlock``, and fits no slot in the chip, whose instance binds to the hand-off cell ``oarlock``.
     - serious
     - Fixed: the module and the cell stay ``oarlock``. ``oarlock_b0`` names the configuration, its design
       file and its build folder. B0's RTL, constraints and flow changes are patches on a copy
       (scripts/b0_tree), so that A0's and A1's sources and stage stamps stay as released.
     - ``signoff run signoff/oarlock_b0.toml --only lock,design,bench`` in CI; A0 and A1 rebuilt by
       ``make signoff``
   * - BR-3
     - A stage between a bank's broadcast register and the wait slots makes one queue with one met wait
       dispatch every 8 cycles instead of 7, and two waits in one bank every 9 instead of 8. The A1 bench also
       fixes a credit return to ``disp_valid`` at exactly 4 cycles and the wrap flag at 3 edges after a signal.
     - serious
     - Fixed: B0 adds no stage anywhere. An RTL change for timing must keep every cycle count (a replicated
       register, a recoded cone).
     - the A1 bench on B0's RTL and netlist (rates, waits, credit_two, wrap cases)

Staging banks
-------------

The change of staging's bank mapping and of the ``rready`` rule (doc/plan.rst, Pipeline) was reviewed by a
reviewer who had no part in it, with the requirements, doc/interface.rst, doc/plan.rst, the RTL and the
directed bench. SR-1 is the case that led to the change. The review read the first form of the change
(commit fdd0768). The second form (commit 66b3d56, after SR-3) moves where the bank and the ``rready``
decision are computed, not their values. It was run beside the first form under the twelve runs of the
locked bench at 32 slots, two of them at 64, and the directed bench's runs for two seeds (24 pairs), and the
two gave the same value at every output port in every ``clk`` and ``pclk`` cycle. The comparison caught a copy
with one queue's bank register reset to the wrong bank. Outside reset, ``rready`` falls in only a few of those
runs, so the new flop is compared under little flow-control stress. SR-6 and SR-7 were found by the
project's own runs after that review, and the buffer change that they led to has not been reviewed by anyone
outside it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Label
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SR-1
     - Eight queues with one met wait each, parsed in step, read one staging bank for eight cycles in a row,
       and the entries refetched for them land in that bank. The write buffer fills, ``rready`` falls in
       111 of 4,000 cycles and dispatch runs at 0.9738 a cycle against 1.0.
     - serious
     - Fixed: entry i of queue q is held in bank (i - q) mod 4, and ``rready`` counts the buffer after the
       writes of the current edge. 1.0000 in every run, with ``rready`` never low since the SR-6 fix.
     - ``make fetch-step`` (tests/tb_fetch_step.sv), runs/fetch-1.rst
   * - SR-2
     - The change edits rtl/, which A0's database and A1's metal-only respin were signed off from, so their
       released databases no longer follow the RTL.
     - serious
     - A0 is built again from the changed RTL, A1 again as a metal-only respin of the new A0, and B0 again,
       each signed off at the same targets (signoff-7). Release 1.2's databases stay buildable from commit
       ea6c1bb.
     - signoff-7
   * - SR-3
     - The first form computed each candidate's bank as (index - queue) mod 4 on the write-data path and took
       the buffer level after writes into fetch's ``rready`` flop near the R pins. In a synthesis of staging
       alone, the worst arrival at the SRAM pins rose from 534 to 692 ps, and B0's global placement read
       -269.1 ps with both paths among the worst.
     - serious
     - Fixed: fetch keeps the one-hot bank of each queue's next entry and staging stores it with the entry,
       and the ``rready`` flop sits in staging beside the buffer count.
     - signoff-7 (B0 at 937.5 ps)
   * - SR-4
     - The locked bench's full-pool figure moves from 0.2053 to 0.2584 at 32 slots (0.2500 after the SR-6
       fix), so the records and the open item quote a stale figure.
     - minor
     - Records renewed with the new layout, and the open item quotes the new figure.
     - runs/signoff.csv, signoff/pending
   * - SR-5
     - The directed bench judges the dispatch rate alone, with up to 64 entries staged per queue, so a fetch
       shortfall that staging hides passes: the old RTL with 16 queues kept ``rready`` low in 383 cycles at
       1.0000, and the new RTL with queues {0, 4, 8, 12, 3, 7, 11, 15} in 77 to 150 cycles at 1.0000.
     - minor
     - The second set was a steady loss after all (0.99900 to 0.99958 over 12,000 cycles on four seeds), and
       the SR-6 fix mends it. The runs of 12,000 and 60,000 cycles now judge the rate to five places, and the
       bench prints the cycles with ``rready`` low for each run.
     - ``make fetch-step``, groups runs
   * - SR-6
     - Queues 0, 1, 2, 3, 4, 8, 12 and 13 with one met wait each: queues 4, 8 and 12, like queue 0 four cycles
       before them, read one bank in consecutive cycles. A read-blocked entry held back every later entry of
       its queue, the 4-entry buffer filled, ``rready`` fell in 88 to 282 cycles of the window, and each
       refused beat was lost for good, so dispatch read 0.99850 to 0.99992 on 12 runs of 12,000 and 60,000
       cycles.
     - serious
     - Fixed: an 8-entry buffer whose second write is the oldest entry in another bank, of any queue. An entry
       written ahead of an older one of its queue passes its staging report to it. Every run reads 1.00000
       with ``rready`` never low.
     - ``make fetch-step``, classes runs
   * - SR-7
     - The first form of the SR-6 fix planned the writes from the arriving entry and an ordered position list.
       At A0's placement the worst path ran from fetch's beat register into the report counts (-44.5 ps at
       1,066.7 ps), and B0's repair before the tree ended at -123.9 ps with 4,627 failing endpoints.
     - serious
     - Fixed: every entry waits a cycle in the buffer, and age, bank and queue relations are bits set at
       arrival, so the plan starts at registers and needs no comparator.
     - signoff-7
   * - SR-8
     - B0 at 937.5 ps on the second form: the write plan (first, other, second) sits between the buffer's
       registers and the SRAM write data, which read -46.5 ps before routing, and S0 and S1 also miss on their
       read side into the descriptor lookup (-16.0 ps), so no clock move closes them.
     - serious
     - B0 only (b0/staging.patch): the plan's one-hot selects registered a cycle ahead, one set for each
       outcome of the cycle's writes, picked by the late read, so that every cycle stays as it is. Placement
       repair went from -57.3 to -19.2 ps, and with the microcode SRAM clocked one tree level earlier
       (b0/scripts.patch) B0 routed and signed off at +11.1 ps of setup (signoff-9). A0 and A1 meet timing
       without it.
     - ``make fetch-step``, ``make b0-bench``, ``make b0-equiv`` (bounded), signoff-8, signoff-9

Checked and found to close: the buffer never holds more than four entries under the new rule (a unit test of
staging over 200,000 cycles and three read patterns, where a bound of three overflowed at once); every parser
read returns the entry last written to its bank and row (a scratch monitor in every run); the bank sequence
across index wraps, ring sizes 2, 3 and 15 and indices past 2^11; per-queue write order and the blocked bank;
196 in-step runs over 14 queue sets (8 to 16 queues) and read latencies 1 to 200, all at 1.0000; the
write-starvation rule, which still fires under reads that favour one bank; the locked cycle counts (4 and 7
cycles for one queue, release latency 6); the four-state reset check. Not checked: a 16-bit index wrap in
simulation, the queue-set sweep at 64 slots, and the in-step load with descriptor misses.
