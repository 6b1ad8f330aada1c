=============
Release 1.0
=============

This is version 1.0 of the integrity-tree scrubber ``its_scrubber``, one flat
block in IHP SG13G2 at 125 MHz with 15 SRAM macros. The release layout is the
one that the flow builds at commit 2ab9c6e, and unchanged at 953cf7a, whose
later changes are the testbench, the views' read-back and documents. At
953cf7a, ``make signoff`` rebuilt it from an empty build folder and recorded
the sign-off figures, which came out as recorded before. The sign-off command's
release run (``signoff run --release``) ran on that build at commit fbca764,
which adds only documents. The commits after it add the models' top timing in
the open timer, which ran on the same build's views, and documents.

The release run ended SIGNOFF PASS: all 30 checks of the sign-off command that
apply passed, in the four modes at the slow, typical and fast corners, with
nothing open, and every check of the project's own passed on the same layout.
Release 1.0 is signed off at the specification's targets.

Deliverables
============

Every view is built by make from a checkout and the installed tools, and none
is committed. ``make views`` writes them into ``build/views/``, and ``make
signoff`` builds them first.

==============================  ===============================================  =========================
Deliverable                     File                                             Corner or mode
==============================  ===============================================  =========================
Layout                          ``its_scrubber.gds``                             all
Scan-inserted netlist           ``its_scrubber.v``                               all
Abstract                        ``its_scrubber.lef``                             all
Timing models                   ``its_scrubber_slow.lib``, ``_typ.lib``,         slow, typical, fast;
                                ``_fast.lib``                                    functional mode
Parasitics                      ``its_scrubber_slow.spef``, ``_typ.spef``,       slow (maximum RC),
                                ``_fast.spef``                                   typical, fast (minimum RC)
Constraints                     ``its_scrubber_func.sdc``, ``_shift.sdc``,       one file a mode
                                ``_capture.sdc``, ``_mbist.sdc``
Pin order                       ``its_scrubber.pins``                            all
Power reports                   ``build/power/power_units.txt`` and ``.csv``     typical, three workloads
==============================  ===============================================  =========================

The integration notes say what each view is for and how the block is brought
up, tested and supplied. The timing models give the port slack of the flat
timing within 6.1 ps at every corner (run record *Hand-off views*), and OpenSTA reads
every view back with the flow's slack to 1 ps and times the models in a top
with the same result. Figures that rest on the models
are estimates.

Results
=======

=========================================  ==========================================================
Item                                       Result on the release layout
=========================================  ==========================================================
Setup, every mode, slow corner             +0.129 ns; +1.864 ns typical, +2.436 ns fast
Hold, every mode, fast corner              +0.067 ns; +0.134 ns typical, +0.234 ns slow
Slew, capacitance and fanout               none over at any corner
Clock pin slew, typical                    85 ps (limit 150 ps)
Port registers against the mean arrival    0.12 ns (limit 0.5 ns); ``clk`` at 2.28 ns, slow
Static IR drop at full-load power          0.87% (10.4 mV) on each rail (limit 1.6%)
DRC (main rules), LVS, routing, antennas   no violation
Standard-cell power, full load             103.27 mW; paused 6.1%, quarter rate 32.6%
Flops behind clock gates                   98.62% of 21,284
Throughput and verdict latency             9.479 cycles a node at three engines; 32 cycles
Coverage and mutants                       99.55% lines, 99.23% branches; 27 of 30 and 19 of 20
Placed cells                               128,954 standard cells and 15 macros
Die                                        3118.56 × 2090.34 µm, 62.0% utilization
=========================================  ==========================================================

Open items
==========

The following items stay open in this release, each with its figure and
cause.

* Mutants 12 and 91 (lost resets of flags that load at every clock edge, so
  any legal reset clears them), 15 (a longer opening of the verdict's clock
  gate, which no port shows) and 26 (the scan guard's clear, which the
  project's scan check covers on the netlist) survive. Mutants 28 and 106 of
  the walk sequencer are caught by the tamper run's narrow tree.
* The random-start reset runs hold only with a seed that starts the reset
  synchronizers at 1 in the RTL and in the mutant check's netlist, because the
  simulator applies an asynchronous reset only on its edge. Seed 13 does so now;
  a later RTL change can need another seed.
* The root-notice cost at full load (no cycle with ``ntc_ready`` low on trees
  of depth 3) rests on the workload's notices, which carry few whole updates.
  The same stream at depth 4 or more is not run. Rewalks held back under a long
  stream of updates to one level-1 node are not measured. No bench run reads
  REWALK_COUNT between a root notice's transfer and its application. All five
  cases of review case R22's case file are run.
* The kit's whole DRC deck with its extra rules (``make extra-drc``), which
  sign-off leaves out at this size, ended on the release GDS with markers only
  where the block has no say: 124 minimum densities, which the chip's fill
  must meet since the block carries no fill, and 8,704 off-grid Metal1 pin
  shapes and 2 Metal2 end-cap enclosures (M2.c1), all inside the kit's SRAM
  layouts. Sign-off's main rules report no violation.
* The 2,025 constant pins of the SRAMs take a tie cell each. A trial that
  shared them, eight pins a cell, saved 67 placed cells in all and was not
  taken.
* The block places 128,954 standard cells against the planned 115,000, with
  three engines, the lowest count allowed.

The flow's own timing lies within 27 ps of sign-off's for setup and within
10 ps for hold and slew. A port path at the typical corner reads 69 ps lower
in the flow, because the two timing sessions take its budget from different
reference registers of the mean clock arrival, whose clocks arrive 68 ps apart.
The flow errs on the safe side there, and sign-off's figure governs.
