========================
The project's own checks
========================

These scripts cover what the sign-off command does not measure. Each one prints its progress and ends with
one line, PASS or FAIL with its figures, and exits non-zero on FAIL and on anything that it could not run or
read. Each has a broken input, run by ``make check-NAME-bad``, which must fail for the stated reason. Logs
and copies go to ``build/checks/``.

Scan shift and key
==================

``make check-scan`` reads the chain list that the stitching step writes
(``build/flow/reports/scan_chains.txt``) and the final netlist. Set ``SCAN_NETLIST=build/flow/5_stitch.v``
to check the netlist right after stitching instead.

The script first follows each chain in the netlist from ``scan_out`` back to ``scan_in`` through the SCD
pins, over buffers, delay cells and inverters, and compares the order with the list. It fails on a chain
that the list names and the netlist does not have, on a chain that breaks, inverts or differs from the
list, on a scan flop that is on no chain, and on a key flop (``u_key_port.*key_word*``) in the list or on
a traced chain. The specification's 17 chains are expected, 16 on ``clk`` and the last on ``reg_clk``. Since
``scan_en`` must act only in test mode, the check also fails when the test enable of a scan flop or clock
gate comes straight from the ``scan_en`` pin.

The netlist is then simulated in four states from X with the kit's cell models, in three runs that each
start with a reset in functional mode.

* Shift. ``test_mode`` rises, ``clk`` gives the five rising edges that the interface asks for before the
  first shift, and ``scan_en`` rises. Both clocks shift at 40 ns for the longest chain plus 64 cycles,
  with a pseudo-random pattern on each ``scan_in`` that is seeded by the chain number. Each ``scan_out``
  must give its pattern back after exactly the listed length, with no X. One capture pulse with
  ``scan_en`` low follows, then a second pattern, which must again come out after exactly the length. The
  capture must change at least one flop.
* Key. A key is loaded through the key port, one region of depth 1 is configured, and the first beat of
  the first node goes into an engine. The rest of the burst is held back, so the engine state holds the
  key as it was loaded. Then ``test_mode`` rises, and after the wait every chain is shifted out. The key
  flops must have held the key before and read zero after. No key word may appear in a ``scan_out``
  stream, in either bit order, or in a register rebuilt from the shifted flops by name. No key bit of 1
  that an engine state held before ``test_mode`` may still read 1, because a broken chain can hide a whole
  word but not every bit.
* Scan enable alone. The engine is loaded in the same way and the first pattern is shifted with
  ``scan_en`` high and ``test_mode`` low. No chain may give the pattern back, and no key word may come out.

=====================================  ==============================================================
Run                                    Result
=====================================  ==============================================================
Final ``its_scrubber.v`` of 8b08fd7,   PASS. 17 chains of 20,827 flops (1,296 and 1,297 on ``clk``, 85
with the scan guard, clock tree and    on ``reg_clk``) match the list and shift the pattern in exactly
hold cells                             their length. Capture changed 3,558 flops and left 160 unknown.
                                       Engine 0 held 118 key bits of 1 before ``test_mode`` and none
                                       after. Key flops zero. 41 s.
Broken link (``-bad link``) on that    FAIL as expected. The SCD of ``u_root_tmr.word_q[18]`` was moved
netlist                                past ``word_q[16]``. The trace gave 1,295 flops against 1,296
                                       listed on chain 1, and the simulation gave the pattern back after
                                       1,295 cycles.
Key flop listed (``-bad keyfile``)     FAIL as expected: ``u_key_port.key_word[0]`` listed on chain 0.
Two edges before the first shift       FAIL as expected. Chains 0 to 15 lost their first bits, because
instead of five, on a build of the     the clear had not ended.
flow at 2d0b7d8 with the scan guard,
up to ``5_stitch.v``
``5_stitch.v`` and final               FAIL. Every scan enable came from the pin. Chain 3 gave zeros. 91
``its_scrubber.v`` of 9c2fed1, RTL of  of the 118 key bits of 1 in engine 0 reached ``scan_out``. 43 s
f84c86b, before the scan guard         and 59 s.
=====================================  ==============================================================

Chain 3 stopped at the key port's ``word_received`` and ``request_q`` flops. They were scanned, but their
asynchronous clear is taken from ``rst_n`` and ``test_mode`` together, so test mode held them clear and
they passed only zeros on. Commit 182544a leaves every key port flop out of the chains. Before the scan
guard, the engine state was not cleared when ``test_mode`` rose, and the 27 key bits that did not come
out lay on chain 3 behind those flops. In a netlist copy whose nine key port flops were cleared by
``rst_n`` alone, chain 3 shifted and all eight key words came out of ``g_engine[0].u_mac_engine.state``.
With ``scan_en`` alone, no chain gave its pattern back in any of these netlists, even where every enable
came from the pin, so the pin check is what catches an enable that bypasses ``test_mode``.

Control outputs after reset
===========================

``make check-reset`` simulates the synthesized netlist and then the final one in four states from X.
Every input is held at a
known value and the three clocks run at 8, 20 and 100 ns, started apart so that no edges meet. All three
resets are asserted at their minimum lengths of the interface (100, 100 and 200 ns), and the control
outputs of each domain are watched from its release. Then each reset is asserted alone, and all three
together again, with every control output watched. The outputs are sampled just after every edge of each
clock, since nothing else changes them.

=======  ====================================================================================
Domain   Control outputs
=======  ====================================================================================
clk      ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_arid``, ``m_axi_arlen``, ``m_axi_arsize``,
         ``m_axi_arburst``, ``ntc_ready``, ``vrd_valid``, ``key_req``
reg_clk  ``reg_ack``, ``reg_err``
tck      ``tdo``
=======  ====================================================================================

The data buses (``m_axi_araddr``, ``vrd_data``, ``reg_rdata``) and ``scan_out`` are not watched, since
they are defined only with their valid or in test. The check also fails when no control output was X
before the first reset, because the run would then not have started from X. Along the way it reads ID
(0x4954_5301), expects ``reg_err`` for a request while ``clk`` is in reset, shifts IDCODE (0x2A5C_31D3)
out of the TAP, and expects ``key_req`` and ``ntc_ready`` high after the table initialisation.

=====================================  ==============================================================
Run                                    Result
=====================================  ==============================================================
Synthesized and final netlists of      PASS. No X on the 12 control outputs in 16,661 samples, 8 of
8b08fd7                                them unknown before reset. 2 s and 4 s.
Lost reset (``-bad``) on that final    FAIL as expected. With the reset of ``u_axi_reader.arvalid_q``
netlist                                tied off, 16,569 samples had X on ``m_axi_arvalid``.
Synthesized and final netlists of      PASS, with the same figures, and the lost reset failed in the
f84c86b, before the scan guard         same way.
=====================================  ==============================================================

A flop that loads a known value at every edge recovers while its reset is still asserted, so a lost reset
shows only on a flop that holds its value. With the reset of the ``reg_ack`` or ``ntc_ready`` flop tied
off, the check passed.

Clock gating
============

``make check-gating`` counts the flops behind clock gates, first in the synthesized netlist
(``build/synth/its_scrubber.synth.v``) and then in the final layout (``LAYOUT_DEF``, by default
``build/flow/final/its_scrubber.def``). The specification asks for at least 90% in the layout, and the
target fails when either share is under 90%.

A flop is behind a gate when the net on its clock pin, followed back through buffers and inverters
(by their Liberty function, which takes in the clock tree's buffers and delay cells), is driven by the
GCLK output of ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. A gate whose GATE input is held high by a tie
cell or an undriven net stops nothing, so its flops count as ungated. Every register that the timer
lists counts, plain and scan flops alike. Latches would count as flops too, but the RTL has none. The
15 SRAM macros are clocked registers as well, but they are not flops, so they are left out of the share
and reported on a line of their own.

The script prints the share and the ungated flops by clock source, by unit (the first part of the
instance name, such as ``u_inflight`` or ``g_engine[0]``) and by register group (the name without its
indices), the 30 largest groups. The RTL owners can see there where gating is missing.

Utilization
===========

``make check-utilization`` runs the floorplan check (``scripts/check_floorplan.tcl``) on the final
layout with ``CHECK_ONLY=utilization``, so that only that check is judged. It prints the utilization
over the core less the 350 um keep-out, which the plan's 62% refers to and which must lie between 58%
and 68%, beside the figure over the whole core that sign-off reports. Both count standard cells, taps and
macros and leave out fill and decap cells (LEF class CORE SPACER), as sign-off does. The whole-core figure
is only printed, to set the two side by side.

TopMetal2 spacing
=================

``make check-tm2`` measures TM2.bR in the final GDS (``LAYOUT_GDS``) with its own KLayout script: where
one TopMetal2 line is wider than 5 um and two lines run side by side for more than 50 um, they must be
at least 5 um apart. This holds in the power straps and rings as everywhere else. The script merges the
TopMetal2 drawing, pin and fill shapes (134/0, 134/2 and 134/22 in the kit's layer map) and finds the
parts wider than 5 um by an opening. It then takes every pair of facing edges within 40 um whose
projection onto each other is longer than 50 um, and keeps the pairs in which more than 50 um of one edge
lies on a wide part. It prints the smallest spacing of those pairs and fails under 5 um. Lines farther
apart than 40 um are not measured, so that case prints that no pair was found.

Supply pins
===========

``make check-supply-pins`` holds the supply pins to the specification: three TopMetal2 pins a rail (VDD,
VSS) on the north edge and three on the south. The floorplan check runs on the final DEF with
``CHECK_ONLY=supply-pins`` and fails on any other count, layer or edge. A second script then reads the
final GDS and finds each VDD or VSS label on its TopMetal2 pin shape (134/25 on 134/2), and fails on the
same counts, on a supply label on another metal, and on a TopMetal2 pin shape without a label.

Results on the final layout
===========================

These figures are from the first final layout that the flow left in ``build/flow/final`` (322,469
instances with fill, routed and merged with the kit's cells), with the checks of c677e4f.

==========================  ===========================================================================
Check                       Result
==========================  ===========================================================================
Gating, netlist             FAIL. 12,820 of 21,174 flops (60.55%) behind one of 76 clock gates. 9 of 15
                            SRAM macros are clocked through a gate.
Gating, final layout        FAIL. The same 12,820 of 21,174 flops (60.55%), traced through the 3,374
                            buffers of the clock trees.
Utilization                 PASS. 66.1% of the core less the keep-out, 64.9% of the whole core
                            (cells 2.532 mm2, macros 1.327 mm2). The placed layout read 64.0% and 62.8%.
TopMetal2 spacing           PASS. 78 TopMetal2 polygons, all wider than 5 um, and 65 facing pairs over
                            50 um. The smallest spacing is 10.000 um, between the VDD and VSS straps of
                            a pair.
Supply pins, DEF            PASS. VDD 3 north and 3 south, VSS 3 north and 3 south.
Supply pins, GDS labels     PASS. The same 12 pins, each labelled, and no other TopMetal2 pin shape.
==========================  ===========================================================================

The ungated flops are all clocked straight from a port: 8,226 from ``clk``, 85 from ``reg_clk`` and 43
from ``tck``. By unit, ``u_inflight`` has 3,086 of them, ``u_walk_seq`` 2,632, ``u_dispatch`` 929,
``u_regs`` 431, ``u_rewalk_queue`` 302, ``u_root_tmr`` 251, ``u_axi_reader`` 193, ``u_reg_bridge`` 163,
``u_node_buffer`` 132 and ``u_error_log`` 95, and the rest 140. The 30 largest groups are these:

==============================================  =====  ==============================================  =====
Register group                                  Flops  Register group                                  Flops
==============================================  =====  ==============================================  =====
``u_inflight.aligned``                          1,344  ``u_dispatch.load_data_q``                        128
``u_walk_seq.g_stack.row_aligned``                684  ``u_inflight.region``                             128
``u_inflight.own_entry``                          512  ``u_inflight.walker``                             128
``u_inflight.parent_entry``                       512  ``u_node_buffer.g_bank.u_ram.read_register``      128
``u_walk_seq.g_stack.row_child_stale``            304  ``u_walk_seq.g_stack.row_next``                   114
``u_walk_seq.g_stack.row_entry``                  304  ``u_walk_seq.g_stack.lower_link``                  82
``u_walk_seq.free_map``                           256  ``u_walk_seq.g_stack.row_region``                  76
``u_dispatch.queue_parent_q``                     224  ``u_error_log.u_ram.read_register``                64
``u_regs.counter``                                224  ``u_inflight.has_entry``                           64
``u_rewalk_queue.stage_node``                     208  ``u_inflight.last_child``                          64
``u_inflight.level``                              192  ``u_inflight.pass``                                64
``u_walk_seq.g_stack.flight``                     162  ``u_inflight.suspect``                             64
``u_dispatch.queue_addr_q``                       160  ``u_walk_seq.context_aligned``                     63
``u_regs.base_q``                                 136  ``u_dispatch.node_parent_q``                       56
``u_axi_reader.r_data_q``                         128  ``u_root_tmr.value_q``                             56
==============================================  =====  ==============================================  =====

Broken inputs
-------------

==============================  ===================================================================
Run                             Result
==============================  ===================================================================
``make check-gating-bad``       FAIL as expected. In a netlist copy, engine 0's root gate
                                (``g_engine[0].u_mac_engine.u_root_gate.u_cell``) is an
                                ``sg13g2_buf_1``. 11,145 flops (52.64%) stay behind the other 75 gates,
                                1,675 fewer than in the netlist.
``make check-utilization-bad``  FAIL as expected. In a DEF copy, every ``sg13g2_fill_4`` and
                                ``sg13g2_fill_8`` is a buffer of the same width. 93.2% of the core
                                less the keep-out, 91.5% of the whole core.
``make check-tm2-bad``          FAIL as expected. A GDS copy has two 6 um TopMetal2 lines 4 um apart
                                over 60 um in the keep-out. 1 pair under 5 um, smallest 4.000 um.
``make check-supply-pins-bad``  FAIL as expected, twice. A DEF copy without the last VDD pin gave 2 on
                                the south edge, and a GDS copy without one VDD label gave 2 labelled
                                pins on the north edge and one pin shape without a label.
==============================  ===================================================================

Note that the gating share of the clean netlist is already under 90%, so the broken copy shows the
check following the lost gate (the share falls by the 1,675 flops behind it) rather than a pass
turning into a failure. The other broken inputs fail where the clean layout passes.

Clock-path slew
===============

The flow's constraints set no ``set_max_transition -clock_path`` (a search of ``flow/constraints`` and
of the final SDC finds none), so the requirement to measure the clock-path slew at every pin of the clock
tree does not apply, and no check is built for it. If such a limit is added to the constraints, the slew
at every clock tree pin must then be measured on the final layout at each corner and mode.

Power
=====

``make check-power`` measures the standard-cell power of the three workloads of the specification
(section Workloads) on the final layout, against full load. The paused run must stay at or under 15%,
the quarter-rate run at or under 35%, and the power that does not follow the walk under 13%. Until the
flow has written ``build/flow/final/its_scrubber.v``, the check takes the synthesized netlist, without
wires and with ideal clocks, and says so. You can give another netlist with ``--netlist``.

The testbench first runs on the RTL, which prints each run's steady-state window as ``FIGURE
measure_from_ns`` and ``measure_to_ns``. It is then built once on the final netlist with the kit's cell and
SRAM models, and the three runs (``+test=workload``, ``+test=paused`` and ``+test=quarter``) go side by
side on one thread each. A harness (``scripts/activity_harness.cpp``) writes SAIF of the design over the
window alone, with its times counted from the window's start. A run must end in BENCH PASS and print the
same window as on the RTL. ``scripts/check_power.tcl`` then reads the netlist, the extracted parasitics,
the functional constraints with propagated clocks and the activity at the typical corner (1.20 V, 25 C),
and reports the power. It takes ``its_scrubber_typ.spef`` where the flow writes one, else the flow's
``its_scrubber.spef``, and with neither it estimates the wires from the final DEF's placement. Standard-cell
power is the sum of the sequential, combinational and clock groups, and the 15 SRAM macros are reported
apart. The clock figure covers the clock trees' buffers and gates, while the flops' own clock pins count
as sequential.

The issue intervals are the testbench's figures, ``node_cycles`` of the workload run and
``quarter_node_cycles`` of the quarter run. The paused run issues nothing in its window, which the
testbench checks. Full load draws *W* + *I* and the quarter run *kW* + *I*, where *k* is the workload's
interval over the quarter run's and *I* the power that does not follow the walk. With *q* the quarter run's
power over full load, the walk-independent share is therefore

    *I* / (*W* + *I*) = (*q* − *k*) / (1 − *k*)

The paused share is lower than *I*, because the notices stop in that run as well.

A run is refused when its activity covers fewer than 95% of the pins (``report_activity_annotation``),
since the other pins would be given a default activity. ``make check-power-bad`` reads the workload's
activity with the scope one level above the design (``TOP/its_scrubber_tb``), so that no pin finds its
own.

``make power`` runs the same check and keeps its reports in ``build/power``: every unit's power in
each run, split into clock tree, sequential and combinational cells with the SRAM macros apart, the
power that does not follow the walk, the clock pins that see every edge, and the notice path.
``runs/power_excerpt.txt`` keeps the largest rows.

Results on the release layout
-----------------------------

On the final layout of 2ab9c6e the activity annotated all 465,874 pins of each run, and the check
passes. Before is the layout of db6f081 (first round of gates measured on a22fb1e, second round on
82fe28c, each rebuilt in its own folder):

==========================  ===========  ==========  ==========  ===========
Figure                      db6f081      a22fb1e     82fe28c     2ab9c6e
==========================  ===========  ==========  ==========  ===========
Full load, cells            117.79 mW    109.38 mW   111.76 mW   103.27 mW
Paused (limit 15%)          13.6%        11.6%       5.8%        6.1%
Quarter rate (limit 35%)    38.8%        36.8%       32.1%       32.6%
Walk-independent (13%)      18.5%        15.8%       9.5%        10.2%
Flops behind gates          91.96%       92.83%      98.62%      98.62%
==========================  ===========  ==========  ==========  ===========

The first round put the in-flight rows, the verdict, the register file's counters, the root copies'
vote stage and the dispatch's prefetch behind gates that open for their work. The second put the walk
sequencer behind a root gate whose enable is a flop computed a cycle ahead, gave each walker's stale
marks a gate of their own, and made the notice FIFO a ring whose clock opens only for a notice, a done
or a drop. The clock pins of ``clk`` that see every edge fell from 2,926 to 717. What still does not
follow the walk is mostly the clock trunk (3.36 mW), the epoch tracker (1.23 mW) and the notice input
(1.09 mW), which serve the notices at full rate.

Earlier results
---------------

These figures are from the first final layout that the flow left in ``build/flow/final`` (the flow at
9c2fed1 on the RTL of f84c86b, 515,735 pins), with the testbench of e12cf60 and the check of a74101e. The
check of d65b1bf gave the same figures. The activity annotated every pin, and the parasitics every driver
but the 128 unused read outputs of the node buffer's port A. The netlist bench built in 15 s, the runs
took 350, 173 and 323 s side by side, and the whole check 6 min 49 s.

==========  ==========  =======  ========  =========  =======  =====  ======
Run         Interval    Cells    Internal  Switching  Leakage  Clock  Macros
            (cycles)    (mW)     (mW)      (mW)       (mW)     (mW)   (mW)
==========  ==========  =======  ========  =========  =======  =====  ======
workload    9.524       144.11   82.91     61.17      0.032    41.82  9.12
paused      no issue    44.11    33.44     10.64      0.032    21.83  0.011
quarter     37.975      76.44    50.80     25.60      0.032    29.76  2.27
==========  ==========  =======  ========  =========  =======  =====  ======

=============================  ========  ========  ======
Figure                         Measured  Limit     Result
=============================  ========  ========  ======
Paused over full load          30.6%     15%       FAIL
Quarter over full load         53.0%     35%       FAIL
Walk-independent share         37.3%     13%       FAIL
=============================  ========  ========  ======

The quarter run walks at 9.524 / 37.975 = 0.251 of full load. The check ends as follows:

.. code-block:: text

   check_power: FAIL full load 144.11 mW, paused 30.6% (15%), quarter 53.0% (35%), walk-independent 37.3% (13%), over: paused, quarter, walk-independent

The power that stays when the walk stops comes from the flops that no gate stops and from the trunk of
the ``clk`` tree that drives them. In the paused run 8,358 flops still see their clock, against the 8,354
that the gating check finds behind no gate (8,226 of them on ``clk``). Summed by unit from the instances of the paused run, the trunk's buffers draw 21.67 mW,
``u_inflight`` 8.30 mW, ``u_walk_seq`` 7.06 mW, ``u_dispatch`` 2.51 mW, ``u_regs`` 1.15 mW and the rest
3.42 mW, while the gated branches of the tree draw 0.03 mW. At full load each engine draws about 21.5 mW
and the gated branches 20.0 mW. The limits can be met only once the in-flight table, the walk sequencer
and the dispatch are behind gates that close when the walk stops, so that the trunk stops as well.

A final layout of the flow at 8b08fd7, with the scan guard (527,967 pins, run with ``FLOW_DIR`` set to
that build), gave nearly the same shares:

==========  ==========  =======  ========  =========  =======  =====  ======
Run         Interval    Cells    Internal  Switching  Leakage  Clock  Macros
            (cycles)    (mW)     (mW)      (mW)       (mW)     (mW)   (mW)
==========  ==========  =======  ========  =========  =======  =====  ======
workload    9.524       141.02   78.73     62.25      0.033    36.77  9.11
paused      no issue    39.39    29.23     10.13      0.032    17.20  0.011
quarter     37.975      71.56    46.05     25.48      0.032    24.43  2.27
==========  ==========  =======  ========  =========  =======  =====  ======

Paused is 27.9% of full load, quarter 50.7% and the walk-independent share 34.3%, so all three still
fail. The clock trees draw 5 mW less there.

The synthesized netlist of f84c86b, without wires and with ideal clocks, gave 80.12, 25.27 and 43.96 mW
(31.5%, 54.9% and a walk-independent share of 39.8%). On the final layout, wires estimated from placement
in place of the SPEF gave 140.81 mW for the workload, 2.3% under the extracted figure.

==========================  ===================================================================
Broken input                Result
==========================  ===================================================================
``make check-power-bad``    FAIL as expected. 0 of 515,735 pins annotated (0.0%), under 95%. With
                            the default activity the cells read 493.02 mW. 40 s, with the
                            workload's activity kept from the check.
==========================  ===================================================================

The simulation has no delays, so glitches are not counted. The SRAM figures come from the kit's typical
Liberty views. The flow writes one extraction, which the check reads at the typical corner, because it
wrote no ``its_scrubber_typ.spef`` for this layout. The first sample of a window counts as one transition
on every net that is high at the start, which adds one transition in 4,000 to 8,000 cycles.

Equivalence
===========

``make equiv`` proves that the last netlist of the flow does what the RTL does. It takes the final netlist
(``build/flow/final/its_scrubber.v``), or ``build/flow/5_stitch.v`` until the flow has reached the end, or
the synthesized netlist until the chains are stitched. Set ``EQUIV_NETLIST`` to prove another netlist.
The RTL is the file list of ``design.json``. If the flow ran on other files, such as a snapshot of an
earlier commit, give the same files in ``RTL``. The reference model is written from the RTL by the
synthesis tool, and nothing of it comes from a netlist.

A layout netlist is proved in two steps, and the synthesized netlist in the first alone:

#. The synthesized netlist against the RTL, guided by the inner stages of the same synthesis run. The
   netlist may power up in any state, and must then act as the RTL does from some start state.
#. The layout netlist against the synthesized one, register by register from the first cycle. Layout
   keeps every register under its name and changes only buffers, sizes and the gates between registers.

Each step proves equality, so the two together prove the layout netlist against the RTL. A proof in one
step stays undecided on a layout netlist after repair (see the table), because its buffers and rebuilt
logic no longer follow the stages of synthesis.

Both steps hold ``scan_en`` at 0, so every scan flop loads D and every clock gate's test enable is low.
``test_mode`` stays free, so both of its values are covered. ``scan_out`` is taken off both sides, since
the RTL ties it to 0 and the netlist drives it from the chains. The three clocks of ``design.json``
(``clk``, ``reg_clk`` and ``tck``) are listed. The 15 SRAM macros are compared at their 3,952 pins. In the
first step an X of the RTL, which comes from a read past the end of an array in the walk sequencer or the
dispatch, may match any value of the netlist.

The proof does not cover these:

* Glitches on clocks and resets, and the crossings between the three clocks. The checker's guard against
  such pulses is off, because with it on the synthesized netlist was refused at the key port's clear,
  which joins ``rst_n`` and ``test_mode``, and once that was allowed the proof was undecided after 600 s.
  These are left to the sign-off command's crossing check and to timing.
* Scan shift and capture (``scan_en`` high), which the scan simulation covers (see Scan shift and key).
* The contents of the SRAM macros, and anything that timing decides.

Any result but a proof fails: a difference, an undecided step, a refused input or a run past its budget.
Each step has a budget of 600 s on 4 threads and takes about 2.8 GB. The script prints the verdict and time
of each step, and for a failure the points that differ or stayed undecided. ``make equiv-bad`` runs the
same proof on a copy of the netlist in which the first two-input AND gate that drives the D pin of a flop
is an OR gate of the same drive. It passes only when the proof fails as not equivalent.

=========================================  ===========================================================
Run                                        Result
=========================================  ===========================================================
Synthesized netlist of f84c86b             PASS in one step, 37 s on a quiet machine and 46 s under
                                           load.
``5_stitch.v`` of the flow at 9c2fed1,     PASS, 42 s and 3 s.
RTL of f84c86b
Final ``its_scrubber.v`` of the flow at    PASS, 55 s and 9 s, and 40 s and 5 s from a clean clone.
9c2fed1, RTL of f84c86b                    The second step leaves out the 10 decap cells and the 40
                                           antenna diodes, which drive nothing.
``make equiv-bad`` on that final netlist   FAIL as expected, not equivalent in the second step after
                                           46 s and 6 s. The gate feeds the D pin of
                                           ``u_notice_in.notice_accepted`` and, through a buffer, the
                                           load of ``u_notice_in.input_data``, whose data pins differ
                                           in the first cycle.
``make equiv-bad`` on the synthesized      FAIL as expected, not equivalent after 235 s.
netlist of f84c86b                         ``vrd_valid`` differs 11 cycles after the start.
The same final netlist against the RTL     FAIL, not equivalent after 254 s. ``reg_ack`` differs in
of 1bb6765                                 the third cycle, since that RTL keeps the reset
                                           synchronizers in test mode.
The same final netlist in one step         Undecided after 826 s with a budget of 1,800 s. No relation
                                           was found between the registers, and 2,857 points stayed
                                           open, the first in ``u_walk_seq.ar_address``.
Placed netlist of an earlier flow on       Undecided in one step after 645 s (3,431 points open, the
f84c86b (after repair)                     first in ``u_walk_seq.ar_address``), and after 1,513 s with
                                           the three resets held for two cycles at the start. The
                                           second step alone proved it against the synthesized netlist
                                           in 8 s.
``5_stitch.v`` of a build with the scan    PASS in the second step alone, 3 s, with ``test_mode``
guard (d65562d)                            free. Its scan enables come from the guard cells, which
                                           ``scan_en`` at 0 holds low.
=========================================  ===========================================================

The times were taken on 4 threads while other jobs kept 12 to 30 of the 15 cores busy. The first step
peaks at about 2.8 GB and the second at about 0.5 GB.

The one-step proof is undecided because repair rebuilds the gates between registers and renames their
nets, so the search can no longer follow the stages of synthesis to the netlist. The flow keeps every
register name, which makes the second step quick, and it is the second step that sees a change made by
layout (the gate change above). Note that a netlist proves only against the RTL that it was built from.
The netlists in ``build/`` at the time of these runs came from f84c86b, and against the RTL of 1bb6765
they fail, as the table shows, until the flow is run again.

Checks in CI
============

``make own-checks`` runs every check above on the final layout (``scripts/own_checks.sh``), each one to
its end, and holds the results to ``signoff/pending``: a check that fails must stand there as a row
``own:TARGET`` with its figures, and a row whose check passes is stale. Either way the call fails, as
it does for a failing check without a row. Both were seen in the layout of db6f081: a made-up row for
``check-tm2``, which passes, failed the call, and so did ``check-utilization`` with ``LAYOUT_DEF``
pointing at a missing file and no row; with a row for it the same call passed. On that layout
``check-power`` is the one check that fails, and ``signoff/pending`` lists it. On the layout of 2ab9c6e
every own check passes and ``signoff/pending`` is empty.
