=============
Release 1.1
=============

This is version 1.1 of the integrity-tree scrubber ``its_scrubber``. It adds
one function to release 1.0: a read of LOG_LO(*k*) holds the upper word of the
same error-log record for the LOG_HI(*k*) read that follows, so that a pair of
reads returns one whole record however many records arrive between them. The
interface, section Reading a record, gives the rules. Ports, pins, outline,
register addresses, reset values and timing budgets are those of release 1.0.

Release 1.1 is made as an ECO on the routed, filled layout of release 1.0. Its
RTL and testbench change is the patch ``eco/eco1.patch``, which make applies to
a copy of the sources, and its layout stages add the new logic to the release
database with every release cell left in place. Release 1.0 stays as it is,
and make still builds and signs it off.

The release layout is the one that make builds from commit 364f42d. There,
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty
build folder rebuilt the layouts of both releases (release 1.0's final DEF byte
for byte as before), ran the sign-off command on both configurations, every
check of the project's own on both layouts and the power reports, and built the
views of both. The sign-off run of release 1.1 (configuration
``its_scrubber_eco1``) ended SIGNOFF PASS with 30 checks passed and recorded its
figures, and the sign-off command's release run on that build, at commit
ebac228, which adds the record, ended SIGNOFF PASS: all 31 checks that apply passed,
the record check among them, in the four modes at the slow, typical and fast
corners, with nothing open. Every check of the project's own passed on the
same layout. Release 1.1 is signed off at the specification's targets.

.. image:: ../runs/its_scrubber_eco1.png

Deliverables
============

The views of release 1.1 are built by make from a checkout and the installed
tools, and none is committed. ``make eco1-signoff`` (part of ``make signoff``)
writes them into ``build/eco1/views/``, beside the views of release 1.0 in
``build/views/``.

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
Scan chains                     ``build/eco1/flow/reports/scan_chains.txt``      shift
Power reports                   ``build/eco1/power/power_units.txt`` and         typical, three workloads
                                ``.csv``
==============================  ===============================================  =========================

The scan chains differ from release 1.0's in one place: chain 1 holds the 39
new flops and is 1,342 flops long. Generate the test patterns of release 1.1
from its own chain list. Use the views of the release that the chip takes, and
do not mix them.

Results
=======

=========================================  ==========================================================
Item                                       Result on the layout of release 1.1
=========================================  ==========================================================
Setup, every mode, slow corner             +0.129 ns; +1.864 ns typical, +2.436 ns fast (as 1.0)
Hold, every mode, fast corner              +0.067 ns; +0.134 ns typical, +0.234 ns slow (as 1.0)
Slew, capacitance and fanout               none over at any corner
Clock pin slew, typical                    91 ps at a flop of the holding register (limit 150 ps)
Port registers against the mean arrival    0.12 ns (limit 0.5 ns); ``clk`` at 2.28 ns, slow
Static IR drop at full-load power          0.87% (10.4 mV) on each rail (limit 1.6%)
DRC (main rules), LVS, routing, antennas   no violation
Standard-cell power, full load             103.28 mW; paused 6.1%, quarter rate 32.6%
Flops behind clock gates                   98.62% of 21,323
Throughput and verdict latency             9.479 cycles a node at three engines; 32 cycles
Coverage and mutants                       99.55% lines, 99.23% branches; 27 of 30 and 19 of 20
Cells added by the ECO                     176 (137 of the patch, 39 hold buffers); none of
                                           release 1.0 moved, resized or removed; 327 nets
                                           routed again
Placed cells                               129,130 standard cells and 15 macros
Scan                                       17 chains of 20,963 flops; chain 1 holds 1,342
Timing models against flat timing          within 6.1 ps at every port and corner
=========================================  ==========================================================

The equivalence proof of the ECO's final netlist with the patched RTL passes
(``make eco1-equiv``), and so do the sign-off command's own comparisons of that
netlist with the patched synthesis and the RTL. The [frozen] check finds the
ports, pins, pin order, outline, placement and the grid on TopMetal1 and
TopMetal2 of release 1.0 unchanged, and in the clock tree only the new gate,
its five leaf buffers and the 39 new flops, which its table lists. The figures
of release 1.0's record all lie within the record's tolerance, as the ECO's
goals require. The run record *ECO 1* gives the patch, the bench runs on both
RTLs, the stages and the figures before and after.

Open items
==========

The following items stay open in this release, each with its figure and
cause. Those of release 1.0 that its note lists stay open too, with the same
figures, since the ECO touches none of them: the tie cells of the SRAMs, the
placed size against the plan, the root-notice measurement and the kit's extra
DRC rules (which were not run again on the layout of release 1.1).

* Mutants 12 and 91 (lost resets of flags that load at every clock edge), 15
  (a longer opening of the verdict's clock gate) and 27 (the scan guard's
  clear, which the project's scan check covers) survive, the same four faults
  as in release 1.0 under the numbers of the patched RTL's draw. No mutant of
  the changed logic survives.
* Three clears of the holding register are each invisible on their own in the
  bench, because another clear covers the same case: the ``rst_n`` reset of its
  valid flop (the sweep that follows every reset empties it), the sweep's clear
  (``rst_n`` or memory BIST empties it first) and the refusal of a capture from
  a blank read (memory BIST, the only cause of a blank read, empties it in every
  cycle).
* The bench may not look inside the design, so that a LOG_HI read answered from
  the held word makes no macro access is checked by an assertion in the error
  log (``a_held_answer``), which every bench run evaluates, and at the ports
  only by its shorter response.
* A LOG_LO read whose macro access falls in the first cycle of memory BIST is
  timed to that cycle by the bench, but the bench accepts either the record's
  low word or 0 for it, since the interface leaves that read's value open.
* The 39 hold buffers come from the new flops' clock, which passes their own
  gate and a leaf buffer after the leaf that clocks the read register that
  feeds them. A tap higher in the tree would need fewer, but the plan taps the
  gate on a leaf.
* The new clock leaf buffers drive flops that legalization spread up to about
  130 µm apart, which gives the block's worst clock pin slew, 91 ps against
  85 ps in release 1.0 (limit 150 ps, 130 ps aimed at).
* The random-start reset runs still rest on seed 13, as in release 1.0.
