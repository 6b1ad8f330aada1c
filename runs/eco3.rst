ECO 3: the BIST status at a start
==================================

Release 1.4 mends one fault that releases 1.0 to 1.3 and 2.0 share: a memory BIST start that changes a done
result clears done and the fail bits at the edge at which running rises, and the status crosses into
``tck`` bit by bit. The change is ECO 3, the patch ``eco/eco3.patch`` that make applies after
``eco/eco1.patch`` and ``eco/eco2.patch`` to a copy of release 1.1's sources, made on the routed layout
of release 1.3 with its remaining spare cells and on the metal and via layers alone. This record gives
the fault with its cause and mend, the bench case on both RTLs, the netlist and layout change, and the
sign-off of the layout.

The fault and its mend
----------------------

``its_mbist.sv`` cleared ``done_q``, ``fail_q`` and ``fail_mask`` when a start left IDLE, at the same edge
at which ``active_q`` rose, and ``its_tap.sv`` carries the 18 status bits through ``u_status_sync``, each
on its own, bounded by ``set_max_delay 8.0``. ECO 2 ordered the end of a BIST and left the start. Most
starts cannot meet a capture: a start reaches the core within about 100 ns of its Update-DR, before a scan
of MBIST_STATUS can follow, and after ``rst_n`` done and the fail bits are 0 already. A start that
reaches the core while the tables initialise at the end of a BIST waits 512 cycles and then begins while
MBIST_STATUS is polled, and a capture within 8 ns of that edge takes each changed bit old or new. With old
done and running and new fail bits, a part whose BIST failed reads 0x00001, "Done, and every macro passed".

The result now stays until running shows. The branch of the start is gone, so IDLE keeps the result.
Done falls as the controller leaves QUIET, at least two cycles after running rises, and the fail bits clear
while ``clearing`` is 1 (``run_q`` with element 0), in the first March element, which only writes, at
least two cycles after done falls. An abort clears done with the fail bits, so a ``trst_n`` during the
drain of such a start still leaves 0x00000, as the interface gives for a BIST that ``trst_n`` ended. No
other part of the status changes: the end of a BIST is ECO 2's, and the fail bits settle as before.

Two edges were looked at and left. A ``trst_n`` changes done, fail and running at one edge, but only
while the TAP is held in reset, at least 200 ns, and a capture needs more than ten ``tck`` cycles after
it. An ``rst_n`` clears the status asynchronously while the TAP runs on, so a capture that meets its fall
can take a mix; the window is the skew of the reset tree, not a ``clk`` cycle, and it is not mended here.

The bench case
--------------

The crossing race bench (``tb/run_race.sh``) gained ``+test=status_start``, release 1.3's status crossing
case with one change: the capture is timed against the start. Each trial runs a BIST, passing or with the
error log's BIST read data held at 1 as the TAP reset case does, scans a second MBIST_START in while the
tables initialise, loads IR 0x9 and polls. One scan is released so that its first edge comes 1 to 47 ns
after the start's edge, in steps of 2 ns, and the synchronizer's first stage takes the old or the new value
of each bit that changed within 8 ns, every combination in turn. Every capture must read the previous
result with running 0 or 1, or running 1 with done 0, and the second BIST must end with the right status
in both copies. The trial also fails when the second start does not wait for the initialisation or never
begins, and each half fails when no scan met a change.

``make eco3-cases`` runs the case on release 1.3's RTL with ECO 3's bench, where it must fail with the bench's
own FAIL line, and on the patched RTL, where it must pass. In ``make signoff`` at 436f2ef:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Release 1.3's RTL
     - Patched RTL
   * - ``run_race.sh +test=status_start``
     - fails: 78 of 122 trials pass, 44 fail
     - 78 of 78 pass

Every failure on release 1.3's RTL is the first capture of a scan 1 to 7 ns after the start. After a
passing BIST it reads 00000, as after a ``trst_n``; after a failing BIST it reads 00001, the pass of a
failing part, or 00000, 00002, 00003, 00005, 00007, 20000, 20001, 20002 or 20005:

.. code-block:: text

   ERROR: tb/its_race_tb.sv:121: 4293285.0 ns: copy A: capture 1 reads 00001 at the start after a failing BIST, running 0 with 20003 or running 1 expected

The two RTLs run different numbers of trials, because a trial is run for each combination of the bits that
change within 8 ns of a capture edge: up to four at once on release 1.3's RTL, and on the patched RTL
one (running, then done) or two (fail and bit 17 of the failing BIST).

The calibration on both RTLs put the second start at the core 1,576 ns after done, the end of the
initialisation 4,088 ns (511 cycles) after done and the start one cycle later. On the patched RTL the
scans met running at 1 to 7 ns, done at 17 to 23 ns and, after a failing BIST, the two fail bits at 33
to 39 ns after the start; on release 1.3's RTL they met two bits at once after a passing BIST and four
after a failing one, all at 1 to 7 ns.

Netlist change and the choice of spares
---------------------------------------

Release 1.3's spare groups serve the change, so it is made on the metal and via layers alone. The change
needs eight gates of the spare mix near the BIST controller and no flop: five ``nand2_1``, one ``inv_1``,
one ``nor2_1`` and one ``a22oi_1``, each 41 to 231 µm from the place that its logic would take. New cells
would change the base layers, and a new layout would change everything, for no gain.

``eco/eco3_netlist.tcl`` gives the change on release 1.3's netlist: three gates for ``clearing``, one for
the abort or clear that opens the fail bits' clock gates and feeds their data, two for QUIET, one for the
done hold and one for the IDLE-or-abort term of done's FINISH branch, and five pin moves. The clock-gate
enable's start term goes with one input tied high on a tie cell that release 1.3 places. The first
version of the patch kept the fail bits' data at 0 in IDLE, where their clock gates stay shut; the
equivalence check's layout step compares data pins register by register and found
``u_mbist.fail_q``'s data different from synthesis of the patched RTL, which leaves IDLE out. The patch
now gives the data as synthesis does. ``flow/scripts/metal_eco.tcl`` (with ``ECO_NAME=eco3``) makes the
change and routes it in the scratch session of release 1.3:

.. code-block:: text

   eco3: 8 gates, 0 flops, 5 moves, 1 pins held high
   eco3: 2926 cells and 798 nets held for the spares
   eco3: 1 pins held high by 1 tie cells of the release
   eco3: 8 spare cells taken, 33 nets changed

The router's DRC and antenna reports of the stage are empty, and the flow's final timing reads setup
+0.103 ns and hold +0.066 ns, as on release 1.3. No flop is added, so the scan chains are release 1.3's.

.. image:: eco3_change.png

The picture shows the change over the die, drawn with the commands of ``make eco3-image`` from the final
DEF of the clean-checkout build below: the eight spares taken in blue, the tie cell that takes the gate
input in green and the wiring of the 33 changed nets in red, over the release's cells in grey and the SRAM
macros. The BIST controller and its spares lie south of the middle SRAM columns; the one long wire runs
east to the loads of the ``trst_n`` copy in ``clk``.

The final netlist is proved equal to the patched RTL (``make eco3-equiv``). Synthesis of the patched RTL
gives some of the TAP's gated registers, ``u_tap.dr_shift[1]`` first, other data than release 1.3's
netlist where their clock gate is shut, so the layout step reads each library clock gate as the enable of
its registers (``tools/equiv.sh --gates-as-enables``) and compares their next states. The step then counts
1,970 gates read as enables on both sides and the 398 spare registers as the only others without a pair.
A copy with one gate changed still fails it. The sign-off command's own equivalence check passed with
synthesis of the patched RTL as its reference.

Sign-off
--------

In a clean checkout of 282a511 with an empty build folder, ``make ci-layouts`` built the six layouts in 10.5
minutes, the five earlier final DEFs byte for byte as in every build since their release (1.0 0d2dc196,
1.1 da79303a, 1.2 59fb8f31, 2.0 af28e965, 1.3 bfc3a5d8) and ECO 3's as ed5aed50. ``make signoff
SIGNOFF_ARGS=--record`` there ended SIGNOFF FAIL for ECO 3 on the mutant check, which could not run from
seed 21 (commit 4f11051 gives the two random-start runs seed 26 instead), and was stopped. The checkout was
then moved to 436f2ef, which changes only that seed and the schedule of ``make signoff``; ``make
ci-layouts`` there kept every stage (6 s), and ``make signoff SIGNOFF_ARGS=--record`` took ECO 3 first:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 496 s
   PASS  frozen       12 of 12 items passed, 1062 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS its_scrubber_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

[frozen] found 8 cells added and 8 removed, the spares that take the change's names, none moved or resized,
and 36 nets routed again against the bound of 66. The mutant check caught 27 of 30 mutants (90%) and 19 of
20 in the control logic (95%), and the bench gave lines 99.64% and branches 99.42%. Every project check
passed on the layout, the views were built and checked (model slack within 6.1 ps of the flat timing at
30 ports and every corner), and ``make eco3-cases`` gave the results of the table above.

.. code-block:: text

   check_scan: PASS 17 chains of 20964 flops (lengths 1302,1343,1303,...,81) shift the pattern in exactly their length, capture changed 2322 flops, no key word in 20964 shifted flops, key flops zero after test_mode, 265 spare flops held in reset on no chain
   check_reset: PASS no X on 12 control outputs in 16661 samples after each reset, 8 unknown before reset, 265 spare flops held at 0 in all 16661 samples
   check_gating: PASS 97.41% of 21589 flops behind clock gates in build/eco3/flow/final/its_scrubber.def (at least 90%), 265 spare flops among them
   check_floorplan: PASS utilization 62.8% of the core less the keep-out (allowed 58 to 68), 61.7% of the whole core
   check_tm2: PASS smallest spacing 10.000 um at (1555.2, 1550.7) um, at least 5 um (TM2.bR)
   check_power: PASS full load 103.28 mW, paused 6.1% (15%), quarter 32.6% (35%), walk-independent 10.2% (13%)
   check_equiv: PASS, build/eco3/flow/final/its_scrubber.v equals the RTL, proved in 51 s

The figures below are the sign-off command's, on release 1.3 (its recording run at 478f440) and on ECO 3's
layout (the recording run above).

=========================================  =========================  =========================
Figure                                     Release 1.3                Release 1.4 (ECO 3)
=========================================  =========================  =========================
Setup, slow / typical / fast               +0.129 / +1.863 / +2.436   +0.129 / +1.863 / +2.436
Hold, fast / typical / slow                +0.068 / +0.137 / +0.234   +0.068 / +0.137 / +0.234
Mean ``clk`` arrival (ns), slow/typ/fast   2.2814 / 1.4609 / 0.9882   2.2814 / 1.4610 / 0.9882
Clock pin slew, typical                    91 ps                      91 ps
Port registers against the mean arrival    122 ps                     122 ps
Static IR drop                             0.86%                      0.86%
Standard-cell power (sign-off)             111.56 mW                  111.56 mW
Wire length                                10.720 m                   10.723 m
Timed endpoints                            239,718                    239,718
Synthesized cells                          103,841                    103,995
=========================================  =========================  =========================

Slacks are in ns, in every mode, and equal release 1.3's to the picosecond. The flow's own final timing on
its extraction reads setup +0.103 ns and hold +0.066 ns on both layouts. The synthesized count is that of
the patched RTL's own synthesis, the sign-off command's reference; the layout keeps release 1.3's cells.

Survivors and weaknesses
------------------------

- Mutants 11, 14, 27 and 91 survive, the four faults that survive on releases 1.1 and 1.3: two lost
  resets of flags that load at every edge of a free clock, a longer opening of the verdict's clock gate,
  which no port shows, and the scan guard's clear, which ``make check-scan`` covers on the netlist.
- The resets and regs runs start from random states with seed 26. Seed 21 failed the mutant check's run
  with no mutant on at cycle 0, and ECO 2 met the same with seed 13; the cause of that dependence was not
  traced, and a later RTL change can need another seed.
- The layout step of ``make eco3-equiv`` reads clock gates as the enables of their registers, a weaker
  claim than the register-by-register comparison of data pins of the earlier releases: a register's data
  is not compared where its clock gate is shut. The gate enables themselves are compared.
- The race case models a late arrival as the old or the new value at one edge, as release 1.3's cases do,
  not as a value that settles later.
- A capture that meets the fall of ``rst_n`` can take a mix of the status bits, which the reset clears
  asynchronously while the TAP runs on. It was found by reading, not run, and is not mended here.
- At the end of the table initialisation that a start waits for, ``ntc_ready`` was seen high for one
  ``clk`` cycle before the start takes it low again, by a probe on release 1.3's RTL while the case was
  written; the logic is the same in release 1.4. A notice taken then waits in the block through the BIST,
  as the interface says of waiting notices. No run checks it.
- The unit benches of the TAP, the register bridge and the BIST controller in ``tests/periph`` are release
  1.1's. On release 1.4's RTL the register bench does not build (the bridge's reset-copy ports changed),
  the TAP bench fails 3 of its 18 checks, on the start toggle, and the BIST bench fails from its first
  start, as it does on release 1.3's RTL. They are not part of CI or of the sign-off command's bench.

Not run on ECO 3's layout: the kit's extra DRC rules (``make extra-drc``) and the sign-off command's
release run (``--release``).
