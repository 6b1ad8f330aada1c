=============
Release 1.2
=============

This is version 1.2 of the integrity-tree scrubber ``its_scrubber``. Its
function, ports, pins, outline, register addresses, reset values, timing
budgets and scan chains are those of release 1.1. It adds groups of spare
cells to release 1.1's routed layout, so that a later change can be made on
the metal and via layers alone, once the base layers are on masks.

Release 1.2 is made on the routed, filled layout of release 1.1, with every
release cell in place and every release net's wiring as it was. Only filler
gave way. The spares and their ties are new, and their ties are the only new
wires, on Metal1 to Metal3. Releases 1.0 and 1.1 stay as they are, and make
still builds and signs them off. The specification, section Spare cells,
gives the mix, the grid and the count.

.. image:: ../runs/its_scrubber_spare.png

Spares
======

The layout holds 133 groups, 100 on a grid of at most 200 µm outside the
root-copy fences and eleven in each of the three fences, 2,926 cells in all.

=============  ====================  =====  ====================================
Type           Cell                  Count  Tied state
=============  ====================  =====  ====================================
Scan flop      ``sg13g2_sdfrbpq_1``  266    reset held, clock and inputs low
Clock gate     ``sg13g2_slgcp_1``    133    clock low, gate and test enable high
Leaf buffer    ``sg13g2_buf_4``      133    input high
Multiplexer    ``sg13g2_mux2_1``     266    A0 low, A1 high, select low
NAND           ``sg13g2_nand2_1``    266    A high, B low
NOR            ``sg13g2_nor2_1``     266    both high
XNOR           ``sg13g2_xnor2_1``    133    both low
AND-OR-invert  ``sg13g2_a22oi_1``    133    A1 and B2 high, A2 and B1 low
OR-AND-invert  ``sg13g2_o21ai_1``    133    all low
Inverter       ``sg13g2_inv_1``      266    low
Buffer         ``sg13g2_buf_1``      133    high
Low ties       ``sg13g2_tielo``      532    at most eight inputs each
High ties      ``sg13g2_tiehi``      266    at most eight inputs each
=============  ====================  =====  ====================================

Every spare is kept from later optimisation and is on no scan chain. Its
output is unloaded, and the router can enter every spare pin with the
release's wires held. The spare report (``make spare-report``) lists each
group with its place and cells and gives, for each unit's region and each
fence, the farthest site from each spare type.

Deliverables
============

The views of release 1.2 are built by make from a checkout and the installed
tools, and none is committed. ``make spare-signoff`` writes them into
``build/spare/views/``: the same set as release 1.1's (GDS, scan-inserted
netlist, abstract, Liberty and SPEF at the slow, typical and fast corners, the
SDC of each mode and the pin order), with the power reports in
``build/spare/power/`` and the spare report in ``build/spare/flow/reports/``.
The scan chains are release 1.1's (``build/spare/flow/reports/scan_chains.txt``
holds the same list), so the patterns of release 1.1 serve release 1.2.

Compared with release 1.1's views (``make spare-compare-views``), the
abstract's size, pins, pin shapes and pin order are the same, and so are its
obstructions on Metal1 and from Metal4 up. The ties add 19,058 µm² of
obstruction on Metal2 and 3,982 µm² on Metal3. The models have the same pins
and arcs, their largest change is 10.4 ps in one setup arc at the slow corner,
within the views' tolerance of 20 ps, and the largest change of an input's
capacitance is 0.045 fF.

Results
=======

=========================================  ==========================================================
Item                                       Result on the layout of release 1.2
=========================================  ==========================================================
Setup, every mode, slow corner             +0.129 ns; +1.864 ns typical, +2.436 ns fast (as 1.1)
Hold, every mode, fast corner              +0.067 ns; +0.134 ns typical, +0.234 ns slow (as 1.1)
Mean ``clk`` arrival                       2.2812 ns slow, 1.4608 ns typical, 0.9881 ns fast, within
                                           0.1 ps of release 1.1
Slew, capacitance and fanout               none over at any corner
Static IR drop at full-load power          0.87% (10.4 mV) on each rail (limit 1.6%)
DRC (main rules), LVS, routing, antennas   no violation
Standard-cell power, full load             112.622 mW by the sign-off command (1.1: 112.614 mW);
                                           103.29 mW by the project's check, paused 6.1%, quarter
                                           32.6%
Leakage, typical                           0.0361 mW (1.1: 0.0357 mW)
Flops behind clock gates                   97.40% of 21,589, the 266 spare flops among them
Spares                                     2,926 cells in 133 groups, none of the release's cells
                                           moved or changed, no release net's wiring changed
=========================================  ==========================================================

Sign-off
========

The release layout is the one that make builds from commit f4a5595. In a
clean checkout of that commit with an empty build folder, ``make
spare-signoff SIGNOFF_ARGS=--record`` built release 1.0's and ECO 1's layouts
and release 1.2's on them (each final DEF byte for byte as in the flow's own
build), ran the sign-off command on ``its_scrubber_spare``, every check of the
project's own and the power reports, and built the views. The sign-off run
ended SIGNOFF PASS with 30 checks passed and its 15 goals met, and recorded
its figures. The power check passed once its breakdown counted the spare
clock gates as clock (commit 44f2627). The sign-off command's release run on
that build ended SIGNOFF PASS: all 31 checks that apply passed, the record
check among them, in the four modes at the slow, typical and fast corners,
with nothing open. Release 1.2 is signed off at the specification's targets.

At commit c75d02c, ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout
with an empty build folder rebuilt the layouts of releases 1.0, 1.1, 1.2 and
2.0 (each final DEF byte for byte as before), ran the sign-off command on all
four configurations and every check of the project's own on all four
layouts, and built their views. Release 1.2's run ended SIGNOFF PASS again,
30 checks passed and 15 goals met, and rewrote its figures unchanged;
releases 1.0 and 1.1 ended SIGNOFF PASS with their records unchanged, and
release 2.0 SIGNOFF OPEN on its listed cell count alone, as recorded.

Open items
==========

* The kit's whole DRC deck with its extra rules reports release 1.0's
  markers exactly, all of them minimum densities that the chip's fill meets
  or shapes inside the kit's SRAM layouts: 124 density markers, 8,704
  off-grid pin shapes and 2 Metal2 end-cap enclosures (M2.c1) in the row
  decoder of the dual-port SRAM. Its angle table
  reports none, as for release 1.0. Sign-off's main rules find
  none.
* The fullest rows of the block, in the engine fields, the dispatch and the
  walk state's logic between the SRAM strips, hold no group. Their inner cells
  lie up to 390 µm from the nearest spare, and 25 of the 33 fence groups sit
  up to 140 µm off the common heights.
* 526 of the 798 ties cross on Metal3.
