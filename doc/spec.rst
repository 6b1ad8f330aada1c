========================
Scrubber specification
========================

The integrity-tree scrubber of the secure memory controller walks the four
counter trees of external memory without end. It reads every node over an AXI4
read port, recomputes the node's tag as a keyed Keccak-f[1600] and sends one
verdict record for the node to the fault-management unit. The counter cache
announces its own writes with notices, so that a node that it is rewriting is
reported as STALE and walked again instead of being reported as a fault. The
block is one flat module, ``its_scrubber``, built in IHP SG13G2 for 125 MHz at
the slow corner (1.08 V, 125 °C). It was planned at about 115,000 placed cells;
the layout of release 1.0 has 128,954 placed standard cells (103,780
synthesized) and 15 SRAM macros. Release 1.1 adds a holding register at the
error log's read port (section `Error log`_), made as an ECO on that layout.
Release 1.3 mends four faults of release 1.1's function, as ECO 2 on the
layout of release 1.2 with its spare cells: the memory BIST's drain and status
(section `Memory BIST`_), notices to a disabled region (section `Suspect bit`_),
and the copies of the resets and the register crossing (sections `Clocks`_ and
`Resets`_). Release 1.4 orders the memory BIST's status at a start, as ECO 3 on
the layout of release 1.3 with its remaining spare cells, and release 1.5
orders it at the fall of ``rst_n``, as ECO 4 on the layout of release 1.4
(section `Memory BIST`_). Those sections describe release 1.5 and say what
earlier releases have instead.

The ports, records and registers are defined in the interface document. This
document describes how the block works and derives its main sizes and margins.
The integration notes say how you connect it.

Trees and tags
==============

Region *r* (0 to 3) has a tree of depth *D*\ :sub:`r`, from 1 to 7 levels below
the root. Level *l* holds 8\ :sup:`l` nodes, stored level after level from the
region's base address. The children of node (*l*, *i*) are
(*l* + 1, 8\ *i* + *j*) for *j* = 0 to 7. The root is level 0. It holds eight
counters and no tag, and it lives on chip.

A node is 64 bytes. Bytes 0 to 55 hold counters 0 to 7, seven bytes each,
little-endian. Bytes 56 to 63 hold the tag. Counter *j* of a node is the parent
counter of child *j*, and the parent counter of level-1 node *j* is root counter
*j*.

The tag is the first 8 bytes of SHA3-256 over a 103-byte message.

==========  ======  =========================================================
Bytes       Size    Content
==========  ======  =========================================================
0 to 31     32      Key
32 to 39    8       Byte address of the node, little-endian
40 to 46    7       Parent counter, little-endian
47 to 102   56      Node bytes 0 to 55
==========  ======  =========================================================

SHA3-256 pads this message to exactly one 1088-bit block, with 0x06 in byte 103
and 0x80 in byte 135. One Keccak-f[1600] permutation of that block therefore
gives the tag, which is state lane 0 after the 24 rounds. The reference model
(``model/its_model.py``) computes the tag with Python's ``hashlib`` and checks
its own permutation against it.

A node passes when its stored tag equals the recomputed one. A node whose
parent counter changed after it was sealed fails, so a stale parent counter and
a tampered node look the same at the engine. The suspect bit of section
`Notices, passes and rewalks`_ tells them apart.

Walk order
----------

A pass walks the enabled regions in the order 0 to 3. In each region the main
walk starts from the eight level-1 nodes, whose parent counters come from the
root, and goes down before it goes across. A non-leaf node takes a row of its
walker when its read is issued, and the row becomes a passed parent when the
node passes. The walker issues the next child of its deepest passed parent
whose child can get a row, then a level-1 node from the root, and then a child
of the parent of leaves on top of its stack. When a node gets any verdict other
than PASS, its row is freed and nothing below it is read from it in this pass.
The read order therefore depends on verdict timing and is not fixed. The rows
are described in section `Walk state and parent rows`_.

Units
=====

Data flows from the AXI4 port on the west through the node buffer and the
engines to the verdict logic on the east. The walk control issues the reads and
keeps the tables that decide STALE against FAIL.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Module
     - Instance
     - Job
   * - its_axi_reader
     - u_axi_reader
     - AR issue, R input register, RREADY throttle, beat count and burst
       errors
   * - its_walk_seq
     - u_walk_seq
     - Walk order per region, rows of passed parents with their stale
       marks, rewalk contexts, pass start and end, rate credit, walk-state
       free list
   * - its_inflight
     - u_inflight
     - 64 in-flight entries in flops, notice compare, suspect bits
   * - its_node_buffer
     - u_node_buffer
     - Four two-port 256x32 macros, 64 slots of four beats
   * - its_dispatch
     - u_dispatch
     - Engine schedule, parent-counter prefetch, load bus, counter copy
       into the walk state, result stream in slot order
   * - its_mac_engine
     - g_engine[e].u_mac_engine
     - One Keccak round a cycle, tag compare, own root clock gate
   * - its_walk_state
     - u_walk_state
     - Seven single-port 256x64 macros, 256 parent entries, holding
       register for a displaced copy beat
   * - its_root_tmr
     - u_root_tmr
     - Four roots of 448 bits in three copies, vote, scrub, increment,
       register load
   * - its_notice_in
     - u_notice_in
     - Notice input register, four-deep FIFO, decode, pending-notice check,
       open flags
   * - its_epoch
     - u_epoch
     - Two single-port 512x32 macros, two bits per subtree,
       read-modify-write
   * - its_rewalk_queue
     - u_rewalk_queue
     - One single-port 512x32 macro as a FIFO of rewalk roots
   * - its_verdict
     - u_verdict
     - Record build, east output, error-log writes, event counts
   * - its_error_log
     - u_error_log
     - One single-port 64x64 macro, ring of the last 64 records other
       than PASS, clearing sweep, register reads
   * - its_log_hold
     - u_error_log.u_hold
     - Upper word of a LOG_LO read, held for the LOG_HI read of the same
       slot, own clock gate
   * - its_key_port
     - u_key_port
     - Key request, eight key words, unscanned key flops
   * - its_regs, its_reg_bridge
     - u_regs, u_reg_bridge
     - Register file in ``clk``, four-phase handshake crossing from
       ``reg_clk``
   * - its_tap
     - u_tap
     - IEEE 1149.1 controller
   * - its_mbist
     - u_mbist
     - March C- over all 15 macros, entry and exit sequences
   * - its_scan_guard
     - u_scan_guard
     - Engine clear on entry to test mode, scan enables of the ``clk`` and
       ``reg_clk`` chains
   * - its_sram_*, its_clock_gate, its_sync, its_reset_sync
     - (wrappers)
     - Kit macros and cells

The sizing parameter ``N_ENGINES`` in ``its_pkg`` gives the number of engines,
from 3 to 7. It is set to the count whose trial synthesis lands nearest 115,000
placed cells, and the floorplan holds up to seven engines. An engine is about
14,100 cells and the rest of the design about 67,000, so the built
configuration has three engines. Three is also the lowest count allowed and
gives the placed size nearest the plan: the layout of release 1.0 places
128,954 standard cells. The figures
below are given for three engines where they depend on the count.

All flows between units keep one order. The AR issue order is the R data order,
the node-buffer slot order, the engine load order and the verdict order,
because the port uses one ARID and engines are assigned round robin. The
*n*-th node issued takes slot *n* mod 64.

Pipeline
========

Issue
-----

The walk sequencer decides an issue in cycle *i*, after checking the rate
credit, a free slot and the walk-state reservation. The node's in-flight entry,
the row of a non-leaf node and any clean request to the epoch tracker are
written in cycle *i* + 1, and the
address waits in a two-deep buffer for the read manager from cycle *i* + 2. The
read manager takes a new address only when the previous one has been
transferred, so at most one read is issued every second cycle. An issue takes an
in-flight entry and its node-buffer slot, and a non-leaf node also takes a
walk-state entry for its own counters and a row of its walker. While the read is outstanding, the
dispatch prefetches the node's parent counter from the root or from the parent's
walk-state entry. The read manager accepts the node's first beat only when the
parent counter is in and the engine that the node will use is free by the time
the beat reaches it.

Stages from the last beat to the record
---------------------------------------

The table counts rising edges of ``clk`` after the cycle *h* in which the node's
last beat is transferred, so edge 1 ends cycle *h*.

======  =====================================================================
Edge    Stage
======  =====================================================================
1       The R input register takes the beat.
2       Port A of the node buffer writes it.
3       Port B reads it. The two-port macro has no read-during-write bypass,
        so a beat is read one cycle after its write.
4       The read register beside the macro takes the beat.
5       The load-bus register takes it.
6       The engine takes it into the state.
7-30    24 Keccak rounds, one an edge. The engine's done and match are valid
        in cycle *h* + 30.
31      The verdict stage registers the result with the in-flight entry, whose
        suspect bit includes the notice compare of cycle *h* + 30.
32      The output register takes the record, and ``vrd_valid`` is high in
        cycle *h* + 32.
======  =====================================================================

The verdict latency is therefore 32 cycles against the limit of 36 in the
interface, section Order and latency, a slack of 4 cycles. No stage waits,
because the first beat is accepted only when its engine and parent counter are
ready, and the verdict reads only flops. The suspect bit that the verdict needs
is set at allocation and by the notice compare, long before the result. A short
burst is completed with zero beats at one a cycle after its RLAST beat, which
adds up to three cycles, so the latency after an early RLAST is at most 35
cycles and still meets the limit.

Engines and throughput
----------------------

An engine is busy 28 cycles a node. It loads four beats, one a cycle, with the
key, address, parent counter and padding lanes loaded together with beat 0. It
then runs 24 rounds. Its compare takes the cycle in which its next load starts.
The shared 128-bit load bus carries one beat a cycle, so it limits the block to
one node every 4 cycles. The cycles per node are the larger of 28 / *N* and 4.

=========  ================  ========================  ======================
Engines    Cycles per node   Cycles per node × *N*     Memory latency bound
=========  ================  ========================  ======================
3          9.33              28                        562
4          7.00              28                        413
5          5.60              28                        323
6          4.67              28                        263
7          4.00              28                        221
=========  ================  ========================  ======================

The locked goal is at most 30 for cycles per node × *N*, measured by the
workload run. The design gives 28 at every count, because seven engines reach
the bus limit exactly. The remaining 2 cycles, about 7%, cover the walk's own
losses: the start of each region, when only eight level-1 nodes can be issued,
the path nodes of rewalks, and waits for walk-state entries and rows. On the
RTL the workload run measures 9.524 cycles per node at three engines, which is
28.6 for cycles per node × *N*.

Slots and memory latency
------------------------

A slot is counted as taken from the issue decision in cycle *i*. The AR is
transferred in cycle *i* + 3 at the earliest. If the memory latency *L* is
counted from that transfer to the transfer of the node's last beat, the node's
result reaches the verdict in cycle *i* + *L* + 33, and the slot is released
with the verdict in the next cycle. A new issue decision can take it in cycle
*i* + *L* + 35, so a slot lives *L* + 35 cycles. At full rate a node is issued
every 28 / *N* cycles, so the 64 slots sustain it while

    64 × 28 / *N* ≥ *L* + 35, that is, *L* ≤ 64 × 28 / *N* − 35

The last column of the table above gives the bound. Beyond it the block slows
to (*L* + 35) / 64 cycles a node. The workload run keeps its memory latency
below the bound and states it.

The 64 slots match the node buffer, whose 256 rows hold 64 nodes of four
beats. The in-flight table has one entry a slot, in flops, so that a notice can
be compared with all of them in one cycle.

Walk state and parent rows
--------------------------

A non-leaf node takes a walk-state entry at issue, so a node that passes always
has a place for its counters. The dispatch copies the counters from the load
bus while the node loads. The entry becomes valid on PASS and is freed on any
other verdict. Without the reservation at issue, a full walk state and full node
buffers could wait on each other.

Each walker keeps its passed parents in rows of its own. A parent whose children
are leaves (level *D* − 1) takes a row of parents of leaves, and any other
non-leaf node takes an upper row of its own level, so upper rows exist for
levels 1 to 5. The main walk has more rows than a rewalk context, because a
rewalk has at most every second issue slot.

==================  ========================  =====================  ==========
Walker              Upper rows                Rows for parents of    Rows in
                                              leaves                 all
==================  ========================  =====================  ==========
Main walk           2 a level, levels 1 to 5  14                     24
Rewalk context      1 a level, levels 1 to 5  2                      7
==================  ========================  =====================  ==========

A non-leaf read takes its row at the issue decision, and the row is written
when the read is allocated in the next cycle. From then on the row collects the
stale marks of section `Suspect bit`_. At the node's verdict the row becomes a
passed parent on PASS and is freed otherwise. Verdicts come in issue order, so
each walker finds the row of a verdict from a list of its reserved rows kept in
allocation order. Passed upper rows stay in place, and passed parents of leaves
go onto a stack. A passed parent issues its children 0 to 7 in order. Its row is
freed when its last child issues, and its entry at the verdict of that child.

A walker issues, in this order of preference:

1. the next child of its deepest passed upper row whose child can get a row,
   which is a free upper row of the next level, or a free row for parents of
   leaves when the child is one,
2. the next level-1 node of the region from the root, under the same condition,
3. the next child of the parent of leaves on top of its stack.

Reads of parents thus stay ahead of the leaves by the memory latency, and the
leaves fill the remaining issue slots. Rows for parents of leaves always drain,
because a leaf needs no row, and each level of upper rows drains into the level
below it, so every walker progresses. The room of an upper row is judged a cycle
ahead from flops, and a walker does not issue in the cycle of a verdict that
passes a row of its own.

A non-leaf node at level *l* takes an entry only if at least *D* − 1 − *l*
entries stay free afterwards, which is enough for one path from that node down
to the leaves, and only if a row of its kind is free. A rewalk also leaves seven
entries more free than the main walk needs, so rewalks can never hold the
entries that the main walk waits for. Leaves take neither an entry nor a row.

The rows, not the walk state, bound what the walk holds. Entries are held by the
at most 38 rows of the three walkers and by at most 64 parents whose last child
is still in flight, about 100 in all, well within the 256 entries.

The rows replace a single stack of 32 rows for the main walk, read only at its
top. There, an upper parent that waited for a row buried the parents of leaves
below it, and the walk went down one read at a time. In the walk-control bench,
on a tree of depth 7 with a memory latency of 200 cycles and a load model that
takes one node every 4 cycles, the load path allows 2,000 records in 8,000
cycles. The single stack gave 275, and the rows per level give 1,981 to 2,011
over repeated runs. The bench run on a tree of depth 7 (``+test=deep``)
exercises the rows in the whole block.

Counter *j* of an entry occupies bits 56\ *j* + 55 to 56\ *j* of the 448
stored bits, and macro *k* holds bits 64\ *k* + 63 to 64\ *k*. A counter
therefore lies in one or two macros, and beat *b* of a node writes macros 2\ *b*
and 2\ *b* + 1 (beat 3 writes only macro 6, since bytes 56 to 63 are the tag).
A parent-counter read for the next node can hit a macro that the copy of the
current node writes in the same cycle. The read takes the macro, and the
displaced copy beat waits one cycle in a 128-bit holding register, which is
free again in time because the next beat writes other macros.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 40

   * - Name
     - Kit macro
     - Count
     - Organisation
   * - Node buffer
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - Slot *s*, beat *b* at row 4\ *s* + *b*, 32 bits in each macro. Port A
       writes and port B reads.
   * - Walk state
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 7
     - Entry *e* at row *e*, bits 64\ *k* + 63 to 64\ *k* in macro *k*
   * - Epoch tracker
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - 16 subtrees a word
   * - Rewalk queue
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - One rewalk root (26-bit node number) a word
   * - Error log
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - One record a word

Clock to output at the slow corner is about 5.3 ns for the 256x64, 64x64 and
two-port macros and about 6.5 ns for the 512x32, of the 8 ns cycle. Every read
port is therefore registered in flops beside the macro's pins, with no logic in
between, and a read gives its data two cycles after the cycle in which it is
requested. A tracker read-modify-write takes two cycles of its port.

A_DLY and B_DLY are tied to 1. MEN, REN and WEN are high only in cycles that
access the macro, so no macro is enabled in a cycle that does not use it. The
kit allows no access in the cycle before or after BIST_EN changes, and the
wrappers assert this. Each wrapper also asserts that MEN comes only with REN or
WEN, and that no functional access happens while BIST_EN is high.

The macros take 1.33 mm² in the kit's LEF.

==========  =====  =================  ==========
Macro       Count  Each (µm × µm)     Total mm²
==========  =====  =================  ==========
2P 256x32   4      702.83 × 136.97    0.385
1P 256x64   7      784.48 × 118.78    0.652
1P 512x32   3      416.64 × 191.34    0.239
1P 64x64    1      784.48 × 64.36     0.050
==========  =====  =================  ==========

Error log
---------

The error log writes every record other than PASS into the next slot of its
64x64 macro. The macro's one port serves the records first, then the sweep that
clears the log, which starts with each table initialisation, and then register
reads. The sweep writes zeros from slot 63 down and stops where the slots that
records have filled since the initialisation begin. A register read waits for
the end of the sweep. While memory BIST runs, records are dropped and a register
read returns 0 without a macro access.

The holding register ``u_error_log.u_hold`` sits at the read port, so that
the two halves of a record can be read as one. The low bit of a LOG address
tells LOG_HI from LOG_LO. When a LOG_LO read completes with a word from the
macro, the holding register takes bits 63 to 32 of that word and its slot
number, whatever it held before. A LOG_HI read of the held slot is answered
from the register in the cycle of its request, without a macro access, and
empties it. Any other LOG_HI read goes to the macro, as in release 1.0, and
leaves the register as it is. The interface, section Reading a record, gives
the rules that software sees.

=====  =====  ================  ===========================================
Field  Flops  Clock             Loads
=====  =====  ================  ===========================================
word   32     Own clock gate    Bits 63 to 32 of the word, at a LOG_LO
                                capture
slot   6      Own clock gate    The slot number, at a LOG_LO capture
valid  1      ``clk``           1 at a capture, 0 at an answer or in a
                                clearing cycle
=====  =====  ================  ===========================================

The 39 flops are scan flops on a ``clk`` chain. A clearing cycle is one in
which the copy of ``reg_rst_n`` in ``clk`` is low, the sweep runs or
``bist_active`` is high, and it wins over a capture in the same cycle. The
clear follows the level of ``bist_active``, not the start of BIST, because a
capture can come after the start. A LOG_LO read that takes the macro in the
cycle in which BIST starts completes two cycles later, when ``bist_active`` has
been high for a cycle, and a clear at the start would leave its word held
through the whole BIST while every other LOG read returns 0. The clock gate of
the word and slot is described in section `Clock gating`_.

Notices, passes and rewalks
===========================

A node's check is at risk only when the node was written after its parent's
counters were read. The counter cache writes a node with a new tag under a new
parent counter, so a read of the node after the write and of the parent before
it gives a mismatch that is no fault. The scrubber tracks exactly that case
with a suspect bit in each in-flight entry, and a mismatch with the bit set is
STALE rather than FAIL.

Suspect bit
-----------

Each in-flight entry carries a suspect bit, which is set in four ways.

* At allocation, when a notice in the notice input register or in the FIFO
  covers the node. The node is read after that notice, so its own bytes are
  current, but its parent counter may be older.
* At allocation, when the open flag of the node's level-1 node is set, as
  section `Open updates`_ describes.
* At allocation, when the node's stale mark in its parent's row is set, as
  described below. A level-1 node has no such mark.
* In cycle *t* + 1 after a notice enters the input register in cycle *t*, on
  every in-flight entry that it covers, including an entry allocated in cycle
  *t* + 1. This compare runs against all 64 entries at once.

A root notice for counter *j* acts as a notice of level-1 node *j*, so the same
checks cover every node below that node. An opening notice is compared as a
notice of its level-1 ancestor, while the pending check and the tracker take it
as a notice of the node that it names.

The compare takes a notice on its form alone (kind, level, index and bits 19 to
0), whether or not its region is enabled, because a disabled region's reads
already issued complete with their records and an update can still write the
nodes that they read. The open flags, the tracker and the root increment take
only notices of an enabled region, and a notice of a disabled region then
leaves as a NOTICE_DROP record. Releases 1.0 to 2.0 compare only notices of an
enabled region, so a read of a region disabled while it is in flight can give
FAIL for an update sent after the disable.

The stale marks are held in the rows of the walk sequencer, and the in-flight
entries keep only the suspect bit. A row has one mark for each of the eight
children of its node. It is written when the non-leaf read that took it is
allocated, with the marks that the compare of that cycle gives, and from then on
it is compared with every notice, while the read is in flight and while the
passed parent waits for its children to issue. A notice that covers the row's
node sets all eight marks, and a notice that names one of the node's children
sets the mark of that child, since either write leaves the node's counters old
for that child. A notice that is still pending when the node is allocated sets
no mark, because the node is read after that notice and holds current counters.
A child issued from a row is suspect when its own mark is set at the issue
decision. A parent whose counters a later write made old for a child therefore
passes that on to the child, however long the child waits, and a notice to one
child leaves its siblings alone. Marking a child from its own notice matters
for updates written leaf first, where the child's notice can be applied before
the child is read while the parent's notice arrives after the child's record.
The 38 rows are compared with every notice in the same cycle as the 64
in-flight entries.

The verdict reads the bit from flops in the cycle of its result, so the bit
counts every notice compared up to that cycle. A notice transferred in cycle *c*
enters the input register in cycle *c* + 1, is compared in cycle *c* + 2 and
reaches every record that leaves in cycle *c* + 4 or later, which is the rule of
the interface, section Verdicts. The epoch tracker plays no part in the suspect
bit, so the verdict needs no macro read. The open flags act only at allocation
and through the compare, so they add nothing to the verdict path.

Open updates
------------

The counter cache sends each update between an opening notice and a root
notice, as the interface, section Updates, requires. The notice input keeps an
open flag for each region and level-1 node, 32 flops on the free clock. An
opening notice sets the flag of its level-1 ancestor, which reads as set from
the cycle of the notice's compare. That compare covers the whole level-1 node,
so the entries in flight and the rows already written under it are marked in
the cycle in which the flag rises. From that cycle on, every allocation under
the node is suspect through the pending check, which reads the flag of the
allocating node. The writes of the update come after the opening notice's transfer, so
every read that can see one of them is either marked by that compare or
allocated under the flag.

The root notice clears the flag when it leaves the FIFO, in the cycle in which
it asks for the root increment. A level-1 node allocated after that cycle
reads the incremented root counter, because the root port serves the increment
first. The flag stays set if an opening notice under the same level-1 node
waits in the input register or the FIFO behind the root notice, since that
notice's update may already be writing.

The rows need no mark from the flag. A parent allocated while the flag is set
either issues its children before the flag clears, which makes them suspect,
or still holds its row when the root notice is compared. That compare covers
the level-1 node and marks the row stale for every child. A parent allocated
after the root notice's compare is read after the last write of the update.

Updates sent this way need neither the pending check nor any bound on the time
of their notices. Writes and notices can wait on ``ntc_ready`` as long as the
tracker needs, and only the first write of an update waits for its opening
notice. The pending check stays for node notices that belong to no update.

A rewalk whose rewalk root lies under an open level-1 node waits at the head of
the rewalk queue until the flag clears, and the rewalks behind it wait with it.
Each of its reads would be suspect, and a STALE one would queue it again for as
long as the update stays open. A rewalk that started before the flag rose goes
on. A reset of ``clk`` clears every flag, and disabling a region clears its
eight, so that a root notice dropped for the disabled region leaves no node
open. Memory BIST keeps the flags with the notices that wait in the FIFO.

Epoch tracker
-------------

The tracker keeps two bits for each level-4 subtree. Four regions of 8\ :sup:`4`
subtrees give 16,384 subtrees and 32,768 bits, which are 1,024 words of 32 bits
in two 512x32 macros. A subtree of a depth-7 tree holds 585 nodes, so a rewalk
of it with its three path nodes reads 588 nodes in about 5,500 cycles at three
engines. One level lower, the tracker would need 16 macros, and one level higher
a rewalk would read eight times as many nodes.

======  ===========  ========================================================
Value   State        Meaning
======  ===========  ========================================================
0       CLEAN_EVEN   Walked clean in an even pass
1       CLEAN_ODD    Walked clean in an odd pass
2       NOTICED      A notice touched it before it was walked in this pass
3       QUEUED       A notice touched it after it was walked in this pass,
                     and a rewalk root was queued for it
======  ===========  ========================================================

A pass is one walk over every enabled subtree. At its start the pass parity
flips, which makes every clean subtree unwalked for the new pass at once,
without a sweep. A subtree has been walked in the current pass when it is CLEAN
with the current parity. The table initialisation writes every word CLEAN_ODD,
and the parity after it is odd, so the first pass, which flips it to even, finds
every subtree unwalked. Both macros are initialised in parallel in 512 cycles.

The tracker decides which subtrees need a rewalk within a pass. When the main
walk issues the first child of a node one level above the subtree level (level
3 in a tree of depth 4 or more), it asks the tracker to write the eight
subtrees under that node CLEAN with the current parity, in one
read-modify-write. A rewalk asks the same for every subtree under
its rewalk root when it issues the rewalk root. A node above level 4 covers the
range of subtrees under it. Clean requests take the tracker's port before
notices, so a notice that arrives after a node's issue is never overwritten by
the clean that the issue asked for.

The subtree of a node is its level-4 ancestor, or the node itself at level 4,
in a region of depth 4 or more. In a shallower region the level-*D* nodes stand
in for the level-4 ones. Regions 0 and 1 are held in the first macro and regions
2 and 3 in the second, 256 words a region.

Notice application
------------------

The head of the notice FIFO is applied to the tracker, an opening notice like a
node notice of the node that it names. Every subtree that
contains the named node or lies under it becomes NOTICED, or QUEUED if it was
CLEAN with the current parity. If any of them was CLEAN with the current parity,
one rewalk root is pushed. It is the named node itself at level 4 or above, and
its level-4 ancestor otherwise. A root notice for counter *j* marks the subtrees
under level-1 node *j* and pushes that node. A root notice also increments root
counter *j* in all three copies when it is removed from the FIFO.

Notice costs
------------

A tracker word holds 16 subtrees. The tracker reads a word and writes it back
two cycles later, with two words in flight at a time, and it applies one notice
after the other. At depth 7 the time from taking a notice to its removal from
the FIFO follows from the number of subtrees that the notice touches.

=====================  ====================  ========  ================
Notice                 Subtrees touched      Words     Cycles
=====================  ====================  ========  ================
Level 3 to 7           1 or 8                1         3
Level 2                64                    4         8
Level 1, root          512                   32        64
=====================  ====================  ========  ================

In a shallower region a level-*l* notice touches 8\ :sup:`D − l` subtrees,
and a notice at level *D* − 1 or deeper takes one word. An opening notice costs
what a node notice at its level costs, and the open flag costs no tracker
cycle.

An update of a leaf needs only its opening notice and its root notice, 3 + 64 =
67 tracker cycles in a tree of depth 4 or more. A node notice for each further
write is allowed and adds its own cost, so an update of a depth-7 tree that
also announces its writes at levels 6 to 2 takes 3 + 4 × 3 + 8 + 64 = 87
cycles.

Every notice passes the input register and its compare in one cycle, so the
port accepts one notice a cycle until the FIFO fills. The tracker sustains one
notice every 3 cycles at level 3 and below, one every 8 at level 2 and one every
64 at level 1 or root. Clean requests go first. The main walk's clean takes one
read-modify-write for each eight subtrees, which is one in 9 reads at depth 4,
one in 73 at depth 5 and fewer in deeper trees. A rewalk root at level 3 or 4
takes one read-modify-write, and one at level 2 or 1 writes its 4 or 32 words
whole, a cycle each.

Full load sends a notice every 4 cycles. A stream of leaf notices at that rate
keeps the tracker three quarters busy, so it does not fill the FIFO. A mixed
stream is sustained while its mean cost stays at 4 cycles or below. With leaf
notices at 3 cycles, that allows one level-1 or root notice in every 61 notices
(64 *f* + 3 (1 − *f*) ≤ 4 gives *f* ≤ 1/61), or one level-2 notice in every
five. A longer run of costly notices fills the four-deep FIFO and lowers
``ntc_ready`` until the tracker catches up.

Rewalks
-------

A rewalk refetches the path from level 1 down to its rewalk root, each path
node checked against the previous one and the first against the root, and then
walks the rewalk root's whole subtree in the order of section `Walk order`_.
It therefore never uses a
parent counter fetched before the notice that queued it. A path node that does
not pass ends the rewalk, and a STALE one queues itself again. Two rewalk
contexts pop the queue, each with its own rows, and they alternate. Rewalk
reads take at most every second issue slot while the main walk also has work,
and fewer while the rewalk waits for its path's verdicts or for a row, so the
main walk keeps at least half of the issue rate. The 5,500 cycles of section
`Epoch tracker`_ assume that the rewalk has every slot. Shared rows would let
a rewalk's subtree block the main walk for its whole length. Each path node
takes a row with a single child, the next node toward the rewalk root. A
context is free again once it holds no row, while leaves of its rewalk may
still be in flight.

The rewalk queue is a FIFO in its macro, with an 8-deep push stage and a head
register. The queue holds 512 rewalk roots in all. A STALE verdict pushes the
node itself at level 4 or above, and its level-4 ancestor otherwise. A verdict
push and a notice push in the same cycle enter in that order. When the queue is
full, a push is dropped. The subtree then stays QUEUED, so later notices push
nothing for it, and the main walk reads it again in the next pass. A rewalk that
leaves the queue runs in its region's current tree if the region is then enabled
with its root loaded and its rewalk root lies within the region's depth, and is
dropped uncounted otherwise. A rewalk under an open level-1 node waits at the
head of the queue, as section `Open updates`_ describes.

Passes
------

A pass starts by flipping the parity and scrubbing the roots. The three copies
of each loaded root are rewritten from their vote, one counter a cycle, and a
region whose copies disagreed gets a ROOT_FIX record. The main walk then issues.
A region joins the pass if it is enabled with a loaded root when the walk
reaches it. The next region starts as soon as the main walk has issued the
root's eight children and holds no passed parent, while reads of the previous
region may still be in flight. A region disabled after the walk reached it is
dropped for the rest of the pass. Its passed parents are dropped without further
reads, and a dropped parent whose children are still in flight frees its entry
once every read that was in flight at the drop has its verdict. A pass ends when
the main walk has covered every enabled subtree once and all its nodes have
their records, whatever notices are still arriving. PASS_COUNT then increments
and the next pass starts at once if run is set. Subtrees still NOTICED or QUEUED
carry into the next pass, and rewalks in progress go on.

A pass must end under an endless notice stream, or unwritten memory would never
be scrubbed again and the roots never rewritten. It does, because the end
depends only on the main walk's coverage and the main walk keeps at least half
of the issue slots. A depth-7 pass over four regions reads about 9.6 million
nodes, which takes about 0.72 s at three engines and full rate.

A node whose image was changed outside the counter cache gets FAIL once notices
that cover it stop and no update under its level-1 node is open. The next pass
reads its parent again after the last such notice, so the parent's row carries
no stale mark for the node, no pending notice covers it and no open flag makes
it suspect.

Roots
-----

The four roots are 448 bits each, in three copies of flops, each copy behind
its own root clock gate and in its own fenced region of the floorplan. Every
read is a bitwise vote of the three copies. The roots are loaded through the
ROOT registers after each reset of ``clk``, since the counter cache holds their
values, and a region is walked only once its root is loaded. A register write
reaches all three copies two cycles after the register access.

One voted counter port serves one request at a time, in this order of priority:
a root notice's increment, a ROOT register write, a scrub step, a ROOT register
read and the load path's parent read. A request is registered, voted in the next
cycle, and a write lands at the end of that cycle, so every request sees all
earlier writes. Each region of each copy sits behind its own clock gate and is
written whole, from one 448-bit next value built from the vote. An increment
reads the voted counter and then writes the region with it plus one (modulo
2\ :sup:`56`), and reaches the copies at the fourth edge after the notice
leaves the FIFO. A ROOT write reaches them at the third edge after the register
access. Either rewrites the whole region from the vote, which repairs a
differing copy without a ROOT_FIX record. The port needs root increments at
least two cycles apart, and the tracker takes at least 3 cycles for each root
notice. A ROOT read gathers its word a byte at a time from the voted counters,
so it takes some cycles and returns the vote at the time of each byte.

The scrub takes the regions one after the other in ascending order, eight steps
a region. Step *k* compares counter *k* of each copy with its vote, and the
eighth step writes the whole region from the vote. A region whose copies
differed in any counter gives one ROOT_FIX record after its eighth step, with
bit *c* of the mask set when copy *c* differed. An increment or ROOT write to
the region between two steps repairs the counters not yet compared without
reporting them.

Protocol models
===============

Two Murphi models in ``model/murphi`` check the notice rules of this section on
a cut-down block. The message model (``its_messages.m``) lets the counter
cache's writes and notices, the memory, the scrubber's reads and its verdicts
interleave in any order. The pipeline model (``its_pipeline.m``) clocks the walk
cycle by cycle with its tables: the in-flight table, the walk state, the tracker
behind its one port, the rewalk queue and contexts, and the notice input
register, FIFO and open flags. Run them with ``make model``, which needs rumur and a C
compiler and is not part of CI. The model README gives the rules, the traces and
every configuration.

What the models check
---------------------

Both models check the notice protocol as the design builds it, with the
opening notice and the open flags of section `Open updates`_. They check that
no node that only the counter cache wrote gets FAIL, and that a tampered node
gets FAIL by the end of the first full pass after the last notice that covers
it. Liveness is checked as bounded progress instead. Under endless updates the
main walk issues or gets a verdict at least every 12 cycles in the pipeline
model, and after at most 3 rewalk issues in the message model. The message
model also checks that the walk never sticks, and the pipeline model at depth 3
that it cannot deadlock. Both report a rewalk that starts a second time while
its level-1 node stays open, and both flag every message or table access that
the state does not expect, such as a child issued from a parent entry that is
not valid or an entry freed twice.

Each check runs on 4 threads. The times are for the verifier alone, and each
run takes about 9 s more to generate and compile.

======================  =============================================  ==========  ========
Run                     Configuration                                  States      Time (s)
======================  =============================================  ==========  ========
messages_safety         Two updates under level-1 node 0               1,509,771   14
messages_write_notices  As above, a node notice after every write      3,746,388   36
messages_tamper_leaf    One update under each level-1 node, leaf       2,654,163   22
                        tampered
messages_tamper_level1  As above, level-1 node tampered                2,588,119   21
pipeline_safety         Two updates, verdict a cycle after the data    1,073,069   12
pipeline_write_notices  As above, a node notice after every write      1,979,026   26
pipeline_tamper_leaf    One update under each level-1 node, leaf       148,122     1
                        tampered
pipeline_tamper_level1  As above, level-1 node tampered                133,558     1
pipeline_progress       Endless updates, either verdict outcome        1,657,691   48
pipeline_walk_state     Depth 3, two rewalk contexts, three entries    1,790,068   32
======================  =============================================  ==========  ========

``make model`` then reruns each model with one rule removed or changed, and each
such run must end in its counterexample. A whole ``make model`` takes about
370 s, counterexample runs included.

What the models leave out
-------------------------

The models are cut to the smallest size at which requests collide. A node has 2
children, the tree has depth 2 (3 in ``pipeline_walk_state``) and there is one
region with two open flags, with 2 in-flight slots, 2 or 3 walk-state entries,
queues of 1 or 2 entries and a memory latency of 1 or 2 cycles. Each walk-state
entry has one coarse stale bit, set when a notice covers its node or names one
of its children, instead of the per-child marks of section `Suspect bit`_. The
entries form one pool with the reservation rule instead of rows per level. The
counter cache sends no node notice outside an update, and a node notice for
the writes of an update only in the ``*_write_notices`` runs. Bus errors,
resets, BIST, the registers, region enables, ROOT_FIX and the root scrub are
not modelled, so neither is the clearing of the flags by a reset or a disabled
region. A tampered node has a tag that matches no counter, so a replayed old
image is not covered.

Findings
--------

A consistent update read half-way gets FAIL when its notices only follow its
writes. In the shortest trace the counter cache writes leaf 2 and its notice is
accepted, and then it writes level-1 node 0 while that node's notice waits on
``ntc_ready``. The main walk reads the new node 0 with no notice pending and
compares it with the old root counter, which gives FAIL. The root notice is
always a later message, so even a node notice that enters the input register in
the cycle of its write leaves a rewalk of the level-1 node open to the same
FAIL (design review, row R22). The design therefore has the counter cache
announce each update before its first write, with an opening notice, and keeps
every node under the update's level-1 node suspect until the root notice, as
section `Open updates`_ describes. No time limit on the notices remains.

Three parts of that protocol were each shown to be needed by a run without
them. An opening notice compared as a notice of its leaf alone misses a
level-1 node that was issued just before it and read after the update wrote
it. A root notice that clears the flag while the next update's opening notice
waits behind it lets a node be read with the second update's image and no
suspect bit. A rewalk that starts under an open level-1 node reads the update
half-way, gets STALE, queues itself again and starts again while the update
stays open.

With the tracker in the suspect bit and no stale marks, a rewalk of node 0
marked its subtrees clean while the main walk still held node 0's entry from
before the write. The leaf that the main walk then issued from that entry was
read under the old counter and got FAIL. The stale marks of section `Suspect
bit`_ fix this, and the tracker is kept out of the suspect bit (design review,
row R14). The marks need no help from the flag: the root notice's compare
reaches every entry that the update could have left old.

Without the reservation rule of section `Walk state and parent rows`_, the walk
at depth 3 deadlocks in 9 cycles. The main walk holds level-1 nodes 0 and 1, a
rewalk takes the last entry, and every entry then waits for an entry for its
child. With the rule, no deadlock is reachable.

A node issued while its update is open, after the compare of the opening
notice, gets FAIL unless the flag makes it suspect at issue. This is the case
of the design review, row R2, in the form that the flags take. For updates the
flag replaces the check of pending notices at issue: a run without that check
passes. The check stays in the design for node notices that belong to no
update, which the models do not send.

The models needed these decisions, and the design keeps them:

* When the main walk and a rewalk can both issue, they alternate. With rewalks
  first, the main walk made no progress for 12 cycles.
* A slot or walk-state entry that a verdict frees is reused from the next
  cycle.
* A notice stays pending until its last tracker write, and it leaves the FIFO at
  the end of that cycle.
* Only the opening notice sets the open flag, so a node notice that belongs to
  no update never holds a level-1 node open.

Open concerns
-------------

The counter cache writes every update through to the root, because a tree left
half-written in memory cannot be told from a tampered one. Every update
therefore ends with a root notice of 64 tracker cycles in a tree of depth 4 or
more, and with its opening notice it costs at least 67 tracker cycles (section
`Notice costs`_). A counter cache that also announces each write pays up to 87
at depth 7. Full load brings a notice every 4 cycles, and if those notices
come as updates, one in two is a root notice. That is far beyond the one
level-1 or root notice in 61 notices that the tracker sustains, so
``ntc_ready`` may be low much of the time at full load. Under the opened
protocol a low ``ntc_ready`` delays the notices and the first write of the next
update, not the safety of the verdicts. The workload run counts the cycles in
which ``ntc_ready`` is low, and the run record Testbench, coverage and mutants,
section Notice port at full load, gives none on trees of depth 3, where a root
notice costs 8 tracker cycles. Its notices are mostly node notices, with one
update every 400 cycles. The same stream holds ``ntc_ready`` low in 49.5% of
the window's cycles on trees of depth 4 and in 45.7% at depth 5
(``scripts/notice_depth.sh`` at 1564633, in the same section). With a root
notice at 64 tracker cycles and a level-2 notice at 8, its notices keep the
tracker about 94% busy before the walk's clean requests, against 76% at depth
3, so the FIFO that a root notice fills drains slowly. A stream in which every
write is a whole update has not been measured.

A rewalk under an open level-1 node waits at the head of the rewalk queue, and
every rewalk behind it waits too. Under a long stream of updates to one level-1
node, where the next opening notice often waits behind the root notice, that
node can stay open for most of the time, and rewalks of other level-1 nodes are
then held as well. The main walk goes on and still ends its passes. How long
rewalks are held under such a stream has not been measured.

Clocks, resets and modes
========================

Clocks
------

=========  ========  ========================  ====================================
Clock      Port      Period                    Domain
=========  ========  ========================  ====================================
clk        clk       8 ns (40 ns in shift)     Everything but the register port and
                                               the TAP
reg_clk    reg_clk   20 ns (40 ns in shift)    Register-port side of its_reg_bridge
tck        tck       100 ns                    TAP. TDO changes on the falling edge.
=========  ========  ========================  ====================================

The three clocks are asynchronous to each other. Three crossings join them.

* The register request and acknowledge cross between ``reg_clk`` and ``clk``
  as levels through two-flop synchronizers, in a four-phase handshake. The
  request rises with a transfer, the acknowledge rises with the answer, the
  request falls with ``reg_ack``, and the acknowledge falls before the
  ``reg_clk`` side takes the next request. The address, write data and answer
  are held in registers without reset until the level that qualifies them is
  seen.
* The memory BIST start crosses from ``tck`` to ``clk`` as a toggle. The
  ``clk`` side compares toggles only once its synchronizer holds real samples,
  so a reset of either side cannot start a BIST. The toggle resets with the
  core, as its synchronizer does, and not with ``trst_n``, which therefore
  never changes it. In releases 1.0 to 2.0 it resets with ``trst_n``.
* The BIST status crosses from ``clk`` to ``tck`` through a two-flop
  synchronizer, each of its 18 bits on its own. Its bits change at the start
  of a BIST, when a fail bit is set, at the end, where done rises two
  ``clk`` cycles before running falls, and at the fall of ``rst_n``, where the
  fail bits clear at least two cycles after done and running (section `Memory
  BIST`_).

Every path between two of the clocks is bounded to 8 ns, so a held word has
settled before the level that qualifies it is seen. Any transfer but a ROOT or
LOG read takes five ``clk`` edges from the ``reg_clk`` edge that raises its
request: two in the request's synchronizer, one that
captures the held words and passes the request to the register file, one for
its answer and one that raises the acknowledge. They end 32 to 40 ns after that
edge, so at 125 MHz and 50 MHz the acknowledge passes its two ``reg_clk`` flops
at the second and third edges after it, ``reg_ack`` rises at the fourth and the
transfer completes at the fifth. The return to zero takes three ``clk`` edges
for the request to fall and the acknowledge to follow, 16 to 24 ns, and two
``reg_clk`` edges for the acknowledge to cross back, so the next request is
taken at the second or third ``reg_clk`` edge after the completing edge.
Back-to-back transfers therefore come every 7 or 8 ``reg_clk`` cycles. A
synchronizer input that changes close to an edge adds a cycle of that clock.
Releases 1.0 to 2.0 cross the request and acknowledge as toggles, which need no
return to zero, so they take the next request at the edge after the completing
edge, every 6 ``reg_clk`` cycles.

Resets
------

``rst_n``, ``reg_rst_n`` and ``trst_n`` are active low and asserted
asynchronously. ``rst_n`` and ``reg_rst_n`` are released through a two-flop
synchronizer in their own domain, and ``trst_n`` resets the TAP directly. Logic
in another domain that must act on a reset takes a copy of the pin through a
plain two-flop synchronizer on its own clock, so the copy changes only at that
clock's edges, at its fall as at its rise. Each copy's synchronizer is reset
with its own domain. The one flop that the reset of another domain clears
directly is the TAP's BIST start toggle, which the core reset clears together
with the synchronizer that reads it (section `Clocks`_). What each reset does
alone and its minimum length are given in the interface, section Resets.

Five synchronizers serve the three resets. ``clk`` and ``reg_clk`` each have
their own. The copy of ``rst_n`` in ``reg_clk`` makes the register side refuse
a transfer with ``reg_err`` = 1 while the core is in reset. The copy of
``reg_rst_n`` in ``clk`` empties the error log's holding register, so that a
word held before that reset never reaches a reader that starts again. The copy
of ``trst_n`` in ``clk`` ends a memory BIST.

In the register crossing, each side's reset drives only its own level, the
request or the acknowledge, and drives it to 0. A reset of one side
that the other side sees late can therefore end a transfer but can never start
or complete one. The ``reg_clk`` side chooses between completing and refusing a
transfer from synchronized signals alone, the acknowledge and the copy of
``rst_n``. The core drops the acknowledge of an access whose request fell
before its answer, because an error-log read can outlast a reset of
``reg_clk``, and it takes no new request until that access has ended. The held
words have no reset, so a reset never changes a word that the other side may
be capturing. Releases 1.0 to 2.0 assert the three copies at once, release
them through two flops and take them as data in the register bridge and the
memory BIST, on clocks that keep running, so a reset that falls close to an
edge of the other clock can leave the flops that take its copy disagreeing.

After the core reset is released, the table initialisation starts
in the second ``clk`` cycle, and it starts again at the end of each memory BIST.
STATUS.tables_initialising is 1 from the release until the tracker's
initialisation and the error log's sweep have ended.

``rst_n`` is also the reset of the AXI4 interface. By the AXI4 protocol the
interconnect's end of the port is reset with it, so that after a reset no beat
of an older read arrives on the single ARID. After a reset of ``clk`` the key is
requested again and the roots are reloaded through the register port before the
walk starts.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk 8 ns, reg_clk 20 ns, tck 100 ns
     - test_mode 0, scan_en 0
   * - shift
     - clk 40 ns, reg_clk 40 ns, tck 100 ns
     - test_mode 1, scan_en 1
   * - capture
     - clk 8 ns, reg_clk 20 ns, tck 100 ns
     - test_mode 1, scan_en 0
   * - mbist
     - clk 8 ns, reg_clk 20 ns, tck 100 ns
     - test_mode 0, scan_en 0, BIST running

Scan has 17 chains, 16 on ``clk`` and one on ``reg_clk``, and no chain crosses
domains. The TAP and the key flops are not scanned, and the key flops are held
clear while ``test_mode`` is 1. The engine states are scanned, and each holds
the key from the first load cycle of a node on. Keccak-f is a permutation, so a
state taken at any round gives the key when the rounds are run backwards. The
scan guard therefore lets ``scan_en`` act on the ``clk`` chains only in test
mode and only after every engine has been cleared.

When ``test_mode`` rises, the guard requests a clear, which zeroes the state,
the tag and the compare result of every engine and opens its root gate. The
gate enable is registered, so an engine needs two edges of ``clk``, one to
load the enable and one to zero the registers. The guard counts four edges with
``rst_n`` high, two more than that because ``test_mode`` is not timed to
``clk``. The core scan enable then follows ``scan_en`` until ``test_mode``
falls, so the fifth rising edge of ``clk`` after ``test_mode`` rises is the
first that can shift. A low ``rst_n`` starts the count again, because the
engine gates stay shut in reset. The count and its flag are not scanned, because a
shifted 0 in the flag would stop the shift part way. The interface, section
Scan, gives the wait that the tester keeps.

The ``reg_clk`` chain holds no key, so its scan enable is ``scan_en`` and
``test_mode`` alone, with no ``clk`` flop between them and the chain.

The core scan enable opens every clock gate in ``clk`` during shift, so capture
still exercises the gate enables. The resets of ``clk`` and ``reg_clk`` take
their synchronizers in test mode too: each asserts at once and releases two
edges of its clock after its pin, so a tester holds all three resets high
through shift and capture and gives each of those releases two clock edges. A
bypass from the pin would leave every clear behind it untimed and no reset to
synthesis, which then infers no leaf clock gates. The synchronizer flops are not
scanned. Each scan enable leaves the guard through one kit cell, and the scan
step connects the scan flops of its domain to that cell's output.

=====================================  ====  ==========================
Cell                                   Pin   Scan flops
=====================================  ====  ==========================
``u_scan_guard.u_core_scan_cell``      X     Chains 0 to 15, on ``clk``
``u_scan_guard.u_register_scan_cell``  X     Chain 16, on ``reg_clk``
=====================================  ====  ==========================

Clock gating
------------

Clock gates come in two levels. Root gates stand near the clock root, and each
stops a unit or a group of registers that works for only a few cycles at a
time. A gate near the root sees its clock early, so its enable comes from a flop
beside it that is computed a cycle ahead. Where no sign of the work is known a
cycle ahead, the work waits a cycle in a holding register that stays on the free
clock, as the in-flight allocation and the register file's events do.

======================================  ===========================================  ==============================================
Root gate                               Registers behind it                          Open in the cycle after
======================================  ===========================================  ==============================================
``g_engine[e].u_mac_engine``            Engine state and tag                         ``load_soon``, a load, a round or a clear
``u_root_tmr``, per region and copy     One region of one root copy, twelve gates    The vote of a write to that region
``u_root_tmr.u_stage_gate``             Vote stage, read and increment registers,    A request, a waiting request or an operation
                                        fix report, loaded words
``u_inflight.u_row_gate``               Fields of the 64 entries                     An allocation, which is written from the
                                                                                     holding register
``u_dispatch.u_fetch_gate``             Prefetch queue, node addresses, parent       An allocated slot not yet queued, a fetch, an
                                        counters                                     address stage or a counter read
``u_walk_state``                        Walk-state macros and their stages           An access, or memory BIST
``u_walk_seq.u_walk_gate``              Rows, flight lists, next children, free      A possible issue, a verdict, a row write, a
                                        list, allocation stage, context fields       spare refill, a drop, a release, a region or
                                        and counts                                   rewalk start, or a table initialisation
``u_walk_seq.g_stack[w].u_stale_gate``  One walker's stale marks                     A row write, or a notice compare while the
                                                                                     walker holds a row
``u_notice_in``                         Ring FIFO of four slots and compare bus      A notice in the input register, a done from
                                                                                     the tracker or a drop at the head
``u_regs.u_counter_gate``               Event counters                               An event
``u_mbist``                             Memory BIST controller                       A BIST request, a BIST in progress or
                                                                                     running held after done
``u_epoch_gate``                        Epoch tracker                                CONTROL.run, a notice, a clean request or a
                                                                                     table initialisation, and 15 cycles more
``u_verdict_gate``                      Verdict                                      An engine's last round, a result, a record
                                                                                     on its way out, a drop, a scrub or a fix, and
                                                                                     4 cycles more
======================================  ===========================================  ==============================================

An engine's enable rises in the cycle before its first beat arrives
(``load_soon``), and an idle engine's clock stops. The verdict opens on the
engines' last round, the cycle before a result, rather than for the whole time
that an engine is busy. Its 4 cycles of hold cover a record queued from a drop
or a fix, which leaves two edges after the last sign of work and whose valid
clears one edge later. The epoch gate keeps 15 cycles, enough for the tracker's
queued clean requests. A stopped unit completes no handshake. The walk-state
gate stays open through memory BIST, so that the macros see quiet clock edges
around BIST_EN. The notice input register, ``cmp_valid`` and ``ntc_ready`` stay
on the free clock, because a notice can arrive in any cycle in which
``ntc_ready`` is high. The walk sequencer's issues, drops, releases and starts
act only while its clock runs, so a late guess of its enable costs one cycle and
loses no event; its room flops stay on the free clock and load only when they
change.
The in-flight rows are written a cycle after the allocation. In that cycle the
notice compare of the held slot comes from the holding register, so every notice
is still compared with all 64 entries in the cycle after it registers. The
register file counts an event a cycle late, which no read can see, because a
request takes more than two ``clk`` cycles to cross from ``reg_clk``.

The word and slot of the error log's holding register have a clock gate of
their own, ``u_error_log.u_hold.u_gate``, enabled by the LOG_LO capture. The
register file's only gate, ``u_regs.u_counter_gate``, opens on counter events
alone, so with the walk stopped a capture behind it would get no clock edge.
The capture is known only in its own cycle, so the gate is a leaf gate beside
its 38 flops and not a root gate. It is fed from a leaf of the ``clk`` tree
with spare fanout, and its flops take leaf buffers of at most eight sinks each.
The valid flop stays on the free clock, because it must be cleared in any
cycle.

Synthesis infers the leaf gates from the load enables of the registers, behind a
root gate or on the free clock. A leaf gate on the free clock sees every edge,
as an ungated flop does, so a group of rows written one at a time is put behind
a root gate as well. Each root gate has an assertion that it is open whenever
its registers load or clear.

At least 90% of the flops must be behind a gate. The engine states and tags
(about 1,700 flops an engine) and the root copies (5,376 flops) are behind root
gates. The first placement counted 65.6% of the flops behind a gate, short of
the target, as the run record First placements of the full netlist states.

Memory BIST
-----------

A start runs this sequence in ``clk``.

1. Stop new issue decisions and hold ``ntc_ready`` low.
2. Wait until no read is outstanding, the in-flight table is empty, and no
   issue waits in the allocation stage or for its AR.
3. Hold every MEN low for a cycle.
4. Raise BIST_EN of all 15 macros.
5. Run March C- over every macro at once. Its six elements take ten operations
   for each of 512 addresses, which is 5,120 cycles. A smaller macro takes part
   only for the addresses that it has.
6. Lower BIST_EN, wait a cycle and let the result settle.
7. Initialise the tables as after a reset, which takes 512 cycles.

An issue decided in the cycle before the hold of step 1 takes effect is
allocated in the next cycle, and its address waits for the read manager a cycle
after that (section `Issue`_). Neither the in-flight table nor the read
manager's count of outstanding reads shows it until then, so step 2 also waits
for the allocation stage and the address buffer to empty (``issue_idle``). The
read is then transferred, possibly after ``ntc_ready`` has fallen, and drains
with its record before BIST_EN rises. Releases 1.0 to 2.0 wait for the table
and the count alone, so with no other read in flight such an issue passes the
drain and its beats reach the node buffer during the March.

Steps 1 to 6 are the BIST, which ends with done once BIST_EN has fallen, about
5,125 cycles (41 µs) after the drain. Done rises at the end of the cycle after
the table initialisation pulse, and MBIST_STATUS running, which is also
STATUS.bist_active and the hold of step 1, stays up for two cycles more
(``closing_q``). The TAP takes each status bit through a synchronizer of its
own, bounded to 8 ns, so the two cycles, 16 ns, let every capture see done rise
before running falls, and no capture at the end of a BIST that ends with done
reads running 0 with done 0. The fail bits are final two cycles before done rises. Releases 1.0 to
1.2 and 2.0 raise done and lower running at the same edge, so a capture close to it
can read 0x00000 or running 1 with done 1. Step 7 follows as after a reset, with
``ntc_ready`` low and STATUS.tables_initialising at 1.

A start keeps the previous result until running shows. Running rises as step 1
begins, done falls as step 3 ends, at least two cycles later, and fail and the
15 fail bits clear in the first element of the March, which only writes, at
least two cycles after done falls (``clearing``). A capture at a start
therefore reads the previous result with running 0 or 1, or running 1 with
done 0. Only a start that changes a done result can meet a capture. Any other
start reaches the core within about 100 ns of its Update-DR, before a scan of
MBIST_STATUS can follow, and after a reset of ``clk`` done and the fail bits are
already 0. A start that comes during step 7 waits for its end, 512 cycles after
done, and can then begin while you poll. Releases 1.0 to 1.3 and 2.0 clear done
and the fail bits at the edge at which running rises, so a capture close to the
start of such a BIST can read 0x00001 after a failing BIST or 0x00000 after a
passing one.

At the fall of ``rst_n`` done and running fall at once with the reset, and fail
and the 15 fail bits clear at the third ``clk`` edge after the fall, 16 to 24
ns later and so at least two cycles after done and running. Their reset comes
from three stages of the core reset on ``clk``
(``u_mbist.result_reset_stage``), which have no reset and are on no scan chain,
as the reset synchronizers are. The same stages delay the release, so the fail
bits leave reset three cycles after the core. The stages form a shift register,
so a low that one ``clk`` edge samples reaches the fail bits two edges later
even if the core reset has ended meanwhile, and the 100 ns minimum of ``rst_n``
spans twelve cycles at 125 MHz. A capture that reads done 1 then reads the
whole result that done marks. A capture up to 33 ns after the fall, the third
edge and the 8 ns of the crossing, can read running 0 and done 0 with part of
the old fail bits, and later captures read 0x00000. The fail bits take ``clk``
rather than the controller's gated clock, so that a simulation in which the
stages start at 0, and their reset therefore never falls, still clears them at
the first ``clk`` edge while the controller's clock is stopped. Releases 1.0 to
1.4 and 2.0 clear done, fail, the fail bits and running at one instant at the
fall, so a capture close to it can read 0x00001 after a failing BIST.

A ``trst_n`` acts through its copy in ``clk``, two or three edges after the
pin falls. Seen before the BIST's done rises, it ends the BIST at once during
the drain and through step 6 during the March, with done and fail at 0, even
where the previous result still showed. Seen later, it leaves the result.

Floorplan and clocking
======================

Size
----

The outline is a rectangle of aspect 3:2, wide east-west, fixed at RTL freeze
for 62% utilization. The utilization counts standard cells and macros over the
core less the keep-out, because nothing can be placed in the keep-out.

=============================================  ==============
Item                                           Area
=============================================  ==============
Standard cells, planning estimate, placed      2.70 mm²
Macros                                         1.33 mm²
Cells and macros                               4.03 mm²
Core less the keep-out, at 62%                 6.50 mm²
Keep-out inside the core, 330 µm square        0.11 mm²
Core                                           6.61 mm²
Core at 3:2                                    3.15 × 2.10 mm
=============================================  ==============

The keep-out is a 350 µm square at the die corner, of which 20 µm on each side
lies in the core margin. The cell area in the table is the planning estimate.
The run record First placements of the full netlist gives 169,554 synthesized
cells and 27,304 flops at six engines, of which each engine is 14,127 cells,
and a die of 3.36 × 2.25 mm derived for 62%. The count was then set to three
engines.

The outline is fixed at RTL freeze from the routed layout of three engines, and
its die area is a goal from then on.

=============================================  ==========================
Item                                           Fixed outline
=============================================  ==========================
Die                                            3118.56 × 2090.34 µm
Die area                                       6.519 mm²
Core, 20.16 µm and 22.68 µm margins            3078.24 × 2044.98 µm
Core area                                      6.295 mm²
Standard cells, routed, without fill           2.509 mm²
Macros                                         1.327 mm²
Utilization, core less the keep-out            62.0%
Utilization, whole core                        60.9%
=============================================  ==========================

The cell area and utilizations are those of the release layout of commit
2ab9c6e, measured by the project's floorplan check. Sign-off counts the
utilization over the whole core, so its figure reads about a point lower than
the one used here.

Release 2.0
-----------

Release 2.0 lays out the function of release 1.1 anew in the same outline,
with the same macro places, pins, grid and settings, but for four settings of
its own (``flow/v2.mk``). The pins are taken from release 1.0's floorplan,
because the pin placer follows the netlist and would move them. The bar of its size is 120,750 placed cells, 5% over
the estimate of 115,000.

The netlist of release 1.1 sets a floor under that count. Synthesis gives
103,791 cells, the clock trees take about 4,350 buffers, the constant pins
about 2,250 ties once the SRAM pins share them, and the ports 449 buffers. The
kit's fanout limit of eight then asks for about 13,100 buffers on the large
nets, of which synthesis' own 6,448 buffers can give at most about half, and
the hold repair about 1,000 cells at the flow's margin. Together that is about
118,500 cells before any buffer for setup, which leaves about 2,250 for the
15,000 to 18,000 buffers that setup repair placed in the layouts tried. The run record *Area recovery*
gives the counts.

==========================================  ===============  ===============
Item                                        Release 1.1      Release 2.0
==========================================  ===============  ===============
Placed cells                                129,130          127,108
Tie cells                                   4,003            2,280
Hold cells                                  2,324            1,441
Repair buffers                              22,006           22,721
Standard cells, routed, without fill        2.513 mm²        2.495 mm²
Macros                                      1.327 mm²        1.327 mm²
Utilization, core less the keep-out         62.1%            61.8%
==========================================  ===============  ===============

The release 1.1 column gives the sign-off count of its recording run and the
classes of release 1.0's cell report, which the ECO adds 176 cells to. The
release 2.0 column is that of the layout that make builds at commit c5f7973.

Neighbouring SRAM pins that are tied to the same value share one tie cell, at
most eight, along one edge of the macro. The scan chains are stitched along the
placement as in release 1.0, and once the clock tree is built they are ordered
again: the flops of ``clk`` by their leaf buffers, the leaves in the order of
their places along a Hilbert curve and each leaf's flops nearest first, cut into
sixteen chains of equal length, and the ``reg_clk`` flops in one chain in the
same way. Most neighbours in a chain then hang on the same leaf, so a shift path
carries little clock latency that its two flops do not share. An order by the
whole tree spared more hold cells, but doubled the scan wire on the flops'
outputs, which costs switching power in every mode.

The grid of release 2.0 has a second set of TopMetal1 straps, 3 µm wide, one of
each net midway between two of the core's. Each net's supply crosses the block
north-south on TopMetal1 straps of 3 µm every 50 µm, at 0.021 ohm a square an
effective 0.35 ohm a square, and east-west on TopMetal2 straps of 6 µm every
60 µm, at 0.0145 ohm a square an effective 0.145 ohm a square. The north-south
path, 2.4 times the more resistive, carries the supply from the pins on the
north and south edges to the middle of the block, and with the new layout the
static drop there rose to 0.871%, over the 0.87% of release 1.1 that the chip
plans around. The inner straps halve that path's resistance. They join the
Metal5 straps alone, end at the core's edge, where no supply pin can land on
them, and cross TopMetal2 without vias, so that TopMetal2, its vias and the
supply pins stay those of release 1.1. With them the drop is 0.799%.

Spare cells
-----------

Release 1.2 is release 1.1's routed layout with groups of spare cells placed
into its fill, so that a later change can be made on the metal and via layers
alone. A change of the size that this block has seen (ECO 1 took 39 flops, one
clock gate, five leaf buffers and about 90 gates, most of them ``a22oi_1``,
``inv_1`` and ``xnor2_1``) needs a few register bits with their gate and some
decode logic near the logic that it changes. Each group therefore holds the
same sixteen cells.

=======  ======================  =====  =====================================================
Role     Cell                    Count  Reason
=======  ======================  =====  =====================================================
flop     ``sg13g2_sdfrbpq_1``    2      the block's only flop, scan flop with reset
gate     ``sg13g2_slgcp_1``      1      the block's clock gate
clkbuf   ``sg13g2_buf_4``        1      the smallest buffer of the clock tree's leaves
mux      ``sg13g2_mux2_1``       2      a select, as a register's load or hold
nand     ``sg13g2_nand2_1``      2      the netlist's most used two-input gate
nor      ``sg13g2_nor2_1``       2      its complement
xnor     ``sg13g2_xnor2_1``      1      compares, 12,439 in the netlist against 4,348 XOR
aoi      ``sg13g2_a22oi_1``      1      the netlist's most used gate and ECO 1's, which also
                                        makes a 21-type AND-OR-invert with one input high
oai      ``sg13g2_o21ai_1``      1      the most used OR-AND-invert
inv      ``sg13g2_inv_1``        2      inverters, and XOR from the XNOR
buf      ``sg13g2_buf_1``        1      the most used buffer
=======  ======================  =====  =====================================================

Every cell is the drive strength that the netlist uses most. The group's 40
inputs are tied to the value at which each cell leaks least at the typical
corner in the kit's Liberty, but for three held pins: each flop's reset is
held active and its clock low, so that its output is a known 0 in every mode,
and the clock gate's clock is low, so that no spare draws clock power. The
flops' only leakage state with the reset active has every input low. That
gives 26 inputs tied low and 14 tied high. The kit's fanout limit of eight
holds on tie nets too, so each group has four ``sg13g2_tielo`` and two
``sg13g2_tiehi``, each beside the inputs that it drives. A group is 22 cells
and 88 µm of row.

The groups stand on a grid of at most 200 µm over the standard-cell rows, so
that no site is more than about 150 µm from a group. The grid leaves out the
three root-copy fences and the gaps between them, 1722.72 to 2116.32 µm in x.
West of them 1702.56 µm take nine columns 189.2 µm apart, east of them
982.08 µm take five columns 196.4 µm apart, and the core's 2044.98 µm height
takes eleven rows 185.9 µm apart, 154 sites in all. Each fence holds a column
of its own at its middle, at the grid's eleven heights, the same in all three,
and its groups are members of the fence's region. A root bit fixed in one copy
then has a group beside it in each copy.

Each cell of a group takes the nearest run of filler sites within 20 µm of
the group's site that it fits, and whose footprint keeps 0.22 µm of Metal1
from the release's routing, no release cut of Via1 under it, and for every
pin a via position whose Metal2 pad and cut keep the kit's spacing from the
release's Metal2 and Via1. For each output, which stays unloaded, the plan
also keeps a way out: Metal2 0.35 µm above and below its via and a Metal3 pad
along it, clear of the release's wires and blocked while the ties are routed,
so that a later change can enter it. Where rows are full a group may spread to
30 or 40 µm about its site. The router's check then runs on the placed spares
with the release's wires held, the ties are routed, and trial nets that join
the outputs in pairs are routed with the ties held. A spare that the check
flags, or whose pin the router cannot enter, is kept out of its place and the
groups are planned again. A group that does not fit at its site, because a
macro, its halo, the keep-out or rows too full for a flop's 16.8 µm fall
there, moves to the nearest place where it fits, on rings of 10 µm, the
shortest moves first. A moved grid group that lands within 100 µm of another
group is dropped, since that group serves its area.

=====================================  ======  =========================================
Groups                                 Count   Note
=====================================  ======  =========================================
Grid sites                             154
Fence sites                            33      eleven in each of the three fences
At their site                          48      40 on the grid, 8 in the fences
Moved                                  85      21 off macros, 3 off the keep-out and 36
                                               out of full rows on the grid; 25 in the
                                               fences, out of full rows, by 10 to 140 µm
Dropped beside another group           33      19 from macros, 13 from full rows, 1 from
                                               the keep-out
Dropped, no place within 300 µm        21      15 in macros, 6 in full rows
Placed                                 133     100 on the grid and 33 in the fences
Cells with their ties                  2,926   133 groups of 22: 2,128 spares and 798
                                               ties, 2.3% of release 1.1's placed cells
=====================================  ======  =========================================

The engine fields and the walk-state and dispatch logic beside them are the
fullest rows of the block, and their inner parts lie up to about 390 µm from
the nearest group. The spare report lists them as thinly served.

The plan is made by ``scripts/spare_plan.py`` and placed by the stages of
``flow/spare.mk``, which hold every net of release 1.1 as it is. The spare
report (``make spare-report``) gives each group's place and the farthest site
of each unit's region and each fence from each spare type.

Placement
---------

Data flows west to east. The SRAMs therefore stand in vertical strips, turned
R90 or R270 so that their pins face east or west. A horizontal strip could not
be crossed, because the strips block Metal1 to Metal4 and Metal5, the only
signal layer above them, runs east-west.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Area, west to east
     - Contents
   * - West edge
     - AXI4 pins, read manager, R input registers
   * - Node-buffer strip
     - The four node-buffer macros in two columns facing a shared channel with
       the slot logic
   * - West engine field
     - Engines 0 to 2, stacked north to south. The built configuration has
       only these three.
   * - Walk-state strip
     - The seven walk-state macros and the error log in four columns, with the
       dispatch and parent select in their channel
   * - East engine field
     - Engines 3 to 6, if the sizing parameter asks for them, in up to two
       columns
   * - East logic
     - In-flight table, notice input, verdict and epoch control, and the
       column of the tracker and rewalk-queue macros south of the keep-out

A walk-state column of two macros is 1,569 µm tall and a node-buffer column
1,406 µm, both within the core height. The three 512x32 macros stack to
1,250 µm, which fits below the keep-out. The engines get placement guides,
because each 1,600-bit state is wired across its own engine.

The three root copies stand in separate fenced regions at least 50 µm apart
beside the dispatch, so that one particle track cannot upset two copies. The
350 µm square at the north-east corner is a placement and routing blockage on
every layer, the grid included.

Metal5 crossings
----------------

The dispatch sits in the channel of the walk-state strip. The load bus
(128 bits), the key (256), the node address (40), the parent counter (56) and
about 20 engine controls cross the west columns of the strip to the west engine
field, and the walk-state data of the outer columns (about 450 bits) crosses
the inner columns to the channel. That is about 950 signals, and an east engine
field would draw the same bus across the east columns. They cross on Metal5
between the Metal5 straps over the macros' supply bars. A 1,569 µm column has
3,735 Metal5 tracks at the 0.42 µm pitch, and at least 60% of them stay free of
straps, which is 2,241 tracks. The crossing needs about 42% of those. The
128-bit read bus of the node buffer crosses the west engine field, which has no
macros.

Pins
----

==================================  ======
Interface                           Edge
==================================  ======
AXI4 read port                      West
Notices and verdicts                East
Register port, TAP, scan, clocks    South
Key port                            North
Supply taps                         North and south
==================================  ======

The key pins keep clear of the keep-out at the north-east corner.

Clock tree
----------

The root gates of the engines, the root copies and the large units are placed
close to the root of the ``clk`` tree, and the leaf gates near their registers.
The enables of the root gates come from flops beside the gates, so the late
arrival of an enable near the root does not decide the idle power. ``reg_clk``
and ``tck`` drive small trees near the south edge.

The leaves of every tree drive eight sinks at most, because the kit's fanout
limit of 8 holds on clock nets too. They are aimed at 120 ps of slew at the
slow corner and built from ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``. The
engines' placement guides are dropped before the trees are built, because the
tree builder keeps its buffers out of a guide's region and would leave an
engine's leaves outside it. On the routed layout of commit a108d23 sign-off
reads 77 ps of slew at the worst register clock pin at the typical corner, and
the flow's own extraction 90 ps at the worst clock gate pin. A sharper aim
costs power that does not follow the walk. At 92.5 ps the trees drew 0.8 mW
more with the walk paused.

SRAM clocks
~~~~~~~~~~~

Each of the 15 macros is clocked from the ``clk`` tree through a leaf buffer of
its own beside its clock pins, which also drives its BIST clock pins. A macro
stays behind the gate that the RTL puts before it. The walk-state macros are
behind the walk-state root gate, the epoch tracker's behind the epoch gate, and
the others are on the free clock. The clock tree stage takes the macros' pins
off before the tree is built, so that they are not clustered with register
pins, and afterwards hangs each macro on a net of its own branch that has room
under the fanout limit. A net more than 400 µm away is reached through
repeaters.

A macro clocked earlier gives its read path more time and needs less hold at
its inputs, but its inputs lose setup. Each macro is first hung level with the
mean arrival of the registers of ``clk``. It is then moved up its branch by half
the setup slack that its inputs have over its read path at the slow corner, so
that both keep about the same slack. A macro whose read path has more slack
than its inputs stays level with the registers. You get these figures for
every macro port from ``make report-macro-clocks``, on the final layout or,
with ``CLOCK_REPORT_FROM=8_cts``, at the clock tree stage.

The table gives the figures of the release layout of commit 2ab9c6e on its
extracted wires. Insertion delays are in ns without derates. Read is the mean
over the registers that capture the macro's read data, and inputs the mean over
the registers that drive its inputs. Slack is in ns with the constraints'
derates, read and input setup at the slow corner and input hold at the fast
corner. Hold cells are hold repair's cells in the fan-in of the inputs. The
registers of ``clk`` are clocked at 2.21 ns on average at the slow corner and
at 1.03 ns at the fast corner.

===============  ======  ======  ======  ======  ======  ======  =====  =====  =====  =====
Macro            Clock   Read    Inputs  Clock   Read    Inputs  Read   Input  Input  Hold
                 slow    slow    slow    fast    fast    fast    setup  setup  hold   cells
===============  ======  ======  ======  ======  ======  ======  =====  =====  =====  =====
Node buffer 0    1.49    2.26    2.25    0.73    1.06    1.07    2.32   5.37   0.11   19
Node buffer 1    1.88    2.27    2.25    0.91    1.07    1.07    2.02   4.67   0.13   44
Node buffer 2    1.69    2.27    2.25    0.81    1.07    1.07    2.31   5.58   0.10   63
Node buffer 3    1.57    2.26    2.25    0.78    1.07    1.07    2.11   4.38   0.11   37
Walk state 0     2.06    2.30    2.27    0.99    1.09    1.07    1.50   1.25   0.15   57
Walk state 1     1.89    2.29    2.27    0.92    1.08    1.07    1.54   1.48   0.12   76
Walk state 2     2.04    2.29    2.27    0.99    1.09    1.07    2.10   1.46   0.12   57
Walk state 3     2.04    2.27    2.27    0.98    1.08    1.07    1.09   1.16   0.14   49
Walk state 4     2.04    2.27    2.27    0.98    1.08    1.07    1.90   2.19   0.14   46
Walk state 5     2.04    2.30    2.27    0.98    1.09    1.07    1.94   1.88   0.12   66
Walk state 6     2.03    2.27    2.27    0.98    1.08    1.07    1.69   1.49   0.14   39
Epoch tracker 0  1.86    2.27    2.23    0.86    1.04    1.02    1.06   1.80   0.12   1
Epoch tracker 1  1.87    2.27    2.23    0.86    1.04    1.02    1.04   1.92   0.13   0
Rewalk queue     1.27    2.23    2.20    0.61    1.03    1.01    1.56   2.57   0.19   0
Error log        1.28    2.19    2.20    0.59    1.02    1.02    1.77   2.69   0.40   1
===============  ======  ======  ======  ======  ======  ======  =====  =====  =====  =====

The node-buffer macros are the two-port ones. Their read figures are those of
port B, their input setup and hold the worse of the two ports, and their hold
cells those of both ports. With the macros balanced into the register tree at
commit 88d8672, the worst read path had 0.67 ns (rewalk queue) and the macros'
inputs took 934 hold cells at the clock tree stage. On the release layout the
worst read path has 1.04 ns and the inputs take 555 after routing. The epoch
tracker's macros set that figure. Before timing repair their inputs had little
more slack than their read paths, so they could not be clocked earlier.

Power plan
==========

Grid
----

The grid uses Metal1 follow-pins, Metal5 straps east-west, TopMetal1
north-south and TopMetal2 east-west. Signals stay on Metal1 to Metal5. Each rail
has six TopMetal2 taps, three on the north edge and three on the south.
TopMetal2 lines wider than 5 µm keep 5 µm apart where they run side by side for
over 50 µm (the kit's TM2.bR), in straps and rings too.

IR drop
-------

Static IR drop must stay within 2% per rail at 1.25 times full-load power.
Static drop scales with current, so the limit at full-load power is
2% / 1.25 = 1.6%, and sign-off checks that figure on the full-load activity.
The limit is shared between the block and the chip's grid above it, because
their drops add. Sign-off holds the block's own drop, measured from its supply
pins, to the whole 1.6%; what it leaves is the chip grid's share, which the
integration notes, section Supply and IR drop, give.

Workloads
---------

Standard-cell power is measured on the final layout for three testbench runs.

==========  ================================================  ================
Run         Activity                                          Limit
==========  ================================================  ================
workload    Full-rate walk, a notice every fourth cycle        Reference
paused      Walk and notices stopped                           15% of workload
quarter     A quarter of the workload's walk rate, notices    35% of workload
            as in the workload
==========  ================================================  ================

The quarter run sets RATE to four times the cycles per node that it measures in
its own full-load phase, in sixteenths of a cycle, so RATE follows the measured
rate rather than a fixed value. At the design's 9.33 cycles it would be 597. On
the RTL the run measures 9.524 cycles and sets RATE = 610 (38.125 cycles).

Let full-load power be *W* + *I*, where *W* scales with the walk rate and *I*
does not. The notices keep their full rate in the quarter run, so their power
is part of *I*. The quarter run then draws *W* / 4 + *I*, and the limit
requires

    *W* / 4 + *I* ≤ 0.35 (*W* + *I*), that is, *I* ≤ 0.154 *W*

so *I* must stay under 13.3% of full-load power. That bound is tighter than the
paused limit. The clock trunk, the ungated flops and the notice path set *I*,
which is why the root gates have registered enables and the notice-path gates
close between notices.

Power by unit
-------------

``make power`` writes the power of the three runs by unit and group into
``build/power`` (``power_units.txt`` and ``power_units.csv``), from the power
check's activity on the final layout in ``FINAL_DIR``. A unit is a top-level
instance, and the groups are the timer's own: clock tree, sequential and
combinational, with the SRAM macros apart. The netlist keeps the names of the
registers, the macros and the engines' cells only, so every other cell is
counted with the unit of the nearest registers that it feeds. A clock buffer or
gate is counted with the unit of all its sinks, and the buffers that feed
several units form the clock trunk. The sums over the units must give the
timer's groups, or the check fails. The report also gives each unit's part of
*I* by the formula above, the clock pins that see every edge of ``clk``, and the
notice path.

The table gives *I* in mW on the final layouts of b1de1f3 and 82fe28c, both
built by the present flow, before and after the walk sequencer's root gate and
stale-mark gates, the notice FIFO as a ring behind a gate that opens only for a
move, a compare, a done or a drop, and the tracker's stage enables.

=====================  ======  =====  ==============================================
Unit                   Before  After  What does not follow the walk
=====================  ======  =====  ==============================================
``u_walk_seq``         7.66    1.01   Before, 1,315 flops and 286 leaf gates on
                                      ``clk``, the 344 stale marks among them.
                                      After, 62 flops and 27 leaf gates: rate
                                      credit, rooms, pass control, AR stage
Clock trunk            3.73    3.38   Buffers that carry ``clk`` to every pin that
                                      sees each edge (2,228 before, 717 after)
``u_notice_in``        2.05    0.92   Notices at full rate
``u_epoch``            1.22    1.28   Notice read-modify-write at full rate, on a
                                      clock that runs while CONTROL.run is set
``u_dispatch``         0.81    0.58   Leaf gates and flops of the load bus
``u_inflight``         0.57    0.57   The notice compare
``u_regs``             0.37    0.37   Configuration registers
Other units            2.43    2.52
Total                  18.84   10.63  15.8% and 9.5% of full load
=====================  ======  =====  ==============================================

*I* is now under the 13% that the quarter-rate limit allows, and the power
check passes at 111.76 mW full load with 5.8% paused and 32.1% at quarter rate.
Most of what remains is the clock trunk, which reaches the root gates and the
free-clock pins across the die, and the notice path, which keeps its full rate
in the quarter run by definition. The tracker's registers fell from 0.38 to
0.24 mW, while its clock tree came out larger on the second layout.
