===================
Integration notes
===================

The scrubber is one flat block, ``its_scrubber``, of 3118.56 × 2090.34 µm in
IHP SG13G2. It connects to the memory interconnect on the west, to the counter
cache and the fault-management unit on the east, to the fuse bank on the north,
and to the system register bus, JTAG and the test controller on the south. These
notes give what you must provide at each of them. The ports and registers are
defined in the interface document, and the design in the specification.

Clocks
======

===========  =====  ========================  ==============================  ===========
Pin          Edge   Domain                    Functional, capture and BIST    Scan shift
===========  =====  ========================  ==============================  ===========
``clk``      South  Core                      125 MHz                         25 MHz
``reg_clk``  South  Register-port side        50 MHz                          25 MHz
``tck``      South  TAP                       10 MHz                          10 MHz
===========  =====  ========================  ==============================  ===========

The three clocks are asynchronous to each other, and you can run them from
unrelated sources. The block is timed with 0.25 ns of setup uncertainty and
50 ps of hold uncertainty on each clock, and with 5% on-chip variation on cells
and wires. ``tdo`` changes on the falling edge of ``tck``, and ``tms`` and
``tdi`` are sampled on its rising edge.

Keep ``clk`` and ``reg_clk`` running while ``rst_n`` or ``reg_rst_n`` is
asserted or released. Each reset is released on edges of its own clock, and
the copy of each of the two in the other domain follows its fall and its rise
on that domain's edges.

The block is one flat level with no hardened partition inside, so its sign-off
timing is the flat timing of the whole block, at the slow, typical and fast
corners with extracted parasitics. The port budgets below count from the mean
clock arrival at the block's registers. On the release layout of commit 2ab9c6e
the sign-off command puts it at the following times after the edge reaches each
clock pin, with every port register within 0.12 ns of it (the sign-off limit
is 0.5 ns). Balance your clock tree to these arrivals, so that your registers
on the block's ports see the edge at the same time as the block's.

===========  ==========  ==========  ==========
Clock        Slow        Typical     Fast
===========  ==========  ==========  ==========
``clk``      2.28 ns     1.46 ns     0.99 ns
``reg_clk``  0.66 ns     0.42 ns     0.28 ns
``tck``      0.75 ns     0.47 ns     0.32 ns
===========  ==========  ==========  ==========

Port budgets
============

The budgets assume that your logic takes the following share of each cycle
outside the block, for inputs and for outputs alike, counted from the mean clock
arrival. Every minimum delay is 0 ns. Every port is timed with an
``sg13g2_buf_4`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Ports
     - Clock
     - Outside delay
   * - AXI4 read port (``m_axi_*``)
     - ``clk``
     - 3.6 ns
   * - Notices and verdicts (``ntc_*``, ``vrd_*``)
     - ``clk``
     - 3.2 ns
   * - Key port (``key_*``)
     - ``clk``
     - 4.4 ns
   * - Register port (``reg_*``)
     - ``reg_clk``
     - 10 ns
   * - TAP (``tms``, ``tdi``, ``tdo``)
     - ``tck``
     - 40 ns
   * - Scan ports and ``scan_en`` in shift
     - ``clk``, and ``reg_clk`` for chain 16
     - 16 ns
   * - Scan ports and ``test_mode`` outside shift
     - ``clk``, and ``reg_clk`` for chain 16
     - 3.2 ns

The TAP's budget applies in every mode, the 16 ns of the scan ports in shift
only, and the others in the functional, capture and BIST modes.

The resets are not timed against a clock. Their wires inside the block are
bounded to 8 ns from the pin, so you can assert and release them at any time.

Resets
======

=============  ============================  ===========  ===============================
Reset          Clears                        Minimum low  Covers
=============  ============================  ===========  ===============================
``rst_n``      The ``clk`` domain and the    100 ns       Two edges of ``clk`` and
               AXI4 port                                  ``reg_clk`` at 40 ns, in shift
``reg_rst_n``  The ``reg_clk`` side of the   100 ns       Two edges of ``clk`` and
               register port                              ``reg_clk`` at 40 ns, in shift
``trst_n``     The TAP, and a memory BIST    200 ns       Two edges of ``tck``
               in progress
=============  ============================  ===========  ===============================

The resets are active low and asserted asynchronously. ``rst_n`` and
``reg_rst_n`` are released through a two-flop synchronizer in their own domain,
in test mode as well, and ``trst_n`` resets the TAP directly. The block takes
each copy of a reset that another domain uses through a two-flop synchronizer on
that domain's clock, so the reset acts there two or three edges of that clock
after the pin changes. The interface, section Resets, says what each reset does alone,
what it does to a register transfer or a memory BIST in progress, and how the
ports behave after it.

``rst_n`` is also the AXI4 reset of the read port. Connect it to the ARESETn of
the interconnect port that the block reads through, so that the interconnect
drops the block's outstanding reads with it. If that port stays up while the
block is reset, beats of old reads can reach new reads on the single ARID, and
every later node is checked against the wrong data. If your interconnect needs
ARESETn low for longer than 100 ns, hold ``rst_n`` low that long.

``reg_rst_n`` resets only the register side and can be tied to the register
bus reset. ``trst_n`` resets the TAP. Hold all three resets high while the scan
chains shift and capture.

Key port and the fuse bank
==========================

The fuse bank sits in a 350 µm square at the north-east corner of the block.
Measured from the block's south-west corner, the square spans 2768.56 to
3118.56 µm east and 1740.34 to 2090.34 µm north. Nothing of the block is placed
or routed in it on any layer, the power grid included, so the fuse bank and its
wiring can use every layer there. The key pins are on the north edge west of the
square, and the pins of the east edge stay south of it.

=============  =====  =====  ========================================================
Port           Dir    Bits   Use
=============  =====  =====  ========================================================
``key_req``    out    1      The block asks for the key
``key_valid``  in     1      A key word is on ``key_addr`` and ``key_data``
``key_addr``   in     3      Word number, 0 to 7
``key_data``   in     32     Key word. Key byte *k* is byte *k* mod 4 of word *k* / 4,
                             counted from the least significant byte.
=============  =====  =====  ========================================================

The key port is on ``clk`` with the 4.4 ns budget above. After each reset of
``clk``, and after ``test_mode`` falls, ``key_req`` rises and stays high until
all eight key words have arrived. Send each word in one cycle with
``key_valid`` high, in any order. A repeated word overwrites the earlier one.
Words sent while ``key_req`` is low are ignored, so the fuse bank must wait for
it. ``key_req`` falls in the cycle after the eighth distinct word, and
STATUS.key_loaded rises with it. The block does not walk until the key is in.
The key is cleared by ``rst_n`` and while ``test_mode`` is 1, and its flops are
on no scan chain.

Bring-up
========

After each reset of ``clk`` the roots are lost and must be reloaded from the
counter cache, which holds their current values. The key is requested at the
same time and loads without your help once the fuse bank answers. Bring the
block up through the register port as follows.

1. Wait until STATUS.tables_initialising reads 0. Register writes work
   earlier, but notices wait on ``ntc_ready`` until then. A request in the
   first four ``reg_clk`` cycles after ``rst_n`` is released can still be
   answered with ``reg_err`` = 1, so repeat it.
2. Write REGION_BASE_LO, REGION_BASE_HI and REGION_CFG (depth, enable 0) of each
   region that you use.
3. Hold the region's new updates and root increments in the counter cache, let
   the updates in progress finish, read its root, and write the 14 ROOT words
   of the region.
4. Set REGION_CFG.enable of the region, then release the updates and root
   increments.
5. Write RATE if you want less than full rate, and set CONTROL.run.

====  ===================  ===============  ==========================================
Step  Register             Address          Value
====  ===================  ===============  ==========================================
1     STATUS               0x004            Read until bit 6 (tables_initialising)
                                            is 0
2     REGION_BASE_LO(*r*)  0x010 + 4\ *r*   Base address bits 31 to 6, in bits 31
                                            to 6. The base is 64-byte aligned.
2     REGION_BASE_HI(*r*)  0x011 + 4\ *r*   Base address bits 39 to 32, in bits 7
                                            to 0
2     REGION_CFG(*r*)      0x012 + 4\ *r*   Depth 1 to 7 in bits 2 to 0, bit 8
                                            (enable) 0
3     ROOT(*r*, *w*)       0x040 + 16\ *r*  Root bits 32\ *w* + 31 to 32\ *w*, for
                           + *w*            *w* = 0 to 13
4     REGION_CFG(*r*)      0x012 + 4\ *r*   The same depth, bit 8 (enable) 1
5     RATE                 0x003            Mean cycles between reads, with four
                                            fraction bits, 0 for full rate
5     CONTROL              0x002            1 (run)
====  ===================  ===============  ==========================================

Step 3 must hold the root increments because a root notice to a disabled region
is dropped, and an increment between reading the root and enabling the region
would be lost. The scrubber's root would then lag the counter cache's, and every
node under that counter would fail until the next reset. The updates are held
and drained as well, because an update that is open when the region is enabled
is not known to the block, so a half-way read of it could give FAIL.

The walk has started when STATUS shows the key and the roots loaded and a pass
active.

=======  ======================  ==================================================
Bits     STATUS field            Reads after bring-up
=======  ======================  ==================================================
0        key_loaded              1 once the fuse bank has sent all eight words
4:1      root_loaded             1 for each region whose 14 ROOT words are written
5        pass_active             1 once the walk has started a pass
6        tables_initialising     0
=======  ======================  ==================================================

PASS_COUNT then counts the passes, and NODE_COUNT the node records.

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
3. Lower ``reg_req``, or keep it high with a new request. The block takes the
   new request once the handshake of the previous transfer has returned to
   zero.

A transfer crosses into ``clk`` and back, so it takes several ``reg_clk``
cycles, five for any transfer but a ROOT or LOG read at 125 MHz and 50 MHz.
The request and the acknowledge then return to 0 across both clocks before the
next request is taken, which adds one or two ``reg_clk`` cycles between
back-to-back transfers. The interface, section Register transfers, gives these
times. An error-log read and a ROOT read take a few more, because the core
reads them through their own ports (about 8 ``clk`` cycles for a ROOT read, as
the interface, section Roots, states). A LOG_HI read that the error log's
holding register answers is quicker, because it makes no log access. There is
no fixed latency and no time-out inside the block. While ``clk`` is in reset
every request is answered with ``reg_err`` = 1, once the block's copy of
``rst_n`` in ``reg_clk`` shows the reset two or three edges after ``rst_n``
falls, so a requester never hangs on a reset core. Treat ``reg_err`` as a
refused access and read the register back after a write that it refused.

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
region, and notices to a disabled region are dropped. Those of a valid form are
still compared with the region's reads in flight, so an update that you send
while a disabled region's reads drain gives STALE, not FAIL, for a read that it
can have changed. Releases 1.0 to 2.0 can give FAIL there. Do not enable a
region while an update under it is open, which is why step 3 of `Bring-up`_
holds the region's updates.

Fault-management unit
=====================

The verdict port has no ready. The fault-management unit must take a record in
any cycle in which ``vrd_valid`` is high, and records can come in consecutive
cycles. Its containment timer can count on the latency bound of the interface,
section Order and latency, for every node record.

Pins
====

The block has 471 signal pins, counted from the port tables of the interface,
and 12 supply pins.

================================================  =====================  ======  =========
Ports                                             Edge                   Pins    Layer
================================================  =====================  ======  =========
AXI4 read port                                    West                   196     Metal3
Notices and verdicts                              East                   115     Metal3
Key port                                          North                  37      Metal2
Clocks, resets, register port, TAP and scan       South                  123     Metal2
Supply, three pins of each rail on each edge      North and south        12      TopMetal2
================================================  =====================  ======  =========

The order and position of the pins along each edge are given in the pin order
file, ``build/views/its_scrubber.pins``, which ``make views`` writes from the
final layout, and in the LEF abstract. Place the pins of your neighbouring
blocks in the same order to keep the wires between them short and uncrossed.

Supply and IR drop
==================

The block has one supply, VDD and VSS, at 1.2 V nominal. The supplies of the
SRAM macros are joined to VDD and VSS inside the block.

======  ================================  ==========  ===============
Rail    Pins                              Layer       Pin size
======  ================================  ==========  ===============
VDD     Three on the north edge, three    TopMetal2   12 µm × 12 µm
        on the south edge
VSS     Three on the north edge, three    TopMetal2   12 µm × 12 µm
        on the south edge
======  ================================  ==========  ===============

Connect all six pins of each rail. The north pins stay west of the fuse bank's
square. Inside the block the grid runs on Metal1 follow-pins, Metal5 straps
east-west, TopMetal1 north-south and TopMetal2 east-west, and each pin reaches
the nearest TopMetal2 strap of its rail over a 12 µm TopMetal1 feed. Where your
TopMetal2 wires run beside the block's, keep the kit's TM2.bR spacing, which is
5 µm between lines of which one is wider than 5 µm and which run side by side
for over 50 µm. The block's own TopMetal2 keeps 10.0 µm, as the project's TopMetal2
check measured on the release layout of commit 2ab9c6e.

The chip's static IR drop must stay within 2% per rail at 1.25 times full-load
power. Full load is the testbench's full-rate walk with a notice every fourth
cycle. Static drop scales with current, so the limit is 1.6% at full-load power.
In a hierarchy the limit is shared between the levels, because their drops add.
Your grid from the chip's supply to the block's pins therefore gets what the
block's own drop leaves. The sign-off command's release run on the release
layout of commit 2ab9c6e measured 0.87% (10.4 mV) on each rail inside the
block, from its pins, on the full-load activity.

==========================================  ==================  ========================
Static IR drop per rail                     At full-load power  At 1.25 times that power
==========================================  ==================  ========================
Chip limit                                  1.6% (19.2 mV)      2% (24 mV)
Block, measured                             0.87% (10.4 mV)     1.09% (13.0 mV)
Left for your grid up to the block's pins   0.73% (8.8 mV)      0.91% (11.0 mV)
==========================================  ==================  ========================

The block's sign-off limit is the whole 1.6%, so it reserves nothing for your
grid by itself. Budget your grid from the measured drop, and check that figure
again with each new layout of the block. To size your grid, note that the
sign-off command's release run recorded 121.0 mW for the block at the typical
corner on the full-load activity, 8.5 mW of it in the SRAM macros.

Fill and density
================

The block carries filler cells in its rows but no metal or active fill. Run
your chip's fill over the block's area. The fuse bank's square is empty of the
block on every layer, so its fill follows the fuse bank. The kit's minimum
density rules (for example M2Fil.h, 25% of Metal2 and its fill in any
800 µm × 800 µm window, and the global minima M1.j to M5.j, TM1.c, TM2.c and
AFil.g) are met only after that fill.
On the release layout without fill, the kit's density rules gave 124 markers,
all of them minimum densities, and its off-grid rule 8,704 markers on Metal1
pin shapes inside the kit's SRAM macros, none in the block's own shapes. The
kit's extra rule deck gave 2 markers of rule M2.c1 inside the row decoder of
the kit's dual-port SRAM layout. Every other rule reported none.

Scan
====

Hold ``test_mode`` and ``scan_en`` at 0 in normal operation and in memory BIST.
``scan_en`` has no effect while ``test_mode`` is 0. In test mode the key is
held clear, and ``scan_en`` opens every clock gate while it shifts.

The block has 17 chains, 16 on ``clk`` and one on ``reg_clk``, and no chain
crosses domains. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.

=========  ===========  ======================  =====================================
Chains     Clock        Flops a chain           Scan enable from
=========  ===========  ======================  =====================================
0 to 15    ``clk``      1,302 or 1,303          ``u_scan_guard.u_core_scan_cell``
16         ``reg_clk``  81                      ``u_scan_guard.u_register_scan_cell``
=========  ===========  ======================  =====================================

These lengths come from the chain list that the flow's stitching step writes
(``build/flow/reports/scan_chains.txt``). Chains 1, 2, 4, 5, 7, 8, 10, 11, 13,
14 and 15 hold 1,303 flops and the other clk chains 1,302. Their 20,924 flops
are those of the release layout of commit 2ab9c6e, which the project's scan
shift simulation shifted through every chain with no key bit on any
``scan_out``. The
list gives each chain's clock, length and flops in order from ``scan_in`` to
``scan_out``. The key port, the TAP, the scan guard and the reset synchronizers
are on no chain.

Run a test as follows.

1. With all three resets high, raise ``test_mode``.
2. Give at least five rising edges of ``clk`` before the first shift edge of
   chains 0 to 15, and keep ``rst_n`` high in that time.
3. Raise ``scan_en`` and shift both ``clk`` and ``reg_clk`` at 25 MHz.
4. Lower ``scan_en`` for the capture, which can run at 125 MHz on ``clk`` and
   50 MHz on ``reg_clk``. Lower it at least 5 ns before the capture edge and
   no sooner than 1 ns after the last shift edge, and raise it again in the
   same window before the next shift edge. The block's constraints hold
   ``scan_en`` constant in every mode, so no timing report checks this window
   and your tester must keep it. A capture edge one 8 ns period after the
   last shift edge leaves 1 ns to 3 ns after that edge for the change.
5. After the last pattern, lower ``test_mode``, assert ``rst_n`` and
   ``reg_rst_n``, and let the fuse bank send the key again.

The window of step 4 comes from ``make report-scan-enable``, which times a
change of ``scan_en`` at its pin to every scan and test enable that it reaches,
with sign-off's derates and uncertainty, on the final layout at each corner.
On releases 1.1 and 1.2 the farthest enable settles 4.37 ns before the next
edge at the slow corner, 2.70 ns at the typical and 1.74 ns at the fast one,
and a change reaches the nearest one 0.49 ns after an edge, ahead of that
flop's clock. The
5 ns leaves about 15% in hand, and the 1 ns twice the hold side.

The wait of step 2 is the scan guard's clear. When ``test_mode`` rises, the
guard zeroes the state, tag and compare result of every engine, because an
engine state holds the key from the first load of a node on. The ``clk`` flops
capture on these edges whatever ``scan_en`` is. The fifth edge allows for
``test_mode`` rising close to an edge. A low ``rst_n`` in test mode starts the
wait again. The scan enable of chains 0 to 15 is the output of
``u_scan_guard.u_core_scan_cell``, not the ``scan_en`` pin, so your pattern
generator's test setup must hold ``test_mode`` at 1 and apply these five edges
before the first shift. Chain 16 on ``reg_clk`` needs no wait and shifts as
soon as ``test_mode`` and ``scan_en`` are 1.

The resets keep their synchronizers in test mode, so hold them high through
shift and capture and give each release two edges of its clock. A load of the
longest chain takes 1,303 shift cycles, 52.1 µs at 25 MHz. Records of nodes
hashed in test mode are not valid, which is why step 5 resets the block.


Memory BIST
===========

Memory BIST tests all 15 SRAM macros with March C-, with data backgrounds of all
zeros and all ones. It runs from the TAP in functional mode, with ``test_mode``
and ``scan_en`` at 0, ``rst_n`` high and ``clk`` at its full 125 MHz, and it is
timed at that speed. The TAP follows IEEE 1149.1 with a 4-bit instruction
register. Capture-IR loads 0b0101, Test-Logic-Reset selects IDCODE, and data
registers shift least significant bit first. ``tdo`` is 0 outside Shift-IR and
Shift-DR and has no output enable, so your pad logic must provide the high
impedance if your board needs it.

=====  ============  ========  ===================================================
IR     Instruction   DR bits   Use
=====  ============  ========  ===================================================
0x1    IDCODE        32        Reads 0x2A5C_31D3
0x8    MBIST_START   1         Captures 0. Update-DR with 1 starts a BIST.
0x9    MBIST_STATUS  18        Captures the status below
0xF    BYPASS        1         Captures 0. Every code not listed also selects it.
=====  ============  ========  ===================================================

Run a BIST as follows.

1. Shift 0x8 into the instruction register, then shift 1 through the data
   register. Update-DR starts the BIST.
2. Shift 0x9 into the instruction register, and repeat 18-bit data register
   scans. Each Capture-DR takes the current status.
3. The BIST has ended when running (bit 2) reads 0 and done (bit 0) reads 1.
   Running 1 with done 1 can be read in the two ``clk`` cycles before running
   falls, with the fail bits final, and at the start of a BIST, with the
   previous result, until done falls. Scan again. The next scan reads running
   0 at an end and running 1 with done 0 at a start.
4. Pass the part only on 0x00001: running 0, done 1, fail 0 and bits 17:3 at
   0. A scan that reads running 0 and done 0 has no result, because ``rst_n``
   or ``trst_n`` reset the BIST or no BIST has run. Start the BIST again.

=======================================  ==================================================
MBIST_STATUS                             Meaning
=======================================  ==================================================
0x00001                                  Done, and every macro passed
Done, fail (bit 1) and bits 17:3         Done, and the macros whose bits are set failed
Running (bit 2) 1, done 0                The BIST is running
Running 1, done 1                        The BIST has just ended, and running falls within
                                         two ``clk`` cycles, or a BIST has just started
                                         and the previous result still shows. Scan again.
Running 0, done 0, some fail bits set    ``rst_n`` has just fallen and is clearing the
                                         result. No result. Scan again, and the next
                                         scan reads 0x00000.
0x00000                                  No result. No BIST since reset, or the last one
                                         was ended by ``trst_n``
=======================================  ==================================================

In releases 1.0, 1.1, 1.2 and 2.0 done and running change on the same ``clk``
edge, so a capture at the end of a passing BIST can read 0x00000. With those
releases, scan again before you take 0x00000 after a running status as a BIST
ended by ``trst_n``.

In releases 1.0 to 1.3 and 2.0 a start clears done and the fail bits at the
``clk`` edge at which running rises. A start that you scan in while the tables
initialise after a BIST waits for the end of the initialisation, and a capture
close to the edge at which it then begins can read a mix of the old and the
new status, such as 0x00001 after a failing BIST. With those releases, scan
MBIST_START again only once STATUS.tables_initialising reads 0, so that the
start begins before your next capture.

In releases 1.0 to 1.4 and 2.0 ``rst_n`` clears the whole status at once, and
a capture close to its fall can read done with part of a failing result, such
as 0x00001. Section `Release 1.5`_ says how to poll those releases.

=======  ==============================================================
Bits     Macros whose failure sets them
=======  ==============================================================
6:3      Node buffer, four two-port 256x32
13:7     Walk state, seven 256x64
15:14    Epoch tracker, two 512x32
16       Rewalk queue, one 512x32
17       Error log, one 64x64
=======  ==============================================================

A BIST first stops the reads and holds ``ntc_ready`` low, and waits until every
node in flight has its record, a read that the walk decided as the start arrived
included, which takes at most the slot time of *L* + 35 cycles of section
`Memory latency`_. Releases 1.0 to 2.0 can miss such a read when no other read
is in flight, as at the first read of a pass, and then test the node buffer with
it, which can give that node FAIL and set node-buffer fail bits. March C- then
takes 5,120 cycles, so the BIST ends with done about 5,125 cycles after the
drain, some 41 µs, as the specification, section Memory BIST, derives. The
tables are then initialised in 512 cycles more, with ``ntc_ready`` low and STATUS.tables_initialising at 1. The
memory BIST unit bench measured 5,151 cycles from the start to the end of the
exit sequence, with a drain of under 30 cycles and before the table
initialisation. In the testbench run ``+test=mbist`` at commit 88d8672, started
in mid-traffic at a memory latency of 40 cycles, the status read running from
cycle 10,808 to cycle 16,270 (44 µs apart) and 0x00001 at the next scan.

A BIST keeps the registers, the counters, the roots and the key, and the walk
resumes with a new pass after it. The walk state, the epoch tracker, the rewalk
queue and the error log are lost. Records that come during a BIST leave on
``vrd_data`` as usual but are not logged. A ``trst_n`` during the drain ends the
BIST at once, and one during the March ends it through its exit sequence, with
done and fail at 0. One that the core sees after done has risen leaves
MBIST_STATUS at the BIST's result, 0x00001 if every macro passed. An
``rst_n`` ends a BIST in progress or clears its result, and every capture
from 33 ns after its fall reads 0x00000. A reset of ``clk`` or of the TAP never
starts a BIST. The sign-off command ran the same
testbench run on the synthesized and final netlists of the release layout of
commit 2ab9c6e, where it ended done with none of the 15 fail bits set.

Views
=====

``make views`` builds the hand-off views from the final layout, which for
release 1.0 is the release layout of commit 2ab9c6e. The release note gives its
sign-off result. The timing models give the port slack of the flat timing within
6.1 ps at every corner. The corners are those of the kit's libraries, and the
slow and fast parasitics take maximum and minimum wire capacitance, 1.12 and
0.88 times nominal, as sign-off does. The views of release 1.1 are built from
the ECO's layout, as section `Release 1.1`_ says.

=========  ================  ===========
Corner     Supply            Temperature
=========  ================  ===========
Slow       1.08 V            125 °C
Typical    1.20 V            25 °C
Fast       1.32 V            −40 °C
=========  ================  ===========

The views are written to ``build/views/``, one file for each view and each
corner or mode, and none of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 26 18 38

   * - View
     - File in ``build/views/``
     - Corner and mode
     - Use
   * - GDS
     - ``its_scrubber.gds``
     - All corners
     - The layout with the kit's cells and macros merged in, for the chip's
       GDS, DRC and LVS
   * - Scan-inserted netlist
     - ``its_scrubber.v``
     - All corners
     - Gate-level simulation, LVS, pattern generation with the chain list, and
       flat timing with the SPEF
   * - LEF abstract
     - ``its_scrubber.lef``
     - All corners
     - Floorplanning and routing of the chip: the outline, the pins and the
       blockages
   * - Pin order
     - ``its_scrubber.pins``
     - All corners
     - The order of the pins along each edge, for the pins of your
       neighbouring blocks
   * - Liberty
     - ``its_scrubber_slow.lib``, ``its_scrubber_typ.lib``,
       ``its_scrubber_fast.lib``
     - Slow, typical and fast, functional mode
     - Timing of the block as a cell in the chip's functional mode, setup at
       the slow corner and hold at the fast one
   * - SPEF
     - ``its_scrubber_slow.spef``, ``its_scrubber_typ.spef``,
       ``its_scrubber_fast.spef``
     - Slow, typical and fast
     - The block's parasitics, with the netlist, for flat timing at each corner
   * - SDC
     - ``its_scrubber_func.sdc``, ``its_scrubber_shift.sdc``,
       ``its_scrubber_capture.sdc``, ``its_scrubber_mbist.sdc``
     - Functional, shift, capture and memory BIST modes, one file each
     - The block's clocks, budgets, case analysis and exceptions, for flat
       timing of the block inside the chip in each mode

The Liberty views cover the functional mode only. Time the test modes flat, with
the netlist, the SPEF of each corner and the SDC of the mode.

Release 1.1
===========

In release 1.1 a read of LOG_LO(*k*) holds the upper word of the same record
for the LOG_HI(*k*) read that follows, so that a pair read low word first
returns one whole record, as the interface, section Reading a record, states.

The ports, the pins and their order, the outline and the port budgets are
those of release 1.0. Release 1.1 is made as an ECO on the routed layout of
release 1.0, which make still builds.

The ECO adds 39 scan flops on ``clk`` to one chain. Chain 1 holds 1,342 flops
in release 1.1, and the other chains keep the lengths given in section `Scan`_,
so the longest chain takes 1,342 shift cycles, 53.7 µs at 25 MHz. Generate the patterns of release 1.1 from
its own chain list, because that chain now holds the new flops.

The views of release 1.1 are built by make from the ECO's layout and delivered
beside those of release 1.0, the same set of views as section `Views`_ lists.
Use the views of the release that your chip takes, and do not mix them.

Release 1.2
===========

Release 1.2 is release 1.1 with spare cells added to its routed layout, for a
later change on the metal and via layers alone. Your chip sees nothing change
at the block's edge: the outline, the ports, the pins and their order, the
port budgets, the clock tree, the scan chains and the supply pins and straps
are release 1.1's. Every release cell stands where it stood, and every wire of
release 1.1 is as it was. The sign-off command's [frozen] check holds the
placement, the clock tree, the logic and every layer from Via3 up to the
routed layout of release 1.1, and ``make spare-compare-views`` compares the
abstract and the models with release 1.1's
(``build/spare/views/compare_1_1.txt``).

The spares' ties are new wires on Metal2 and Metal3 inside the block, so the
abstract's obstructions grow by 19,058 µm² on Metal2 and 3,982 µm² on Metal3,
and those on Metal1 and from Metal4 up are the same. The ties add about
1,050 fF beside release nets, which the models and parasitics of release 1.2
carry. The models' arcs move by 10.4 ps at most, at the slow corner. The
spares leak about 0.5 µW at the typical corner in their tied states (the
sign-off command reads 0.0361 mW for the block against 0.0357 mW for release
1.1), and draw no clock power, since each spare clock gate has its clock tied
low. The block's standard-cell power at full load is 112.62 mW against
112.61 mW.

For a later metal-only change, the spare report (``make spare-report``, in
``build/spare/flow/reports/``) is the map. It lists the 133 groups with their
places and cells and, for each unit and fence, the farthest cell from each
spare type. Each group holds two scan flops with reset, a clock gate, a leaf
buffer of the clock tree, two multiplexers, two NAND and two NOR gates, an
XNOR, an AND-OR-invert, an OR-AND-invert, two inverters and a buffer, with
their ties. The router can enter every spare pin with the release's wires
held. Each root-copy fence has a column of its own, so that a change to the
root logic can be made alike in all three copies. A spare flop joins no scan
chain, so a flop taken into use by a change stays off the chains unless the
change stitches it in.

The spares add no marker to the kit's whole DRC deck with its extra rules:
on release 1.2's layout without fill, its rule tables, density rules and
extra rule deck give release 1.0's markers exactly (the 124 minimum
densities that your chip's fill meets, the 8,704 off-grid pin shapes inside
the kit's SRAM macros and the 2 M2.c1 markers in the dual-port SRAM's row
decoder, as in section Fill and density above). Its angle table reports none.

Use the views of release 1.2 if your chip takes it, and do not mix them with
release 1.1's.

Release 1.3
===========

Release 1.3 is made as ECO 2 on the routed layout of release 1.2, with its spare
cells and on the metal and via layers alone. Its function is release 1.1's with
four faults mended.

* A memory BIST start waits for every read that the walk had decided when the
  start arrived (section `Memory BIST`_).
* A notice to a disabled region is still compared with that region's reads in
  flight (section `Counter cache`_).
* Each copy of a reset in another domain is a two-flop synchronizer, and the
  register port's request and acknowledge return to 0 between transfers
  (sections `Resets`_ and `Register port`_).
* MBIST_STATUS shows running for two ``clk`` cycles after done rises, so a
  BIST that ends with done never reads 0x00000 at its end (section
  `Memory BIST`_).

Releases 1.0, 1.1, 1.2 and 2.0 keep all four faults. The interface says, for
each, what those releases do instead.

The outline, the ports, the pins and their order, the register map and its
reset values and the port budgets of release 1.3 are release 1.2's. One spare flop, ``u_mbist.closing_q``, which holds
running after done, is stitched into chain 1 between ``u_regs.base_q[133]`` and
``u_regs.base_q[135]``. Chain 1 therefore holds 1,343 flops in release 1.3, one
more than in releases 1.1 and 1.2, and the longest chain takes 1,343 shift
cycles, 53.7 µs at 25 MHz. The other chains keep their lengths. Generate the
patterns of release 1.3 from its own chain list
(``build/eco2/flow/reports/scan_chains.txt``).

The views of release 1.3 are built by make from ECO 2's layout into
``build/eco2/views/``, the same set of views as section `Views`_ lists.
Compared with release 1.2's (``make eco2-compare-views``), the abstract's
size, pins, pin shapes and pin order and its TopMetal1 and TopMetal2
obstructions are the same, and its obstructions on Metal2 to Metal5 grow by
at most 12,480 µm² a layer. The models' arcs that moved by more than 20 ps at
some corner are these, each within the port budgets above.

==========================================  =======  =======  =======
Arc (change in ns)                          Slow     Typical  Fast
==========================================  =======  =======  =======
``reg_req`` setup to ``reg_clk``            +0.847   +0.467   +0.242
``reg_clk`` minimum period                  +0.563   +0.268   +0.107
``rst_n`` setup to ``clk``                  +0.126   +0.083   +0.054
``rst_n`` setup to ``reg_clk``              +0.043   +0.031   -0.010
``reg_rst_n`` setup to ``clk``              -0.088   -0.059   -0.042
``reg_rst_n`` setup to ``reg_clk``          -0.071   -0.050   -0.035
``trst_n`` setup to ``clk``                 -0.091   -0.057   -0.036
``scan_in[5]`` setup to ``clk``             +0.075   +0.041   +0.024
``scan_in[5]`` hold to ``clk``              -0.068   -0.037   -0.022
``scan_out[15]`` clock to output            +0.062   +0.036   +0.024
==========================================  =======  =======  =======

The largest, on ``reg_req`` and the ``reg_clk`` period, lie on the register
side's request logic, which the change made on spare gates up to 286 µm from
its place. ``reg_req`` now needs 1.97 ns of setup at the slow corner within
its budget of 10 ns of the 20 ns period. The models of release 1.3 also hold
setup tables for ``reg_rst_n``, ``rst_n`` and ``trst_n`` to the clocks of the
other domains, whose synchronizers take them as data. Take the
timing views and parasitics of release 1.3 with its layout. Use the views of
the release that your chip takes, and do not mix them.

Release 1.4
===========

Release 1.4 is made as ECO 3 on the routed layout of release 1.3, with its
remaining spare cells and on the metal and via layers alone. Its function is
release 1.3's with one more fault mended: at a start, MBIST_STATUS keeps the
previous result until running shows, so a capture at a start that waited for
the table initialisation never reads a mix of the old and new status (section
`Memory BIST`_). Releases 1.0 to 1.3 and 2.0 keep that fault.

The outline, the ports, the pins and their order, the register map and its
reset values, the port budgets and the scan chains of release 1.4 are release
1.3's, since the change adds no flop. Generate its patterns from its own
netlist and chain list (``build/eco3/flow/reports/scan_chains.txt``), which
lists the same chains as release 1.3's.

The views of release 1.4 are built by make from ECO 3's layout into
``build/eco3/views/``, the same set of views as section `Views`_ lists.
Compared with release 1.3's (``make eco3-compare-views``), the abstract's
size, pins, pin shapes and pin order and its TopMetal1 and TopMetal2
obstructions are the same, and its obstructions on Metal2 to Metal5 change
by at most 674 µm² a layer. No arc of the models and no pin capacitance moved
by more than 1.75 ps at any corner, so the port budgets and the arcs that
section Release 1.3 lists hold for release 1.4 too. Take the timing views
and parasitics of release 1.4 with its layout.

Release 1.5
===========

Release 1.5 is made as ECO 4 on the routed layout of release 1.4, with its
remaining spare cells and on the metal and via layers alone. Its function is
release 1.4's with one more fault mended: at the fall of ``rst_n``, done and
running fall with the reset and the fail bits clear at the third ``clk`` edge
after it, so a capture that reads done 1 always reads the whole result that
done marks (section `Memory BIST`_). The fail bits clear only on ``clk``
edges, which is one more reason to keep ``clk`` running while ``rst_n`` is
low, as section `Clocks`_ asks.

The outline, the ports, the pins and their order, the register map and its
reset values, the port budgets and the scan chains of release 1.5 are release
1.4's. The three spare flops that the change takes delay the core reset for
the fail bits and are on no chain, as the reset synchronizers are. The chain
list (``build/eco4/flow/reports/scan_chains.txt``) lists release 1.4's chains
in the same order, with the 15 flops of ``u_mbist.fail_mask`` under the names
that synthesis of the changed RTL gives them (``$_DFF_PN0_`` in place of
``$_DFFE_PN0P_``). Generate the patterns of release 1.5 from its own netlist
and chain list.

The views of release 1.5 are built by make from ECO 4's layout into
``build/eco4/views/``, the same set of views as section `Views`_ lists.
Compared with release 1.4's (``make eco4-compare-views``), the size, pins,
pin shapes, pin order and TopMetal1 and TopMetal2 obstructions are equal, the
Metal2 to Metal5 obstructions change by at most 317 µm² a layer, no pin
capacitance changes, and the ``trst_n`` setup to ``clk`` needs up to 36.5 ps
less, the largest arc change. Take
the timing views and parasitics of release 1.5 with its layout.

Releases 1.0 to 1.4 and 2.0 keep the fault. Their ``rst_n`` clears done,
fail, bits 17:3 and running at one instant, and each bit crosses into ``tck``
on its own within 8 ns, so a capture within 8 ns of the fall can read done 1
with part of a failing result. After a BIST that failed with 0x20003 such a
capture can read 0x00001, 0x00003 or 0x20001, and with release 1.4, at a
start that still shows that result, also 0x00005, 0x00007 or 0x20005. After a
passing BIST it reads 0x00001 or 0x00000, as it should. With those releases,
do not assert ``rst_n`` alone while you poll MBIST_STATUS. Where you cannot
avoid it, take a status only when two successive captures read the same
value. The status settles at 0x00000 within 8 ns of the fall, and two
captures lie at least one ``tck`` cycle apart, so at most one of two
successive captures can meet the fall. A capture that meets it takes each
changed bit old or new, so it matches the capture before or after it only
when it reads the old or the new status whole.

Release 2.0
===========

Release 2.0 is the function of release 1.1 laid out anew with fewer cells.
What your chip sees at the block's edge is release 1.1's: the outline, the
ports, the pins and their order, the port budgets, and the supply pins and
straps on TopMetal2. The sign-off command's [frozen] check holds them to the
routed layout of release 1.1, and ``make v2-compare-views`` compares the
abstract and the models with release 1.1's (``build/v2/views/compare_1_1.txt``).
The abstract's size, pins and pin shapes and the pin order are the same.
The obstructions on Metal2 to Metal5 follow the new routing, those on
TopMetal1 grow by 21,276 µm² with the block's inner TopMetal1 straps, and those
on Metal1 and TopMetal2 are the same. The models have the same pins and arcs. Their largest
change is in the setup arc of ``key_data[31]``, at one corner of its table, up
to 1.23 ns at the slow corner, and the largest change of an input's capacitance
is 52 fF more at ``key_data[3]``. Time your paths with the models of release
2.0.

The clock tree and the repairs inside are new, so take the timing views,
parasitics and figures of release 2.0 with its layout, and balance your clock
tree to its arrivals. The sign-off command measured the mean ``clk`` arrival at
the block's registers and the static IR drop on its recording run:

==========================  ============  ============  ============
Figure                      Slow          Typical       Fast
==========================  ============  ============  ============
Mean ``clk`` arrival, 1.1   2.28 ns       1.46 ns       0.99 ns
Mean ``clk`` arrival, 2.0   2.32 ns       1.49 ns       1.01 ns
==========================  ============  ============  ============

The arrivals are 42, 29 and 19 ps later than release 1.1's, within the
50 ps that release 2.0 keeps to. The static IR drop of release 2.0 is 0.799%
(9.59 mV) on the worse rail, VSS, at full-load power, against 0.87% (10.4 mV)
for release 1.1, so your grid keeps at least the 0.73% of the chip's 1.6% that
release 1.1 left it, and 0.80% (9.61 mV) with release 2.0. The sign-off command
recorded 120.9 mW for the block at the typical corner on the full-load
activity, 8.4 mW of it in the SRAM macros.

The scan chains are new: sixteen chains on ``clk`` of 1,305 or 1,306 flops
and one of 81 flops on ``reg_clk``, each ordered along the clock tree, so the
longest chain takes 1,306 shift cycles, 52.2 µs at 25 MHz. Generate the
patterns of release 2.0 from its own chain list
(``build/v2/flow/reports/scan_chains.txt``). Use the views of the release that
your chip takes, and do not mix them.
