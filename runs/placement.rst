First placements of the full netlist
====================================

The RTL of two commits was synthesized and placed through detailed placement with ``make place``, then
held to the floorplan targets with ``make check-floorplan``. Timing is at the slow corner (1.08 V, 125 C)
on estimated wires with ideal clocks, from the flow's constraints, in which scan_en and test_mode are not
held. The picture ``its_scrubber_placed.png`` and the worst paths in ``placement_worst_paths.txt`` are of
the later one.

=======  ===========  ========  =========  ==============  ==============  ========  ===========
Commit   Cells        Flops     Die (mm)   Placed WNS      Placed TNS      Hold      After trial
=======  ===========  ========  =========  ==============  ==============  ========  ===========
c19725e  259,061      38,071    3.85x2.58  -2.33 ns        -2,138 ns       -0.57 ns  +0.20 ns
6661d05  169,554      27,304    3.36x2.25  -2.61 ns        -631 ns         -0.51 ns  -0.09 ns
=======  ===========  ========  =========  ==============  ==============  ========  ===========

At 6661d05 the walk sequencer holds stacks in place of its 256-row table and the roots were rebuilt, which
took 89,507 cells off. Each MAC engine is 14,127 cells (0.215 mm2), so the six engines are 84,762 of the
169,554. The placed design has 195,167 instances at 64.5% of the core less the keep-out (63.6% of the
whole core), and 685 failing endpoints: the walk sequencer (337, worst -2.61 ns on its credit counter,
67 cells deep), the engines' load bus (194, -2.29 ns), the dispatch (100), the verdict (34) and the roots
(14). After a trial timing repair only the credit counter fails, by 0.09 ns (28 endpoints). Synthesis had
estimated that path as missed by 0.83 ns. 65.6% of the flops sit behind a clock gate cell.

The sections below record the run at c19725e, on which the flow's decisions were taken.

Results
-------

==========================================  =================================================
Figure                                      Value
==========================================  =================================================
Synthesized cells (flops)                   259,061 (38,071), 5.383 mm2 with the macros
One MAC engine                              14,125 cells, 0.215 mm2
Everything but the engines                  174,311 cells, 4.091 mm2 with the macros
Placed instances                            299,029 with the 15 macros, 4.846 mm2 of cells
Die, derived for 62% before repair          3850.08 x 2577.96 um
Utilization, core less keep-out / core      64.7% / 64.0%
Setup WNS / TNS, placed                     -2.33 ns / -2,138 ns, 2,883 failing endpoints
Setup WNS / TNS, trial timing repair        +0.20 ns / 0 ns
Hold WNS, ideal clocks, no hold repair      -0.57 ns
Floorplan check                             all checks pass, chains not yet stitched
==========================================  =================================================

The placed design fails in two places. The engines' load bus from the dispatch reaches the two far
engines of the east field through a chain of seven small buffers that global placement strung along it
(157 endpoints, worst -2.33 ns). The walk sequencer fails at 2,719 endpoints by up to 0.95 ns, on paths that
synthesis had already estimated as missed by 1.57 ns (its credit counter), so these are paths of the RTL
rather than of the floorplan.

The trial timing repair (``repair_timing -setup`` and a detailed placement on the placed database) is no
flow stage. It shows that the floorplan leaves room: with the load bus rebuffered the placement meets
8 ns before the clock tree, which will cost some of that again.

Stage times
-----------

===========================  ======
Stage                        Time
===========================  ======
Synthesis                    39 s
Floorplan                    7 s
Power grid                   2 s
Scan swap                    2 s
Global placement             64 s
Port buffers and repair      7 s
Detailed placement           5 s
===========================  ======

Decisions
---------

=====================================================  ==========================  ==========================
Change                                                 Before                      After
=====================================================  ==========================  ==========================
Engines kept with their ports in synthesis             -8.3 ns (stand-in netlist)  engines fail on load bus
Placer buffering, compared on this netlist             off: -4.05 ns, trial -0.06  on: -2.33 ns, trial +0.20
=====================================================  ==========================  ==========================

With the engines' borders open, synthesis shared inverters of the load bus across engines and chained them
through all six; the guides then pulled the engines apart. Keeping each engine with its ports as written
removed the chain. Leaving the netlist alone in global placement looked better in a first comparison, but
that one ran on two different netlists, and on one netlist the placer's own buffering is better, so it
stays.

In the flow's constraints test_mode reached every reset pin through the reset bypass, and scan_en every scan
enable, at 3.2 ns into an 8 ns cycle. Neither happens in any mode of sign-off, so the flow's file treats
test_mode as static and gives scan_en the five core cycles of a shift period. The engine guides at first
spanned the whole engine fields and kept other logic out of them, so they are now sized to the engines at
70% density. Core straps on Metal5 were dropped, because the macro grids cut them into channels that the
grid builder could not join (PDN-0179). The grid builder's own pins on every TopMetal1 strap end were
turned off, so that each rail has its six TopMetal2 pins only.

Unchecked
---------

Nothing here was routed, and the clock tree, hold repair and scan stitching are not built yet. The early
sign-off run passed sdc, constrained and exceptions in all four modes on this netlist, with the kit's LEF
named as the platform; with the platform LEF that sign-off takes by default it stops on the kit's via
rule names. The outline follows the netlist and is not frozen. The SRAM timing is the kit's Liberty.
