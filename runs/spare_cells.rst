Spare cells
===========

Release 1.2 is release 1.1's routed, filled layout with groups of spare cells placed into its fill, so that
a later change can be made on the metal and via layers alone. No release cell moves or changes, and no
release net's wiring changes. The specification, section Spare cells, gives the mix, the grid and the count
with their derivations. This record gives how the groups were placed and tied, what failed on the way, and
the sign-off of the layout that make builds.

The mix
-------

Each group holds the sixteen cells of the specification's table and six ties. The mix was read from the
release netlist (20,653 ``sdfrbpq_1``, 14,472 ``a22oi_1``, 13,946 ``buf_1``, 12,439 ``xnor2_1``, 11,258
``inv_1``, 8,434 ``nand2_1``, 8,000 ``o21ai_1`` and 1,972 ``slgcp_1`` among its cells) and from ECO 1's
patch (39 flops, one clock gate, five ``buf_4`` leaf buffers, 30 ``a22oi_1``, 32 ``inv_1``, 6 ``xnor2_1``).
``scripts/spare_plan.py`` takes the value of each tied input from the typical Liberty, the state of least
leakage with the held pins fixed:

.. code-block:: text

   spare_plan: ties of sg13g2_a22oi_1: A1=1 A2=0 B1=0 B2=1, 86.7 pW
   spare_plan: ties of sg13g2_mux2_1: A0=0 A1=1 S=0, 220.2 pW
   spare_plan: ties of sg13g2_nand2_1: A=1 B=0, 43.4 pW
   spare_plan: ties of sg13g2_nor2_1: A=1 B=1, 65.7 pW
   spare_plan: ties of sg13g2_sdfrbpq_1: CLK=0 D=0 RESET_B=0 SCD=0 SCE=0, 624.5 pW
   spare_plan: ties of sg13g2_slgcp_1: CLK=0 GATE=1 SCE=1, 355.4 pW

That is 26 inputs low and 14 high a group, on four ``tielo`` and two ``tiehi`` of at most eight inputs
each (review case S1).

Placement and the held wires
----------------------------

The first stage placed the groups straight into the release database and routed the ties there. The
router then changed the wiring of 3,024 release nets, some of them on Metal3 and Metal4, to make way,
with every release net under ``set_dont_touch`` as well as without. The routing of the ties therefore
moved to a scratch session read from the release's DEF, in which every one of the 130,133 routed release
nets is turned into special wiring of the same 2,465,464 shapes, which the router keeps. The spares are
placed and checked there, the ties routed, and the plan and the ties' wires are joined into the release
database (``scripts/spare_join.py``), where the router's check, the wiring check and the antenna check
run again on the whole layout. The count of release nets whose wiring changed is 0, by a comparison of
every net's wiring in the two final DEFs and by the sign-off command's ``nets_rerouted``, which equals
the number of new tie nets.

Three failures shaped the stage.

- **Ties on Metal4.** On Metal2 alone the router took 239 ties onto Metal3 and 41 onto Metal4, which the
  [frozen] check of Metal4 and Via3 failed. The scratch session's routing layers end at Metal3 since.
- **Shut-in inputs.** With the release's wires held, 36 inputs (``mux2_1`` A1 and ``sdfrbpq_1`` SCD) had
  no access point, although the plan had found free Metal2 over each pin: both pins are U-shaped, and
  the only place that takes a via is a bar 0.3 µm wide. The footprint check now looks for a via whose
  Metal1 fits inside one of the pin's rectangles, on a Metal2 track or at the rectangle's middle.
- **Shut-in outputs.** The unloaded outputs are not routed, so the router never tried them. The spare
  report's access session, which joins them in pairs by trial nets with every other wire held, found 247
  outputs without access on the first such layout, most of them under the group's own tie wires. The plan
  now keeps a way out of each output (its via, Metal2 0.35 µm above and below it, and a Metal3 pad along
  it, all clear of the release's wires), which is blocked while the ties are routed, and each round of the
  stage routes the outputs' trial nets with the ties held before it accepts the placement.

Groups that fail a round are kept out of the failing cells' places and the whole plan is made again.
A wider way out, with the Metal3 pad, cost 12 groups (145 to 133), since over the release's logic
Metal3 is crowded.

Where the scan enable settles
-----------------------------

Nothing bounds the time from a change of ``scan_en`` to the next ``clk`` edge, neither from shift to
capture nor back. Every sign-off mode holds ``scan_en`` by case analysis, as do the hand-off views' mode
constraints, and the flow's own multicycle from the port is for layout only. ``make report-scan-enable``
(``scripts/report_scan_enable.tcl``) times a change of ``scan_en`` at its pin to every scan and test
enable that it reaches, with the modes' driver, the 5% derates and 0.25 ns uncertainty, and gives the
least time from the change to the next edge of the capturing pin's clock. On release 1.1's final
layout with the views' parasitics:

======  ==============  =========  =======  ========  =========  ==========  ==========
Corner  Farthest        Clock at   Setup    Settles   Margin at  Margin at   Soonest
        arrival, rise   the flop   (ns)     in (ns)   8 ns       40 ns       change
        / fall (ns)     (ns)                          (ns)       (ns)        after an
                                                                             edge (ns)
======  ==============  =========  =======  ========  =========  ==========  ==========
slow    5.921 / 5.674   2.179      0.379    4.371     3.629      35.629      0.489
typ     3.618 / 3.398   1.396      0.223    2.695     5.305      37.305      0.440
fast    2.288 / 2.143   0.944      0.142    1.736     6.264      38.264      0.397
======  ==============  =========  =======  ========  =========  ==========  ==========

On release 1.2's layout, with its own views' parasitics, the same run gives the same figures within 1 ps:

.. code-block:: text

   scan_enable slow: farthest 5.921 ns at g_engine[1].u_mac_engine.state[1470]$_DFFE_PP_/SCE; settles in 4.370 ns at g_engine[1].u_mac_engine.state[1277]$_DFFE_PP_/SCE (clock 2.179, setup 0.379); margin 3.630 ns at clk 8.0 ns, 35.630 ns at shift 40.0 ns; changes 0.489 ns after an edge at the soonest
   scan_enable typ: farthest 3.618 ns at g_engine[1].u_mac_engine.state[1470]$_DFFE_PP_/SCE; settles in 2.695 ns at g_engine[1].u_mac_engine.state[1277]$_DFFE_PP_/SCE (clock 1.396, setup 0.223); margin 5.305 ns at clk 8.0 ns, 37.305 ns at shift 40.0 ns; changes 0.440 ns after an edge at the soonest
   scan_enable fast: farthest 2.288 ns at g_engine[1].u_mac_engine.state[1470]$_DFFE_PP_/SCE; settles in 1.736 ns at g_engine[1].u_mac_engine.state[1277]$_DFFE_PP_/SCE (clock 0.944, setup 0.142); margin 6.264 ns at clk 8.0 ns, 38.264 ns at shift 40.0 ns; changes 0.397 ns after an edge at the soonest

The enable reaches 20,963 flop scan enables and 1,963 clock-gate test enables, the farthest in engine 1
behind its root gate. The interface, section Scan, now asks for a change at least 5 ns before the next
edge and no sooner than 1 ns after the previous one, and the integration notes give the window in step 4
of a test. The guard's clear register also drives the enable, and its paths settle in 5.978 ns at the
slow corner, a margin of 2.0 ns at 8 ns, which matters where the wait after ``test_mode`` runs at
125 MHz; sign-off times them only at the shift period of 40 ns.

The spare report
----------------

``make spare-report`` on the final layout (its summary, in ``build/spare/flow/reports/spare_report.txt``):

.. code-block:: text

   Groups: 133 (100 on the grid, 11 in root_copy_0, 11 in root_copy_1, 11 in root_copy_2)
   Cells: 2926 with 798 ties, 2.22% of the 132056 placed cells without fill and decap
   Types: 133 a22oi_1, 133 buf_1, 133 buf_4, 266 inv_1, 266 mux2_1, 266 nand2_1, 266 nor2_1, 133 o21ai_1,
     266 sdfrbpq_1, 133 slgcp_1, 133 xnor2_1, 266 tiehi, 532 tielo
   Worst distance over the standard-cell area: 389 um to the nearest slgcp_1, at (1035, 1038)
   Worst distance in root_copy_0 to its own spares: 145 um (buf_4)
   Worst distance in root_copy_1 to its own spares: 163 um (a22oi_1)
   Worst distance in root_copy_2 to its own spares: 123 um (buf_1)
   Spare signal pins: 8246, 6118 entered by their tie wire, 2128 entered by the trial route; without access: 0

The distances are Euclidean between cell centres, over each unit's placed cells, each fence's member cells
against the fence's own spares, and the row sites every 10 µm for the whole area. The farthest cell of each
unit from the nearest spare of any type:

=================================  ========  =================================  ========
Unit or fence                      Farthest  Unit or fence                      Farthest
=================================  ========  =================================  ========
``u_walk_state``                   390 µm    ``u_verdict``                      182 µm
``g_engine[1].u_mac_engine``       389 µm    ``u_error_log``                    170 µm
``u_dispatch``                     354 µm    ``u_key_port``                     161 µm
``g_engine[0].u_mac_engine``       329 µm    ``u_root_tmr``                     158 µm
``g_engine[2].u_mac_engine``       299 µm    ``u_epoch``                        154 µm
``u_walk_seq``                     202 µm    ``u_rewalk_queue``                 148 µm
``u_node_buffer``                  185 µm    ``u_notice_in``                    142 µm
``u_inflight``                     184 µm    root copy fences                   145, 163 and 123 µm
=================================  ========  =================================  ========

Every other unit lies within 144 µm (``u_mbist``). The units over 150 µm are listed as thinly served. The engine fields,
the dispatch and the walk state's logic between the SRAM strips are the fullest rows of the block: in them
no run of filler within 80 µm of a grid site takes a flop's 16.8 µm with a clear way into its pins, so 21
grid sites found no place within 300 µm and 33 moved to beside another group and were dropped. In the
fences 25 of the 33 groups moved, by 10 to 140 µm, so the three columns are not at one height throughout,
and the middle fence's farthest cell is 163 µm from one of its types.

Over the groups' boxes, 229 of 8,860 Metal2 tracks and 3,894 of 9,277 Metal3 tracks are touched by no shape
within the box: the ties' own Metal2 and the release's via pads touch almost every vertical track
somewhere in a box, while most of Metal3 over the groups stays free for a later change.

.. image:: spare_groups.png

The picture shows the groups over the floorplan (grid groups orange, fence groups green, the fences blue,
the macros grey and the keep-out red), drawn by ``scripts/spare_report.py``. The empty field west of the
fences is the engines'.

Sign-off
--------

``make spare-signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of f4a5595 with an empty build
folder, after release 1.0's layout, ECO 1's layout and ECO 1's views were built there; the final DEFs of
releases 1.0, 1.1 and 1.2 came out byte for byte as in the flow's own build and in CI's. The sign-off
command's run of ``its_scrubber_spare`` ended **SIGNOFF PASS** with 30 checks passed and its 15 goals met,
and wrote release 1.2's figures into ``runs/signoff.csv`` (excerpt in ``spare_signoff_excerpt.txt``):

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 723 s
           note: clock_tree: frozen.except allows 399 changes
           note: logic: frozen.except allows 266 changes
   PASS  drc          3 of 3 items passed, 1739 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS its_scrubber_spare: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  =====================  =====================  ==================
Figure                                 Release 1.1            Release 1.2            Goal of 1.2
=====================================  =====================  =====================  ==================
Setup, every mode, slow corner         +0.129 ns              +0.129 ns              limit 0
Hold, every mode, fast corner          +0.067 ns              +0.067 ns              limit 0
Mean ``clk`` arrival, slow             2.2811 ns              2.2812 ns              within 5 ps
Mean ``clk`` arrival, typical          1.4607 ns              1.4608 ns              within 5 ps
Mean ``clk`` arrival, fast             0.9881 ns              0.9881 ns              within 5 ps
Standard-cell power, full load         112.614 mW             112.622 mW             at most 112.720
Leakage, typical                       0.0357 mW              0.0361 mW
Static IR drop                         0.869%                 0.869%                 at most 0.87%
Placed cells                           129,130                132,056
Cell area                              2,512,523 µm²          2,556,925 µm²
Wire length                            10.666 m               10.706 m
Cells added, moved, resized                                   2,926, 0, 0            2,926, 0, 0
Nets routed again                                             798                    at most 798
=====================================  =====================  =====================  ==================

Release 1.1's column is its recording run at 364f42d. The 798 nets routed again are the new ties; no
release net's wiring changed. Standard-cell power rose by 0.008 mW, against the bound's 0.106 mW of
leakage and of the 1,053 fF that the ties add beside 6,351 release nets, each taken to switch once a
cycle (``scripts/spare_power.py`` on the two layouts' SPEF files); the activity of most nets is far
lower. The [frozen] check allows the spares' 399 flops and clock gates as added sinks of the clock tree
and 266 flops as added registers, through ``except = ["spare_*"]``; the fillers that gave way are not
counted as removed cells.

The project's own checks on the same layout:

.. code-block:: text

   check_scan: PASS 17 chains of 20963 flops (...), 266 spare flops held in reset on no chain (15 s)
   check_reset: PASS no X on 12 control outputs in 16661 samples after each reset, 8 unknown before
     reset, 266 spare flops held at 0 in all 16661 samples, 8 s
   check_gating: PASS 97.40% of 21589 flops behind clock gates in build/spare/flow/final/its_scrubber.def
     (at least 90%), 266 spare flops among them
   check_floorplan: PASS utilization 62.8% of the core less the keep-out (allowed 58 to 68)
   check_power: PASS full load 103.29 mW, paused 6.1% (15%), quarter 32.6% (35%)
   check_equiv: layout: registers without a pair: 0 synthesized, 399 in the layout, 399 spares

The power check failed once on this layout: its breakdown by unit put the spare clock gates, whose clock
is tied, in the combinational group, while the timer counts every clock gate as clock, and the paused
run's combinational sum came out 166 nW (0.4%) off the timer's. The breakdown now counts a clock gate as
clock (44f2627), and the check passed. Each own check failed on its broken input on release 1.2's layout in the
flow's own build (the same final DEF)
(a moved scan link, a listed key flop, a flop without reset, two engines' root gates made buffers, fill
turned into buffers, a gate of the netlist changed), and the spare report failed, as it must, on the
earlier layouts whose outputs the router could not enter (247 pins, then 34).

The sign-off command's release run on the same build (``signoff run signoff/its_scrubber_spare.toml
--release``, started at f4a5595) ended SIGNOFF PASS in 26 minutes:

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS its_scrubber_spare: 31 passed; not applicable: rebuilt, levels, faults

The views of release 1.2 against release 1.1's (``make spare-compare-views``):

.. code-block:: text

   compare_views: all 473 pins equal in name, direction, use and their 483 shapes (layer and rectangle within 0.5 nm)
   compare_views:   Metal2: old 3870 rectangles 5271693.64 um2, new 4121 rectangles 5290751.60 um2, only in old 0.00 um2, only in new 19057.96 um2
   compare_views:   Metal3: old 4501 rectangles 5300434.64 um2, new 4525 rectangles 5304416.15 um2, only in old 0.00 um2, only in new 3981.51 um2
   compare_views: obstructions held equal on Metal4, Metal5, TopMetal1, TopMetal2
   compare_views: slow: largest table change +0.01036 ns at m_axi_rdata[3] clk setup_rising - late rise_constraint[2, 8]
   compare_views: PASS macro size, pins and pin shapes, pin order and the models' pins as in the old views

The Metal1, Metal4 and upper obstructions are equal, the Metal2 and Metal3 ones grow with the ties, the
largest arc change is 10.4 ps at the slow corner (the views' tolerance is 20 ps) and the largest change
of an input's capacitance is 0.045 fF.

The whole ``make signoff`` did not run at f4a5595: its first start there lost release 1.0's sign-off run
to the kernel's out-of-memory stop, beside the kit's extra DRC. It ran at c75d02c, in a clean checkout with
an empty build folder (``make signoff SIGNOFF_ARGS=--record``, 239 minutes, excerpt
``make_signoff_excerpt.txt``). It rebuilt the four layouts, each final DEF byte for byte as before (1.0
0d2dc196..., 1.1 da79303a..., 1.2 59fb8f31..., 2.0 af28e965...), ran the sign-off command on the four
configurations, every project check on the four layouts and the views of all four, and rewrote every row
of ``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF PASS its_scrubber: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS its_scrubber_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS its_scrubber_spare: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN its_scrubber_v2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Release 1.2's own checks gave the figures above again, its spare report 133 groups and 2,926 cells, and
its views compared with release 1.1's as above. Release 2.0's one open goal is its listed cell count.

The kit's extra DRC rules
-------------------------

``make extra-drc`` ran on release 1.2's GDS from the flow's own build (the same final DEF as the clean
build's; the two GDS files differ only in their records' dates). The first two starts, beside the sign-off
runs, were stopped by the kernel for memory, the second time together with a sign-off run of release 1.0.
The third, started once the sign-off runs had ended, wrote the rule tables and the density rules:

.. code-block:: text

   its_scrubber_its_scrubber_density: 124 markers
     rule M2Fil.h: 34
     rule M5Fil.h: 32
     rule M3Fil.h: 25
     rule M4Fil.h: 20
     rule M1Fil.h: 5
   its_scrubber_its_scrubber_offgrid: 8704 markers
     rule metal1_pin_Offgrid: 8704
     inside an SRAM macro: 8704 of 8704
   37 result databases, 8828 markers

By rule these are release 1.0's markers exactly: the same 124 minimum-density markers (with AFil.g, M1.j
to M5.j, TM1.c and TM2.c once each), which the chip's fill meets, and the same 8,704 off-grid Metal1 pin
shapes inside the kit's SRAM layouts. The other 35 tables that ended report none, the metal1, via1 and
metaln tables among them, so the spares add no marker of their own there. The angle table had not ended
when the kernel stopped that run.

The angle table and the extra rule deck ran again on the GDS of the clean-checkout build of f4a5595 (the
layout that the release run signed off; sha256 14a180e8...), beside the whole ``make signoff`` of c75d02c,
each under a raised out-of-memory score so that the kernel would stop them and not a sign-off run. It
stopped the angle table twice, at 11 GB, while sign-off runs of releases 1.0 and 1.1 were at their
peaks; the extra rule deck ran to its end in 3 h 28 min on one core (8 GB):

.. code-block:: text

   its_scrubber_its_scrubber_sg13g2_maximal: 2 markers
     rule M2.c1: 2
     cell RM_IHPSG13_2P_ROWDEC6:m135: 1
     cell RM_IHPSG13_2P_ROWDEC6:m45: 1
     inside an SRAM macro: 2 of 2

These are release 1.0's two markers, the Metal2 end-cap enclosure of one via in the row decoder of the
kit's dual-port SRAM, in both orientations of the placed 256x32 macros.

The angle table ran a third time, beside a CI run and no sign-off run, on the GDS of a clean-checkout build
of c75d02c (``make spare-layout``, whose final DEF is release 1.2's byte for byte; the GDS's hash,
5d0e3525..., is not the earlier build's, and the file carries the time of its merge in its library header),
by the kit's DRC runner with ``--table=angle``, one of the tables that ``make extra-drc-tables`` runs. It
ended in 43 min (2,587 s, 15 threads, rc 0) with no marker, as for release 1.0:

.. code-block:: text

   its_scrubber_its_scrubber_angle: 0 markers
   1 result databases, 0 markers

So the kit's whole DRC deck with its extra rules gives on release 1.2 release 1.0's markers by rule and
cell, and the spares add none.

What failed or went unchecked
-----------------------------

- The grid does not reach the engine fields, the dispatch or the walk state's logic between the SRAM
  strips, whose inner cells lie up to 390 µm from a group, and 25 of the 33 fence groups moved off the
  common heights, by up to 140 µm.
- 526 of the 798 ties cross on Metal3, so the [frozen] table holds the layers from Via3 up, not from
  Metal3.
