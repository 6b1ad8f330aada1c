=============
Release 1.3
=============

This is version 1.3 of the integrity-tree scrubber ``its_scrubber``. It mends
four faults of release 1.1's function and adds nothing else:

* A memory BIST start now waits until every read that the walk had decided
  before the start has its record, so no functional read reaches the node
  buffer while BIST_EN is high.
* A notice to a disabled region is still compared with that region's reads
  in flight, so a consistent update that such a read meets gives STALE, not
  FAIL.
* Each reset's copy in another domain is synchronized at assertion as well as
  release, and the register port's request and acknowledge cross as levels
  that return to 0, so a reset of either side loses a register transfer whole
  and never hangs the port or replays the previous transfer.
* MBIST_STATUS keeps running at 1 for two ``clk`` cycles after done rises, so
  no capture at the end of a BIST reads 0x00000.

The interface gives the rules that these mends restore (sections Regions,
Write notices, Resets, Register transfers and Test access port and memory
BIST). Releases 1.0, 1.1, 1.2 and 2.0 keep all four faults. Ports, pins, pin
order, outline, register addresses, reset values and timing budgets are those
of release 1.2.

Release 1.3 is made as ECO 2 on the routed, filled layout of release 1.2, on
the metal and via layers alone. Its RTL and testbench change is the patch
``eco/eco2.patch``, which make applies over release 1.1's sources. The change
takes 34 spare gates and one spare flop of release 1.2, moves 76 reset pins to
tie cells that release 1.2 already places and reroutes 147 nets. No cell is
added, moved, resized or removed, and the base layers, TopMetal1 and TopMetal2
are release 1.2's. Releases 1.0 to 2.0 stay as they are, and make still builds
and signs them off.

The release layout is the one that make builds from commit 478f440. Later
commits change the testbench, the documents and make targets that leave the
layout as it is. In a clean checkout of 478f440 with an empty build folder, ``make
ci-layouts`` and ``make signoff SIGNOFF_ARGS=--record`` rebuilt the layouts of
releases 1.0, 1.1, 1.2 and 2.0 byte for byte and release 1.3's on them, ran the
sign-off command on all five configurations and every check of the project's
own on all five layouts, and built the views. The sign-off run of release 1.3
(configuration ``its_scrubber_eco2``) ended SIGNOFF PASS with 30 checks passed
and its 16 goals met, in the four modes at the slow, typical and fast corners,
and each fault's bench case failed on release 1.1's RTL and passed on release
1.3's. At commit 698a93a the bench gained one case, and the sign-off command's
bench, coverage, mutant and gate-level checks passed on it. Release 1.3 is
signed off at the specification's targets; its release run (``--release``) was
not run.

.. image:: ../runs/eco2_change.png

The picture shows the change over the die: the spares taken in blue, the tie
cells that take the reset pins in green and the wiring of the changed nets in
red.

Deliverables
============

The views of release 1.3 are built by make from a checkout and the installed
tools, and none is committed. ``make eco2-signoff`` (part of ``make signoff``)
writes them into ``build/eco2/views/``: the same set as release 1.2's (GDS,
scan-inserted netlist, abstract, Liberty and SPEF at the slow, typical and fast
corners, the SDC of each mode and the pin order), with the power reports in
``build/eco2/power/`` and the scan chains in
``build/eco2/flow/reports/scan_chains.txt``.

The scan chains differ from release 1.2's in one place: chain 1 holds the new
flop ``u_mbist.closing_q`` between ``u_regs.base_q[133]`` and
``u_regs.base_q[135]`` and is 1,343 flops long. Generate the test patterns of
release 1.3 from its own netlist and chain list.

Compared with release 1.2's views (``make eco2-compare-views``), the
abstract's size, pins, pin shapes and pin order and its TopMetal1 and
TopMetal2 obstructions are the same. The models change where the change lies
on a port's path: ``reg_req`` needs up to 0.85 ns more setup to ``reg_clk`` at
the slow corner (1.97 ns, within its budget of 10 ns), the ``reg_clk`` minimum
period grows by 0.56 ns to 3.37 ns, and the reset pins gain setup arcs to the
other domains' clocks. The integration notes, section Release 1.3, list every
arc that moved by more than 20 ps.

Results
=======

=========================================  ==========================================================
Item                                       Result on the layout of release 1.3
=========================================  ==========================================================
Setup, every mode, slow corner             +0.129 ns; +1.863 ns typical, +2.436 ns fast (1.2: +0.129,
                                           +1.864, +2.436)
Hold, every mode, fast corner              +0.068 ns; +0.137 ns typical, +0.234 ns slow (1.2: +0.067,
                                           +0.134, +0.234)
Mean ``clk`` arrival                       2.2814 ns slow, 1.4609 ns typical, 0.9882 ns fast, within
                                           0.3 ps of release 1.2
Slew, capacitance and fanout               none over at any corner; clock pin slew 91 ps at typical
Static IR drop at full-load power          0.86% (10.3 mV) (limit 1.6%)
DRC (main rules), LVS, routing, antennas   no violation
Standard-cell power, full load             111.56 mW by the sign-off command over its longer workload
                                           run (1.2: 112.62 mW, see below); 103.28 mW by the
                                           project's check, paused 6.1%, quarter 32.6%
Flops behind clock gates                   97.41% of 21,589, the 265 unused spare flops among them
Change                                     35 spare cells taken (34 gates, one flop), 76 reset pins on
                                           15 tie cells of release 1.2, 147 nets changed and 168
                                           routed again, no cell added, moved, resized or removed
Bench, coverage and mutants                17 of 17 runs; lines 99.64%, branches 99.42%; mutants
                                           27 of 30 and 19 of 20 (control logic), at 698a93a
=========================================  ==========================================================

The sign-off command's standard-cell power is the mean over the whole
workload run on the final netlist. That run is 2,100 ns longer on release
1.3, most likely because the register transfers that set the block up before
the walk take longer under the four-phase handshake, and the extra time is
spent well below the mean. The project's power check measures a fixed window
of the walk and reads 103.28 mW against release 1.2's 103.29 mW.


Faults that earlier releases keep
=================================

====================================  ===========  ===========  ===========  ===========
Fault                                 Release 1.0  Release 1.1  Release 1.2  Release 2.0
====================================  ===========  ===========  ===========  ===========
BIST start meets a pass's first read  kept         kept         kept         kept
Notice to a disabled region           kept         kept         kept         kept
Reset copies used as data             kept         kept         kept         kept
BIST status crossing bit by bit       kept         kept         kept         kept
====================================  ===========  ===========  ===========  ===========

The interface says, for each fault, what the earlier releases do instead, and
the integration notes, section Memory BIST, how to poll the BIST status of an
earlier release.

Open items
==========

* The kit's extra DRC rules (``make extra-drc``) were not run on release
  1.3's layout, and neither was the sign-off command's release run
  (``--release``). Sign-off's main rules find no violation.
* Mutants 11, 14, 27 and 91 survive on release 1.3's RTL, the same four
  faults that survive on release 1.1 (two lost resets of flags that load at
  every clock edge, a longer opening of the verdict's clock gate and the scan
  guard's clear, which the project's scan check covers).
* The bench's drain case allows an AR up to 4 cycles after ``ntc_ready``
  falls and does not bound the drain's length. The race cases model a late
  arrival as the old or the new value at one edge, not a value that settles
  later, which the two-flop synchronizers bound.
* The resets and regs runs hold with seed 21, which starts the reset
  synchronizers as both the RTL and the mutant check's netlist need; a later
  change can need another seed.
* The spare groups that release 1.3 leaves unused are release 1.2's, with
  the same reach: the fullest rows lie up to 390 µm from a group.
