=============
Release 2.0
=============

**Release 2.0 is not signed off.** It places 127,108 standard cells against the
bar of 120,750, within 5% of the specification's estimate of about 115,000.
That sign-off goal fails and stands as the open item of its sign-off run, after
fifteen layouts that were tried. Every other limit of the release is met,
among them the static IR drop, 0.799% against the 0.87% that the chip plans
around. Releases 1.0 and 1.1 stay signed off, and make still builds both byte
for byte.

This is version 2.0 of the integrity-tree scrubber ``its_scrubber``: the
function of release 1.1 laid out anew in release 1.1's footprint. The RTL and
testbench are those of release 1.1, the sources of release 1.0 with
``eco/eco1.patch`` applied to a copy. The outline, the ports, the pins and their
order, the supply pins and the straps on TopMetal2 are release 1.1's. Inside,
the layout differs from release 1.1 in three settings of its own
(``flow/v2.mk``): neighbouring SRAM pins share a tie cell, eight at most, the
scan chains are ordered again by their clock leaves once the tree is built, and
a second set of TopMetal1 straps lies midway between the core's, joined to the
grid over the Metal5 straps alone. A fourth setting takes the pins from release
1.0's floorplan. With them the layout places 2,022 fewer cells than release 1.1
in 17,211 µm² less cell area: 1,723 fewer ties and 883 fewer hold cells, against
715 more repair buffers. The run record *Area recovery* counts where release
1.1's cells come from and gives each of the fifteen layouts that were tried.

The release layout is the one that make builds from commit c5f7973. There,
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build
folder rebuilt releases 1.0 and 1.1 byte for byte and signed both off again
with their records unchanged, built the layout of release 2.0, and the sign-off
command's run on it ended SIGNOFF OPEN: 29 checks passed, the [frozen] check
among them, and of its 13 goals one failed and stands as the open item, the
placed cells.
The project's own checks of release 2.0 in that run all passed: scan through
every chain, reset X, gating, utilization, TopMetal2 spacing, supply pins,
power of the three workloads and the equivalence of the final netlist with the
patched RTL. The views were built, checked and compared with release 1.1's.

.. image:: ../runs/its_scrubber_v2.png

Deliverables
============

The views of release 2.0 are built by make from a checkout and the installed
tools, and none is committed. ``make v2-signoff`` (part of ``make signoff``)
writes them into ``build/v2/views/``, beside those of release 1.0 in
``build/views/`` and release 1.1 in ``build/eco1/views/``.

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
Scan chains                     ``build/v2/flow/reports/scan_chains.txt``        shift
Power reports                   ``build/v2/power/power_units.txt`` and ``.csv``  typical, three workloads
Comparison with release 1.1     ``build/v2/views/compare_1_1.txt`` and ``.tsv``  all
==============================  ===============================================  =========================

The scan chains are new: sixteen chains on ``clk`` of 1,305 or 1,306 flops and
one of 81 flops on ``reg_clk``, each ordered along the clock tree. Generate the
test patterns of release 2.0 from its own chain list. Use the views of the
release that the chip takes, and do not mix them.

``make v2-compare-views`` compares the abstract, the pin order and the models with
release 1.1's. The macro size, the pins and their
shapes and the pin order are those of release 1.1. The obstructions on Metal2 to
Metal5 follow the new routing, those on TopMetal1 grow by 21,276 µm² with the
inner straps, and those on Metal1 and TopMetal2 are unchanged. The models have
the same pins and arcs; the largest change of a table value is 1.23 ns in the
setup arc of ``key_data[31]`` at one corner of its table at the slow corner,
and the largest change of an input's capacitance is 52 fF more at
``key_data[3]``.

Results
=======

=========================================  ==========================================================
Item                                       Result on the layout of release 2.0
=========================================  ==========================================================
Setup, every mode, slow corner             +0.163 ns; +1.771 ns typical, +2.371 ns fast
Hold, every mode, fast corner              +0.058 ns; +0.120 ns typical, +0.223 ns slow
Engine round paths                         +0.337 ns at the worst round register; +0.163 ns at the tag compare
Slew, capacitance and fanout               none over at any corner
Clock pin slew, typical                    85 ps (limit 150 ps)
Mean ``clk`` arrival                       2.32 ns slow, 1.49 ns typical, 1.01 ns fast
Port registers against the mean arrival    0.11 ns (limit 0.5 ns)
Static IR drop at full-load power          0.799% (9.59 mV) on VSS, 0.78% on VDD (limit 0.87%)
DRC (main rules), LVS, routing, antennas   no violation
Standard-cell power, full load             103.16 mW; paused 5.9%, quarter rate 32.5%
Flops behind clock gates                   98.62% of 21,323
Throughput and verdict latency             9.479 cycles a node at three engines; 32 cycles
Coverage and mutants                       99.55% lines, 99.23% branches; 27 of 30 and 19 of 20
Placed cells                               127,108 standard cells and 15 macros (open)
Cell area                                  2,495,312 µm², 17,211 µm² under release 1.1
Scan                                       17 chains of 20,963 flops; the longest 1,306
=========================================  ==========================================================

Open items
==========

The following items stay open in this release, each with its figure and
cause. Those of releases 1.0 and 1.1 that their notes list stay open too.

* The placed cells, 127,108 against the bar of 120,750. By the run record's
  count the netlist needs about 118,500 cells before any setup repair, with the
  kit's fanout limit of eight, and setup repair placed 15,000 to 18,000 buffers
  in every layout tried.
* The sign-off command's release run (``--release``) of release 2.0: at c5f7973, on the build of the
  recording run, it ended SIGNOFF FAIL, as a release run does while any item is
  open: 30 checks passed, the record among them (27 figures within 2% of the
  recording run), and the goals failed on the placed cells alone. The kit's
  extra rules were left out, as a release run leaves them out at this size.
* The kit's extra DRC rules were not run on the layout of release 2.0, by the
  release run or by ``make extra-drc``.
* With area recovery on, the flow's own constraints read setup met where the
  functional mode missed by up to 0.49 ns. The cause was not found, and the
  release leaves area recovery off.
