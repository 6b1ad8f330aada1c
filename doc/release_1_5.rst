=============
Release 1.5
=============

This is version 1.5 of the integrity-tree scrubber ``its_scrubber``. It mends
one fault of the memory BIST status that release 1.4 and every earlier release
keep, and adds nothing else.

* At the fall of ``rst_n``, MBIST_STATUS clears the result after done and
  running. Done and running fall at once with the reset, and fail and bits
  17:3 clear at the third ``clk`` edge after the fall, at least two cycles
  later. A capture that reads done 1 reads the whole result that done marks,
  and a capture up to 33 ns after the fall can read running 0 and done 0 with
  part of the old fail bits, which means that there is no result.

The interface gives the rule that the mend restores (section Test access port
and memory BIST), and the integration notes how to poll (section Memory BIST).
The fail bits clear only on ``clk`` edges, so ``clk`` must run while ``rst_n``
is low, as the integration notes, section Clocks, already require. In releases
1.0 to 1.4 and 2.0 the fall of ``rst_n`` clears the whole status at one
instant, and a capture within 8 ns of it can read a mix of the old and new
status, such as 0x00001 after a failing BIST. The integration notes, section
Release 1.5, say how to poll those releases. Ports, pins, pin order, outline,
register addresses, reset values, scan chains and timing budgets are those of
release 1.4.

Release 1.5 is made as ECO 4 on the routed, filled layout of release 1.4, on
the metal and via layers alone. Its RTL and testbench change is the patch
``eco/eco4.patch``, which make applies after ``eco/eco1.patch``,
``eco/eco2.patch`` and ``eco/eco3.patch`` over release 1.1's sources. The
change takes three spare flops and two spare ``buf_4`` of release 1.4, moves
16 reset pins, holds the taken flops' reset pins high and scan pins low on tie
cells that release 1.4 already places, renames 15 registers as synthesis of
the changed RTL names them and changes 22 nets. No cell is added, moved,
resized or removed, and the base layers, TopMetal1 and TopMetal2 are release
1.4's. The three flops are on no scan chain. Releases 1.0 to 1.4 and 2.0 stay
as they are, and make still builds and signs them off.

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 7e574cb
ran the sign-off command on release 1.5 first (configuration
``its_scrubber_eco4``), which ended SIGNOFF PASS with 30 checks and its 16
goals. Setup slack is +0.129 ns and hold slack +0.068 ns in the four modes at
the slow, typical and fast corners, as in release 1.4.

.. image:: ../runs/eco4_change.png

The picture shows the change over the die: the spares taken in blue, the tie
cells in green and the wiring of the changed nets in red.

Deliverables
============

The views of release 1.5 are built by make from a checkout and the installed
tools, and none is committed. ``make eco4-signoff`` (part of ``make signoff``)
writes them into ``build/eco4/views/``: the same set as release 1.4's (GDS,
scan-inserted netlist, abstract, Liberty and SPEF at the slow, typical and fast
corners, the SDC of each mode and the pin order), with the power reports in
``build/eco4/power/`` and the scan chains in
``build/eco4/flow/reports/scan_chains.txt``. The chains are release 1.4's, in
the same order, with the 15 flops of ``u_mbist.fail_mask`` under their new
names.

Compared with release 1.4's views (``make eco4-compare-views``), the size, the
pins and their shapes, the pin order and the TopMetal1 and TopMetal2
obstructions are equal. The Metal2 to Metal5 obstructions change by at most
317 µm² a layer, no pin capacitance changes, and no arc moves by more than
36.5 ps (the ``trst_n`` setup to ``clk`` at the slow corner, which needs less).
Use the views of release 1.5 with its layout.

Results
=======

=========================================  ==========================================================
Item                                       Result on the layout of release 1.5
=========================================  ==========================================================
Change                                     3 spare flops and 2 spare ``buf_4`` taken, 16 reset pins
                                           moved, 9 pins on tie cells of release 1.4, 15 registers
                                           renamed, 22 nets changed, no cell added, moved, resized
                                           or removed
Router DRC and antennas of the change      no violation
Flow's final timing                        setup +0.103 ns, hold +0.066 ns, as release 1.4
Equivalence with the patched RTL           proved in 42 s, clock gates read as enables, 4 more in
                                           the layout than in synthesis
Bench case ``status_reset``                release 1.4's RTL fails, 262 trials pass and 72 fail;
                                           the patched RTL passes, 238 of 238
Sign-off command                           SIGNOFF PASS, 30 checks, goals 16 of 16; standard-cell
                                           power 111.58 mW, IR drop 0.86%
=========================================  ==========================================================

Faults that earlier releases keep
=================================

====================================  =======  =======  =======  =======  =======  =======
Fault                                 1.0      1.1      1.2      1.3      1.4      2.0
====================================  =======  =======  =======  =======  =======  =======
BIST start meets a pass's first read  kept     kept     kept     mended   mended   kept
Notice to a disabled region           kept     kept     kept     mended   mended   kept
Reset copies used as data             kept     kept     kept     mended   mended   kept
BIST status crossing at the end       kept     kept     kept     mended   mended   kept
BIST status crossing at a start       kept     kept     kept     kept     mended   kept
BIST status crossing at ``rst_n``     kept     kept     kept     kept     kept     kept
====================================  =======  =======  =======  =======  =======  =======

The interface says, for each fault, what the earlier releases do instead, and
the integration notes, sections Memory BIST and Release 1.5, how to poll the
BIST status of an earlier release.

Open items
==========

* The equivalence check of the layout with the patched RTL's synthesis reads
  clock gates as the enables of their registers, so a register's data is not
  compared where its clock gate is shut. Synthesis of the patched RTL gives
  the fail bits enables, while the layout keeps their four clock gates, so
  the check allows exactly four more gates in the layout.
* The race case models a late arrival as the old or the new value at one
  edge, as the earlier cases do, not as a value that settles later.
* The kit's extra DRC rules are left out of the sign-off configuration, as
  for release 1.4.
