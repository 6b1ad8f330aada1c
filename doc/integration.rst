===================
Integration notes
===================

The scrubber connects to the memory interconnect on the west, to the counter
cache and the fault-management unit on the east, to the fuse bank on the north,
and to the system register bus, JTAG and the test controller on the south. These
notes give what you must provide at each of them. The ports and registers are
defined in the interface document, and the design in the specification.

Clocks
======

=============  =========  ==================================================
Clock          Frequency  Notes
=============  =========  ==================================================
``clk``        125 MHz    Core clock. 25 MHz in scan shift.
``reg_clk``    50 MHz     Register-port clock. 25 MHz in scan shift.
``tck``        10 MHz     JTAG clock. ``tdo`` changes on its falling edge.
=============  =========  ==================================================

The three clocks are asynchronous to each other, and you can run them from
unrelated sources. The block is timed with 0.25 ns of setup uncertainty and
50 ps of hold uncertainty on each clock. Keep ``clk`` and ``reg_clk`` running
while their resets are released, because each reset is released on edges of its
own clock.

The timing budgets assume that your logic takes the following share of each
cycle outside the block, for inputs and for outputs alike. Every port is timed
with an ``sg13g2_buf_4`` driver and a 20 fF load.

==================================  ===========  ==============
Interface                           Clock        Outside delay
==================================  ===========  ==============
AXI4 read port                      ``clk``      3.6 ns
Notices and verdicts                ``clk``      3.2 ns
Key port                            ``clk``      4.4 ns
Register port                       ``reg_clk``  10 ns
TAP                                 ``tck``      40 ns
Scan, in shift                      ``clk``      16 ns
==================================  ===========  ==============

The block is one flat level with no hardened partition inside, so its sign-off
timing is the flat timing of the whole block, at the slow, typical and fast
corners with extracted parasitics. The port budgets count from the mean clock
arrival at the block's registers, which the layout of commit db6f081 puts at
2.66 ns on ``clk`` at the slow corner, with every port register within 0.38 ns
of it. Balance your clock tree to that arrival.

Pins
====

==================================================  ======
Interface                                           Edge
==================================================  ======
AXI4 read port                                      West
Notices and verdicts                                East
Register port, TAP, scan, clocks and resets         South
Key port                                            North
Supply taps, three of each rail on each edge        North and south
==================================================  ======

A 350 µm square at the north-east corner is kept free on every layer for the
fuse bank, so the key pins sit west of it. The supply taps are on TopMetal2.
Signal pins are on Metal2 on the north and south edges and on Metal3 on the east
and west edges.

The static IR drop inside the block stays within 1.6% of the supply at
full-load power, which is 2% at 1.25 times that power. Your grid above the block
must fit its own drop within the rest of the chip's budget, because the two
drops add.

Resets
======

``rst_n`` resets the ``clk`` domain and is also the AXI4 reset of the read port.
Connect it to the ARESETn of the interconnect port that the block reads through,
so that the interconnect drops the block's outstanding reads with it. If that
port stays up while the block is reset, beats of old reads can reach new reads
on the single ARID, and every later node is checked against the wrong data. If
your interconnect needs ARESETn low for longer than the block's own minimum,
hold ``rst_n`` low that long.

``reg_rst_n`` resets only the register side and can be tied to the register
bus reset. ``trst_n`` resets the TAP. The minimum length of each reset is in the
interface, section Resets.

Memory latency
==============

Count the memory latency *L* in ``clk`` cycles from the AR transfer of a node to
the transfer of its last beat. The block keeps 64 reads in flight, and each
takes its slot for *L* + 35 cycles. Full rate therefore needs

    *L* ≤ 64 × *c* − 35

where *c* is the number of cycles per node at full rate (28 divided by the
number of engines, at least 4). For the built configuration of three engines
the bound is 562 cycles. The specification, section Slots and memory latency,
gives it for each engine count. Beyond it the rate falls to one
node every (*L* + 35) / 64 cycles, and the verdicts stay correct.

The block reads through one ARID, so the interconnect must return bursts in
order. Every burst is four 16-byte beats at a 64-byte aligned address, so no
burst crosses a 4 KB boundary. The block has no write channels and no ARLOCK,
ARCACHE, ARPROT, ARQOS, ARREGION or ARUSER ports. Drive those at the
interconnect with the values that your system uses for the scrubber's reads.

Counter cache
=============

The counter cache announces each of its updates to the block on the notice
port, as the interface, section Updates, defines. An update rewrites a leaf and
each of its ancestors up to level-1 node *j*, every node under the new value of
its parent's counter, and increments root counter *j*. For every update you
must do the following.

1. Transfer an opening notice (kind 2) that names the leaf before any write of
   the update becomes visible to reads. The first write may become visible in
   the cycle of that transfer, but not earlier.
2. Make the writes visible in any order. They need no notices of their own. A
   node notice for a write is allowed and costs tracker time.
3. Transfer the root notice for counter *j* once the last write is visible.
4. Open no second update under the same region and level-1 node before the root
   notice of the first has been transferred. Updates under different level-1
   nodes can overlap.

No notice has a time limit. ``ntc_ready`` can stay low for a long time after
root and level-1 notices, because each of them marks 32 tracker words, and the
writes of an open update can go on meanwhile. Only the first write of the next
update waits, for its own opening notice. Between the opening notice and the
root notice the block reports a mismatch under level-1 node *j* as STALE and
holds back the rewalks there, so a consistent update read half-way never gives
FAIL. A tampered node under an open level-1 node also reads as STALE until the
update closes, so close every update you open.

A change of a node outside an update is not protected, because the block
cannot tell a half-written change from tampering. A node notice that belongs to
no update, for example for a node written back unchanged, is accepted and opens
nothing.

Each update costs the epoch tracker at least 67 cycles in a tree of depth 4 or
more, mostly for its root notice. The specification, section Notice costs,
gives the rate that the tracker sustains.

A reset of ``clk`` and disabling a region close the level-1 nodes of the
region, and notices to a disabled region are dropped. Do not enable a region
while an update under it is open. In step 3 of `Bring-up`_, hold the new
updates of the region together with its root increments, and let the updates in
progress finish before you read the root.

Fault-management unit
=====================

The verdict port has no ready. The fault-management unit must take a record in
any cycle in which ``vrd_valid`` is high, and records can come in consecutive
cycles. Its containment timer can count on the latency bound of the interface,
section Order and latency, for every node record.

Key
===

The fuse bank answers ``key_req``. After each reset of ``clk``, and after
``test_mode`` falls, ``key_req`` rises and stays high until all eight key words
have arrived. Send each word in one cycle with ``key_valid`` high, in any order.
Words sent while ``key_req`` is low are ignored, so the fuse bank must wait for
it. The block does not walk until the key is in.

Bring-up
========

After each reset of ``clk`` the roots are lost and must be reloaded from the
counter cache, which holds their current values. Bring the block up as follows.

1. Wait until STATUS.tables_initialising reads 0. Register writes work
   earlier, but notices wait on ``ntc_ready`` until then.
2. Write REGION_BASE_LO, REGION_BASE_HI and REGION_CFG (depth, enable 0) of each
   region that you use.
3. Hold the counter cache's root increments for the region, read its root, and
   write the 14 ROOT words of the region.
4. Set REGION_CFG.enable of the region, then release the root increments.
5. Write RATE if you want less than full rate, and set CONTROL.run.

Step 3 must hold the root increments because a root notice to a disabled region
is dropped, and an increment between reading the root and enabling the region
would be lost. The scrubber's root would then lag the counter cache's, and every
node under that counter would fail until the next reset. Check STATUS.key_loaded
and the root_loaded bits to see that the walk can start.

A region base can be written only while the region is disabled and no read is
in flight in any region, and a ROOT word only while its region is disabled or
its root is not yet loaded. To add a region or change its base while others are
walked, disable it, clear CONTROL.run, wait until STATUS.inflight_empty reads 1,
write the base and set run again. Then load the root and enable the region as in
steps 3 and 4.

Register port
=============

The register port is a request and acknowledge port on ``reg_clk``.

1. Raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and hold
   them stable.
2. Wait for ``reg_ack``, which is high for one cycle. ``reg_rdata`` and
   ``reg_err`` are valid in that cycle.
3. Lower ``reg_req``, or keep it high with a new request to start the next
   transfer at once.

A transfer crosses into ``clk`` and back, so it takes several ``reg_clk``
cycles. An error-log read and a ROOT read take a few more, because the core
reads them through their own ports (about 8 ``clk`` cycles for a ROOT read, as
the interface, section Roots, states). There is no fixed latency and no
time-out inside the block. While ``clk`` is in reset every request is answered
at once with ``reg_err`` = 1, so a requester never hangs on a reset core. Treat
``reg_err`` as a refused access and read the register back after a write that
it refused.

Test
====

Hold ``test_mode`` and ``scan_en`` at 0 in normal operation. In scan,
``test_mode`` holds the key clear, and
``scan_en`` opens every clock gate. The resets keep their synchronizers in
test mode, so hold all three resets high while the chains shift and capture. The order of the 17 chains comes with the
scan-inserted hand-off netlist. ``tdo`` has no output enable, so the pad logic must provide the
high impedance outside Shift-IR and Shift-DR if your board needs it.

To enter scan, raise ``test_mode`` with ``rst_n`` high and give at least five
``clk`` cycles before the first shift, as the interface, section Scan, states.
The block clears the key from its engines in that time, and the chains on
``clk`` do not shift before it ends. The scan enable of those chains is the
output of ``u_scan_guard.u_core_scan_cell``, not the ``scan_en`` pin, so your
pattern generator's test setup must hold ``test_mode`` at 1 and apply these
cycles before the first shift. Chain 16 on ``reg_clk`` needs no wait. Reset the
block after a test, because records of nodes hashed in test mode are not
valid.

Memory BIST runs from the TAP in functional mode at full ``clk`` speed. It stops
the walk, drains the reads, tests all 15 macros and reinitialises the tables,
so the walk state, the epoch tracker, the rewalk queue and the error log are
lost. The registers, the roots and the key are kept, and the walk resumes with a
new pass.
