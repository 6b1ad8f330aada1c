=============
Release 1.4
=============

This is version 1.4 of the integrity-tree scrubber ``its_scrubber``. It mends
one fault of the memory BIST status that release 1.3 and every earlier release
keep, and adds nothing else.

* At a start, MBIST_STATUS keeps the previous result until running shows.
  Running rises first, done falls at least two ``clk`` cycles later, and the
  fail bits clear at least two cycles after done. A capture at a start reads
  the previous result with running 0 or 1, or running 1 with done 0, also
  when the start waited for the table initialisation at the end of a BIST.

The interface gives the rule that the mend restores (section Test access port
and memory BIST), and the integration notes how to poll (section Memory BIST).
In releases 1.0 to 1.3 and 2.0 a start clears done and the fail bits at the
edge at which running rises, and a capture at a start that waited for the
table initialisation can read a mix of the old and new status, such as
0x00001 after a failing BIST. Ports, pins, pin order, outline, register
addresses, reset values, scan chains and timing budgets are those of release
1.3.

Release 1.4 is made as ECO 3 on the routed, filled layout of release 1.3, on
the metal and via layers alone. Its RTL and testbench change is the patch
``eco/eco3.patch``, which make applies after ``eco/eco1.patch`` and
``eco/eco2.patch`` over release 1.1's sources. The change takes eight spare
gates of release 1.3, ties one gate input to a tie cell that release 1.3
already places and reroutes 33 nets. No cell is added, moved, resized or
removed, and the base layers, TopMetal1 and TopMetal2 are release 1.3's.
Releases 1.0 to 1.3 and 2.0 stay as they are, and make still builds and signs
them off.

The release layout is the one that make builds from commit 436f2ef, the same
as from 282a511, where ``make ci-layouts`` in a clean checkout with an empty
build folder built all six layouts, those of releases 1.0 to 1.3 and 2.0 byte
for byte as before. ``make signoff SIGNOFF_ARGS=--record`` at 436f2ef ran the
sign-off command on release 1.4 first (configuration ``its_scrubber_eco3``),
which ended SIGNOFF PASS with 30 checks passed and its 16 goals met, in the
four modes at the slow, typical and fast corners. Every check of the
project's own passed on its layout, the views were built and checked, and the
fault's bench case failed on release 1.3's RTL and passed on release 1.4's.
Release 1.4 is signed off at the specification's targets; its release run
(``--release``) was not run.

.. image:: ../runs/eco3_change.png

The picture shows the change over the die: the spares taken in blue, the tie
cell in green and the wiring of the changed nets in red.

Deliverables
============

The views of release 1.4 are built by make from a checkout and the installed
tools, and none is committed. ``make eco3-signoff`` (part of ``make signoff``)
writes them into ``build/eco3/views/``: the same set as release 1.3's (GDS,
scan-inserted netlist, abstract, Liberty and SPEF at the slow, typical and fast
corners, the SDC of each mode and the pin order), with the power reports in
``build/eco3/power/`` and the scan chains in
``build/eco3/flow/reports/scan_chains.txt``, which are release 1.3's.

Compared with release 1.3's views (``make eco3-compare-views``), the
abstract's size, pins, pin shapes and pin order and its TopMetal1 and
TopMetal2 obstructions are the same, its obstructions on Metal2 to Metal5
change by at most 674 µm² a layer with the rerouted nets, and no arc of the
models and no pin capacitance moved by more than 1.75 ps (``scan_in[5]``
setup to ``clk`` at the slow corner). Use the views of release 1.4 with its
layout.

Results
=======

=========================================  ==========================================================
Item                                       Result on the layout of release 1.4
=========================================  ==========================================================
Setup, every mode, slow corner             +0.129 ns; +1.863 ns typical, +2.436 ns fast, as 1.3
Hold, every mode, fast corner              +0.068 ns; +0.137 ns typical, +0.234 ns slow, as 1.3
Mean ``clk`` arrival                       2.2814 ns slow, 1.4610 ns typical, 0.9882 ns fast, within
                                           0.03 ps of release 1.3
Slew, capacitance and fanout               none over at any corner; clock pin slew 91 ps at typical
Static IR drop at full-load power          0.86% (10.3 mV) (limit 1.6%)
DRC (main rules), LVS, routing, antennas   no violation
Standard-cell power, full load             111.56 mW by the sign-off command (1.3: 111.56 mW);
                                           103.28 mW by the project's check, paused 6.1%, quarter
                                           32.6%
Flops behind clock gates                   97.41% of 21,589, the 265 unused spare flops among them
Change                                     8 spare gates taken, one gate input on a tie cell of
                                           release 1.3, 33 nets changed and 36 routed again, no cell
                                           added, moved, resized or removed
Bench, coverage and mutants                17 of 17 runs; lines 99.64%, branches 99.42%; mutants
                                           27 of 30 and 19 of 20 (control logic)
Timing models against flat timing          within 6.1 ps at 30 ports and every corner
=========================================  ==========================================================

Faults that earlier releases keep
=================================

====================================  =======  =======  =======  =======  =======
Fault                                 1.0      1.1      1.2      1.3      2.0
====================================  =======  =======  =======  =======  =======
BIST start meets a pass's first read  kept     kept     kept     mended   kept
Notice to a disabled region           kept     kept     kept     mended   kept
Reset copies used as data             kept     kept     kept     mended   kept
BIST status crossing at the end       kept     kept     kept     mended   kept
BIST status crossing at a start       kept     kept     kept     kept     kept
====================================  =======  =======  =======  =======  =======

The interface says, for each fault, what the earlier releases do instead, and
the integration notes, section Memory BIST, how to poll the BIST status of an
earlier release.

Open items
==========

* The kit's extra DRC rules (``make extra-drc``) were not run on release
  1.4's layout, and neither was the sign-off command's release run
  (``--release``). Sign-off's main rules find no violation.
* Mutants 11, 14, 27 and 91 survive, the same four faults that survive on
  releases 1.1 and 1.3.
* The resets and regs runs hold with seed 26, which both the RTL and the
  mutant check's reading of it pass; seed 21 of release 1.3 did not, and a
  later change can need another seed.
* The equivalence check of the layout with the patched RTL's synthesis reads
  clock gates as the enables of their registers, so a register's data is not
  compared where its clock gate is shut.
* A capture that meets the fall of ``rst_n`` can read a mix of the status
  bits, which the reset clears asynchronously. It is not mended here.
* The spare groups that release 1.4 leaves unused are release 1.2's, with
  the same reach: the fullest rows lie up to 390 µm from a group.
