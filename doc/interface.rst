=====================
Scrubber interface
=====================

The scrubber ``its_scrubber`` reads every node of four integrity trees over an
AXI4 read port, recomputes each node's tag and sends one 64-bit record east for
each node. The counter cache tells it about its own writes through write
notices, and a 32-bit register port on its own clock configures it. This
document gives what you see at the ports and registers of release 1.5, which
has the function of release 1.1 with six faults mended, four of them in
release 1.3 and one each in releases 1.4 and 1.5. Earlier releases keep the
faults that they were not mended in, and each section that a mend changes says
what they do instead. How the block works inside is in the specification, and
how you connect it is in the integration notes.

Clock cycles are ``clk`` cycles unless a port belongs to another clock. A
transfer on a valid and ready pair happens in the cycle in which both are high,
and the rising edge at the end of that cycle completes it.

Ports
=====

Clocks and resets
-----------------

=============  =====  =====  ===================================================
Port           Dir    Bits   Description
=============  =====  =====  ===================================================
``clk``        in     1      Core clock, 125 MHz
``rst_n``      in     1      Core reset, active low, asynchronous assertion.
                             It is also the reset of the AXI4 port.
``reg_clk``    in     1      Register-port clock, 50 MHz, asynchronous to
                             ``clk``
``reg_rst_n``  in     1      Register-port reset, active low, asynchronous
                             assertion
=============  =====  =====  ===================================================

AXI4 read port
--------------

All AXI4 ports are synchronous to ``clk``. The block has no write channels.

=================  =====  =====  ===============================================
Port               Dir    Bits   Description
=================  =====  =====  ===============================================
``m_axi_arid``     out    4      Always 0
``m_axi_araddr``   out    40     Byte address of the node, 64-byte aligned
``m_axi_arlen``    out    8      Always 3 (four beats)
``m_axi_arsize``   out    3      Always 4 (16 bytes a beat)
``m_axi_arburst``  out    2      Always 1 (INCR)
``m_axi_arvalid``  out    1      Read address valid
``m_axi_arready``  in     1      Read address ready
``m_axi_rid``      in     4      Must be 0
``m_axi_rdata``    in     128    Beat *b* carries node bytes 16\ *b* to
                                 16\ *b* + 15, byte *k* of the beat in bits
                                 8\ *k* + 7 to 8\ *k*
``m_axi_rresp``    in     2      Must be OKAY
``m_axi_rlast``    in     1      Must be 1 on the fourth beat and only there
``m_axi_rvalid``   in     1      Read data valid
``m_axi_rready``   out    1      Read data ready
=================  =====  =====  ===============================================

Notice port
-----------

=============  =====  =====  ===================================================
Port           Dir    Bits   Description
=============  =====  =====  ===================================================
``ntc_valid``  in     1      Notice valid
``ntc_ready``  out    1      Notice ready
``ntc_data``   in     48     Notice word (see `Write notices`_)
=============  =====  =====  ===================================================

Verdict port
------------

=============  =====  =====  ===================================================
Port           Dir    Bits   Description
=============  =====  =====  ===================================================
``vrd_valid``  out    1      High for one cycle with each record
``vrd_data``   out    64     Record (see `Records`_), defined only while
                             ``vrd_valid`` is high
=============  =====  =====  ===================================================

Key port
--------

=============  =====  =====  ===================================================
Port           Dir    Bits   Description
=============  =====  =====  ===================================================
``key_req``    out    1      The block asks the fuse bank for the key
``key_valid``  in     1      A key word is on ``key_addr`` and ``key_data``
``key_addr``   in     3      Key word number
``key_data``   in     32     Key word
=============  =====  =====  ===================================================

Register port
-------------

All register-port signals are synchronous to ``reg_clk``.

=============  =====  =====  ===================================================
Port           Dir    Bits   Description
=============  =====  =====  ===================================================
``reg_req``    in     1      Request
``reg_we``     in     1      1 for a write, 0 for a read
``reg_addr``   in     10     Word address
``reg_wdata``  in     32     Write data
``reg_ack``    out    1      High for one cycle to complete a transfer
``reg_rdata``  out    32     Read data, valid with ``reg_ack``
``reg_err``    out    1      Error, valid with ``reg_ack``
=============  =====  =====  ===================================================

Test access port
----------------

=============  =====  =====  ===================================================
Port           Dir    Bits   Description
=============  =====  =====  ===================================================
``tck``        in     1      Test clock, 10 MHz
``tms``        in     1      Test mode select, sampled on the rising edge of
                             ``tck``
``tdi``        in     1      Test data in, sampled on the rising edge of
                             ``tck``
``tdo``        out    1      Test data out, changes on the falling edge of
                             ``tck``
``trst_n``     in     1      Test reset, active low, asynchronous
=============  =====  =====  ===================================================

Scan
----

=============  =====  =====  ===================================================
Port           Dir    Bits   Description
=============  =====  =====  ===================================================
``scan_en``    in     1      Scan shift enable. It acts only in test mode, on
                             the ``clk`` chains only after the wait below, and
                             it also opens every clock gate.
``test_mode``  in     1      Test mode. It holds the key clear and clears
                             the engines.
``scan_in``    in     17     Chain inputs. Chains 0 to 15 are on ``clk`` and
                             chain 16 is on ``reg_clk``.
``scan_out``   out    17     Chain outputs
=============  =====  =====  ===================================================

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation and memory BIST.
``scan_en`` has no effect while ``test_mode`` is 0.

Change ``scan_en`` at least 5 ns before the next rising edge of ``clk`` (of
``reg_clk`` for chain 16) and no sooner than 1 ns after the previous one,
both measured at the pins. This holds for the change from shift to capture
and for the change back.

After ``test_mode`` rises, keep ``rst_n`` high and let at least five rising
edges of ``clk`` pass before the first shift edge of chains 0 to 15. The block
clears its engines on the first four, and the ``clk`` flops capture on them
whatever ``scan_en`` is. The fifth edge of the wait allows for ``test_mode``
rising close to an edge. A low ``rst_n`` in test mode starts the wait again. Chain 16 on ``reg_clk`` shifts as
soon as ``test_mode`` and ``scan_en`` are 1.

Nodes that are hashed while ``test_mode`` is 1 get records that are not valid,
because the engine states are cleared and the key is held at 0. Assert
``rst_n`` and ``reg_rst_n`` after a test before you rely on the records again.

Reading memory
==============

Each region *r* has a base address and a depth *D* from 1 to 7 levels below the
root. Node (*l*, *i*) of the region, with level *l* from 1 to *D* and index *i*
below 8\ :sup:`l`, is read at

    base\ :sub:`r` + 64 × ((8\ :sup:`l` − 8) / 7 + *i*)

The node image, the tag and the walk order are defined in the specification,
section Trees and tags.

The block reads one node with one burst of four 16-byte beats. It uses a single
ARID, so the interconnect must return the bursts in the order of their
addresses. At most 64 reads are outstanding. ``m_axi_arvalid`` stays high with
a stable address until ``m_axi_arready`` is seen, as AXI4 requires.

``m_axi_rready`` is low before the first beat of a node until the engine and the
parent counter for that node are ready, and it is high for the other beats of
the burst and for the extra beats of a long burst. A node that has arrived therefore never waits for an engine, and the
verdict bound below holds for any memory latency. Full rate needs a memory
latency within the bound of the integration notes, section Memory latency.

The burst of a node is checked beat by beat. It is a bus error when any beat has
a non-zero ``m_axi_rresp`` (EXOKAY included) or a non-zero ``m_axi_rid``, or
when ``m_axi_rlast`` is not 1 on exactly the fourth beat. A burst that ends
early with ``m_axi_rlast`` on beat *b* (counted from 0) is completed inside with
3 − *b* zero beats, one a cycle, and ``m_axi_rready`` is low in those cycles. A
burst that runs past four beats has its extra beats accepted and dropped up to
the beat with ``m_axi_rlast``, without checks of their ``m_axi_rresp`` or
``m_axi_rid``. The next burst is then taken as the next node, so one bad
burst costs one node. A bus error gives the node a BUS_ERROR record whatever its
tag.

``rst_n`` is the AXI4 reset of this port. While ``rst_n`` is low,
``m_axi_arvalid`` and ``m_axi_rready`` are low, and reads outstanding are
abandoned. The interconnect's end of the port must be reset with ``rst_n``, so
that no beat of an older read arrives afterwards. You must not send a beat when
no read is outstanding.

Write notices
=============

The counter cache tells the block about its writes with notices. A notice is
transferred on ``ntc_valid`` and ``ntc_ready``. Once ``ntc_valid`` is high it
must stay high with ``ntc_data`` stable until the transfer. ``ntc_ready`` does
not depend on ``ntc_valid``. A burst of four notices is accepted without a wait
cycle when the notice FIFO is empty.

======  ======================================================================
Bits    Field
======  ======================================================================
47:46   Kind. 0 is a node notice (a node was written), 1 is a root notice
        (a root counter was incremented), 2 is an opening notice (an update
        begins), 3 is invalid.
45:44   Region
43:41   Level. A node or opening notice gives 1 to the region's depth, a root
        notice gives 0.
40:20   Index. A node or opening notice gives an index below
        8\ :sup:`level`, with the bits above it 0. A root notice gives the
        counter number, 0 to 7.
19:0    Must be 0
======  ======================================================================

A notice is invalid if its kind is 3, its level or index is outside the ranges
above, or bits 19 to 0 are not 0. It is also invalid if its region is not
enabled when the notice enters the notice FIFO, which is in the cycle after its
transfer unless the FIFO is full. An invalid notice is accepted, counted in
NOTICE_COUNT and dropped, and it gives a NOTICE_DROP record.

A notice that is invalid only because its region is disabled is still compared
with the reads in flight, as a valid notice is, because the region's reads
already issued complete with their records. A read that it covers therefore
gets the suspect bit by the rules of `Verdicts`_, and a mismatch gives STALE.
Beyond that compare and its NOTICE_DROP record it has no effect. It sets no
open flag, marks no subtree and increments no root counter. Any other invalid
notice has no effect beyond its NOTICE_DROP record.

Updates
-------

The counter cache changes a tree by updates. An update writes a node, usually a
leaf, and every ancestor of it up to level 1, each under the new value of its
parent's counter, and increments root counter *j* above level-1 node *j*. Send
each update as follows.

1. Transfer an opening notice that names the deepest node of the update. The
   transfer must come no later than the cycle in which the first write of the
   update becomes visible to reads.
2. Make the writes visible, in any order and at any time. You need no notice
   for them. A node notice for one of them is allowed, and it marks subtrees
   for rewalks as any node notice does.
3. Transfer the root notice for counter *j* once every write of the update is
   visible. It announces the write of level-1 node *j* as well.

An update is *open* from the transfer of its opening notice to the transfer of
its root notice. Two updates under the same level-1 node must not be open at
the same time, so transfer the opening notice of the next one only after the
root notice of the previous one. Updates under different level-1 nodes can be
open together in any number. No notice of an update depends on a time limit: a
notice can wait on ``ntc_ready`` for as long as the block holds it low, and the
writes of an open update can go on meanwhile. Only the first write waits, for
the transfer of the opening notice.

The block keeps an open flag for each region and level-1 node, 32 in all. The
opening notice sets the flag of its level-1 ancestor when it is decoded, in the
cycle after its transfer. The root notice for counter *j* clears the flag of
level-1 node *j* when the block has applied it, which is when it leaves the
notice FIFO (see `Notice application`_). The flag stays set if an opening notice
under the same level-1 node is then still waiting behind the root notice. While
the flag of a level-1 node is set:

* every node below it, the level-1 node included, that is read is suspect, so a
  mismatch gives STALE and a rewalk and never FAIL;
* every node below it that was already in flight when the flag was set becomes
  suspect, and so does every child that the walk reads later from a parent
  read before that;
* a rewalk whose rewalk root is that level-1 node or lies below it is not
  started. It waits at the head of the rewalk queue, and the rewalks behind it
  wait with it, until the flag is cleared. A rewalk that had already started
  goes on, and its reads below the level-1 node are suspect.

A reset of ``clk`` clears all 32 flags, and disabling a region clears its
eight. Memory BIST keeps them. An update that is open when its region is
enabled is not known to the block, so do not enable a region while an update
under it is open.

A consistent update that the block reads half-way therefore gives STALE, never
FAIL, however the writes and notices interleave with the walk. This holds also
when the region is disabled while its reads drain, because the update's notices
are still compared with those reads. Releases 1.0 to 2.0 compare only notices
of an enabled region, so there an update sent after its region was disabled can
give FAIL for a read of that region still in flight. Once the root
notice has been applied, the rewalks that the update queued start and read the
new images, so they give PASS unless the nodes were changed again. A node notice
that belongs to no update, for example for a node written back unchanged, is
accepted and marks subtrees, and it sets no flag. A write that changes a node
outside an open update has no such protection, and a read of it before its
notice can give FAIL.

Coverage
--------

A notice *covers* a set of nodes, which decides the suspect bit.

==============  ==============================================================
Notice          Covers
==============  ==============================================================
Node            The node that it names and every node below it
Opening         Level-1 node *j* above the node that it names, and every node
                below *j*
Root            Level-1 node *j* for counter *j*, and every node below it
==============  ==============================================================

A notice *touches* a subtree when it marks it in the epoch tracker, which
decides rewalks. A node or opening notice touches every subtree that contains
the node that it names or lies under it. A root notice for counter *j* touches
every subtree under level-1 node *j*. Subtrees are the level-4 subtrees of the
specification, section Epoch tracker.

A root notice for counter *j* means that the counter cache incremented root
counter *j* by one and wrote level-1 node *j* under the new value. The block
then increments its own copy of that counter modulo 2\ :sup:`56`.

Notice application
------------------

The block applies notices in the order of their transfer. Each application
takes the tracker's port for a time that depends on the level that the notice
touches, so a stream of level-1 or root notices fills the FIFO and lowers
``ntc_ready``. An opening notice costs what a node notice at its level costs.
The cost of each level and the rate that is sustained are derived in the
specification, section Notice costs.

``ntc_ready`` is low while ``rst_n`` is low, during the table initialisation
that follows each reset of ``clk``, while the FIFO is full, and from the start
of a memory BIST until its table initialisation ends.

Records
=======

Every fetched node gets exactly one record, which is PASS, FAIL, STALE or
BUS_ERROR. Two further records report events that belong to no fetched node,
which are ROOT_FIX and NOTICE_DROP. ``vrd_valid`` is high for exactly one cycle
with each record. The port has no ready, because the fault-management unit takes
every record.

Format
------

======  =========  ============================================================
Bits    Field      Description
======  =========  ============================================================
63:60   code       0 PASS, 1 FAIL, 2 STALE, 3 BUS_ERROR, 4 ROOT_FIX,
                   5 NOTICE_DROP
59:58   region     Region of the node
57:55   level      Level of the node, 0 for ROOT_FIX
54:34   index      Index of the node, 0 for ROOT_FIX
33      rewalk     1 when a rewalk read the node, 0 for the main walk
32      suspect    The node's suspect bit at the verdict
31:16   pass       Low 16 bits of PASS_COUNT when the node's read was issued.
                   For ROOT_FIX, the pass that starts.
15:0    detail     BUS_ERROR and ROOT_FIX only, otherwise 0
======  =========  ============================================================

A NOTICE_DROP record has 5 in bits 63 to 60, zeros in bits 59 to 48 and the
dropped notice word in bits 47 to 0.

=====================  ======  ===============================================
Record                 Bits    Detail
=====================  ======  ===============================================
BUS_ERROR              1:0     Largest ``m_axi_rresp`` value of the node's beats
BUS_ERROR              2       ``m_axi_rlast`` wrong or missing
BUS_ERROR              3       Non-zero ``m_axi_rid`` on one of the node's beats
ROOT_FIX               2:0     Bit *c* is 1 when root copy *c* differed from
                               the vote
=====================  ======  ===============================================

Verdicts
--------

The verdict of a node follows from its tag and its suspect bit.

==================================================  ==========
Case                                                Record
==================================================  ==========
Bus error on the node's burst                       BUS_ERROR
Recomputed tag equals the node's tag                PASS
Tags differ and the suspect bit is 0                FAIL
Tags differ and the suspect bit is 1                STALE
==================================================  ==========

The recomputed tag uses the node's bytes as read, its address, the key, and its
parent counter. The parent counter of a level-1 node is the voted root counter,
read after the node's issue and before its first beat is taken. The parent counter of a deeper node is counter *j* of its
parent as read in the same walk, where *j* is the node's index modulo 8.

The suspect bit is 1 when a notice or an open update may have changed the node
after its parent counter was read. The bit obeys three rules, with coverage as
defined in `Coverage`_.

* A notice that covers the node is transferred in cycle *c*, at or after the
  cycle of the AR transfer of the read that supplied the node's parent counter,
  and the node's record leaves in cycle *c* + 4 or later. The suspect bit is
  then 1. The supplying read is the parent's read, or the node's own read at
  level 1.
* An update under the node's level-1 node opens in cycle *c*, the AR transfer
  of the node's own read or of the supplying read lies in cycle *c* or later
  and no later than the transfer of that update's root notice, and the node's
  record leaves in cycle *c* + 4 or later. The suspect bit is then 1.
* No notice that covers the node has been transferred since the last reset of
  ``clk``, or since the last table initialisation if, when it began, no notice
  was waiting in the block and no update under the node's level-1 node was
  open. The suspect bit is then 0.

Between these rules the bit can be 1 for a notice that covers the node and was
still waiting in the notice FIFO when the node's read was issued, for one that
came after the parent's read was issued but before its AR transfer, and for a
node whose own read was issued after the root notice of an update under its
level-1 node was transferred but before it was applied. In every other case the
bit is 0. A node whose image was changed outside the counter cache gets FAIL
once notices that cover it stop and no update under its level-1 node is open, as
the specification, section Notices, passes and rewalks, explains.

A PASS of a non-leaf node lets the walk read its eight children. FAIL, STALE and
BUS_ERROR stop the walk below that node for the rest of the pass. STALE also
queues a rewalk of the node itself if it lies at level 4 or above, and of its
level-4 ancestor otherwise. FAIL and BUS_ERROR queue nothing.

Order and latency
-----------------

Node records leave in the order of the nodes' AR transfers. A node record leaves
at most 36 cycles after the transfer of the node's last beat, which is the
fourth beat or the beat with ``m_axi_rlast`` if that comes first. If that
transfer is in cycle *h*, ``vrd_valid`` is high in a cycle no later than
*h* + 36.

A ROOT_FIX or NOTICE_DROP record never delays a node record. It leaves in a
cycle in which no node record leaves, and its place among the node records is
free. ROOT_FIX records keep the order of their regions, and NOTICE_DROP records
keep the order of their notices. Records can leave in consecutive cycles.

Each record other than PASS is also written to the error log (see LOG_STATUS).

Key
===

The key is 32 bytes, received as eight 32-bit words. Key byte *k* is byte
*k* mod 4 of word *k* / 4, counted from the least significant byte.

``key_req`` rises at the third rising edge of ``clk`` after ``rst_n`` is
released, or the fourth if the release comes close to an edge, and after
``test_mode`` falls. The fuse bank then sends the eight words, each in one cycle
with ``key_valid`` high, ``key_addr`` holding the word number and ``key_data``
the word. The words can come in any order, and a repeated word overwrites the
earlier one. ``key_req`` falls in the cycle after the eighth distinct word, and
STATUS.key_loaded rises with it. Words are taken only while ``key_req`` is high.

The key is cleared by ``rst_n``, while ``test_mode`` is 1 and as soon as it
rises. In test mode ``key_req`` and STATUS.key_loaded are 0. The key flops are
on no scan chain. No read or notice needs the key, but the walk starts only once
it is loaded.

Register transfers
==================

A transfer works as follows.

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and hold them stable.
2. The block raises ``reg_ack`` for exactly one cycle, with ``reg_rdata`` and
   ``reg_err`` valid in that cycle. The rising edge of ``reg_clk`` that sees
   ``reg_ack`` high completes the transfer.
3. You can keep ``reg_req`` high after that edge with the signals of the next
   transfer. The block takes that request once the handshake of the previous
   transfer has returned to zero.

A write has taken effect in the ``clk`` domain before its ``reg_ack``. The time
to ``reg_ack`` is not fixed, because the request crosses into ``clk`` and back.
``reg_rdata`` is 0 for a write and for a read with ``reg_err`` = 1.

The request and the acknowledge cross between the clocks as levels, in a
four-phase handshake. The request rises at the ``reg_clk`` edge that takes
your request, the acknowledge rises in ``clk`` with the answer, the request
falls when ``reg_ack`` rises, and the acknowledge falls in ``clk`` before the
next request can be taken. With ``clk`` at 125 MHz and ``reg_clk`` at 50 MHz
the times are as follows, counted in rising edges of ``reg_clk`` after the edge
that takes the request. Each synchronizer whose input changes close to an edge
of its clock can add one cycle of that clock.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Time
   * - ``reg_ack`` seen high, completing any transfer but a ROOT or LOG read
     - Fifth edge
   * - ``reg_ack`` of a ROOT read
     - About 8 ``clk`` cycles later
   * - ``reg_ack`` of a LOG read
     - Later by the wait for the error log's port, and for the sweep after a
       table initialisation
   * - Next request taken, with ``reg_req`` held high
     - Second or third edge after the completing edge, so that transfers
       other than ROOT and LOG reads follow each other every 7 or 8
       ``reg_clk`` cycles

In the core the request reaches the register file at the third ``clk`` edge
after the edge that takes it, the register file answers any transfer but a ROOT
or LOG read at the fourth, and the acknowledge rises at the fifth. Releases 1.0
to 2.0 cross the request and acknowledge as toggles, with no return to zero, and
take the next request at the edge after the completing edge, every 6
``reg_clk`` cycles.

Registers
=========

``reg_addr`` is a word address. A read of an address that is not listed returns
0 with ``reg_err`` = 1, and a write to it is ignored with ``reg_err`` = 1. A
write to a read-only register is ignored with ``reg_err`` = 1. Bits that a table
does not list read 0 and ignore writes. All registers are reset by ``rst_n``. Memory BIST
keeps them, except that it empties the error log and LOG_STATUS.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 34 18

   * - Address
     - Name
     - Access
     - Contents
     - Reset
   * - 0x000
     - ID
     - RO
     - Block identifier
     - 0x4954_5301
   * - 0x001
     - CONFIG
     - RO
     - Sizes
     - 0x0008_0403
   * - 0x002
     - CONTROL
     - RW
     - Walk enable
     - 0
   * - 0x003
     - RATE
     - RW
     - Issue interval
     - 0
   * - 0x004
     - STATUS
     - RO
     - State
     - 0x0000_0140
   * - 0x005
     - PASS_COUNT
     - RO
     - Passes completed
     - 0
   * - 0x006
     - NODE_COUNT
     - RO
     - Node records
     - 0
   * - 0x007
     - FAIL_COUNT
     - RO
     - FAIL records
     - 0
   * - 0x008
     - STALE_COUNT
     - RO
     - STALE records
     - 0
   * - 0x009
     - BUS_ERROR_COUNT
     - RO
     - BUS_ERROR records
     - 0
   * - 0x00A
     - NOTICE_COUNT
     - RO
     - Notices accepted, dropped ones included
     - 0
   * - 0x00B
     - REWALK_COUNT
     - RO
     - Rewalks started
     - 0
   * - 0x00C
     - LOG_STATUS
     - RO
     - Error-log fill
     - 0
   * - 0x010 + 4\ *r*
     - REGION_BASE_LO(*r*)
     - RW
     - Base address bits 31 to 6
     - 0
   * - 0x011 + 4\ *r*
     - REGION_BASE_HI(*r*)
     - RW
     - Base address bits 39 to 32
     - 0
   * - 0x012 + 4\ *r*
     - REGION_CFG(*r*)
     - RW
     - Depth and enable
     - 0
   * - 0x040 + 16\ *r* + *w*
     - ROOT(*r*, *w*)
     - RW
     - Root word *w*, *w* = 0 to 13
     - 0
   * - 0x100 + 2\ *k*
     - LOG_LO(*k*)
     - RO
     - Error-log slot *k*, bits 31 to 0
     - 0
   * - 0x101 + 2\ *k*
     - LOG_HI(*k*)
     - RO
     - Error-log slot *k*, bits 63 to 32
     - 0

Region *r* runs from 0 to 3 and log slot *k* from 0 to 63. The CONFIG value
above is that of the built configuration, three engines. STATUS reads 0x0000_0140 during the table
initialisation after reset and 0x0000_0100 when it has finished.

CONFIG
------

=======  =================================================================
Bits     Field
=======  =================================================================
3:0      Number of MAC engines
10:4     In-flight slots (64)
19:11    Walk-state entries (256)
=======  =================================================================

CONTROL
-------

=======  =================================================================
Bits     Field
=======  =================================================================
0        run. When 1, the main walk and the rewalks issue reads.
=======  =================================================================

Clearing run stops new reads from the next issue slot on. Reads already
issued complete with their records, notices go on being accepted and applied,
and a pass in progress stays active. Setting run again resumes the walk where
it stopped.

RATE
----

=======  =================================================================
Bits     Field
=======  =================================================================
15:0     Mean cycles between AR issues, unsigned with four fraction bits
         (12.4). 0 means full rate.
=======  =================================================================

A credit counter in sixteenths of a cycle grows by 16 each cycle and saturates
at 2 × RATE + 16. A read may issue only while the credit is at least RATE, and
each issue subtracts RATE. Every read counts, whether the main walk or a rewalk
issues it. A write takes effect at the next cycle, and the credit keeps its
value up to the new saturation level.

STATUS
------

=======  =================================================================
Bits     Field
=======  =================================================================
0        key_loaded. All eight key words have arrived.
4:1      root_loaded. Bit 1 + *r* is 1 once all 14 words of root *r* have
         been written since ``rst_n``.
5        pass_active. A pass has started and not yet ended.
6        tables_initialising. The tables are being initialised after a
         reset of ``clk`` or a memory BIST.
7        bist_active. Memory BIST runs. It is 1 from the start through the
         drain, the March and the exit sequence, until two ``clk`` cycles
         after done rises in MBIST_STATUS.
8        inflight_empty. No read is outstanding and no node awaits its
         verdict.
=======  =================================================================

Counters
--------

PASS_COUNT, NODE_COUNT, FAIL_COUNT, STALE_COUNT, BUS_ERROR_COUNT, NOTICE_COUNT
and REWALK_COUNT are 32 bits wide and wrap. NODE_COUNT counts the PASS, FAIL,
STALE and BUS_ERROR records. REWALK_COUNT counts rewalks taken from the queue.
PASS_COUNT counts passes that ended. Memory BIST keeps the counters.

LOG_STATUS and the error log
----------------------------

=======  =================================================================
Bits     Field
=======  =================================================================
6:0      Records held, 0 to 64
13:8     Next slot to be written
=======  =================================================================

The error log keeps the last 64 records other than PASS in a ring. Each record
is written to the next slot, after which the next slot advances by one modulo 64
and the count rises until it saturates at 64. A slot that no record has written
since the last table initialisation reads 0. The log is cleared by a sweep of 64
writes, one a cycle, that starts with each table initialisation, and a LOG read
waits until the sweep ends. Records that come during memory BIST are not logged,
and a LOG read during memory BIST returns 0. Those records still leave on
``vrd_data`` and are still counted.

Reading a record
~~~~~~~~~~~~~~~~

Read a record as a pair, LOG_LO(*k*) first and LOG_HI(*k*) next, with no other
LOG_LO read between them. The pair then returns one whole record, the one that
slot *k* held when LOG_LO(*k*) was read, whatever records arrive meanwhile and
whatever other registers are read between the two. Pairs must not be
interleaved, so two readers of the log must take turns.

A holding register at the log's read port makes this work. It is either empty
or holds one upper word with its slot number. A LOG read of slot *k* acts as
follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Read
     - Returns
     - Holding register afterwards
   * - LOG_LO(*k*)
     - Bits 31 to 0 of slot *k*, from the log
     - Holds bits 63 to 32 of the same word, with *k*. Whatever it held
       before, of any slot, is replaced.
   * - LOG_LO(*k*) while memory BIST runs
     - 0
     - Empty
   * - LOG_HI(*k*), register holding slot *k*
     - The held word. The log is not read.
     - Empty
   * - LOG_HI(*k*), register empty or holding another slot
     - Bits 63 to 32 of slot *k*, from the log
     - Unchanged

A held word is therefore used at most once. Reads of other registers and every
write, including a refused write to a LOG address, leave the holding register
as it is. A LOG_HI read that the holding register answers completes sooner than
a read of the log, since the time to ``reg_ack`` is not fixed (section
`Register transfers`_).

The holding register is empty after ``rst_n``, and it is emptied in every cycle
of the following:

* ``reg_rst_n`` low, as its copy in ``clk`` shows it (section `Resets`_),
* the sweep that clears the log at a table initialisation,
* memory BIST, while STATUS.bist_active is 1.

The outcome of each case in which requests meet on the holding register is
given in section `Where requests meet`_.

In release 1.0 the error log had no holding register, and a LOG_HI read always
read the log. A record that landed in slot *k* between LOG_LO(*k*) and
LOG_HI(*k*) tore the pair. Release 1.0 advised you to read LOG_STATUS after the
pair and keep the record only if fewer than 64 records had arrived, but the
count saturates at 64 and the next slot wraps modulo 64, so LOG_STATUS cannot
tell 64 arrivals from none.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Register
     - Bits
     - Field
   * - REGION_BASE_LO
     - 31:6
     - Base address bits 31 to 6. Bits 5 to 0 read 0.
   * - REGION_BASE_HI
     - 7:0
     - Base address bits 39 to 32
   * - REGION_CFG
     - 2:0
     - depth, 1 to 7
   * - REGION_CFG
     - 8
     - enable

The configuration of a region is locked while its enable is 1, and its base
also while any read is in flight.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Write
     - Outcome
   * - REGION_BASE_LO or REGION_BASE_HI, region enabled or any read in
       flight (STATUS.inflight_empty = 0)
     - Ignored, ``reg_err`` = 1. The load path reads the base again for a
       node's tag after the node's read is issued, so a base must not change
       while any read is in flight, in any region.
   * - REGION_CFG, region disabled, depth 0
     - Ignored, ``reg_err`` = 1
   * - REGION_CFG, region disabled, depth 1 to 7
     - Depth and enable written
   * - REGION_CFG, region enabled, same depth
     - Enable written, so the write can clear it
   * - REGION_CFG, region enabled, other depth
     - ``reg_err`` = 1 and the depth is kept. The enable bit is still
       written, so a write that clears it disables the region.
   * - ROOT, region enabled and root loaded
     - Ignored, ``reg_err`` = 1

A region is walked only while it is enabled and its root is loaded. The main
walk takes the enable and root_loaded of a region when it reaches that region in
a pass, so a region that is enabled during a pass joins it if the walk has not
yet passed its number, and joins the next pass otherwise. Clearing enable stops
new reads in the region from the next issue slot on. Reads already issued
complete with their records. A rewalk that leaves the queue runs in its region's
current tree if the region is then enabled with its root loaded and its rewalk
root lies within the region's depth, and is dropped uncounted otherwise. A pass
starts only while a region is enabled with its root loaded, and a pass whose
regions were all disabled ends and is counted. Notices to a disabled region are
invalid and dropped, but those of a valid form are still compared with the
region's reads in flight (section `Write notices`_), so those reads complete
with the suspect bits that the notices give them, as section `Updates`_
describes.

Roots
-----

ROOT(*r*, *w*) holds bits 32\ *w* + 31 to 32\ *w* of root *r*, whose counter
*j* is bits 56\ *j* + 55 to 56\ *j*. A write goes to all three copies. A read
returns the bitwise majority vote of the three copies. The core gathers the word
a byte at a time, so a ROOT read takes about 8 ``clk`` cycles in the core when no
other root request waits, against one cycle for other registers, and a root
notice that lands during it can leave some bytes of the word before the
increment and some after. Root *r* is loaded once
all its 14 words have been written since the last ``rst_n``, and it stays loaded
until the next ``rst_n``, through memory BIST as well.

Test access port and memory BIST
================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
0b0101. Test-Logic-Reset selects IDCODE. Data registers shift least significant
bit first. ``tdo`` is 0 outside Shift-IR and Shift-DR, since the block has no
output enable.

=====  ============  ======  ===================================================
IR     Instruction   Bits    Data register
=====  ============  ======  ===================================================
0x1    IDCODE        32      0x2A5C_31D3
0x8    MBIST_START   1       Captures 0. Update-DR with 1 starts memory BIST.
0x9    MBIST_STATUS  18      Captured status, see below
0xF    BYPASS        1       Captures 0. Every code not listed also selects it.
=====  ============  ======  ===================================================

=======  =================================================================
Bits     MBIST_STATUS field
=======  =================================================================
0        done. The last BIST finished. It stays 1 until two ``clk`` cycles
         or more after running rises for the next BIST, or until ``rst_n``
         falls.
1        fail. Some macro failed.
2        running. It rises at the start and falls two ``clk`` cycles after
         done rises.
17:3     Fail per macro. Bits 3 to 6 are the node buffer, 7 to 13 the walk
         state, 14 and 15 the epoch tracker, 16 the rewalk queue and 17
         the error log.
=======  =================================================================

Each bit crosses into ``tck`` on its own, and a capture reads one of the
following combinations. A poll has its result once it reads running 0 with
done 1. A part has passed only when it reads 0x00001.

======================  ==========================================================
MBIST_STATUS            Meaning
======================  ==========================================================
Running 1, done 0       The BIST runs. The fail bits can still change.
Running 1, done 1       The BIST has ended, in the two ``clk`` cycles before
                        running falls, or a BIST has just started and the
                        previous result still shows. The fail bits are those
                        of the result that done marks. Scan again, and the next
                        capture reads running 0 with the same result, or
                        running 1 with done 0.
Running 0, done 1       The BIST has ended. Fail and bits 17:3 give the result.
Running 0, done 0       With fail or bits 17:3 set, ``rst_n`` has fallen and is
                        clearing the result. There is no result. Scan again,
                        and a capture from 33 ns after the fall reads 0x00000.
0x00000                 No result. No BIST has ended since the last ``rst_n``,
                        or the last one was ended by ``trst_n``. A BIST that
                        ends with done never reads so at its end.
======================  ==========================================================

A start stops the walk from deciding new reads and holds ``ntc_ready`` low. A
read that the walk had already decided when the start reached the core is still
issued, and its AR can be transferred after ``ntc_ready`` has fallen. The BIST
waits until every such AR has been transferred, no read is outstanding and
every node in flight has its record, and then runs March C- over all
15 macros with data backgrounds of all zeros and all ones. The BIST ends with
done once BIST_EN has fallen, and the tables are then initialised as after a
reset, with ``ntc_ready`` low and STATUS.tables_initialising at 1. The walk
state, the epoch tracker, the rewalk queue and the error log are lost, and so is
a word held for a LOG_HI read. The key, the roots, the registers, the counters,
the open flags and the notices waiting in the block are kept. The walk then
resumes with a new pass. A pass whose last record has not left when the drain
ends is not counted, and the new pass takes its number. A start that reaches
the core while a BIST runs, before its done rises, is ignored. A start that
reaches the core while the tables initialise, after a reset of ``clk`` or at
the end of a BIST, waits until the initialisation has ended, and a ``trst_n``
drops it. A reset of ``clk`` or of the TAP never starts a BIST. What a
``trst_n`` does to a BIST in progress is given in section `Resets`_.

At a start the result stays until running shows. Done falls at least two
``clk`` cycles after running rises, and fail and bits 17:3 clear at least two
cycles after done falls, so a capture at a start reads the previous result
with running 0 or 1, or running 1 with done 0. Releases 1.0 to 1.3 and 2.0
clear done, fail and bits 17:3 at the ``clk`` edge at which running rises. Only a start
that waited for the table initialisation at the end of a BIST changes a done
result at a time that a poll can meet, and a capture within 8 ns of that edge
can then read a mix of the old and new bits, such as 0x00001 after a failing
BIST or 0x00000 after a passing one.

At the fall of ``rst_n`` done and running fall at once with the reset, and fail
and bits 17:3 clear at the third rising edge of ``clk`` after the fall, 16 to
24 ns later. Their reset is released three ``clk`` cycles after the core's. A
capture that reads done 1 therefore reads the whole result that done marks. A
capture within 33 ns of the fall can read running 0 and done 0 with some or
all of the old fail bits, such as 0x20002, 0x20000 or 0x00002 after 0x20003,
and at a fall during a start that still shows the previous result it can read
0x20006 or 0x20003 after 0x20007. Later captures read 0x00000. The fail bits
clear only on ``clk`` edges, so ``clk`` must run while ``rst_n`` is low, as the
integration notes, section Clocks, require. Releases 1.0 to 1.4 and 2.0 clear
done, fail, bits 17:3 and running at one instant at the fall, so a capture
within 8 ns of it can read done with part of the result, such as 0x00001 after
0x20003.

Releases 1.0, 1.1, 1.2 and 2.0 differ in two more ways. Their drain does not wait for a read
that the walk decided in the cycle in which the start reached the core while no
other read was in flight, as the first read of a pass can be when the in-flight
table empties between passes. That read is transferred during the BIST and
March C- tests the node buffer with its beats in it, so the node can get FAIL
and node-buffer fail bits can be set. Their done rises and running falls at the
same ``clk`` edge, with STATUS.bist_active, so a capture at the end of a BIST
can read 0x00000, as after a ``trst_n``, or running 1 with done 1. Their fail
bits settle two ``clk`` cycles before done, so a failing BIST never reads as
passed.

Resets
======

The three resets are asserted asynchronously. ``rst_n`` and ``reg_rst_n`` are
released through a two-flop synchronizer in their own domain, in test mode as
well. ``trst_n`` resets the TAP directly. Hold ``rst_n``, ``reg_rst_n`` and
``trst_n`` high during scan shift and capture.

A domain that must know of another domain's reset takes a copy of the reset pin
through a two-flop synchronizer on its own clock: ``rst_n`` into ``reg_clk``,
and ``reg_rst_n`` and ``trst_n`` into ``clk``. The copy follows both the fall
and the rise of the pin at the second rising edge of that clock, or the third
if the pin changes close to an edge. The register port's request and
acknowledge return to 0 between transfers, and a reset drives each only to 0,
so a reset of one side alone can end a transfer but can never start or replay
one.

==============  ===========  ======================================================
Reset           Minimum low  What it does alone
==============  ===========  ======================================================
``rst_n``       100 ns       Resets the ``clk`` domain: the walk, in-flight reads,
                             the notice FIFO and open flags, the key, the roots
                             (not loaded), all registers and counters, the
                             error log's holding register, and a
                             memory BIST in progress. MBIST_STATUS
                             reads 0x00000 from 33 ns after the fall, its
                             fail bits cleared after done and running
                             (section `Test access port and memory BIST`_).
                             ``key_req`` rises again, and the tables
                             are initialised before ``ntc_ready`` rises. While
                             ``clk`` is in reset the register port answers every
                             request with ``reg_ack`` and ``reg_err`` = 1, once
                             the copy of ``rst_n`` in ``reg_clk`` shows the
                             reset. The TAP controller is not reset.
``reg_rst_n``   100 ns       Resets the ``reg_clk`` side of the register port,
                             and its copy in ``clk`` empties the error log's
                             holding register. ``reg_ack`` stays low and
                             requests wait while it is low. The core goes on
                             walking.
``trst_n``      200 ns       Resets the TAP to Test-Logic-Reset with IDCODE
                             selected. When its copy in ``clk`` falls before
                             done has risen, a memory BIST in progress ends,
                             at once during the drain and through its exit
                             sequence during the March, with done and fail at
                             0. Once done has risen, MBIST_STATUS keeps the
                             BIST's result. The core goes on walking, or
                             resumes after the table initialisation.
==============  ===========  ======================================================

Each minimum spans two edges of the slowest clock that the reset must reach, in
every mode. The copy of a reset in another domain takes the reset on edges of
that domain's clock, so the reset itself must cover those edges. ``rst_n`` and ``reg_rst_n`` must see two edges of
``clk`` and ``reg_clk`` at 40 ns in scan shift, and ``trst_n`` two edges of
``tck``.

A register transfer that a reset of either side interrupts is lost whole. It is
never replayed, and a later transfer never completes with its acknowledge.

* If ``rst_n`` interrupts it, you see ``reg_ack`` with ``reg_err`` = 1 and
  ``reg_rdata`` 0. If the core had already answered when ``rst_n`` fell, you
  see either that refusal or ``reg_ack`` with the whole answer. A transfer
  whose ``reg_ack`` is already high when ``rst_n`` falls completes normally.
* If ``reg_rst_n`` interrupts it, you see no ``reg_ack``. The core runs the
  interrupted access once, with its own address and data, or not at all, so a
  write may or may not have taken effect. Read the register back. The next
  request is served.

In releases 1.0 to 2.0 the copies of the resets in other domains are asserted
at once, and only their release is synchronized, while the register port and
the memory BIST take them as data. If ``reg_rst_n`` falls as a request arrives
in the core, the register port can hang, so that no later request is answered
until ``rst_n`` frees it, or the core can run the previous transfer again, or a
write with a mix of the old and new address and data. An acknowledge that meets the fall of
``rst_n`` can complete a read with part of its data zeroed or with a wrong
``reg_err``. A ``trst_n`` that falls close to a ``clk`` edge of a BIST can leave
part of the BIST's result in MBIST_STATUS, or leave MBIST_STATUS at running
with ``ntc_ready`` low.

After a reset ends, the ports behave as follows.

==============  ==============================================================
After           Behaviour
==============  ==============================================================
``rst_n``       The ``clk`` domain leaves reset at the second rising edge of
                ``clk``. A register request in the next four ``reg_clk``
                cycles may still be answered with ``reg_err`` = 1, and later
                requests are served. Registers, including ROOT, can be written
                during the table initialisation. ``ntc_ready`` rises when
                STATUS.tables_initialising falls. No AR is issued before the
                key and a root are loaded and run is set.
``reg_rst_n``   You can raise ``reg_req`` in the first ``reg_clk`` cycle. The
                ``reg_clk`` side leaves reset at the second rising edge of
                ``reg_clk`` and takes the request at the next edge. If an access
                that the reset interrupted still runs in the core, such as a
                LOG read that waits for the sweep, the request waits until it
                has ended. The request is then served, or refused with
                ``reg_err`` = 1 while ``clk`` is in reset.
``trst_n``      The TAP is in Test-Logic-Reset and leaves it on the first
                rising edge of ``tck`` with ``tms`` at 0.
==============  ==============================================================

Where requests meet
===================

The table gives the outcome wherever two requests meet on one node, entry or
resource, and says where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Notice and the read of a node that it covers
     - The suspect rules of `Verdicts`_ decide. A notice transferred in the
       same cycle as the AR transfer of the read that supplied the parent
       counter counts as after it.
   * - Notice and the record of a node that it covers
     - A record that leaves within three cycles after the notice's transfer
       may have either suspect value. A later record has suspect 1 when the
       first suspect rule applies.
   * - Notice and a rewalk of a subtree that it touches
     - If the rewalk has issued its root, the notice marks the subtree again
       and queues another rewalk, and the rewalk's reads that the notice covers
       become suspect by the rules of `Verdicts`_, so a read whose parent
       counter was read after the notice is not. If the rewalk is still
       queued, the notice marks the subtree and queues nothing more.
   * - Open update and the read of a node below its level-1 node
     - The node is suspect by the second rule of `Verdicts`_. A mismatch
       gives STALE and queues a rewalk, whatever the order of the writes,
       the reads and the notices that wait on ``ntc_ready``.
   * - Open update and a rewalk below its level-1 node
     - A rewalk that has started goes on, and its reads below the level-1
       node are suspect. A rewalk at the head of the queue waits until the
       root notice has been applied, and the rewalks behind it wait too.
       REWALK_COUNT counts a rewalk when it starts.
   * - Root notice and an opening notice under the same level-1 node behind
       it in the block
     - The root counter is incremented, and the level-1 node stays open for
       the second update.
   * - Two updates under one level-1 node open at once
     - Not allowed. The root notice of the first update closes the level-1
       node while the second is open, and a read of the second update
       half-way can then give FAIL.
   * - Open update and a write of REGION_CFG that disables its region
     - The region's eight open flags are cleared, and its later notices are
       dropped as invalid. They are still compared with the region's reads in
       flight, so a read that the update can have changed still gives STALE
       rather than FAIL. Enable the region again only when no update under it
       is open.
   * - Two notices to one tracker word
     - They are applied one after the other in the order of their transfer,
       and both marks hold. A subtree already queued for a rewalk is not
       queued again by the second notice.
   * - Root notice and a read of a level-1 node under that counter
     - The root counter is incremented when the notice is applied. A node
       loaded before that gets the old counter and is suspect, and a node
       loaded after it gets the new one.
   * - Root increment, root scrub and a level-1 parent-counter read on one
       root counter
     - They are served in that order. A scrub step or a read waits while a
       write of its own counter is on the way to the copies, so it sees the
       incremented value.
   * - Clean request and notice at the epoch tracker
     - The clean goes first, so a notice transferred after a node's issue is
       never overwritten by the clean that the issue asked for.
   * - Root notice and a ROOT write to the same bits
     - The increment lands first, and the ROOT write then replaces its 32
       bits, so the counter's other bits keep the increment. The registers
       allow a ROOT write only while the region is disabled or its root is
       not loaded.
   * - Parent-counter read and the copy of a node's counters into the walk
       state
     - The read takes the macro. The displaced copy beat waits one cycle in a
       holding register and is written next. A read that needs the macros of
       the held beat waits that cycle instead. Nothing is lost and the rate
       holds. A child never reads its parent's entry before the parent's copy
       is complete, because the entry becomes valid only at the parent's PASS.
   * - Register write and a running walk
     - CONTROL, RATE and REGION_CFG enable take effect at the next issue slot,
       as their sections say. Depth writes to an enabled region, base writes to
       an enabled region or while any read is in flight, and ROOT writes to an
       enabled region with a loaded root are refused.
   * - Two rewalk pushes in one cycle
     - The push of a STALE verdict enters the queue ahead of the push of a
       notice.
   * - Rewalk push and a full rewalk queue
     - The queue holds 512 rewalk roots. The push is dropped and no count
       changes. The subtree stays marked as queued, so later notices queue
       nothing for it, and the main walk reads it again in the next pass.
   * - Walk state or parent rows full and a non-leaf read
     - The read waits until a walk-state entry and a row of its kind are free.
       Leaf reads, and non-leaf reads that find a row and leave enough entries
       free for a path to the leaves, go ahead.
   * - Node record and a ROOT_FIX or NOTICE_DROP record in one cycle
     - The node record leaves. The other waits for a cycle without a node
       record.
   * - Error-log write and a LOG read
     - The write takes the macro first and the read follows. A read of the
       slot being written returns the new record. A LOG_HI read that the
       holding register answers takes no macro access, so it returns the held
       word in any case.
   * - Record written to slot *k* between LOG_LO(*k*) and LOG_HI(*k*)
     - LOG_HI(*k*) returns the word held at LOG_LO(*k*), so the pair is the
       record that LOG_LO(*k*) read, however many records arrive. The new
       record stays in the log for a later pair.
   * - Other reads and writes between LOG_LO(*k*) and LOG_HI(*k*), LOG_HI of
       another slot included
     - The held word stays, and LOG_HI(*k*) returns it.
   * - LOG_LO(*j*) between LOG_LO(*k*) and LOG_HI(*k*)
     - The later LOG_LO replaces the held word. For *j* = *k*, LOG_HI(*k*)
       returns the upper word of the later read. For another *j*, LOG_HI(*k*)
       reads the log, so a record written to slot *k* since LOG_LO(*k*) tears
       the pair. This is why pairs are not interleaved.
   * - LOG_HI(*k*) read first, alone, or a second time after one LOG_LO(*k*)
     - Nothing is held for slot *k*, so the read returns the upper word of
       slot *k* from the log and leaves the holding register as it is.
   * - ``rst_n``, the sweep or memory BIST between LOG_LO(*k*) and
       LOG_HI(*k*)
     - The held word is lost, and LOG_HI(*k*) reads the log, so read the
       whole pair again. The read returns 0 during a BIST, and it waits for
       the end of the sweep that starts with a table initialisation. While
       ``clk`` is in reset it is refused with ``reg_err`` = 1, as every
       request is.
   * - LOG_LO read and the start of memory BIST
     - A LOG_LO read that meets the start returns the low word of its slot or
       0, and its upper word is not kept into the BIST. A word held before the
       start is emptied in the first cycle of the BIST. A LOG_HI read that
       meets the start returns the held word or 0. Nothing is held by the time
       STATUS.bist_active reads 1.
   * - ``reg_rst_n`` and a pair
     - The held word of a pair that ``reg_rst_n`` splits is lost. A LOG_LO
       read that ``reg_rst_n`` interrupts gets no ``reg_ack``, but if it had
       reached the core and waits there for the sweep, it can complete after
       the reset has ended and fill the holding register. A reader that starts
       again with LOG_LO, as it must, replaces that word.
   * - Key words with the same number
     - The later word replaces the earlier one.
   * - Pass end and notices
     - A pass ends when the main walk has read every subtree once and its
       records are out, whatever notices are still arriving. Marked subtrees
       carry into the next pass.
   * - Memory BIST start and traffic
     - Reads in flight, and a read that the walk decided in the cycle in which
       the start reached the core, complete with their records, and notices
       wait on ``ntc_ready``, before any macro is tested.
   * - Capture-DR of MBIST_STATUS and the end of a BIST
     - The capture reads one of the combinations that section `Test access
       port and memory BIST`_ lists. Running 1 with done 1 can be read in the
       two ``clk`` cycles before running falls. A BIST that ends with done
       never reads 0x00000.
   * - Capture-DR of MBIST_STATUS and the start of a BIST
     - The capture reads the previous result with running 0 or 1, or running
       1 with done 0, also when the start waited for the table initialisation
       at the end of a BIST. In releases 1.0 to 1.3 and 2.0 such a start can
       read a mix of the old and new result (section `Test access port and memory
       BIST`_).
   * - Capture-DR of MBIST_STATUS and the fall of ``rst_n``
     - The capture reads the status before the fall, or that status with
       running, done or both at 0 and some or all of its fail bits, until
       the fail bits clear at the third ``clk`` edge after the fall. From
       33 ns after the fall it reads 0x00000. Done 1 is read only with the
       whole result that it marks. In releases 1.0 to 1.4 and 2.0 a capture
       within 8 ns of the fall can read done with part of the result, such as
       0x00001 after a failing BIST (section `Test access port and memory
       BIST`_).
