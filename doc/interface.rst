Oarlock-CSE interface
=====================

Oarlock-CSE fetches 128-bit commands for 16 hardware queues from rings in DRAM, decodes each one with a
microcoded parser, holds it until its waits on hardware event counters are met, and dispatches the
resulting engine operation to one of eight compute engines. Engines signal event counters when they
finish, and those signals release the waiting queue heads. This note gives what is seen at the ports and
registers, fully enough to verify the block from. Timing budgets and the floorplan are in the plan.

Clocks and resets
-----------------

=========  ===========================  =====================================================
Signal     Frequency                    Use
=========  ===========================  =====================================================
clk        937.5 MHz (1066.667 ps)      core, AXI read master, engine ports
pclk       100 MHz, asynchronous        APB slave and ``irq``
rst_n      active low                   core reset, also the reset of the NoC port and engines
presetn    active low                   APB reset
=========  ===========================  =====================================================

Both resets are asserted asynchronously and released through a two-stage synchronizer in their own
domain. Every other register has a synchronous reset or none, so a register takes its reset value at the
first rising edge of its clock after the reset is asserted.

The core counts as in reset from ``rst_n`` low until the counter sweep has ended. The sweep starts at the
first ``clk`` edge after the synchronized reset is released and writes zero to all 2,048 event counters in
128 cycles. While the core is in reset:

- ``sig_ready``, ``disp_valid``, ``axi_arvalid`` and ``axi_rready`` are low, and ``cred_return`` is ignored.
- APB transfers to every address outside 0x000 to 0x00F, mapped or not, complete with ``apb_pslverr`` high and
  ``apb_prdata`` zero.
- The bridge registers (ID and BRIDGE_STATUS) answer normally, and BRIDGE_STATUS.CORE_READY reads 0.

A core reset clears every core register to its reset value, empties staging, the parser, the heads, the wait
slots, the bank pipelines and the port stations, clears the descriptor cache's valid flags and sets all engine
credits to zero. Microcode in UC is kept. The NoC is reset by the same ``rst_n``, so no read data arrives
for requests issued before the reset. The APB side is not affected, apart from the transfer in flight.

An APB reset clears the bridge's ``pclk`` side: ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq``
are low. A core-side access already started is finished by the core, and the bridge issues no new core
request after ``presetn`` ends until the core's acknowledge has been seen low. The core keeps running. An APB
transfer may start in the first ``pclk`` cycle after ``presetn`` rises.

============  ============================  ===============================================================
Reset         Minimum length                Reason
============  ============================  ===============================================================
rst_n         3 ``clk`` cycles (3.2 ns)     synchronizer of two stages plus one edge for the synchronous
                                            resets; the core's reset state reaches ``pclk`` through the
                                            128-cycle sweep, which lasts longer than any ``pclk`` handshake
presetn       3 ``pclk`` cycles (30 ns)     synchronizer of two stages plus one edge for the synchronous
                                            resets
============  ============================  ===============================================================

With ``test_mode`` high both synchronized resets are held inactive, so scan shift is not disturbed.
``test_mode`` and ``scan_en`` are 0 in functional operation.

Ports
-----

=================  ===  =====  =====  ==================================================================
Port               Dir  Width  Clock  Use
=================  ===  =====  =====  ==================================================================
disp_valid         out  8      clk    engine e receives an operation in each cycle that bit e is high
disp_cmd           out  1024   clk    operation for engine e on bits 128e+127 to 128e
cred_return        in   8      clk    one credit returned by engine e in each cycle that bit e is high
sig_valid          in   8      clk    signal port p presents a signal
sig_event          in   88     clk    counter number for port p on bits 11p+10 to 11p
sig_ready          out  8      clk    signal port p accepts in this cycle
axi_ar*            out         clk    AXI4 read address: ``araddr[39:0]``, ``arid[4:0]``, ``arlen[7:0]``,
                                      ``arsize[2:0]``, ``arburst[1:0]``, ``arvalid``; ``arready`` in
axi_r*             in          clk    AXI4 read data: ``rdata[127:0]``, ``rid[4:0]``, ``rresp[1:0]``,
                                      ``rlast``, ``rvalid``; ``rready`` out
apb_*              in   -      pclk   APB slave: ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``,
                                      ``pwdata[31:0]``
apb_*              out  -      pclk   ``prdata[31:0]``, ``pready``, ``pslverr``
irq                out  1      pclk   level interrupt
test_mode          in   1      -      1 in test modes
scan_en            in   1      -      scan shift enable; also the clock gates' test enable
scan_in            in   16     -      chain inputs; chain 0 is the ``pclk`` domain, chains 1 to 15 ``clk``
scan_out           out  16     -      chain outputs, 0 while ``test_mode`` is 0
=================  ===  =====  =====  ==================================================================

A signal is accepted in each cycle in which ``sig_valid[p]`` and ``sig_ready[p]`` are high at the rising edge.
A signal that is not accepted may be withdrawn or changed.
``sig_ready`` depends only on earlier cycles. A port whose signals go to banks that are not busy keeps
``sig_ready`` high and accepts one signal every cycle.

Commands
--------

Queue q reads its ring at RING_BASE[q] with 2^RING_SIZE[q] entries of 16 bytes. The producer index is
RING_TAIL[q], written by software (the doorbell). RING_BASE must be 64-byte aligned. Indices are 16 bits and
count modulo 2^16; entry i lies at RING_BASE + (i mod 2^RING_SIZE) x 16. The block fetches entries from its read
index up to the tail, stages up to 64 of them per queue besides the parsed head, and parses them in order.
RING_HEAD[q] is the read index: every entry below it has been read from DRAM and may be rewritten.

A command is one 128-bit word. Its layout is chosen by the microcode (FMT below):

=========  ====================  ==================================================================
Bits       Format D (FMT = 0)    Format W (FMT = 1)
=========  ====================  ==================================================================
7:0        OPC                   OPC
18:8       SIG                   SIG
38:19      DESC                  WAIT0 (bits 45:19)
65:39      WAIT0                 WAIT1 (bits 72:46)
92:66      WAIT1                 WAIT2 (bits 99:73)
127:93     ARG                   WAIT3 (bits 126:100), bit 127 unused
=========  ====================  ==================================================================

OPC is the microcode entry address. SIG is the counter that the engine is to signal. DESC is a descriptor
number. Each WAIT field holds a counter number in its low 11 bits and a 16-bit target above them.

Microcode
---------

Each command runs one or more 64-bit microwords from UC, one a cycle, starting at OPC and following NEXT
until a microword with LAST set:

=======  ========  ==================================================================================
Bits     Field     Meaning
=======  ========  ==================================================================================
7:0      NEXT      address of the following microword when LAST is 0
8        LAST      the command ends with this microword
9        FMT       command layout, 0 for format D, 1 for format W
13:10    WAIT_EN   bit k allocates the wait in field WAITk; format D has WAIT0 and WAIT1 only, and bits 3:2
                   are ignored there
14       SIG_EN    the operation carries SIG
15       DESC_EN   the operation carries descriptor DESC (format D only); ignored in format W, where no
                   descriptor is looked up or read
18:16    ENG       engine that receives the operation
31:19    -         reserved, write 0
47:32    OPT       operation template
63:48    -         reserved, write 0
=======  ========  ==================================================================================

WAIT_EN, SIG_EN, DESC_EN and OPT accumulate (bitwise OR) over the microwords of a command. FMT and ENG are
taken from the microword with LAST set. A wait field enabled by two microwords is allocated once. A command
must reach a microword with LAST set; microcode that loops without one keeps the parser busy until a core
reset.

The operation sent to engine ENG is:

========  ====================================================================================
Bits      Content
========  ====================================================================================
15:0      OPT
26:16     SIG when SIG_EN, else 0
27        SIG_EN
31:28     0
127:32    descriptor bits 95:0 when DESC_EN (format D), else command bits 127:32
========  ====================================================================================

Event counters and waits
------------------------

There are 2,048 counters of 16 bits. A signal adds one to its counter, modulo 2^16. Counter c is held in bank
``c[1:0] ^ c[3:2] ^ c[5:4] ^ c[7:6] ^ c[9:8]``, word ``c[10:4]``, lane ``c[3:2]``, so counters at strides of 4,
16 or 64 spread over the four banks. Each bank performs one signal or read a cycle.

A wait on counter c with target t is met when ``(value - t) mod 2^16 < 2^15``. A command's waits are all entered
in wait slots when the command is parsed; each is then checked against the counter's value and against every
later update of it. Once the hardware has found a wait met it stays met. The command is released when all its
waits are met and its descriptor is present.

The block has 32 wait slots (``NUM_WAIT_SLOTS``), fewer than the 64 that 16 heads with four waits can hold. A
parse that ends with at least one wait not yet found met, while fewer than four slots are free, is dropped:

- No head is written and the command stays staged. The parse consumes nothing, so neither RING_HEAD nor the
  staged count moves for it (fetch may still stage later entries), no descriptor read is issued for it and the
  descriptor cache's LRU is not updated, and QSTATUS.RETRY is set. The parser picks the queue again in its round
  robin like any queue without a head, and each new parse repeats the check.
- Each bank has one direct probe entry. One retrying queue at a time holds the turn, which goes round robin
  over the retrying queues. Only a dropped parse of that queue loads the entries: in each bank whose entry was
  free before the edge, the first of its waits in that bank that is neither found met nor loaded already in this turn. The
  parse that sets RETRY loads no entry, because its queue is not yet retrying before that edge. The turn
  passes on once every wait of the queue not found met has been loaded in this turn, or when the queue leaves
  retry.
- An entry asks its bank for a probe, and when both an entry and a slot want the bank the probe goes to them in
  turn, so an entry waits for at most one slot's probe besides the bank's own round robin. The entry compares
  the first broadcast of its counter after the edge at which it was loaded, whatever caused it (a signal, its
  own probe, a slot's probe or an EVT_VALUE read), and then frees itself. Comparing the broadcast at the load
  edge as well would also be correct; skipping it matches the slots. A met result is remembered for that wait
  of the queue, and remembered waits take no slot and are not probed again.
- When a parse of the queue writes its head, its unremembered waits take slots as usual, RETRY clears, its
  remembered results are forgotten, and an entry of the queue that is still in flight, or compares at that
  edge, is freed without effect. The same happens at core reset, and when the queue has no staged command
  (which cannot occur while the queue retries, since a dropped command stays staged).

A full pool therefore slows release but never deadlocks, and a waiting command's counters are read at bounded
intervals. With the turn, each wait of a retrying queue is probed at least once every 16 turns.

Software must keep to both halves of the wait rule:

- When the command is written, its target is at most 2^15 - 1 ahead of the counter.
- Until the hardware has found the wait met, the counter never passes the target by more than 2^15 - 1.

A command outside either limit may wait forever. Because the hardware can find a wait met only after the
command has been parsed, the second limit bounds how far a counter may run past commands that are still
queued behind others. Software cannot see which waits of a retrying command the hardware has found met, and
it need not: counting every wait of a staged command as not yet found met keeps to the rule.

Descriptors
-----------

Descriptor n is 16 bytes at DESC_BASE + n x 16. The cache holds 512 of them in two ways of 256 sets; set
``n[7:0]``, tag ``n[19:8]``. A command with DESC_EN that hits gets its descriptor in the parse cycle. One that
misses is held with its descriptor pending, and a read of the descriptor is issued; when the data arrives it
completes the command and is written into the way that was least recently used. Bits 127:96 of a descriptor are
not sent to the engine.

The cache does not see DRAM writes. After rewriting descriptors, software writes CTRL.DESC_INV before ringing
the doorbells of the commands that use them. DESC_INV clears every valid flag. A descriptor read issued before
the DESC_INV, or whose data is written in the cycle of the DESC_INV, still completes its command, but its data
does not become valid in the cache. A lookup in the cycle of the DESC_INV misses.

Dispatch and credits
--------------------

Each engine has a credit count of 5 bits, zero after reset, loaded by writing CREDIT[e]. An operation is sent to
engine e only while its count is above zero, and takes one credit. Each cycle with ``cred_return[e]`` high adds
one credit; the return is registered at the port and counted one cycle later. An engine must never return more
credits than it holds operations for, so the count stays within 31.

At most one operation is dispatched per cycle over all engines. A head is ready when its waits are met, its
descriptor is present and its engine has a credit. Among ready heads, the grant goes round
robin over the 16 queues, starting after the queue granted last. Operations of one queue are dispatched in ring
order. The order between queues is free.

Rates and latency:

- With at least twelve queues holding single-microword commands, descriptors that hit, engines holding
  credits, bank operations (waits and signals) averaging at most three a cycle spread over the banks, and no
  parse dropped for want of slots, dispatch sustains one operation per cycle. Eight queues are enough when the
  commands carry waits but no signal. Spread over the banks means that each command's bank operations are in
  different banks and that every bank takes an equal share. A queue whose command has one met wait is granted
  at most once every 7 cycles, so eight queues leave one cycle to spare, and a probe that waits while signals
  take its bank costs that cycle. Eight queues whose commands each carry one wait and one signal read at least
  0.94 operations a cycle, nine at least 0.99 and ten at least 0.999: the lowest figures over 24 seeds of each
  load, with the waits and signals evenly spread and with their counters at random (runs/rates-2.rst). At four
  a cycle every bank carries a full cycle's load, so heads wait for their probes, since each bank grants round
  robin over the ports, the probe and the APB read, and the rate falls just short of one. Commands with one
  wait each hold at most 16 slots at one operation per cycle, so other heads may hold the other 16 without a
  drop. Each dropped parse costs a parser cycle, so while parses are dropped the rate falls, to at most one
  operation every three cycles once every parse needs a retry. At 64 slots no parse is dropped.
- One queue alone, with single-microword commands that hit: one operation every 4 cycles without waits, every
  7 cycles with one wait that is already met.
- Format W commands with four waits and a signal, over 16 queues with counters spread over the banks: at least
  0.7 operations per cycle. The banks bound it at 0.8, since each command costs four probes and one signal
  against four bank operations a cycle.
- A command of k microwords holds the parser for k cycles and costs at most k + 2 cycles of parser time for
  each parse. A dropped command is parsed again, at least twice more.
- Release latency: a signal accepted in pin cycle 0 that meets the last wait of a ready-to-go head, with no
  other traffic, gives ``disp_valid`` for that operation in pin cycle 6 (limit 8).

AXI read master
---------------

The block issues only reads, with ``arsize`` 4 (16 bytes), ``arburst`` INCR and ``arlen`` at most 3. A
command burst for queue q has ``arid`` = q, starts at the first entry not yet requested, and never crosses a
64-byte boundary of the ring. Several bursts of one queue may be outstanding, and they return in order because
they share an ID. A descriptor read has ``arid`` = 16 + q and ``arlen`` 0. AR fields are held until
``arready``. ``rready`` depends only on earlier cycles.

A beat with ``rresp[1]`` set is an error. On a command burst, the failing beat and every later beat of that
queue already requested are discarded, QERR[q] and AXI_ERR are set, and fetching for queue q halts with its
read index at the failing entry. Up to two bursts of the queue that were picked before the failing beat can
still be issued after it, and their beats are discarded too. Writing CTRL.CLEAR lifts the halt, and fetching
resumes from the read index once the discarded beats have arrived. Commands already staged are parsed and
dispatched normally.

On a descriptor read, the head stays pending with its descriptor and QERR[q] and AXI_ERR are set. The
queue's fetching does not halt (QSTATUS bit 11 stays 0). The read is issued again after CLEAR.

APB and registers
-----------------

Every APB transfer has at least one wait state. Bridge registers (0x000 to 0x00F), and core transfers while the
core is in reset, complete in the second cycle of the access phase. Other core transfers cross into ``clk`` by a
four-phase handshake and complete a few ``pclk`` cycles later. Unmapped addresses read zero, writes to them and
to read-only fields are ignored, and neither raises PSLVERR, except while the core is in reset, when every
address outside 0x000 to 0x00F answers with PSLVERR and read data zero.

======  ==============  ====  ===================================================================
Offset  Register        Type  Fields
======  ==============  ====  ===================================================================
0x000   ID              RO    0x4F43_0100
0x004   BRIDGE_STATUS   RO    bit 0 CORE_READY: the core is out of reset and the sweep has ended
0x010   CTRL            RW    bit 0 ENABLE; bit 1 CLEAR (write 1, reads 0); bit 2 DESC_INV (write 1,
                              reads 0)
0x014   STATUS          RO    bit 0 AXI_ERR; bit 1 UC_ERR; bit 2 reserved, reads 0; bit 3 IDLE;
                              bits 31:16 QERR[15:0]
0x018   IRQ_MASK        RW    bit 0 AXI_ERR, bit 1 UC_ERR
0x020   DESC_BASE_LO    RW    bits 31:4 of DESC_BASE (bits 3:0 read 0)
0x024   DESC_BASE_HI    RW    bits 7:0 are DESC_BASE bits 39:32
0x028   UC_ADDR         RW    bits 7:0
0x02C   UC_DATA_LO      RW    microword bits 31:0, held for the next UC_DATA_HI write
0x030   UC_DATA_HI      WO    microword bits 63:32; the write stores the microword at UC_ADDR and
                              adds one to UC_ADDR, modulo 256; reads 0
0x034   EVT_INDEX       RW    bits 10:0, counter number
0x038   EVT_VALUE       RO    bits 15:0, value of counter EVT_INDEX
0x040   CREDIT[e]       RW    at 0x040 + 4e, bits 4:0; a write loads engine e's count, a read
                              returns it
0x100   RING_BASE_LO    RW    at 0x100 + 0x20q, bits 31:4 of RING_BASE[q]
0x104   RING_BASE_HI    RW    bits 7:0 are RING_BASE[q] bits 39:32
0x108   RING_SIZE       RW    bits 3:0, log2 of the entry count, 2 to 15 (other values are not
                              allowed)
0x10C   RING_TAIL       RW    bits 15:0, producer index (the doorbell)
0x110   RING_HEAD       RO    bits 15:0, read index
0x114   QSTATUS         RO    bits 6:0 staged entries, not counting the head (0 to 64); bit 8 head
                              valid; bit 9 head waiting on events; bit 10 descriptor pending;
                              bit 11 halted; bit 12 RETRY, the next command was dropped at its
                              parse for want of wait slots
======  ==============  ====  ===================================================================

All fields reset to zero. ENABLE lets the block fetch and parse. After the clock edge at which ENABLE becomes 0,
no AR becomes valid, neither for a command burst nor for a descriptor. An AR that is already valid is held until
``arready``, and the data of reads already issued is accepted, so a descriptor fill in flight still completes
its head. Reads that are due wait until ENABLE is set again, including the descriptor read of a head that misses
in the meantime, which stays pending until then. The parser finishes its command and stops, while heads already
parsed are still released and dispatched. IDLE is 1 when no read is outstanding, nothing is staged or parsed,
and no head is valid; it is registered, so it follows one cycle late. Address bits 1:0 are ignored.

The sticky flags AXI_ERR, UC_ERR and QERR are cleared by writing CTRL.CLEAR, which also lifts every halt. A
flag raised in the same cycle as a CLEAR stays set.

Microcode is loaded while the parser is stopped: write CTRL.ENABLE = 0, wait for the parser to finish its
command, then write UC_ADDR once and UC_DATA_LO and UC_DATA_HI for each microword. Every microword written
forgets the waits that retrying commands have found met and frees the direct probe entries, since new
microcode can read other command fields as waits; those commands probe their waits again. A UC_DATA_HI write while
ENABLE is 1 or the parser is busy completes with PSLVERR, sets UC_ERR and leaves UC and UC_ADDR unchanged.

A read of EVT_VALUE reads the counter through its bank's pipeline and waits for its turn there.

``irq`` is high while ``(AXI_ERR and IRQ_MASK[0]) or (UC_ERR and IRQ_MASK[1])``, seen through a synchronizer
into ``pclk``.

Where requests meet
-------------------

=============================================  ======================================================
Case                                           Outcome
=============================================  ======================================================
Two signals to one counter in one cycle        both are counted, in consecutive cycles of the bank
Two signals to one bank in one cycle           one is applied, the other waits in its port's FIFO;
                                               the bank grants round robin over ports, wait probes
                                               and the APB read
A probe and an update of one counter           no update is missed: the wait compares the probe's
                                               value and every later update; which comes first is
                                               free
A descriptor fill and a lookup in one cycle    the lookup goes first; the fill is written within two
                                               cycles
A staging read and an AXI write in one SRAM    the read goes first, the write waits in an 8-entry
                                               buffer, and writes to other banks go on. An entry
                                               is staged once it and every earlier entry of its
                                               queue are written. After 16 cycles in a row in
                                               which reads hold back the oldest write, the parser
                                               skips one pick
A credit return and a grant for one engine     both count; the grant sees the count without that
in one cycle                                   return
CREDIT[e] write with a grant or return         the written value wins for that cycle
EVT_VALUE read with signals in flight          the value is the counter's at the bank read; order
                                               against signals in flight is free
UC_DATA_HI write while running                 PSLVERR, UC_ERR set, UC unchanged
DESC_INV with descriptor reads in flight       they complete their commands and do not become valid
Two commands missing one descriptor            two reads; both ways may hold the descriptor, and way
                                               0 is used when both hit
Doorbell during a fetch                        the new tail counts from the next AR of that queue
CLEAR with a new error in one cycle            the new error stays set
RING_BASE or RING_SIZE write while the queue   not allowed; the outcome is undefined
holds work
APB access outside 0x000 to 0x00F while the    PSLVERR and read data zero, mapped or not
core is in reset
``rst_n`` during an APB core transfer          PSLVERR and read data zero, unless the core's
                                               acknowledge was seen first, when the transfer
                                               completes normally. A write answered with PSLVERR
                                               may have reached UC before the reset
``presetn`` during an APB core transfer        the transfer is abandoned; the core finishes its side
=============================================  ======================================================

A1 changes
----------

A1 is a metal-only respin of A0. Everything above holds for A1 except where this section says otherwise. Two
things change: dispatch needs two credits, and STATUS gains a counter wrap flag.

Dispatch with two credits
~~~~~~~~~~~~~~~~~~~~~~~~~

In A1 an operation is sent to engine e only while its count is at least 2, on all eight engines. A head is
ready when its waits are met, its descriptor is present and its engine holds at least two credits. The grant
still takes one credit, and returns, CREDIT[e] writes and reads behave as in A0. One credit therefore stays
unused, and an engine loaded with n credits receives at most n - 1 operations ahead of its returns. The unused
credit covers the vector engine's command FIFO, which can drop an entry that lands in the cycle a flush starts.

Where the rate and latency figures above assume an engine with credits, A1 needs at least two.

Counter wrap flag
~~~~~~~~~~~~~~~~~

STATUS bit 2 is EVT_WRAP in A1:

======  ==============  ====  ===================================================================
Offset  Register        Type  Fields
======  ==============  ====  ===================================================================
0x014   STATUS          RO    bit 0 AXI_ERR; bit 1 UC_ERR; bit 2 EVT_WRAP; bit 3 IDLE;
                              bits 31:16 QERR[15:0]
======  ==============  ====  ===================================================================

EVT_WRAP is a sticky flag. It is set when a signal increments any event counter from 0xFFFF to 0x0000, and it
is cleared by CTRL.CLEAR together with the other sticky flags. It does not tell which counter wrapped. A core
reset clears it, an APB reset does not, and it has no bit in IRQ_MASK, so it never raises ``irq``.

The bank notes a wrap at the edge at which it broadcasts the wrapped value, and EVT_WRAP is set one edge
later. With the bank free, a signal accepted in pin cycle 0 that wraps its counter sets EVT_WRAP at the end of
pin cycle 3. The extra cycle keeps the flag's logic off the incrementer's path, which has no setup slack to
spare in A0's layout.

Where requests meet in A1
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ======================================================
Case                                           Outcome
=============================================  ======================================================
Credit count of exactly 1                      no dispatch to that engine. Its heads are not ready,
                                               and the grant goes to other ready heads
Credit count of 2                              one operation is dispatched and the count falls to 1,
                                               so the engine gets no other operation until a return
                                               is counted
A credit return and a grant for one engine     both count, and the grant sees the count without that
in one cycle                                   return. At 2 the grant goes ahead and the count stays
                                               2. At 1 there is no grant, and the count is 2 from
                                               the next cycle
Credit counts at reset                         zero, so no engine receives an operation until
                                               CREDIT[e] is written with at least 2
A wrap and a CLEAR in the cycle that sets      EVT_WRAP stays set
the flag
Counter at 0xFFFF in the sweep after reset     the sweep writes zero, which is no wrap. EVT_WRAP
                                               reads 0 when the core leaves reset
Probe or EVT_VALUE read at 0xFFFF              nothing is written, so there is no wrap
Wraps in several banks in one cycle            EVT_WRAP is set once
APB read of STATUS in the cycle the flag sets  bit 2 reads 0, because the core samples STATUS in the
                                               ``clk`` cycle in which it takes the request, before
                                               the edge that sets the flag. Later reads return 1
                                               until a CLEAR
=============================================  ======================================================

Software notes
~~~~~~~~~~~~~~

- An engine whose CREDIT[e] is loaded with 1 never receives an operation in A1. Its heads stay valid, its
  queues stall behind them and IDLE stays 0. Code that loads 1 on A0 must load at least 2 on A1.
- Keeping n operations in flight at an engine, as A0 does with n credits, takes n + 1 credits in A1. The
  engine still needs room for only n commands, because the last credit is never used. The vector engine is
  loaded with its capacity and so holds at most its capacity minus one. At most 30 operations can be in
  flight, since the count is 5 bits.
- STATUS bit 2 reads 1 after a wrap. Code that compares the whole register (for example a wait for STATUS
  equal to 0x0000_0008, idle and no error) must mask bit 2.
- There is no clear for EVT_WRAP alone. CTRL.CLEAR also clears AXI_ERR, UC_ERR and QERR and lifts every halt,
  so software that clears EVT_WRAP reads STATUS first and handles those flags too. A flag raised between that
  read and the CLEAR is lost. A fetch or descriptor error that persists is raised again, because the read is
  issued again after the halt is lifted.
- ID reads 0x4F43_0100 in A1 as in A0, so software cannot tell the two apart by it. The revision must be known
  from outside the block (an ID change would be a third change, which A1 does not make).

B0
--

B0 is the speed grade of the block for a part with LPDDR5X-8533: ``clk`` runs at up to 1066.667 MHz (937.5 ps)
and ``pclk`` at up to 100 MHz, as in A0. B0 behaves as A1 in every respect that this document describes:
dispatch needs two credits, STATUS bit 2 is EVT_WRAP, and every case and software note of "A1 changes" holds.
Every cycle count, rate and latency of this document holds for B0 in ``clk`` cycles, since no stage is added
or removed. The ports, their widths and their protocols are A0's and A1's. ID reads 0x4F43_0100 in B0 too, so
software cannot tell B0 from A1 by it; the part that carries it knows its revision.
