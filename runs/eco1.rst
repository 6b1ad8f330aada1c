ECO 1: whole error-log records
==============================

Release 1.1 adds a holding register for the upper word of error-log records read over the register port,
so that a pair read LOG_LO(*k*) then LOG_HI(*k*) returns one whole record. The change is made as an ECO on
the routed, filled database of release 1.0, which make still builds and signs off unchanged. This record
follows the ECO from its patch to the sign-off of its layout.

The patch and its bench
-----------------------

``eco/eco1.patch`` adds ``rtl/its_log_hold.sv``, instantiates it at the error log's read port
(``u_error_log.u_hold``), and adds the bench cases to the ``regs`` and ``mbist`` runs. The module is kept
whole by its ``keep_hierarchy`` attribute, so that synthesis writes its cells under its own path and its
ports as nets, and its 32-bit mux sits ahead of the log's zeroing of a read during BIST. That is where the
release netlist has a net for each upper bit, the macro's read register, so the change can enter there
while the read data register's cone of release 1.0 stays as it is (review case E3).

The case in which a record lands in slot *k* between the two reads was run on both RTLs with the patched
bench (``+test=regs +seed=13``). On the release RTL it fails:

.. code-block:: text

   [103463000] %Error: its_scrubber_tb.sv:94: Assertion failed in its_scrubber_tb.fail: cycle 12933: torn pair: LOG_HI(10) reads 5000c001, 50004200 expected

On the patched RTL it passes, and the run ends BENCH PASS:

.. code-block:: text

   [100883 ns, cycle 12610] torn pair on slot 10: LOG_LO 00000000, record 5000c001d2090001 lands, LOG_HI 50004200: pair 5000420000000000, 5000420000000000 expected

All twelve runs pass on the patched RTL (``tb/run.sh``), and the torn-pair check was the only one that
failed on the release RTL, in the regs run. The other cases were each seen to fail on a broken copy of the
patched RTL, kept outside the repository:

=========================================================  =======================================================
Broken copy                                                Caught by
=========================================================  =======================================================
never emptied by BIST                                      every LOG_HI read during a BIST (mbist run)
emptied only at the start event of BIST                    the lower-word read that completes as BIST starts (E5)
not emptied when its word is used                          the second LOG_HI, LOG_HI first, the shorter response
captures on LOG_HI reads too                               LOG_HI of another slot
no slot compare                                            LOG_HI of another slot
a LOG_HI of another slot empties it                        LOG_HI of another slot
the first LOG_LO kept instead of the last                  interleaved pairs (E4), LOG_HI of another slot
never emptied by ``reg_rst_n``                             the ``reg_rst_n`` pair and the transfer points
emptied only at the ``reg_rst_n`` edge                     the transfer points 40 to 64 ns
clock gate that opens on counter events only (E2)          the pair of an idle block, the torn pair and others
no ``rst_n`` reset and no sweep                            the ``rst_n`` pair
a held answer that still starts a macro read               the new assertion ``a_held_answer`` in the log
=========================================================  =======================================================

Three single breaks were not seen by any run, each because another clear covers the same case: the
``rst_n`` reset of the valid flop alone (the sweep after the reset empties it), the sweep's clear alone
(``rst_n`` and BIST, which come before every sweep, empty it), and a capture of a read that came back
blank (BIST, the only cause of a blank read, empties it in every cycle). The bench may not look inside the
design, so the lack of a macro access on a held answer is checked by the assertion in the RTL, which the
bench's runs evaluate.

On the patched RTL the sign-off command's coverage and mutant checks (``--only
lock,design,bench,coverage,mutants``) gave 99.551% of lines and 99.234% of branches, and 27 of 30 and
19 of 20 mutants caught. The survivors are 12, 15, 27 and 91, the same four faults as release 1.0's (its
numbers 12, 15, 26 and 91), none in the changed logic. The one mutant drawn in the new module
(``reg_rst_n`` stuck at 1 in the clear) was caught by the regs run.

Synthesis and the netlist patch
-------------------------------

The patched RTL was synthesized with the release's script and settings; ``tools/synth_eco.tcl`` only adds
a hierarchical netlist beside the flat one. Synthesis gave 103,806 cells against 103,765, and the module
132 cells. ``scripts/eco_netlist.py`` reads the module and its connections from the hierarchical netlist,
finds the release net of each input by its named driver (a register or a named cell) through buffers and
inverter pairs, and takes over, for each output, the loads of the input that it stands for whose logic
reaches only the registers that the output reaches in the patched netlist. A load that reaches both stops
the script. On the release netlist it found one load of each upper bit of the read register, the one in
the read data register's cone, one load of the log's read valid, and three of the read request (the
pending flag's logic and the two clock gates of the read slot).

The layout stages
-----------------

``make eco1-layout`` runs the stages of ``flow/eco1.mk`` on ``build/flow/final/its_scrubber.odb``:

#. ``eco1_1_patch``: with every release cell locked and the fillers removed, the module's cells are added,
   its flops as their scan twins, and each is placed at the mean of what it connects to, then legalized
   into free rows. The new gate's 38 sinks get five leaf buffers of eight sinks at most. Each input is
   tapped on the nearest net of its value with room for one more load: the clock on leaves of ``clk``,
   the reset and scan enable on leaves of their trees. The 39 new flops are stitched, nearest first, into
   the chain link that passes closest to them, between two flops of the log's read register in chain 1,
   which grows from 1,303 to 1,342 flops. The changed nets are routed incrementally.
#. ``eco1_2_setup``, ``eco1_3_hold``, ``eco1_4_setup``: the release's routed repair at the slow, fast and
   slow corners, each in a session of its own, with every other cell and net of the release held by
   dont_touch, so that only the changed nets and the new cells are repaired.
#. ``eco1_5_fill``, then ``final`` and the GDS merge of the release.

The whole chain takes about two minutes. The hold pass at the fast corner found the new flops' hold at
+0.003 ns, below the flow's margin of 0.05 ns, because their clock passes the new gate and a leaf buffer
after the leaf that clocks the read register. It added 39 hold buffers on the new flops' data nets.

Cells of the ECO
----------------

========================================  =====  ===============================================
Class                                     Cells  Masters
========================================  =====  ===============================================
Flops (held word 32, slot 6, valid 1)     39     ``sg13g2_sdfrbpq_1``
Clock gate                                1      ``sg13g2_slgcp_1``
Clock leaf buffers                        5      ``sg13g2_buf_4``
Upper-word mux, 32 bits                   66     30 ``a22oi_1``, 32 ``inv_1``, 2 ``nor2b_1``, 2 ``a21o_1``
Slot compare, capture, valid, handshake   16     6 ``xnor2_1`` and 10 others
Select buffers from synthesis             10     6 ``buf_2``, 4 ``buf_1``
Hold buffers of the routed repair         39     36 ``buf_1``, 3 delay cells
Total added                               176
========================================  =====  ===============================================

No release cell was removed, moved or resized (the sign-off command's [frozen] figures), and 327 nets were
routed again: the 137 new nets, the 82 release nets whose pins changed, the hold buffers' nets and the
neighbours that the router moved. TopMetal1 and TopMetal2 are unchanged, and so are the ports, pins, pin
order, outline and placement. The clock tree gains the gate, its five leaf buffers and the 39 sinks, each
listed in the [frozen] table with its reason.

.. image:: eco1_region.png

The picture shows the changed region, about 300 µm a side, with SRAM macros at its top edge:
the patch's cells in red, its clock gate and leaf buffers in blue, the hold buffers in orange, the release
cells whose pins now read the holding register's outputs in green, other release cells in grey. It is
drawn by ``scripts/eco_picture.py`` from the two final DEFs.

Timing before and after
-----------------------

The figures below are the sign-off command's, on release 1.0 (its recording run) and on the ECO's layout.

=========================================  =========================  =========================
Figure                                     Release 1.0                Release 1.1 (the ECO)
=========================================  =========================  =========================
Setup, slow / typical / fast               +0.129 / +1.864 / +2.436   +0.129 / +1.864 / +2.436
Hold, fast / typical / slow                +0.067 / +0.134 / +0.234   +0.067 / +0.134 / +0.234
Slew, capacitance, fanout over the limits  none                       none
Clock pin slew, typical                    85 ps                      91 ps
Port registers against the mean arrival    123 ps                     123 ps
Static IR drop                             0.87%                      0.87%
Worst data slew, slow / typical / fast     0.322 / 0.187 / 0.117 ns   0.322 / 0.187 / 0.117 ns
Worst capacitance, slow                    48.1 fF (limit 64)         48.1 fF (limit 64)
Power at full load (sign-off, with SRAMs)  121.05 mW                  121.07 mW
Wire length                                10.650 m                   10.666 m
Timed endpoints                            239,485                    239,997
=========================================  =========================  =========================

Slacks are in ns, in every mode. The flow's own final timing, on its extraction with both corners
loaded, reads setup +0.103 ns and hold +0.066 ns on both layouts, beside sign-off's +0.129 and +0.067 ns;
the flow takes the typical corner only in the views. The worst data slew and capacitance lie at SRAM pins of release 1.0 in
both layouts. The worst paths of both layouts are those of release 1.0, since no path
through the new logic comes near them: the ECO's own passes saw the slow corner's worst setup slack at
+0.103 ns before and after (the flow's figure, on its extraction), and the fast corner's hold at +0.003 ns
before the hold pass and +0.066 ns after it, on a path of the release. The worst clock pin slew moved to a
flop of the holding register, whose leaf buffer (``sg13g2_buf_4``, the tree's smallest) drives eight
flops that legalization spread up to about 130 µm apart in a dense region.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 364f42d, from a clean checkout with an empty build folder, took
102 minutes for both releases. Release 1.0's layout came out with its final DEF byte for byte as before,
its sign-off run ended SIGNOFF PASS (29 checks) and its record was rewritten unchanged. The ECO's layout
came out with its final DEF byte for byte that of the trial build and of a CI run from a fresh clone.
Its sign-off run ended:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 714 s
   PASS  goals        56 of 56 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS its_scrubber_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed on the ECO's layout:

.. code-block:: text

   check_scan: PASS 17 chains of 20963 flops (lengths 1302,1342,1303,1302,1303,1303,1302,1303,1303,1302,1303,1303,1302,1303,1303,1303,81) shift the pattern in exactly their length, capture changed 1609 flops, no key word in 20963 shifted flops, key flops zero after test_mode (15 s)
   check_reset: PASS no X on 12 control outputs in 16661 samples after each reset, 8 unknown before reset, 2 s
   check_gating: PASS 98.62% of 21323 flops behind clock gates in build/eco1/flow/final/its_scrubber.def (at least 90%)
   check_floorplan: PASS utilization 62.1% of the core less the keep-out (allowed 58 to 68), 61.0% of the whole core; cells 2.513 mm2, macros 1.327 mm2
   check_tm2: PASS smallest spacing 10.000 um at (1555.2, 1550.7) um, at least 5 um (TM2.bR)
   check_pin_labels: PASS VDD 3 north, VDD 3 south, VSS 3 north, VSS 3 south, 12 labelled TopMetal2 supply pins
   check_power: PASS full load 103.28 mW, paused 6.1% (15%), quarter 32.6% (35%), walk-independent 10.2% (13%)
   check_equiv: PASS, build/eco1/flow/final/its_scrubber.v equals the RTL, proved in 29 s
   check_views: PASS

The equivalence line printed the netlist's path with the build folder's link resolved, an absolute path of
the machine; it is quoted here relative to the checkout, as the check now prints it.

The views of the ECO's layout were built and checked as release 1.0's: the models give the flat
timing's port slack within 6.1 ps at every corner, and OpenSTA reads every view back.

The release run, ``signoff run signoff/its_scrubber_eco1.toml --release``, ran on the same build at
ebac228, which adds only the record, and took 29 minutes (excerpt in ``eco1_release_excerpt.txt``):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 978 s
   PASS  goals        56 of 56 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS its_scrubber_eco1: 31 passed; not applicable: rebuilt, levels, faults

.. image:: its_scrubber_eco1.png

The layout of release 1.1, drawn by ``make eco1-image``, looks as release 1.0's at this scale.

Not run on the ECO's layout: the kit's extra DRC rules (``make extra-drc``), which sign-off leaves out at
this size and which ran once on release 1.0's layout.
