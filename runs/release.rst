Release run
===========

Release 1.0 is the layout that the flow builds at commit 2ab9c6e. This record follows the runs that
judged it, from a clean checkout, in the order they were made.

Build from a clean checkout
---------------------------

A fresh clone of 2ab9c6e, with ``build/`` on an empty folder, ran ``make final`` and then ``make
signoff``. The flow took 6 minutes to the GDS, and its final DEF equals byte for byte the one that the
flow had built in the working copy. ``make signoff`` built the views and ran the project's own checks,
the views' checks and the power reports; every one of them passed:

.. code-block:: text

   check_scan: PASS 17 chains of 20924 flops (lengths 1302,1303,1303,1302,1303,1303,1302,1303,1303,1302,1303,1303,1302,1303,1303,1303,81) ...
   check_reset: PASS no X on 12 control outputs in 16661 samples after each reset, 8 unknown before reset, 2 s
   check_gating: PASS 98.62% of 21284 flops behind clock gates in build/flow/final/its_scrubber.def (at least 90%)
   check_floorplan: PASS utilization 62.0% of the core less the keep-out (allowed 58 to 68), 60.9% of the whole core; ...
   check_tm2: PASS smallest spacing 10.000 um at (1555.2, 1550.7) um, at least 5 um (TM2.bR)
   check_pin_labels: PASS VDD 3 north, VDD 3 south, VSS 3 north, VSS 3 south, 12 labelled TopMetal2 supply pins
   check_power: PASS full load 103.27 mW, paused 6.1% (15%), quarter 32.6% (35%), walk-independent 10.2% (13%)
   check_equiv: PASS, .../build/flow/final/its_scrubber.v equals the RTL, proved in 32 s
   check_views: PASS

Its sign-off step stopped at once, since it was given ``--release --record`` together, which the
sign-off command refuses (``CI and releases compare figures with the record; write it in a run of
your own``).

Recording and release runs
--------------------------

=========  ==============================================================  ==========================================
Commit     Run                                                             Result
=========  ==============================================================  ==========================================
2ab9c6e    ``--only bench,size,placement,slack,power,routing --record``    6 checks pass; 19 figures recorded
29f990a    ``--release``                                                   stopped by hand once the mutant check's
                                                                           run without a mutant had failed the
                                                                           resets and regs runs (seeds 41 and 22)
3c1f4f6    ``--release``                                                   29 checks pass; record fails: 5 figures
                                                                           (timed endpoints, exceptions, excepted
                                                                           endpoints, longest max delay, engine
                                                                           node cycles) were not in the record
61d1d3e    ``--release``, beside a CI run and the extra DRC rules          stopped by the kernel's out-of-memory
                                                                           killer after 18 minutes (13 GB)
61d1d3e    ``--release``, beside the extra DRC rules only                  SIGNOFF PASS, 30 checks pass
=========  ==============================================================  ==========================================

The commits after 2ab9c6e change no input of the layout: documents, the record and the two random-start
seeds of the testbench. The layout of each run is therefore the one of
2ab9c6e, rebuilt from the stages' content stamps.

The last run ended as follows (``runs/release_excerpt.txt`` keeps every check line):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 1147 s
   PASS  clocks       44 of 44 items passed, 1341 s
   PASS  ir           2 of 2 items passed, 1440 s
   PASS  lvs          13 of 13 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS its_scrubber: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures, which the record check held within 2% of the record: setup +0.129 ns and hold +0.067 ns, clock pin slew 85 ps at
the typical corner, port registers within 0.12 ns of the mean arrival, IR drop 0.87%, lines 99.41%
and branches 99.13% covered, mutants 26 of 30 and 18 of 20. The run took 29 minutes.

Release run at fbca764
----------------------

The landing of 4916f83 did not pass its continuous integration: the machine's disk had filled with the
build folders of earlier runs, and the flow's routed repair failed to write its database. With the disk
cleared, ``make ci`` passed from a fresh clone of 4916f83 with an empty home in about 20 minutes. The commits
that followed change no input of the layout. They add the two remaining cases of review case R22 to the
half_update run and a narrow tree to the tamper run, which catches mutants 28 and 106 (run record
*Testbench, coverage and mutants*), the read-back of the views in the open timer (run record *Hand-off
views*), the split of the extra DRC rules into parts, and documents.

At 953cf7a, ``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder. The flow rebuilt the
final DEF byte for byte as at 2ab9c6e, and the GDS too but for the date fields of its records. The
views, their checks and the read-back passed, the whole sign-off run ended SIGNOFF PASS with 29 checks
(the record check not applicable in a recording run) and rewrote ``runs/signoff.csv`` with the same
24 figures, and every project check and the power reports passed, in 48 minutes. The release run on
that build at fbca764 (``signoff run --release``, excerpt in ``release_excerpt.txt``) ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 953 s
   PASS  lvs          13 of 13 items passed, 1613 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS its_scrubber: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout figures are those of the first release run: setup +0.129 ns and hold +0.067 ns, clock pin
slew 85 ps at the typical corner, port registers within 0.12 ns of the mean arrival, IR drop 0.87%.
Lines are 99.55% and branches 99.23% covered, and 27 of 30 and 19 of 20 mutants caught; the survivors
are 12, 15, 26 and 91. The run took 27 minutes.

The kit's extra DRC rules
-------------------------

``make extra-drc`` runs the kit's whole DRC deck on the release GDS: the rule tables and the density
rules in four parts, then the extra rule deck, which sign-off leaves out at this size
(``[decks] extra_rules = false``). The first run was started at 09:23 on the merged GDS of the clean
checkout's build (the same file, byte for byte, as the flow's), beside the runs above. Every rule table
and the density rules had written their results by 11:13. The extra rule deck, which runs on one core,
had not written its result when the session that ran it ended, after 2 h 30 min. It was started again
alone on the same GDS (``make extra-drc-maximal``, eight threads asked for), where it kept one core busy
and ended after 2 h 57 min (10,627 s), with 2 markers of its 292 rules:

.. code-block:: text

   its_scrubber_its_scrubber_sg13g2_maximal: 2 markers
     rule M2.c1: 2
     cell RM_IHPSG13_2P_ROWDEC6:m135: 1
     cell RM_IHPSG13_2P_ROWDEC6:m45: 1
     inside an SRAM macro: 2 of 2

Both are rule M2.c1 (Metal2 end-cap enclosure of Via1, 0.05 µm) on the same via of the row decoder
cell inside the kit's dual-port SRAM layout, once in each of the two orientations in which the four
256x32 macros are placed. The block's own shapes have none.

``scripts/drc_summary.py`` counts the markers of a run by table, rule and cell, and tells those inside
an SRAM macro from the placed DEF and the macros' LEF. On the first run it reported the extra rule deck
as not ended, since its log was newer than any result it had written. Of the 39 rule tables, two
reported markers:

==============  =======  ==================================================================
Table           Markers  Rules and place
==============  =======  ==================================================================
density         124      M2Fil.h 34, M5Fil.h 32, M3Fil.h 25, M4Fil.h 20, M1Fil.h 5, and the
                         global minimum densities AFil.g, M1.j to M5.j, TM1.c and TM2.c once
                         each
offgrid         8,704    metal1_pin_Offgrid, all 8,704 inside SRAM macros: 1,024 in the cell
                         of the 64x64 macro and 512 in that of the 512x32 macro, and 1,024 in
                         each of the seven placed 256x64 macros
==============  =======  ==================================================================

Every density marker is a minimum density of a layer, over the whole layout or over an
800 x 800 µm window. The block carries no metal or active fill, as the integration notes say,
so these rules can be met only after the chip's fill. The off-grid markers are Metal1 pin
shapes of the kit's own SRAM layouts, whose edges lie off the 5 nm grid in the macro
(for example at x = 687.481 µm in the 64x64 macro); the block's own shapes have none. The
other 37 tables (activ, nwell, gatpoly, cont, metal1, metaln, via1, vian, topvia1, topvia2,
topmetal1, topmetal2, the filler tables, latchup, pin, angle and the rest) reported none.
Sign-off's main rules report no violation.
