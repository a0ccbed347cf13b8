Oarlock-CSE plan
================

Oarlock-CSE is the command-stream front end of the edge inference accelerator. It fetches 128-bit commands for
16 hardware queues from rings in DRAM over an AXI4 read master, stages 64 commands per queue, decodes each one
with a microcoded parser into an engine operation with up to four waits, holds the operation until its waits on
the hardware event counters are met, and dispatches it to one of eight compute engines. The engines signal
event counters when they finish, and those signals release the waiting heads. The block is one flat level,
``oarlock``, in ASAP7 at 937.5 MHz with 13 SRAM macros. What is seen at the ports and registers is in
doc/interface.rst.

Clocks, resets and modes
------------------------

=====  =====  ==================  ==========  ===========================================
Clock  Port   ``func``            ``shift``   Domain
=====  =====  ==================  ==========  ===========================================
clk    clk    1066.667 ps         10 ns       core, AXI master, engine and signal ports
pclk   pclk   10 ns               10 ns       APB slave and ``irq``, asynchronous to clk
=====  =====  ==================  ==========  ===========================================

Each reset is asserted asynchronously and released through a ``reset_sync`` of two flops in its own domain.
These four flops are the only ones with an asynchronous clear, because no ASAP7 scan flop has one; every other
register has a synchronous reset or none. The clock gate wrapper ORs its domain's synchronized reset into the
enable, so a gated register always sees its reset edge.

A clock gate's enable has less of the cycle than a register's D pin, because the gate's clock pin is earlier on
the tree and its setup time is longer. We therefore keep the enables shallow:

- In ``csr`` the registers behind gates load one cycle after the bridge's request, from registered write
  strobes. The bridge still holds the write data then and raises its acknowledge on the same edge. The
  microword store keeps its cycle and takes its high half straight from the bridge's write data.
- A free wait slot loads its fields in every cycle in which the parser holds a command, since nothing reads
  the fields of a free slot and every allocation falls in such a cycle. Pending and probe are still set only
  at allocation.

The only crossings are in ``apb_bridge``:

- a four-phase request and acknowledge, each level taken through ``sync_2ff`` and each returned to 0 by its own
  domain's reset;
- the request holding registers (address, write data, direction) in ``pclk`` and the response holding registers
  (read data, error) in ``clk``, without reset, loaded only at a handshake and read only after the other side's
  synchronized level has changed;
- ``core_ready``, a ``clk`` flop that is 0 in core reset and set when the counter sweep ends, taken into ``pclk``
  through ``sync_2ff``. It drives BRIDGE_STATUS.CORE_READY and the bridge's decision to answer a core transfer
  with PSLVERR. No ``rst_n`` reaches a ``pclk`` flop;
- the interrupt level, through ``sync_2ff`` into ``pclk``.

We use a ``clk`` flop for the core's reset state, and not a reset synchronizer of ``rst_n`` clocked by ``pclk``,
for two reasons. A synchronizer of that kind asserts asynchronously into running ``pclk`` logic, so the bridge's
state, PREADY and PSLVERR flops could capture a mix of old and new values and hang the APB master. And it would
show the core as released about 20 ns after ``rst_n`` rises, while the sweep keeps the core in reset for
another 137 ns, so software that polls it would have its first writes rejected.

Minimum reset lengths:

- ``rst_n``: the core reset synchronizer clears at once, the synchronous resets need one ``clk`` edge with the
  synchronized reset low, and the release takes two more edges. 3 ``clk`` cycles (3.2 ns) is the minimum.
  ``core_ready`` then stays 0 for at least the 128 cycles of the sweep (137 ns), which is far longer than the
  two ``pclk`` edges (20 ns) that the bridge needs to see it, so no ``pclk`` cycles are added to the minimum.
- ``presetn``: 3 ``pclk`` cycles (30 ns) by the same count. After an APB reset the bridge cannot tell a core
  side that is still finishing an abandoned access from an idle one, so the minimum must also outlast the
  longest core-side access, about 20 ``clk`` cycles (21 ns) for an EVT_VALUE read that waits its turn at a bank.

In ``shift``, ``test_mode`` and ``scan_en`` are 1, both clocks run at 100 MHz, the synchronized resets are held
inactive by ``test_mode``, and each chain holds flops of one clock domain only.

Units
-----

============  =================================================================  ==============================
Unit          Job                                                                Main storage
============  =================================================================  ==============================
apb_bridge    APB slave in ``pclk``, four-phase crossing into ``clk``            holding registers
csr           ring setup, doorbells, credits, microcode load, status, interrupt  registers
fetch         AXI4 read master, command bursts and descriptor reads              per-queue indices
staging       64 commands per queue, entry i of queue q in SRAM (i - q) mod 4    S0 to S3, 8-entry buffer
parser        microcode sequencer, one microword a cycle                         UC
desc_cache    two-way cache of 512 descriptors, tag compare in the read cycle    D0, D1, T0, T1
heads         one parsed operation per queue                                     2,128 flops
event_table   2,048 counters in four banks, read-modify-write, broadcast         E0 to E3, 713 flops
wait_pool     ``NUM_WAIT_SLOTS`` wait slots, each watching its bank              1,788 flops at 32
select        one-cycle wake-and-select, round robin, credit check               grant register
dispatch      credit counters and the dispatch bus                               8 x 5 flops
port_station  input and output registers under each engine's pin bundle          8 x 143 flops
============  =================================================================  ==============================

Pipeline
--------

==== ====================================================================== ==================
Edge Step                                                                   Place
==== ====================================================================== ==================
0    ``sig_*`` sampled into the station's input register                    port_station
1    bank arbitration; the register file captures the winner's word address event_table
2    lane selected, forwarded from the two later stages, incremented,       event_table
     registered as the bank's broadcast
3    lane written through the mask; each slot compares its bank's           event_table,
     broadcast and clears pending                                           wait_pool
4    blocked, ready, credit check and round-robin grant                     select
5    operation of the granted head captured in the station's output         port_station
     register
==== ====================================================================== ==================

Latency is counted in pin cycles, from the cycle in which ``sig_valid`` and ``sig_ready`` are high to the cycle in
which ``disp_valid`` is high. The signal is sampled at the end of cycle 0 (edge 0), and the output register
loaded at edge 5 drives ``disp_valid`` in cycle 6. The limit is 8, so at most two repeater stages may be added
later, one between the stations and the event table and one between select and the stations.

The parser runs in three stages: pick and staging read, then the UC read at OPC together with the tag and data
reads at DESC, then the microword. Granted at edge g, a queue is picked at g + 1 and its next head is written
at g + 3, so select can grant it again at g + 4. With one wait the probe wins its bank at g + 4, broadcasts at
g + 5 and clears the slot at g + 6, and the grant follows at g + 7.

Every command takes one UC read, one descriptor lookup and one head write, so the parser completes at most one
command a cycle. That is also the grant rate, so the parser has no rate to spare. While select grants every
cycle, the number of queues without a head stays constant. A pick that the parser loses adds one queue to that
number, and only a cycle without a grant takes one away. A descriptor fill costs one pick, because the cycle
after the fill must be free of lookups. With n queues waiting for the parser, a granted queue gets its next head
at about g + 2 + n and 14 - n heads are valid, and select stalls only when all of them wait on events at once.
One operation a cycle therefore holds while no picks are lost at full rate. After a burst of descriptor misses
the backlog is worked off one empty grant cycle at a time. In the bench workload the credit ramp brings 48
first-use misses, 14 of whose fills arrive while a queue waits to be picked, and leaves eight queues waiting.
That accounts for the one empty cycle in the 5,000-cycle window of its cold start. Its steady window, which
follows with the same descriptors cached and the engines' credits already cycled, has none in 4,000.

Staging reads and AXI writes share the four banks, and fetch must write one entry a cycle while the parser
reads one. Entry i of queue q is held in bank (i - q) mod 4, at row ``{q, i[5:2]}``. Fetch keeps the one-hot
bank of each queue's next entry to receive and of its next entry to parse, each rotated as its index advances,
and hands the bank over with the entry, so no adder lies on the write path. Queues that consume in step are
parsed in turn at the same index, so they read the banks in descending order, one bank a cycle, and the entry
refetched for each of them lands in the bank that it has just read.

Arriving entries wait in an 8-entry write buffer for at least one cycle, so that the write plan starts at
registers. Each entry keeps its age and whether it shares a bank and a queue with each other entry, as bits
set when it arrives. Two writes are planned a cycle: the oldest entry, and the oldest of those in another
bank. A read cancels the write in its own bank. Entries of one queue can so be written out of order, but
staging reports them to fetch in order: an entry written ahead of an older one of its queue adds its count to
that entry, which reports all of them when it is written (``done_count``, 1 to 64). Only entries in the bank
under the reads wait, so queues whose numbers are equal modulo 4, or whose indices differ, and that read one
bank for several cycles in a row do not hold back the writes of the other banks. ``rready`` is a flop in
staging, beside the buffer count, and is high while the buffer holds at most six entries after the writes of
the current edge, because two more beats can arrive before the next decision takes effect. The parser prefers
queues whose next entry lies outside the banks in which writes wait: the bank whose write the last read
cancelled, and the oldest entry's bank while other entries wait behind it there.

Event-table rules
-----------------

The Murphi models (doc/models.rst) fixed these rules, which the RTL follows:

- ``select`` takes a queue's blocked bit from the slots' own pending and owner bits; a head keeps no copy.
- A head and all its slots are written at one edge, into slots that were free before that edge.
- A slot compares no broadcast at the edge at which it is allocated. Its probe covers that broadcast.
- Each bank grants round robin over the eight port FIFOs, then the probe, then the APB counter read. A bank's
  probe request comes from a register in the wait pool.
- Forwarding needs a word and lane match, takes the later stage first, and forwards only signals.
- ``sig_ready`` is high while the port's FIFO entries plus its input register and the signal being accepted come
  to three or fewer, computed from registers only.
- After reset the round robins start at queue 0, port 0 and slot 0.

Each command of the workload costs two bank operations (a probe and, later, the engine's signal) against four a
cycle. A format W command with four waits costs five, so the banks bound that stream at 0.8 a cycle.

Full wait pool
--------------

With 32 slots a parse can find the pool full. The parser then drops it, which holds back the head write, the
consume and the descriptor use, so the command stays staged and the next parse of the queue reads the same
entry. We decide the drop from flops and the microword alone. The room test is bit 3 of the total of the
rank network's prefix, a thermometer code that saturates at four, so the bit means at least four free slots, and the waits already found met come from the queue's
remembered bits, so the drop adds only an AND-OR over the four waits to the head write. The pick is not
touched.

A retrying queue reads its counters through four direct probe entries, one per bank, instead of slots. A
turn register goes round robin over the retrying queues, and only a dropped parse of the queue that holds the
turn loads the free entries, each with the first open wait in its bank. One queue at a time thus uses the
entries, and each of its waits is loaded once per turn. An entry asks for its bank through the bank's probe
register, which takes the entry and the slots in turn, and frees itself at the first broadcast of its counter
after its load. A met result sets the remembered bit of that queue and wait. The path is generated only below
64 slots and adds 224 of the pool's flops: 16 RETRY flags, 64 remembered bits, eight for the turn and 34 for
each entry.

Two changes outside the pool come with it. The heads select their operation input on every parse of the
queue, dropped or not, so the drop reaches only the valid and descriptor flops and not the 1,536 operation
flops. And a retried parse reads the same staging bank each time, so three retrying queues whose next
entries share a bank can read it in every cycle. Its writes would then wait without end, and fetch would
stop behind them. After 16 cycles in a row in which a read cancels the oldest write, staging has the parser
skip one pick, which costs a pick only in such runs.

Floorplan
---------

The die is 4:1, and the core holds cells, taps and macros at 52% utilization. The plan's first estimate was
7,500 um2 of cells (11,000 scan flops at 0.37 um2 and 39,000 other cells at 0.085 um2). The first placement
(runs/place-3.rst) measured 11,136 um2 of cells and 168 um2 of taps, at 64 wait slots. With ``NUM_WAIT_SLOTS``
at 32 (runs/place-6.rst) the same RTL placed 9,211 um2 of cells and 184 um2 of taps. The RTL with the
full-pool path synthesized to 331 um2 more than that trial's, so at RTL freeze we sized the core from 9,730 um2 of
cells and taps and 10,955 um2 of macros: 39,780 um2. The fix of DR-25 came after that and added another 30 um2,
which the outline does not include (0.07% of utilization). Until signoff-4 the core was 4:1 and the die, with its
margin, 3.88:1 (402.84 by 103.95 um). The outline that chip integration places is the die, so the die is now 4:1
and the core a little wider than 4:1. The six 256x128 SRAMs are 84 um tall and stand on the south core edge,
which leaves a channel of 14.0 um above them.

West to east:

- the ``pclk`` side of ``apb_bridge`` at the west edge, beside the APB pins;
- S0 to S3 as two facing pairs, the west SRAM of each pair mirrored so that both pin edges face one channel;
- ``parser`` with UC;
- the central core (``csr``, E0 to E3, ``wait_pool``, ``select``, ``heads``, ``dispatch``) over the AXI pins
  and ``fetch``;
- ``desc_cache`` with D0 and D1 facing and T0 over T1.

Only the bridge's 80 or so wires cross the staging SRAMs, on M6. The north edge carries 1,144 pins in eight
bundles of 143, engine 0 at the west, each over its port station. The pins reach the stations above the
macros through the 14 um channel on M5 and M7.

Sizes, from flow/settings.tcl and flow/floorplan.tcl:

- The core area is (cells and taps + macros) / 0.52. The macros come to 6 x 16.72 x 84 + 16.72 x 42 +
  2 x 8.36 x 42 + 4 x 8.36 x 33.6 = 10,954.9 um2, so with 9,730 um2 of cells and taps the core needs 39,779 um2.
  The die height h solves (4h - 2m)(h - 2m) = 39,779 with the margin m = 2.16 um (8 rows), which gives 102.44 um.
  Rows are rounded down, so the core is 363 rows of 0.27 um (98.01 um) by 7,500 sites (405.00 um), 39,694 um2 at
  52.1%, and the die is 409.32 by 102.33 um, 4.000:1 and 41,886 um2, under the 42,100 um2 limit.
- Rows stop 2.16 um beside and 1.08 um above and below each macro. Of the 14.01 um channel above the tall
  SRAMs, 12.93 um (47 rows) is usable. Each pin edge faces 18.36 um between macros, 14.04 um of rows plus two
  halos, and macro backs stand 4.32 um apart with no rows between them.
- Macros lie on a 2.16 um grid in y, which is common to the rows and the M4 tracks.

========================  ====================================================
Part                      Lower-left x (um)
========================  ====================================================
``pclk`` side of bridge   8.10 um strip at the west edge
S0 (mirrored), S1         10.26, 45.36
S2 (mirrored), S3         66.42, 101.52
UC (mirrored)             122.58
central core              139.30 to 335.66
E0 to E3                  two facing pairs centred on the die, x 167.40 to 241.91,
                          y 34.56 to 68.16
T1, T0                    335.66, at y 2.16 and 45.36
D0 (mirrored), D1         348.35, 383.40
strip east of D1          7.02 um, the scan gates and a column of spare clusters
========================  ====================================================

The event banks are centred on the die rather than in the middle of the central core. Centred in the core they
pulled the wait pool east over the descriptor cache, and global routing overflowed there (runs/place-1.rst).

Pins: each north bundle of 143 pins lies on M5 at a 0.288 um pitch and spans 40.9 um, centred in its eighth
(50.6 um) of the core's width. On the south edge the AR pins lie west of ``clk`` and ``rst_n`` and the R pins east of
them. West (APB) and east (test) pins are on M4 at 0.576 um.

Power grid: M1 and M2 followpins, M5 and M6 straps over rows and macros, and M7 straps that are the block's
supply pins. The budget is 12.6 mV a rail (2% of 0.63 V at SS). The densest load is an event bank, 3.17 mA over
281 um2 (11.3 uA/um2). A strap fed at both ends drops I' R' p^2 / 8, which at that density gives about 0.3 mV
on the followpins, 0.9 mV on M5 (0.12 um wide, fed from M6 every 5.4 um), and on M6 (0.288 um) 4.7 mV between
M7 straps 21.6 um apart or 1.2 mV at 10.8 um. The M7 straps (0.544 um) are placed at 10.8 um. Trial runs of
OpenROAD's analyze_power_grid on a placement, with the macros at their stated power and the cells at
report_power's default activity (53 mW), read 1.94% (VDD) and 1.98% (VSS) at the 21.6 um pitch and 1.75% and
1.71% at 10.8 um, with the worst points at the event banks. These are estimates; the sign-off figure comes
from the workload's activity after routing.

Clock tree
----------

The ``clk`` tree starts at the ``clk`` pin in the middle of the south edge. OpenROAD's tree builder lays an
H-tree over the strip, so on the 4:1 outline its upper levels form a buffered spine along the length of the
block. The root is a BUFx24 and the branches use BUFx4 to BUFx16f in LVT, with wire delay estimated on M5,
where the trunk runs. The leaf clusters are left to the tree builder. The builder leaves some of its top-level
buffers at the H-tree's tap points, up to 70 um from the buffers they drive, so every tree buffer whose loads
are centred more than 15 um away is moved to that centre afterwards. On the frozen netlist this took the worst
clock-net slew from 490 to 192 ps at TT and the spread of register arrivals from 184 to 106 ps (placement
estimate with the platform's wire RC).

Clock gates are moved to the leaves. Before the tree is built, each ICG is copied so that every copy gates at
most 14 registers that lie within 20 um (width plus height) of each other, and each copy is placed at the
centre of its registers. The copies are ICGx3, since an ICGx2 with 16 registers gave 60 to 68 ps at their clock
pins against the 60 ps limit at TT, and an ICGx3 with 16 still gave 60.18 ps on four pins after routing. Only ``clk`` and ``pclk`` get a tree, so a copy drives its registers directly. A gate
that fanned out over the wait pool or the heads had a subtree of its own, which made its clock pin about
120 ps earlier than the registers that drive its enable; at the leaves the difference is about 40 ps.

The tree builder's clusters can also leave a lone register far from its leaf buffer. A register more than
30 um from its leaf moves to the nearest ungated ``clk`` leaf if that one is nearer: 42 registers on the
frozen netlist, and the worst register clock-pin slew at TT went from 62.83 ps (a spare flop 92 um from its
leaf in signoff-3) to 36.8 ps (signoff-4).

Each macro clock pin loads like 40 register clock pins. The pins are taken off ``clk`` before the tree is
built, so that the macros do not get a tree of their own, and each then gets a BUFx16f driven from the tree
one level above the ungated leaf buffer nearest to it. Driven from the leaf's own parent, the wire from that
net to the macro's pin on its west edge made the microcode SRAM 215 ps later than the registers around it,
which its read paths to the clock-gate enables could not afford. One level up, the macros are clocked 10 to
70 ps before the median register (placement estimate at TT).

Placement is timed with ideal clocks. It takes the clock gates' clock pins 60 ps early and keeps 50 ps of
setup margin, so that the enables and the paths across leaves are repaired while that is cheap. After the
tree, setup is repaired at SS alone, since with FF loaded as well each move took twenty times as long
(runs/route-1.rst). Hold is then repaired with a 10 ps margin and both corners loaded, so that no delay cell
lands where SS cannot afford it. Registers at ports must arrive within 5% of the period of the mean.

The scan chains are stitched by location before the tree, so a chain often steps from one leaf to another,
and a capture register on a later leaf than its launch register misses hold on the bare scan wire. Once the
tree is built, each chain keeps its members and is stitched again leaf by leaf. The leaves follow a greedy
walk from the chain's input, in which the next leaf is the nearest one and every ps by which its clock arrives
later at FF counts as 2 um of wire. On the tree of signoff-2 this cut the hold endpoints after the tree from
4,870 to 1,631 and the delay cells that repair added there from 3,203 to 29, and setup after the repair moved
from -14.3 to -11.3 ps.

After global routing, slew is repaired to 20% under the Liberty limit and setup with a 15 ps margin on the
global routes, and hold is repaired on them again, since routing the clock nets moves the leaves' arrivals.
The routed database then gets an ECO that changes threshold flavours only. The kit's L, R and SL cells share
every pin and blockage shape, so no cell moves and no wire changes, and the extraction that the ECO times
against stays exact. Setup is repaired by faster flavours with 10 ps of margin, and a data cell on a failing
hold path takes the R flavour where its setup slack keeps 30 ps. An earlier ECO buffered, resized and then
routed the block again in detail from the guides, because the detailed router did not keep the untouched
wiring (runs/signoff-2.rst); that route moved paths by up to 42 ps, so its rounds did not converge
(runs/signoff-3.rst).

The flavour ECO times func alone and cannot add a delay cell, so an ECO with cells follows it. A timing
session extracts the routed wires and times func and shift at SS and FF at once. Hold is repaired with the HB
delay cells to 5 ps at FF, keeping 10 ps of setup at SS, and a net with a pin over its slew limit gets a
repeater at the centre of its far loads. Every other cell is locked. A plain session applies the edits,
routes only the changed nets with every other net held as it is, and checks windows around the edit afresh
for DRC, in up to three rounds, and the wires of every other net are compared with the start (runs/eco-1.rst).
On the staging change it added one delay cell, on ``scan_in[15]``, whose shift hold only sign-off had read
(signoff-8).

Slack reserve for A1
--------------------

A1 makes dispatch require two free credits instead of one. A0 computes "credit available" from the counter
register in the select cycle and keeps at least 60 ps of setup slack at SS on every path through it, so that a
metal-only rewire through spare cells still closes. The second A1 change, a sticky counter-wrap flag, uses the
free bit 2 of STATUS, and spare cells are placed near the incrementers of the event table and the CSR read
path.

Spare cells
-----------

Clusters of a scan flop, NAND2, NOR2, XOR2, AO22 (the kit has no 2:1 multiplexer), a buffer and an inverter,
inputs tied, are placed after global placement on a regular grid that alone holds 2.5% of the placed cell area,
so that 2% still holds after hold, port and repair buffers are added. The grid is denser around ``select``, the
credit counters, the event table and the CSR read path. Every spare flop is in a scan chain and on an ungated
``clk`` leaf.

Speed grade B0
--------------

B0 is the same block for the LPDDR5X-8533 part. ``clk`` runs at 937.5 ps (1066.667 MHz) in ``func``, and
``pclk`` and the ``shift`` mode are as in A0. B0 carries A1's function in its RTL (two free credits per
dispatch, EVT_WRAP in STATUS), and it is a drop-in for A0 and A1: the same die of 409.32 by 102.33 um, every pin
on the same layer and in the same place, the same ports. The module and the hand-off cell stay ``oarlock``;
``oarlock_b0`` names the sign-off configuration and the build folder.

Budgets:

- The outside delays stay at A0's 430, 480 and 530 ps and 4 ns, because the pins, the top-level wires and the
  engines' and the NoC's own paths do not change. The block takes the whole 129 ps of the shorter cycle.
- Crossings and the reset inputs are bounded to one ``clk`` period, 937.5 ps. Registers at ports must arrive
  within 46.9 ps (5% of the period) of the mean.
- The SRAMs' power for the IR-drop analysis is scaled with the clock: 4.56 mW for a 256x128, 2.85 for the
  256x64, 2.28 for a 128x64 and 1.71 for a 256x32.
- Every cycle count is A1's, since the A1 bench judges B0 unchanged. No stage is added anywhere, the release
  latency stays 6 cycles, and wake-and-select, the microcode next-address loop and the tag compare stay one
  cycle each (BR-3 in doc/design_review.rst).

B0 is built from a copy of the sources, so that A0's and A1's files and stage stamps stay as released.
scripts/b0_tree copies rtl/, tb/, constraints/, flow/ and scripts/ into build/b0/src, applies A1's RTL and
bench patches and then the patches in b0/, and the flow runs inside the copy with its work folder in
build/b0/flow:

- b0/constraints.patch sets the period and the crossing and reset bounds, and lets each mode's SDC find the
  common file beside itself, since sign-off reads the copy from the project's root.
- b0/scripts.patch points the floorplan check at B0's limits.
- b0/gpl.patch removes the synthesis buffers before global placement and takes the inputs that drive nothing
  out of the placer's timing, the cause of global placement's -4 ns and of its slow first rebuffering
  (runs/gpl-1.rst).

b0/trials can hold patches that a build adds (``make b0 B0_DIR=build/b0-NAME B0_TRIAL=b0/trials/NAME.patch``)
but B0 does not carry.

The floorplan, the macro places, the power grid, the clock tree settings and the hold margins are A0's.
A0's final database timed at 937.5 ps on its sign-off parasitics read -110.6 ps, with 3,705 failing endpoints
spread over the heads (1,164), staging (651), the wait slots (536), the descriptor cache (536), fetch (286) and
the event table's port FIFOs (274), so the miss was the period itself and not one unit. Synthesis mapped for
937.5 ps and repair aimed at it closed it without a change of RTL or floorplan (runs/b0-1.rst): B0's
database signed off with the release bars at +9.2 ps of setup at SS and +5.0 ps of hold at FF, with 12.4%
SLVT, 23.7 ps of port register skew and 1.36% of IR drop (runs/release-3.rst).
