Area recovery
=============

Release 2.0 lays out release 1.1's function anew in release 1.1's footprint, to place fewer cells. Release
1.1 places 129,130 cells against the specification's estimate of about 115,000, and release 2.0 aims at
120,750, within 5% of the estimate. This record counts where release 1.1's cells come from, then follows
each layout that was tried, failed ones too, to the one that was taken.

Where the cells come from
-------------------------

``scripts/cell_origin.py`` reads the DEF that each layout stage saves, in flow order, and counts every
placed cell of the final layout (fill, decap, tap and antenna cells left out) by the stage that first
holds it and the step that inserted it, as the step's name prefix or the cell's kind tells. It then
follows each inserted buffer or inverter up to the first other cell, its tree's root, and down to the
tree's loads, and classes the tree by what it serves. It was run on the stage databases of release 1.0
and the final layout of release 1.1 from the build of ``make signoff`` at 364f42d:

.. code-block:: text

   python3 scripts/cell_origin.py --stage 3_scan=build/flow/3_scan.def ... --stage 11_fill=build/flow/11_fill.def \
     --stage eco1=build/eco1/flow/final/its_scrubber.def --lef ... --out build/flow/reports/cell_origin

It counts 129,104 cells; the sign-off figure of 129,130 also counts the 26 antenna diodes.

====================================  ======  =====================================================
Step                                  Cells   Where
====================================  ======  =====================================================
Synthesis, logic                      65,392
Synthesis, flops and clock gates      23,255
Synthesis, buffers and inverters      6,532   kept through every later step
Ties                                  4,003   one for each constant pin, 2,025 of them on the SRAMs
Clock tree                            4,406
Setup repair                          17,191  11,372 from timed global placement, 4,020 from the
                                              repair at placement, 1,489 at the tree, 310 at
                                              global route
Design repair (fanout, slew, load)    3,294   2,890 for fanout
Hold repair                           2,194   757 at the tree, 638 at global route, 749 in the
                                              routed pass at the fast corner, 50 elsewhere
Stitch step's reset tree              1,105
Port buffers                          449
Logic rebuilt by repair               1,060
ECO 1                                 176     137 of the patch, 39 hold buffers
====================================  ======  =====================================================

The steps undo each other's buffering. Timed global placement removed 7,511 of synthesis' buffers and
inserted about 22,000 of its own, the repair at placement removed 7,896 of these and inserted 6,124, and
the tree's repair removed 2,466 more. The stitch step replaced 1,383 of the placer's buffers on the reset
net with its balanced tree.

By the class of net that each tree of inserted buffers serves, against the fewest buffers that the
library's fanout limit of eight alone needs for the tree's loads:

=======================  ========  ==============  =============================================
Class                    Inserted  Fanout needs    Steps
=======================  ========  ==============  =============================================
Between units            8,360     3,567           setup 5,742, hold 1,668, fanout 853
Fanout inside a unit     6,660     4,755           setup 5,672, fanout 959
Scan enable              4,337     3,274           setup 3,369, fanout 967
Paths inside a unit      1,502     173             setup 1,316
Reset tree               1,314     1,124           stitch 1,105, slew 144
SRAM inputs              1,303     157             setup 868, hold 298, slew 132
Port wires               771       54              port buffers 449, hold 185, setup 100
SRAM read data           169       0               setup 106, capacitance 63
=======================  ========  ==============  =============================================

Trees of 65 loads or more held 13,157 inserted buffers where their fanout needs 9,430, and trees of eight
loads or fewer, which need none for fanout, held 5,434. The trees with the most buffers and the deepest
chains, with their routed wire:

============================================  =======  =====  ======  =========  ==========
Tree (root)                                   Buffers  Depth  Loads   Span (um)  Wire (um)
============================================  =======  =====  ======  =========  ==========
Scan enable (``u_scan_guard``)                4,298    21     22,829  5,034      342,002
Core reset (``u_clk_reset_sync``)             1,296    34     7,788   4,719      180,388
``remap50670``, engine 0 and top              286      20     1,277   1,084      22,204
``remap50454``, top                           259      9      1,357   2,333      25,753
BIST element to the SRAMs (``u_mbist``)       197      30     743     3,976      23,328
Engine 2 control (``_13703_``)                173      17     940     1,120      13,447
Notice compare mask (``u_notice_in``)         37       21     145     1,811      3,162
In-flight write entry (``u_inflight``)        18       18     65      851        1,264
============================================  =======  =====  ======  =========  ==========

The scan enable is the largest single tree. Timed global placement put an inverter at its root, under
which the stitch step's search for large nets, which follows buffers only, found no large net, so the
enable kept the placer's and the repairs' buffers, 21 deep, where a balanced tree needs 3,274. The core
reset has the stitch step's balanced tree, but repair put repeaters on its upper levels, which cross the
die, up to 34 buffers from its root to a flop.
The in-flight and notice registers, which feed the compare logic of every entry, carry chains as deep as
their buffers are many, where a tree of 65 loads needs 9 buffers two deep.

.. rubric:: Where the scan enable's setup buffers come from

The scan enable's tree holds 3,369 buffers and inverters that the cell-origin
report counts as setup repair. By the first stage database that holds each of
them, 1,655 were placed by timed global placement, 894 by the repair at
placement, 818 by the repair at the tree and 2 at global route. None comes from
the routed repair or from ECO 1.

Each of these steps timed the enable from the scan guard's clear register
``u_scan_guard.cleared_q$_DFF_PN0_``, which drives input C of
``u_scan_guard.u_core_scan_cell``. The multicycle of five periods in the layout's
constraints names the ``scan_en`` port alone, and ``test_mode`` is a false path,
so the register's paths to all 22,829 scan enables were held to one ``clk``
period of 8 ns. On the placer's output the worst of them was also the worst
path of the whole design. After stitching, 50 scan enables failed, as the
timing of the repair stage's input database shows (slow corner, placement
estimates, ideal clocks):

.. code-block:: text

   Startpoint: u_scan_guard.cleared_q$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_engine[1].u_mac_engine.state[81]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
      0.000    0.000 ^ u_scan_guard.cleared_q$_DFF_PN0_/CLK (sg13g2_dfrbpq_2)
      0.291    0.291 ^ u_scan_guard.cleared_q$_DFF_PN0_/Q (sg13g2_dfrbpq_2)
      0.297    0.589 ^ u_scan_guard.u_core_scan_cell/X (sg13g2_and3_2)
   ...
      0.964    8.081 ^ rebuffer42025/X (sg13g2_buf_1)
      0.059    8.140 ^ g_engine[1].u_mac_engine.state[81]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
               8.140   data arrival time
      8.000    8.000   clock clk (rise edge)
     -0.250    7.750   clock uncertainty
     -0.525    7.225   library setup time
              -0.915   slack (VIOLATED)

   The same endpoint from the scan_en port:
   Endpoint                                                          Required   Actual    Slack
   g_engine[1].u_mac_engine.state[81]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)   39.225   11.784   27.440 (MET)

=================================  ===================================================  ========  =======  ======
Step                               Worst path from the clear register at the step's     Required  Arrival  Slack
                                   start, to                                            (ns)      (ns)     (ns)
=================================  ===================================================  ========  =======  ======
Timed global placement (output)    ``g_engine[0].u_mac_engine.state[1197]$_DFFE_PP_``   7.213     7.651    -0.438
                                   SCE
Repair at placement                ``g_engine[2].u_mac_engine.tag[22]$_DFFE_PP_`` SCE   7.256     6.870    0.386
Repair at the tree                 ``g_engine[1].u_mac_engine.u_root_gate.u_cell``      8.586     7.607    0.978
                                   SCE (clock gate)
=================================  ===================================================  ========  =======  ======

The repair at placement started at -0.588 ns over 140 endpoints and went on to
+0.628 ns, so it took the enable's paths at +0.386 ns in hand with the rest.
The same paths from the ``scan_en`` port had 27.4 ns to 29.3 ns at every step.

The 8 ns on the clear register's paths is not what sized the tree, however.
Each of the three steps was run again from release 1.0's stage database with
its own script and settings, once as built and once with the clear register
under the port's multicycle in a copy of the layout's constraints. The runs as
built gave the release's own figures again: 4,126 cells on the enable after
placement, 4,694 cells and +0.628 ns after the repair at placement, 4,116 cells
and +0.466 ns after the repair at the tree. The whole sequence from global
placement to the tree stage, stitching and detailed placement included, was
also run with the exception.

=====================================================  ==========  ==============
Figure on the enable's tree                            As built    Clear register
                                                                   under the
                                                                   multicycle
=====================================================  ==========  ==============
Cells after timed global placement                     4,126       4,282
New ``rebuffer`` cells from the repair at placement    1,399       576
New ``rebuffer`` cells from the repair at the tree     807         986
Cells after the three steps in a row                   4,116       4,756
Worst enable slack after them                          1.96 ns     29.0 ns
=====================================================  ==========  ==============

With 29 ns in hand the tree came out larger, not smaller. Its cells come from
buffering a net of 22,829 loads to the library's fanout, slew and load limits
(the fanout limit of eight alone needs 3,274 buffers, as above). The placer and the repair name every buffer that they insert or rebuild on it
``rebuffer``, and the cell-origin report counts that prefix as setup repair.
The 8 ns changed which cells the repair at placement rebuilt (1,399 against
576), but not the size of the tree that went on to routing.

The replays ran on four threads where the release ran on eight, which did not
change the figures as built, and stopped after the tree stage. Global route,
the routed repair and the final layout were not run with the exception, so its
final cell count is not known.

Hold cells, 2,324 by the cell report's count, were traced by ``scripts/report_hold_cells.tcl`` to the
endpoints that they pad, on the final layout at the fast corner: 1,327 pad scan links (the scan input of
the next flop in a chain), 641 data inputs of flops, 495 SRAM data inputs, 57 SRAM addresses and the rest
ports. Over the 20,907 links of the chains the clock arrives at the two flops within 20 ps in 19,323,
later at the second in 824 and earlier in 760. At the flow's hold margin of 0.1 ns the links between
flops on different branches of the tree fail, since the derated latency below their last common cell is
not shared.

The picture shows where the inserted buffers of release 1.1 sit (setup repair orange, design repair
yellow, hold red, stitch trees blue, port buffers green, SRAMs grey). The three root copies, fenced apart
in the middle, and the channels beside the SRAM columns hold the densest repair.

.. image:: area_recovery_1_1.png

Attempts
--------

Each attempt is a setting or flow change behind a setting whose default is release 1.0's, so that
release 1.0 and 1.1 rebuild unchanged. Each ran the whole flow to the GDS from the patched RTL
(``make v2-layout`` with its settings, about six minutes on eight threads), and is judged by its final
layout: placed cells and their classes by ``make report-cells``, cell area, and the flow's timing of the
final database as sign-off reads it (``make timing-report``, functional mode, each corner in a session of
its own, with sign-off's extraction rules). Runs 11 to 15 were also measured by partial sign-off runs,
as the second table below gives; on runs 1 to 10 power, IR drop and the clock arrival were not measured.
The power of the three workloads and the arrival of the run that was taken come from its sign-off run.
Release 1.1's figures are those of its recording run.

=====  ==========================================================  ============  ==============
Run    Change (flow at commit)                                     Placed after  Final layout
                                                                   placement
=====  ==========================================================  ============  ==============
1.1    release 1.1                                                 121,787       129,130
1      balanced trees on every net of 65 sinks or more, held from  120,483       128,420
       the placer (7f5ffc6)
2      trees on the reset and scan enable only, chains ordered in  121,582       129,651
       bands of 40 ps of clock arrival, SRAM pins sharing ties
       (b8bbccf)
3      2 with area recovery, timed placement and repair giving     119,890       129,051
       slack beyond their target for area (b8bbccf)
4      3 with the placer leaving the netlist alone (b8bbccf)        119,958       128,864
5      shared ties and area recovery alone (b8bbccf)               119,779       129,861
6      5 with the chains ordered along the clock tree (cd99c05)    119,779       126,230
7      6 with the reset and scan-enable trees held (cd99c05)       119,890       128,275
8      6 with the routed repair's area recovery (2a94ecd)          stopped       not finished
9      shared ties, chains along the clock tree (2a94ecd)          119,767       128,053
10     9 with the reset and scan-enable trees held (2a94ecd)       121,582       128,659
11     9 with release 1.0's signal pins (a0cff60)                  not counted   127,756
12     11 with the chains ordered by clock leaf (9034063)          not counted   127,534
13     12 with each leaf's flops nearest first (9034063)           not counted   127,182
14     13 with TopMetal1 straps 4 um wide (9034063)                not counted   127,697
15     13 with inner TopMetal1 straps (c5f7973)                    not counted   127,108
=====  ==========================================================  ============  ==============

=====  =======  ======  ========  =====  ==============  ==========  =========  =========  ===========
Run    Repair   Hold    Ties      Tree   Cell area       Setup slow  Hold fast  Setup typ  Routes over
       buffers  cells                    (um2)           (ns)        (ns)       (ns)       capacity
=====  =======  ======  ========  =====  ==============  ==========  =========  =========  ===========
1.1    22,006   2,324   4,003     4,407  2,512,523       +0.129      +0.067     +1.864     16,568
1      22,129   1,690   4,052     4,380  2,577,689       -0.525      +0.051     +1.737     34,909
2      23,698   2,793   2,231     4,450  2,546,813       +0.096      +0.064     +1.850     20,220
3      23,373   2,648   2,264     4,368  2,536,769       -0.342      +0.092     +1.665     20,457
4      20,403   2,442   2,251     4,379  2,536,252       -0.487      +0.067     +1.839     23,936
5      23,175   4,011   2,296     4,331  2,520,151       +0.012      +0.063     +1.641     18,869
6      22,596   973     2,296     4,331  2,488,580       -0.076      +0.063     +1.621     19,834
7      24,231   1,080   2,264     4,368  2,532,445       -0.432      +0.090     +1.835     21,659
9      24,255   1,033   2,254     4,346  2,501,626       +0.185      +0.062     +1.663     19,596
10     24,474   998     2,231     4,450  2,538,585       -0.008      +0.064     +1.900     20,328
11     23,863   939     2,280     4,336  2,501,417       +0.111      +0.062     +1.728     25,700
12     23,176   1,393   2,280     4,336  2,498,989       not read    not read   not read   20,780
13     22,727   1,499   2,280     4,336  2,494,626       +0.138      +0.062     +1.750     20,429
14     23,278   1,443   2,280     4,336  2,500,020       +0.127      +0.062     +1.765     24,184
15     22,721   1,441   2,280     4,336  2,495,312       +0.092      +0.062     +1.737     20,436
=====  =======  ======  ========  =====  ==============  ==========  =========  =========  ===========

Runs 11 to 14 were also measured by partial sign-off runs (``--only`` power, IR, clocks and [frozen]),
and by the wire of their scan links between the flops' places:

=====  ==============  ==========  ========  =================  ===========  ============
Run    Standard-cell   Total       IR drop   Mean ``clk``       Scan links   [frozen]
       power (mW)      (mW)                  arrival, slow
=====  ==============  ==========  ========  =================  ===========  ============
1.1    112.614         121.067     0.869%    2.281 ns           360 mm
11     113.660         122.108     0.881%    2.317 ns           773 mm       passed
12     112.974         121.421     not run   not run            623 mm       not run
13     112.400         120.848     0.871%    not run            499 mm       not run
14     not run         not run     not run   not run            498 mm       TopMetal2
                                                                             failed
15     112.461         120.909     0.799%    2.323 ns           499 mm       passed
=====  ==============  ==========  ========  =================  ===========  ============

Release 1.1's row gives its sign-off figures and the cell report's classes of release 1.0 (release 1.1 adds
137 cells and 39 hold buffers). "Routes over capacity" counts the global router's cell edges above the
adjusted capacity at the first global route, all of which had free tracks; the detailed router left no
violation in any run. The flow's own slack on its own constraints, with scan free, read +0.154 ns in run
3 and +0.323 ns in run 6 where the functional mode read -0.342 and -0.076 ns.

Run 1 held every net of 65 sinks or more from the placer and gave each a balanced tree. The trees' lowest
two levels are kept from repair, and on the engines' control nets and the compare logic's registers they
left setup 0.5 ns short, with 132 slew misses. Trees belong on nets that no data path times tightly.

Run 2 kept the trees to the reset and the scan enable, whose tree came out at 3,363 buffers, 89 over its
need, against 4,337 in release 1.1. It also shared the SRAMs' ties, eight pins a cell, which saved 1,772
cells, and ordered each chain in bands of 40 ps of clock arrival. The hold cells rose to 2,793, 1,757 of
them on scan links: the links within a band and the links between distant flops of one band still cross
branches of the tree. The repair buffers rose by 1,700 on the changed placement.

Runs 3 and 4 let timed placement and repair give slack for area. The cells at placement fell by 1,700,
but the later repairs took most of that back, and in the functional mode setup failed by 0.34 and 0.49 ns
while the flow's own constraints, with scan free, showed it met. On run 6's worst path (``u_root_tmr.fix_valid_q``)
the same cells read slower in the functional mode than under the flow's constraints, on release 2.0's
database by 12% to 69% a gate at the same input slew and load, because the router's timer adds a delay for
gate inputs that switch together, and does so only while the scan enable is held at 0. The slack that the
flow gives away there is lost in the functional reading of ``make timing-report``, by which these runs were
judged, but not in sign-off's timer, which reads these gates as the flow does (below).
Run 4 also left synthesis' buffers in place, which the repairs then kept. Neither was taken further.

.. rubric:: Flow and functional timing on one path

The two readings were compared on release 2.0's routed database of a clean build (stage ``10_eco``, the last
routed repair), on the path that the functional mode reports worst into ``u_root_tmr.fix_valid_q``, from
``u_root_tmr.stage_region_q[0]``. The flow's session loads the stage as ``flow/scripts/eco.tcl`` does, with
the flow's constraints and the slow corner's extraction. The functional session loads it as
``make timing-report`` does, with ``func.sdc`` read over them. Both read the one slow library and the same
extraction (the two runs wrote identical SPEF files), and the path was reported through the same pins in
each, with the delay calculation of every arc.

All but the data delays matched: the launch and capture clocks (2.451 and 10.147 ns at the two flops,
propagated through the same tree and clock gates), the uncertainty of 0.25 ns, the 5% derate, the
pessimism removal of 0.192 ns and the setup time of 0.347 ns, so the required time is 9.742 ns in both. No
pin of the path is held by case analysis, and no exception of either file reaches it. Input slew and load
agree on every arc up to ``_069471_``. From there the functional session adds to seven gates a delay for
inputs that switch together (multi-input switching), 0.04 to 0.15 ns a gate before the derate, and their
slower edges carry on down the path. The path arrives at 9.348 ns in the functional session and at 8.755 ns
in the flow's. The seven terms make 0.573 ns of that 0.593 ns with the derate, and the slews they add the
rest.

==============  ==============  =======  ============  =========  =====  ==========
Gate            Cell            Arc      Input slew    Load (fF)  Flow   Functional
                                         (ns)                     (ns)   (ns)
==============  ==============  =======  ============  =========  =====  ==========
``_069471_``    sg13g2_nand4_1  B to Y   0.147, 0.147  63.2       1.020  1.020
``_069477_``    sg13g2_o21ai_1  A2 to Y  1.152, 1.152  9.9        0.508  0.665
``_069931_``    sg13g2_nand2_2  A to Y   0.356, 0.367  14.3       0.198  0.250
``_069932_``    sg13g2_xnor2_1  B to Y   0.138, 0.144  4.1        0.154  0.260
``_069935_``    sg13g2_nand4_1  C to Y   0.231, 0.244  29.6       0.613  0.684
``_069944_``    sg13g2_nor3_2   B to Y   0.570, 0.587  23.6       0.434  0.549
``remap52731``  sg13g2_nor2_2   B to Y   0.101, 0.107  12.4       0.138  0.180
==============  ==============  =======  ============  =========  =====  ==========

The input slews are given as the flow's, then the functional session's. On this path every input of the
gates that take the term descends from ``stage_region_q`` and ``stage_index_q`` through the three copies'
multiplexers, so the inputs can switch together after one clock edge. The router's timer counts the term
only while the core scan enable is held at 0. In the flow's session with nothing else changed, ``scan_en``
or ``test_mode`` held at 0 brings it in and the slack of ``fix_valid_q`` falls from +0.935 to +0.394 ns,
while ``scan_en`` held at 1, or ``tms`` at 0, leaves it out. Why the timer leaves the term out while
the enable is free was not found. The flow's constraints leave both pins free, so no layout step counts it.
Of the 52,293 register inputs that are timed, 924 read slower in the functional session, by up to 0.563 ns
(``differed_q[1]``), and every one lies in ``u_root_tmr``. The worst setup (+0.092 ns, elsewhere), hold and
every other endpoint read the same in both sessions.

Sign-off times in the open timer, which has no such term. On the stage's DEF, with the functional
constraints and the same SPEF, the open timer reads the path through the same pins at 8.755 ns, within 1 ps
of the flow's session on every arc, and ``fix_valid_q`` at +0.935 ns. Sign-off's own timing of release 2.0
(functional mode, slow corner, its own extraction) gives that endpoint +0.957 ns from ``stage_index_q[0]``,
where the flow's session has +0.935 ns from the same register. The gap lies between the functional reading
of ``make timing-report`` and the other readings, not between the flow and sign-off.

The gap did not grow under area recovery. In run 6's saved reports the four root endpoints that both list
read 0.48 to 0.54 ns apart (``fix_valid_q`` arrives at 9.89 ns in the functional mode and at 9.36 ns under
the flow's constraints, against the same required 9.81 ns), near the 0.35 to 0.56 ns of release 2.0, and
the other 23 endpoints read the same. What changed is the slack that the flow leaves there. Area recovery
gives away what the flow sees beyond its target, and under the flow's constraints ``fix_valid_q`` reads
+0.45 ns in run 6, less than the hidden term, against +0.935 ns on release 2.0, which has no area recovery.
Every endpoint that failed in runs 3, 4, 6, 7 and 10 is a compare register of ``u_root_tmr``
(``fix_valid_q``, ``fix_mask_q`` or ``differed_q``). Their setup at sign-off was not measured, and their
databases are gone.

The flow's ECO stages therefore time the root logic as sign-off's timer does, and their repairs need no
change to meet sign-off there. The functional line of ``make timing-report`` is not sign-off's reading on
this logic, and after a metal-only change near the roots it can show up to 0.56 ns less on ``u_root_tmr``
than the repair aimed at. Judge such a change by a partial sign-off run of the slack check. If you want the
repair to keep the margin that the term stands for, it must be timed with the scan enable held at 0, which
the flow's constraints do not do.

The worst slacks and both extractions came from ``make timing-report`` with ``REPORT_STAGE`` at the stage
and ``REPORT_SDC`` at ``func.sdc`` or ``its_scrubber.sdc``. The table, the endpoint counts and the trials of
case analysis came from sessions of ``make report`` that load the stage as those runs do, read that SPEF
and report the path with ``report_checks -through`` and ``report_dcalc``. The open timer read
``10_eco.def``. Hold at the fast corner and the other modes were not compared.

Run 5, shared ties with area recovery and no trees, took 4,011 hold cells, 3,031 on scan links, as the tie
trial on release 1.0 did: the placement moved, and links that had met the margin no longer did.

Run 6 ordered the chains along the clock tree after it is built (``SCAN_ORDER_BY_TREE``): the clk flops in
depth-first order of their clock cells, each cell's branches in curve order, cut into sixteen chains of
equal length as the stitch step cuts them. Neighbours in a chain then share all but their last levels. The
hold cells fell to 973. With area recovery still on, its functional setup failed by 76 ps. Run 7 added the held reset and scan-enable trees and lost 2,000 cells to repair. Run 8,
the routed repair's own area recovery on top of run 6, was stopped once run 6's functional timing read
76 ps short. That reading counts a delay term that sign-off's timer does not (*Flow and functional timing on
one path* below), so whether run 6 met timing at sign-off was not measured.

Run 9 keeps the two changes that pay on the final layout and keep the timing: shared SRAM ties and chains
along the clock tree. It places 128,053 cells, 1,077 fewer than release 1.1, with 2,254 ties (1,749 fewer)
and 1,033 hold cells (1,291 fewer; by ``scripts/report_hold_cells.tcl`` none pads a scan link, 509 pad
SRAM data inputs and 477 flop data inputs), in 2,501,626 um2 of cells (10,897 um2 less),
with setup +0.185 ns at the slow corner and hold +0.062 ns at the fast one in the flow's reading. Its
repair buffers are 2,249 more than release 1.1's, 5,157 of them on the scan enable, where release 1.1 had
4,337: the repair of the enable's placer-built tree varies from run to run by up to 900 buffers. Run 10,
run 9 with the held reset and scan-enable trees, saved 1,800 buffers on the enable and lost more on
setup repair elsewhere, and missed setup by 8 ps.

Runs 1 to 10 placed the pins with the pin placer, as release 1.0 does. On the patched netlist it put 446
of the 471 signal pins elsewhere, and a partial sign-off run of the [frozen] check on run 9 failed them
and the pin order. Run 11 is run 9 with the signal pins taken from release 1.0's floorplan
(``PINS_FROM``); the [frozen] check then passed its five items. It places 127,756 cells, 1,374 fewer than
release 1.1, in 2,501,417 um2 of cells (11,106 um2 less), with 2,280 ties, 939 hold cells and 23,863
repair buffers, of which 5,455 sit on the scan enable. Runs 11 to 14 were screened by the final layout
alone, so their placement counts were not taken.

Run 11 met setup and hold, the [frozen] check, the clock arrival (36, 25 and 16 ps after release 1.1's
at the slow, typical and fast corners) and the cell area, but drew 1.05 mW more standard-cell power than
release 1.1, mostly switching power (1.29 mW more, 0.25 mW less internal power), and its IR drop rose to
0.881%. The
chains ordered by the whole tree take 773 mm of wire from each flop's output to the next flop's scan input,
against 360 mm in release 1.1, and that wire loads the flops' outputs in every mode. Run 12 orders by the
leaf alone: a leaf's flops together, the leaves in curve order. Run 13 also takes each leaf's flops nearest
first from the last flop taken, which brings the links to 499 mm and the power to 112.400 mW, 0.214 mW
under release 1.1's, with 1,499 hold cells. Its IR drop, 0.871% (10.45 mV), stays 0.001 points over the
bar of 0.87%.

The worst drop of runs 11 and 13 lies in the west engine field, about 850 µm below the north edge. The
supply enters at three pins a rail on each of the north and south edges and reaches the middle of the
block over the TopMetal1 straps, which run north-south; the TopMetal2 straps run east-west. Run 14 widened
the TopMetal1 straps from 3 to 4 µm. That changes the vias between TopMetal1 and TopMetal2 under every
strap, which the [frozen] check counts in the TopMetal2 layer, and it failed there; its global routes also
crossed the adjusted capacity on 24,184 edges, against 20,429. Below TopMetal1 the rails and the Metal5
straps carry the current only between neighbouring TopMetal1 straps, tens of micrometres, so no change
there was tried.

The drop of run 13, read from the sign-off command's voltage files in bins of 100 µm, is already 5 to 7 mV
beside the supply pins and rises to 10.45 mV towards the middle of the west field, so most of it lies in the
mesh of the two top metals, not in the rails. Each net has a 3 µm TopMetal1 strap every 50 µm north-south and
a 6 µm TopMetal2 strap every 60 µm east-west, which at the sign-off command's sheet resistances (0.021 and
0.0145 ohm a square) gives the north-south path 2.4 times the resistance of the east-west one. Run 15 adds a
second set of TopMetal1 straps, as wide as the core's, one of each net midway between two of the core's
(``PDN_TM1_INNER_WIDTH``). They join the grid through the Metal5 straps alone: they stop at the core's edge,
so that no supply pin lands on one, they cross TopMetal2 without vias, so that layer and its vias stay as they
are, and they do not join the rails, whose via stacks would take Metal2 to Metal5 tracks. The grid gained 123
TopMetal1 straps and 6,668 vias between Metal5 and TopMetal1, and nothing else. The placement was run 13's up
to detailed placement; the tree step's repair, which moves cells off the rails that sag most, moved 5 cells
where run 13's moved 10, and the layouts part from there. The [frozen] check passed, and the drop fell to
0.799% (9.59 mV) on VSS and 0.78% on VDD, with 127,108 placed cells, setup +0.092 ns at the slow corner in the
flow's reading, and the mean ``clk`` arrival 42 ps after release 1.1's at the slow corner, within its 50 ps.

Run 15 is release 2.0. No attempt came within reach of 120,750: the setup and fanout repairs alone leave
over 22,000 buffers in every run, of which the fanout limit needs about 13,000 on the netlist's large
nets, and what each run gains in one class the repairs of the next stage take back in another.

The picture shows the inserted buffers of release 2.0 (run 15, ``make cell-origin`` on its stage
databases) in the same colours as the first. The hold cells (red) that release 1.1 had on the scan links of
the root copies are gone; the repair buffers sit as before.

.. image:: area_recovery_2_0.png

Sign-off of release 2.0
-----------------------

At d56a6c8, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder
rebuilt releases 1.0 and 1.1 byte for byte (final DEF, against the build of 364f42d) and signed both off
again, and its part for release 2.0 was stopped: it would have signed off run 11, which the partial runs
had shown over release 1.1's standard-cell power. At 73762aa, ``make v2-signoff SIGNOFF_ARGS=--record``
signed run 13 off as SIGNOFF OPEN with two goals failing, the placed cells and the IR drop (0.871%).

At c5f7973, which takes run 15's settings, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
with an empty build folder ran over all three configurations in one run of 2 hours 40 minutes. It
rebuilt releases 1.0 and 1.1 byte for byte (final DEF, against the build of 364f42d), signed both off
again, SIGNOFF PASS with 29 and 30 checks and their records rewritten unchanged, and built release 2.0's
layout, the same as run 15's (final DEF byte for byte), which ``make ci`` from a fresh clone also built
at c5f7973. Every project check passed on all three layouts, and the views of all three were built and
checked. Excerpt of release 2.0's run in ``v2_signoff_excerpt.txt``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 662 s
   PASS  power        5 of 5 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 1636 s
   OPEN  goals        12 of 13 items passed, 0 s
           fail placed_cells: 1.2711e+05 (at most 1.2075e+05) [open: ...]
   SIGNOFF OPEN its_scrubber_v2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

===========================================  ====================  ====================
Figure                                       Release 1.1           Release 2.0
===========================================  ====================  ====================
Placed cells                                 129,130               127,108
Cell area                                    2,512,523 um2         2,495,312 um2
Standard-cell power, full load, typical      112.614 mW            112.461 mW
Static IR drop                               0.869% (10.43 mV)     0.799% (9.59 mV)
Mean ``clk`` arrival, slow, typical, fast    2.281, 1.461, 0.988   2.323, 1.490, 1.007
                                             ns                    ns
Setup, slow; hold, fast                      +0.129, +0.067 ns     +0.163, +0.058 ns
Worst round register, slow                   +0.156 ns (1.0)       +0.337 ns
Clock pin slew, typical                      91 ps                 85 ps
Wire                                         10.67 m               11.00 m
===========================================  ====================  ====================

The project's checks on release 2.0: scan shifts through all 17 chains of 20,963 flops (lengths 1,305 and
1,306, and 81 on ``reg_clk``), no key bit, reset X none in 16,661 samples, 98.62% of 21,323 flops behind
clock gates, utilization 61.8% of the core less the keep-out, TopMetal2 spacing 10.0 um, the supply pins
as required, power at full load 103.16 mW with the paused run at 5.9% and the quarter-rate run at 32.5%,
and the final netlist equal to the patched RTL (proved in 25 s). The views of release 2.0 give the flat
timing's port slack within 8.0 ps, and ``make v2-compare-views`` finds the abstract's size, pins, pin
shapes and the pin order equal to release 1.1's; the obstructions on TopMetal1 grow by 21,276 um2 with
the inner straps, and the other changes are those that the integration notes give.

The sign-off command's release run of release 2.0 (``signoff run signoff/its_scrubber_v2.toml --release``)
ran at c5f7973 on the same build and ended SIGNOFF FAIL, as a release run does while an item is open: 30
checks passed, the record among them (27 figures within 2% of the recording run), and the goals failed on
the placed cells alone. The kit's extra DRC rules were not run on release 2.0's layout; the release run
leaves them out at this size.
