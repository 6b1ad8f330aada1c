ECO 4: the BIST status at the fall of rst_n
============================================

Release 1.5 mends one fault that releases 1.0 to 1.4 and 2.0 share: the fall of ``rst_n`` alone clears the
whole memory BIST status at one instant while the TAP runs on, and the status crosses into ``tck`` bit by
bit. The change is ECO 4, the patch ``eco/eco4.patch`` that make applies after ``eco/eco1.patch``,
``eco/eco2.patch`` and ``eco/eco3.patch`` to a copy of release 1.1's sources, made on the routed layout of
release 1.4 with its remaining spare cells and on the metal and via layers alone. This record gives the
fault with its cause and mend, the bench case on both RTLs, the netlist and layout change, and the state of
its sign-off.

The fault and its mend
----------------------

``its_mbist.sv`` reset ``done_q``, ``fail_q``, ``fail_mask`` and ``active_q`` (running) with ``rst_n``,
asynchronously, and ``its_tap.sv`` carries the 18 status bits through ``u_status_sync``, each on its own,
bounded by ``set_max_delay 8.0``. ``trst_n`` is not involved, so the TAP goes on capturing across a reset of
the core. A capture whose ``tck`` edge meets the fall takes each changed bit old or new. After a BIST that
failed with 0x20003 it can read 0x00001, "Done, and every macro passed", or 0x00003 or 0x20001, and at a
start that still shows the previous result (0x20007) also 0x00005, 0x00007 or 0x20005. After a passing BIST
only done changes, and captures read 0x00001 or 0x00000, as they should. ECO 3's record saw the fault by
reading and left it.

Done and running still fall with the reset. Fail and the 15 fail bits are now reset from three ``clk``
stages of the core reset, ``u_mbist.result_reset_stage``, which have no reset of their own and are on no
scan chain, as the reset synchronizers are. They clear at the third ``clk`` edge after the fall, 16 to 24
ns after it and at least two cycles after done and running, which is more than the 8 ns of the crossing,
so a capture that reads done 1 reads the whole result that done marks. For up to three cycles, and the
crossing, a capture can read running 0 and done 0 with part of the old fail bits (0x20002, 0x20000 or
0x00002 after 0x20003), which the interface now lists as a reset clearing the result, and then 0x00000.
Their reset is released three cycles after the core's, long before a BIST can start. The stages need
``clk`` to run while ``rst_n`` is low, which the integration notes already require, and the 100 ns
minimum of ``rst_n`` spans twelve cycles.

The fail bits' registers run on ``clk`` rather than the controller's gated clock. The first version of the
patch kept them on the gated clock, and the first sign-off trial found why that fails (section Sign-off
below). Nothing else in the design changed.

The bench case
--------------

The crossing race bench (``tb/run_race.sh``) gained ``+test=status_reset``. Each trial runs a BIST,
passing or with the error log's BIST read data held at 1, polls MBIST_STATUS until the result reads and
lets ``rst_n`` of both copies fall alone for 100 ns while ``trst_n`` stays high and ``tck`` runs. A third
set of trials scans a second MBIST_START in while the tables initialise after a failing BIST and lets
``rst_n`` fall one cycle after the start begins, while running and the old result show (0x20007). Each
case runs with the fall 2 ns after a ``clk`` edge and 0.5 ns before the next one (7.5 ns after it). One
scan is released so that its first edge comes 1 to 47 ns after the fall, in steps of 2 ns, and the
synchronizer's first stage takes the old or the new value of each bit that changed within 8 ns, every
combination in turn. A capture after the fall must not read done with fail bits other than the result's,
fail bits that the result lacked, or running where none showed at the fall, and a later capture must read
0x00000 in both copies. A trial fails too when its times differ from the calibration or when the start does
not wait for the initialisation, and each case fails at a phase where no scan met a change.

``make eco4-cases`` runs the case on release 1.4's RTL with ECO 4's bench, where it must fail with the
bench's own FAIL line, and on the patched RTL, where it must pass. In ``make signoff`` at 7e574cb, on the
final patch, it gave (the first version of the patch gave the same counts):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Release 1.4's RTL
     - Patched RTL
   * - ``run_race.sh +test=status_reset``
     - fails: 262 of 334 trials pass, 72 fail
     - 238 of 238 pass

Every failure on release 1.4's RTL is a capture sampled 1 to 7 ns after the fall, 18 at each offset, all
after a failing BIST or at the start. After a failing BIST it reads 00001, 00003 or 20001, and at the start
00001, 00003, 00005, 00007, 20001 or 20005, each of them done beside a part of the result:

.. code-block:: text

   ERROR: tb/its_race_tb.sv:121: 3514823.0 ns: copy A: capture 20, sampled 1.0 ns after rst_n fell after a failing BIST, reads 00001: done with fail bits other than the result's (status 20003 at the fall)

On the patched RTL the scans met done and running at 1 to 7 ns after the fall, and the fail bits at 23 to
29 ns with the fall 2 ns after an edge and at 17 to 23 ns with the fall 7.5 ns after one, the third edge in
each case. Captures after the fall read 00001, 00002, 20000, 20002, 20003, 20006, 20007 and 00000, and every
trial ended at 00000. The calibration put done 41,638 ns after the release of ``tck`` for MBIST_START, and
at the start the second MBIST_START at the core 1,576 ns after done and the end of the initialisation 4,088
ns (511 cycles) after it, as in ECO 3's case.

Netlist change and the choice of spares
---------------------------------------

The change needs three flops and a driver for the 16 reset pins that the stages take over. Release 1.4's
spare groups near the BIST controller still hold both, so the change is made on the metal and via layers
alone. ``eco/eco4_netlist.tcl`` gives it on release 1.4's netlist: the three stages on spare flops, the
first with D from a net of the core reset's buffer tree, all three on one ``clk`` leaf, their reset pins
held high and their scan pins low, two spare ``buf_4`` that drive eight and eight fail-bit reset pins from
the third stage, 16 reset pins moved (``fail_mask[0]`` to ``[14]`` and ``fail_q``), and the 15
``fail_mask`` registers renamed from ``$_DFFE_PN0P_`` to ``$_DFF_PN0_``, as synthesis of the changed RTL
names them. The metal ECO script ``flow/scripts/metal_eco.tcl`` gained flops left out of the chains and
pins held low for this change, and makes it with ``ECO_NAME=eco4`` in the scratch session of release 1.4:

.. code-block:: text

   eco4: eco4_result_reset_low on spare_g056_clkbuf, 61.1 um from its place
   eco4: eco4_result_reset_high on spare_g057_clkbuf, 175.4 um from its place
   eco4: u_mbist.result_reset_stage[0]$_DFF_P_ on a spare flop, 96.4 um from its place
   eco4: u_mbist.result_reset_stage[1]$_DFF_P_ on a spare flop, 3.8 um from its place
   eco4: u_mbist.result_reset_stage[2]$_DFF_P_ on a spare flop, 167.9 um from its place
   eco4: 9 pins held by 4 tie cells of the release
   eco4: 5 spare cells taken, 22 nets changed

The spares come from groups 56 and 57. The three reset pins take two tie-high cells 59 to 79 µm away, and
the six scan pins two tie-low cells 100 to 245 µm away, all placed by release 1.4. The router's DRC and
antenna reports of the stage are empty, and the flow's final timing reads setup +0.103 ns and hold +0.066
ns, as on release 1.4. The chain list is release 1.4's, in the same order, with the 15 renamed flops.

.. image:: eco4_change.png

The picture shows the change over the die, drawn with the commands of ``make eco4-image`` from the final
DEF: the five spares taken in blue, the tie cells in green and the wiring of the 22 changed nets in red,
over the release's cells in grey and the SRAM macros. The BIST controller and its spares lie south of the
middle SRAM columns, as in ECO 3.

The final netlist is proved equal to the patched RTL (``make eco4-equiv``), with clock gates read as the
enables of their registers as for ECO 3. Synthesis of the changed RTL gives the fail bits enables instead of
the four clock gates that the layout keeps, so the layout holds four gates more than synthesis, and
``tools/equiv.sh`` is given ``--extra-layout-gates 4``. With 3 the count check failed. On the final patch:

.. code-block:: text

   check_equiv: layout: clock gates read as enables: 1966 synthesized, 1970 in the layout, 4 more expected in the layout
   check_equiv: layout: registers without a pair: 1966 synthesized, 2365 in the layout, 395 spares
   check_equiv: PASS, build/eco4/flow/final/its_scrubber.v equals the RTL, proved in 42 s

The 395 spare registers are release 1.4's 398 less the three taken.

Sign-off
--------

The first sign-off trial failed in the mutant check, whose run with no mutant must pass before any mutant
is judged. The resets run, from its random start state with seed 26, ended with:

.. code-block:: text

   MBIST_STATUS 3553a after trst_n from the start state

The mutant check reads the design in two states, so the three stages started at 0 and the fail bits'
reset never fell. The fail bits were then on the controller's gated clock, which was stopped, so no clock
edge came to clear them either, and the random fail bits of the start state stayed in MBIST_STATUS. The
fail bits were moved to ``clk``, where the first edge clears them while the stages hold the reset low. The
layout is made by the netlist script alone and did not change, since it keeps the fail bits' clock gates,
and the equivalence proof above is that of the final patch. The mutant check's trial then passed, with the
same four survivors as on release 1.4.

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of 7e574cb, after ``make ci-layouts`` had rebuilt the
six earlier layouts byte for byte and ECO 4's as 371af924, ended **SIGNOFF PASS** for ECO 4 (configuration
``its_scrubber_eco4``, 30 checks, goals 16 of 16, [frozen] 12 of 12) and ``make eco4-cases`` as above. DRC
and LVS found nothing, with the kit's extra rules left out as for every release since 1.1. [frozen] counts
20 cells added and removed (the five spares that take the change's names and the 15 renamed registers),
none moved or resized, and 22 nets routed again. Lines 99.64% and branches 99.42%, mutants 27 of 30 and 19
of 20 (survivors 11, 14, 27 and 91, as on release 1.4), and the bench's 24 gate-level runs passed.

Of the project's checks in that run, the scan check failed on ECO 4's layout: ``3 scan flops are on no
chain``, the three stages, which it did not know as plain flops. The check now counts a scan flop off the
chains whose scan enable is tied low as a plain flop and names it (commit f252d36), and fails again when the
first of them takes its data as scan enable (``make check-scan-bad-plain``: ``1 scan flops are on no
chain``). ECO 4's own checks and power reports ran again at f252d36 in the same checkout and passed: the scan check
shifts 17 chains of 20,964 flops with 262 spares and the 3 stages apart, the reset check finds no X after
each reset, 97.41% of the flops are behind clock gates, full-load power is 103.29 mW, and the equivalence
proof passed. Its views
compare with release 1.4's (``make eco4-compare-views`` there) equal in size, pins, pin shapes, pin order and
the TopMetal1 and TopMetal2 obstructions. Metal2 to Metal5 obstructions change by at most 317 µm² a layer,
no pin capacitance changes, and the largest arc change is the ``trst_n`` setup to ``clk``, 36.5 ps less at
the slow corner.

The figures below are the sign-off command's, on release 1.4 (its recording run at 436f2ef) and on ECO 4's
layout.

=========================================  =========================  =========================
Figure                                     Release 1.4 (ECO 3)        Release 1.5 (ECO 4)
=========================================  =========================  =========================
Setup, slow / typical / fast               +0.129 / +1.863 / +2.436   +0.129 / +1.863 / +2.436
Hold, fast / typical / slow                +0.068 / +0.137 / +0.234   +0.068 / +0.137 / +0.234
Mean ``clk`` arrival (ns), slow/typ/fast   2.2814 / 1.4610 / 0.9882   2.2814 / 1.4610 / 0.9882
Static IR drop                             0.86%                      0.86%
Standard-cell power (sign-off)             111.56 mW                  111.58 mW
Synthesized cells                          103,995                    103,926
=========================================  =========================  =========================

Slacks are in ns, in every mode. The flow's own final timing on its extraction reads setup +0.103 ns and
hold +0.066 ns on both layouts. The synthesized count is that of the patched RTL's own synthesis, the
sign-off command's reference; the layout keeps release 1.4's cells.

Survivors and weaknesses
------------------------

- The layout step of ``make eco4-equiv`` reads clock gates as the enables of their registers, so a
  register's data is not compared where its clock gate is shut, and it allows exactly four gates more in
  the layout than in synthesis. The fail bits run on ``clk`` in the RTL and behind their clock gates in the
  layout.
- The race case models a late arrival as the old or the new value at one edge, as the earlier cases do, not
  as a value that settles later.
- The case lets ``rst_n`` fall at two phases of ``clk`` (2 ns and 7.5 ns after an edge) and races only the
  first copy's synchronizer; other phases follow from the same three edges but are not run.
- The three stages have no reset, so until ``clk`` has run three edges after power-up the fail bits' reset
  is unknown; the bench's first reset and the random-start runs cover it, and a part must run ``clk``
  during ``rst_n`` as the integration notes ask.
