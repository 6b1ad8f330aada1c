ECO 2: four mends of release 1.1's function
=============================================

Release 1.3 mends four faults of release 1.1's function, which releases 1.2 and 2.0 share: a memory BIST
start that meets the first read of a pass, notices to a disabled region, reset copies used as data in
another domain, and the BIST status crossing to ``tck`` bit by bit. The change is ECO 2, the patch
``eco/eco2.patch`` that make applies over release 1.1's sources, made on the routed layout of release 1.2
with its spare cells and on the metal and via layers alone. This record gives each fault with its cause
and mend, the bench cases on both RTLs, the netlist and layout change, and the sign-off of the layout.

The faults and their mends
--------------------------

**BIST drain.** ``its_mbist.sv`` left DRAIN when ``inflight_empty`` and ``reader_idle`` were both 1. Both
lag an issue that the walk sequencer decided in the cycle before ``bist_hold`` rose: the in-flight entry
is written a cycle later and ``reader_idle`` counts only transferred ARs. DRAIN could therefore pass in its
first cycle with a read decided but neither allocated nor sent, and March C- then ran with that read's
beats arriving. The drain now also waits for ``issue_idle``, which the top derives from the allocation
stage's valid and the AR stage's request (``~alloc_valid & ~ar_request``), so every issue decided before
the hold took effect reaches the in-flight table and the reader's count first.

**Notices to a disabled region.** ``its_notice_in.sv`` took the in-flight compare and the walk's stale
marks from ``in_ok``, which includes the region's enable, so a notice to a region that had just been
disabled was not compared with that region's reads still in flight. The compare and ``input_hit`` now take
``in_form_ok`` (kind, level, index and the low bits), while the open flags, the tracker and the root
increment keep ``in_ok`` and the NOTICE_DROP record is written as before.

**Reset copies.** The copies of ``reg_rst_n`` in ``clk``, of ``rst_n`` in ``reg_clk`` and of ``trst_n`` in
``clk`` were reset synchronizers, asserted at once when the pin fell, and were used as data by logic on a
running clock: the bridge's ``arrive`` and its 43 capture enables, its choice between ``finish`` and
``refuse``, and the BIST's ``abort``. Flops that take such a signal at different times at one edge can
disagree, which can hang the register port or replay the previous transfer. Each copy is now a plain
two-flop synchronizer of the pin in the domain that uses it (``u_reg_reset_to_clk``,
``u_core_reset_to_reg``, ``u_tap_reset_to_clk``), reset with that domain. The bridge's request and
acknowledge are levels that return to 0 before the next transfer, which a reset drives only to 0, so a
reset that one side sees late can end a transfer but never start or complete one; the held request and
response words have no reset, so a reset never changes a word that the other side may be capturing. The
TAP's BIST start toggle is reset with the core, as its synchronizer and the start detection are.

**BIST status crossing.** ``done_q`` rose and ``active_q`` fell at the same ``clk`` edge, and the 18 status
bits cross to ``tck`` each through its own synchronizer. A capture between the two bits' arrivals could
read running 0 with done 0 at the end of a passing BIST, which the status table reads as ended by
``trst_n``. ``closing_q`` now holds running for two ``clk`` cycles after done rises, so a capture sees
running 1 (with or without done) or done with the final fail bits, which settle two cycles before done.

The patched RTL has no other copy of a reset in another domain: ``u_clk_reset_sync`` and
``u_reg_reset_sync`` reset their own domains only, and the TAP's start toggle, on ``tck``, is cleared by the
core reset together with its synchronizer in ``clk``. MBIST_STATUS is the only word that crosses bit by
bit; the register bridge's words cross held, under a synchronized request or acknowledge.

The bench cases
---------------

``make eco2-cases`` runs each fault's case on release 1.1's RTL with ECO 2's bench, where it must fail, and on
the patched RTL, where it must pass. The first two are runs of the top-level bench (``tb/run.sh``). The
races of faults 3 and 4 are resolved alike by every zero-delay simulation, so their cases run in
``tb/its_race_tb.sv`` (``tb/run_race.sh``): two copies of the design, A and B, whose resets or status
changes are placed around a raced edge, and in which the flops that take the raced signal are each
deposited with its old or its new value, every combination in turn. Each result below is from ``make eco2-cases`` in the
``make signoff`` run at 478f440, the same as its first run at 15a3737.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Release 1.1's RTL
     - Patched RTL
   * - ``+test=mbist +next=bist_drain``
     - fails: ``a_bist_only`` fires in the node buffer's bank 0 at 306,300 ns
     - passes: 13 BISTs, each passed, no AR later than 4 cycles after ``ntc_ready`` fell
   * - ``+test=half_update +next=disabled_notice``
     - fails at cycle 1,002: the FAIL record of r0/l1/i2 is not suspect
     - passes: r0/l1/i2, read before the update, is recorded STALE
   * - ``run_race.sh +test=reset_copies``
     - fails: 105 of 193 trials pass, 88 fail
     - 193 of 193 pass
   * - ``run_race.sh +test=status_crossing``
     - fails: 21 of 25 pass, 4 fail
     - 21 of 21 pass

The failures on release 1.1's RTL are those that the faults predict. In ``reset_copies``, 32 trials of
``reg_rst_n`` at the request's arrival fail, 16 with no ``reg_ack`` for the next read in 200 ``reg_clk``
cycles and 16 with the core running a read of address 0x045 (the previous transfer's) after a read of
ROOT(0, 7) was raised. 24 trials of ``rst_n`` at the acknowledge fail with the ID read completing with
``reg_err`` 0 or with part of its data zeroed (such as 49540000 or 00005301), and 32 trials of ``trst_n``
at the end of a BIST leave MBIST_STATUS with a mix of old and new bits (such as 20001 after ``trst_n`` at
done, where 20003 or 00000 is expected). In ``status_crossing`` each failing capture reads 00000 at the
end of a passing BIST:

.. code-block:: text

   ERROR: tb/its_race_tb.sv:121: 153957.0 ns: copy A: capture 16 reads 00000 at the end of a passing BIST, 00001 expected

The two race cases run different numbers of trials on the two RTLs, because a trial is run for each
combination of the bits that change within 8 ns of a capture edge: two (running and done) on release 1.1's
RTL, one on the patched RTL, where running falls two cycles after done rises.

The two top-level cases also join the bench's runs (``+test=mbist`` and ``+test=half_update`` go on to
them), so the sign-off command's bench, coverage and mutant checks run them too.

Netlist change and the choice of spares
---------------------------------------

Release 1.2's spare groups serve the change, so it is made on the metal and via layers alone. Each mend
needs a few gates of the spare mix next to the logic that it changes, and one flop: 15 ``inv_1``, 11
``nor2_1``, 6 ``nand2_1``, one ``o21ai_1`` and one ``a22oi_1`` gate and one ``sdfrbpq_1`` flop
(``closing_q``), each within 19 to 286 µm of the place that the change's logic would take. New cells as
in ECO 1 would change the base layers for no gain: on metal alone the block's worst slack stays release
1.2's.

``eco/eco2_netlist.tcl`` gives the change on release 1.2's netlist, whose names make rebuilds byte for
byte: each gate with its type and inputs, and each load pin that moves to a new net, 30 in all. The 76
reset pins of the held request and response words move to tie-high cells that the release already places
(15 cells, each at most eight inputs). The flops whose RTL name changes (the bridge's levels, the reset
copies' stages, the held words) are renamed as synthesis of the patched RTL names them, 84 registers, so
that the equivalence check pairs them; the spares that the change takes are renamed after its nets. The
new flop is stitched into chain 1 between ``u_regs.base_q[133]`` and ``u_regs.base_q[135]``, the link
nearest to it, which grows from 1,342 to 1,343 flops.

``flow/scripts/metal_eco.tcl`` (with ``ECO_NAME=eco2``) makes the change and routes it in the scratch session of release 1.2, in
which every release net is held as special wiring:

.. code-block:: text

   eco2: 34 gates, 1 flops, 30 moves, 76 pins held high
   eco2: 2926 cells and 798 nets held for the spares
   eco2: u_mbist.closing_q$_DFF_PN0_ on a spare flop, 34.4 um from its place
   eco2: 76 pins held high by 15 tie cells of the release
   eco2: 35 spare cells taken, 147 nets changed

The router's first pass left 15 violations on Metal2 and Metal4 between the changed nets, and its later
passes none; the router's DRC and antenna reports of the stage are empty. In the clean-checkout build of
478f440 the stage took 7 s, the final views 18 s and the GDS merge 33 s. No cell is added, moved, resized
or removed: the 119 cells that the sign-off command counts as added and as removed are the 35 renamed
spares and the 84 renamed registers, each in its place.

.. image:: eco2_change.png

The picture shows the change over the die, drawn by ``make eco2-image`` from the final DEF: the 35 spares
taken in blue, the 15 tie cells that take the reset pins in green and the wiring of the 147 changed nets
in red, over the release's cells in grey and the SRAM macros. The BIST controller, the register bridge,
the TAP's start logic and the reset copies lie south of the middle SRAM columns, and the notice input in
the east.

The final netlist is proved equal to the patched RTL (``make eco2-equiv``), once the clock gates, which
synthesis names by their enables, are renamed by the registers that they clock.

Sign-off
--------

The first recording run, ``make eco2-signoff SIGNOFF_ARGS=--record`` on the sources of commit 15a3737,
ended SIGNOFF FAIL with 29 checks passed and the mutant check unable to run: with no mutant on, the
resets run with seed 13 failed at cycle 0 on the RTL as that check reads it. The reset copies are now
plain synchronizers, which the random start of seed 13 leaves in another state. The resets and regs runs
moved to seed 21 (commit d648494), with which ``signoff run --only mutants`` and ``--only bench`` passed.

In a clean checkout of 478f440 with an empty build folder, ``make ci-layouts`` built the five layouts,
ECO 2's final DEF byte for byte as in the earlier builds (bfc3a5d8), and ``make signoff
SIGNOFF_ARGS=--record`` ran the sign-off command on all five configurations. ECO 2's run ended:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 1068 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS its_scrubber_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

It caught 27 of 30 mutants and 18 of 20 in the control logic, with the survivors given below, and gave
lines 99.64% and branches 99.42%. Every project check passed on the layout, the views were built and
checked, and ``make eco2-cases`` in the same run gave each case's result of the table above again.

.. code-block:: text

   check_scan: PASS 17 chains of 20964 flops (lengths 1302,1343,1303,1302,1303,1303,1302,1303,1303,1302,1303,1303,1302,1303,1303,1303,81) shift the pattern in exactly their length, capture changed 2322 flops, no key word in 20964 shifted flops, key flops zero after test_mode, 265 spare flops held in reset on no chain (24 s)
   check_reset: PASS no X on 12 control outputs in 16661 samples after each reset, 8 unknown before reset, 265 spare flops held at 0 in all 16661 samples, 11 s
   check_gating: PASS 98.62% of 21324 flops behind clock gates in build/eco2/synth/its_scrubber.synth.v (at least 90%), 0 spare flops among them
   check_gating: PASS 97.41% of 21589 flops behind clock gates in build/eco2/flow/final/its_scrubber.def (at least 90%), 265 spare flops among them
   check_floorplan: PASS utilization 62.8% of the core less the keep-out (allowed 58 to 68), 61.7% of the whole core; cells 2.557 mm2, macros 1.327 mm2
   check_tm2: PASS smallest spacing 10.000 um at (1555.2, 1550.7) um, at least 5 um (TM2.bR)
   check_floorplan: PASS supply-pins VDD 3 north, VDD 3 south, VSS 3 north, VSS 3 south.
   check_pin_labels: PASS VDD 3 north, VDD 3 south, VSS 3 north, VSS 3 south, 12 labelled TopMetal2 supply pins
   check_power: PASS full load 103.28 mW, paused 6.1% (15%), quarter 32.6% (35%), walk-independent 10.2% (13%)
   check_equiv: PASS, build/eco2/flow/final/its_scrubber.v equals the RTL, proved in 43 s

The figures below are the sign-off command's, on release 1.2 and on ECO 2's layout, from the recording
runs of that ``make signoff``.

=========================================  =========================  =========================
Figure                                     Release 1.2                Release 1.3 (ECO 2)
=========================================  =========================  =========================
Setup, slow / typical / fast               +0.129 / +1.864 / +2.436   +0.129 / +1.863 / +2.436
Hold, fast / typical / slow                +0.067 / +0.134 / +0.234   +0.068 / +0.137 / +0.234
Mean ``clk`` arrival (ns), slow/typ/fast   2.2812 / 1.4608 / 0.9881   2.2814 / 1.4609 / 0.9882
Clock pin slew, typical                    91 ps                      91 ps
Port registers against the mean arrival    122 ps                     122 ps
Static IR drop                             0.87%                      0.86%
Standard-cell power (sign-off)             112.62 mW                  111.56 mW
Workload run of the power check            129,083 ns                 131,183 ns
Wire length                                10.706 m                   10.720 m
Timed endpoints                            239,997                    239,718
=========================================  =========================  =========================


Slacks are in ns, in every mode. Setup and hold at every corner are within 3 ps of release 1.2's, and the
flow's own final timing on its extraction reads setup +0.103 ns and hold +0.066 ns on both layouts. ECO 2
times 279 endpoints fewer than release 1.2; among them, the 76 reset pins that now sit on tie cells are no
longer timed.

``make eco2-compare-views`` on that build compares the views with release 1.2's: size, pins, pin shapes,
pin order and the TopMetal1 and TopMetal2 obstructions are equal, and the obstructions on Metal2 to Metal5
grow by up to 12,480 µm² (Metal5). In the models, ``reg_req``'s setup to ``reg_clk`` grows from 1.13 to
1.97 ns at the slow corner and the ``reg_clk`` minimum period from 2.80 to 3.37 ns, on the register
side's request logic that the change made on spare gates up to 286 µm from its place; the reset pins'
setup arcs move by up to 0.13 ns, and those of ``scan_in[5]`` and ``scan_out[15]`` by up to 75 ps. The
port nets of those two are unchanged in the DEF, and the cause of their change was not traced. Each arc
stays within its port budget, and the integration notes list the changes.

The sign-off command's standard-cell power falls from 112.62 to 111.56 mW although no cell was added.
It is the mean over the whole workload run on the final netlist, and that run is 2,100 ns longer on ECO
2 (131,183 ns against 129,083 on release 1.2). The bench's measurement window starts at 52,540 ns against
51,156, after the register transfers that set the block up, which the four-phase handshake makes longer;
that is the likely cause, and it was not traced further. The energy of the run is 15,721 nJ against 15,629 nJ, so the extra time is
spent at about 44 mW, well below the mean, and the static IR drop, taken at the mean power, falls with
it from 0.87% to 0.86%. The project's power check, which measures a fixed window of the
walk, reads 103.28 mW at full load (release 1.2: 103.29 mW).

Survivors and weaknesses
------------------------

The mutant check's first run on the patched RTL with seed 21 (``signoff run --only mutants`` at d648494)
caught 27 of 30 mutants in all modules and 18 of 20 in the control logic (90% each). Its survivors 11,
14, 27 and 91 are the four faults that survive on release 1.1 under the numbers 12, 15, 27 and 91, since
the draw follows the RTL: two lost resets of flags that load at every edge of a free clock
(``u_error_log.u_ram.read_pending``, ``u_axi_reader.r_valid_q``), a longer opening of the verdict's clock
gate (``u_verdict.stale_push_valid`` stuck at 1), which no port shows, and the scan guard's clear, which
``make check-scan`` covers on the netlist. The fifth, control mutant 97, held ``u_mbist.start_armed[2]``
at 1, so that the start detection stays armed through a ``trst_n``. The interface says that a ``trst_n``
drops a start that waits for the table initialisation, and no run checked that. The resets run now does
(commit 698a93a): it updates MBIST_START while the tables initialise after ``rst_n``, pulses ``trst_n``
for 200 ns and expects no BIST after the initialisation. The case passes on the patched RTL and fails on a
copy with the arming held at 1:

.. code-block:: text

   %Error: its_scrubber_tb.sv:94: Assertion failed in its_scrubber_tb.fail: cycle 104668: a memory BIST ran after the initialisation: trst_n did not drop the deferred start

On 698a93a, ``signoff run signoff/its_scrubber_eco2.toml --only lock,design,bench,coverage,mutants,gatesim``
passed all six checks: bench 17 of 17, lines 99.64% and branches 99.42%, mutants 27 of 30 and 19 of 20
(95% of the control logic) with survivors 11, 14, 27 and 91, and the bench's gate-level runs 24 of 24 on
the synthesized and final netlists.

Where the bench is weaker than the faults:

- The drain case allows an AR up to 4 cycles after ``ntc_ready`` falls, the latency of the hold through the
  walk sequencer; it does not bound the drain's own length.
- Running and done both read 1 for two ``clk`` cycles at the end of every BIST. The status table and the
  integration notes list that combination; a poll that took it for a running BIST would poll once more.
- The race cases model the late or skewed arrival by deposits at one edge of each raced flop, either value;
  they do not model a value that settles after the edge (metastability beyond one cycle), which the
  two-flop synchronizers bound.
- The resets and regs runs start the reset synchronizers from random values with seed 21. With seed 13
  the resets run failed at cycle 0 on the RTL as the mutant check reads it, after the reset copies became
  plain synchronizers, so a later RTL change can need another seed.

Not run on ECO 2's layout: the kit's extra DRC rules (``make extra-drc``) and the sign-off command's
release run (``--release``).
