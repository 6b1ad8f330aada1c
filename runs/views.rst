==============
Hand-off views
==============

Chip integration takes the block as a set of views of the final layout. ``make views`` builds them from
``build/flow/final`` into ``build/views/``, and ``make signoff`` builds them first. None of them is
committed. The run recorded here used the main build's final layout on this branch's base, 88d8672, with
135,984 instances without fillers on a die of 3118.56 x 2090.34 µm.

==============================  ========================================  ==========================================
View                            File in ``build/views/``                  Made by
==============================  ========================================  ==========================================
Merged GDS                      ``its_scrubber.gds``                      copy of the flow's final GDS
Scan-inserted netlist           ``its_scrubber.v``                        ``write_verilog`` without the fill cells
LEF abstract                    ``its_scrubber.lef``                      ``write_abstract_lef``
Liberty models, functional      ``its_scrubber_{slow,typ,fast}.lib``      ``write_timing_model``, a session a corner
SPEF                            ``its_scrubber_{slow,typ,fast}.spef``     ``extract_parasitics``, then scaled
SDC of each mode                ``its_scrubber_{func,shift,capture,       ``read_sdc`` of the committed mode file,
                                mbist}.sdc``                              then ``write_sdc``
Pin order                       ``its_scrubber.pins``                     ``scripts/pin_order.py`` from the final DEF
==============================  ========================================  ==========================================

Corners and parasitics
======================

The layout is extracted once with the kit's ``IHP_rcx_patterns.rules``, which are nominal. The slow corner
(1.08 V, 125 C) takes maximum RC and the fast corner (1.32 V, -40 C, SRAMs at -55 C) minimum RC, by scaling
every capacitance, ground and coupling alike, through the SPEF's capacitance unit. Resistance stays nominal.
The scale is the spread of the kit's own ``ihp-sg13g2.{min,nom,max}.magic.rules``: over the 1,237 entries
of their capacitance tables, coupling and fringe together average 1.1197 times nominal in the max set and
0.8822 in the min set. ``flow/config.mk`` holds them as ``RC_SLOW_CAP_SCALE = 1.12`` and ``RC_FAST_CAP_SCALE = 0.88``,
and ``make views`` stops when ``flow/scripts/views_rc_spread.tcl`` no longer derives the same figures::

    views_rc_spread: max rules: 1.1197 times nominal over 1237 entries
    views_rc_spread: min rules: 0.8822 times nominal over 1237 entries
    views_rc_spread: settings 1.12 and 0.88 match the rules

The three SPEF files differ only in their header (``*C_UNIT 1.12 PF``, ``1 PF`` and ``0.88 PF``). Note that
a reader which accepts only whole units must scale the values itself.

Timing models
=============

Each model is written in a session of its own, with one corner's Liberty, so that no corner's delays reach
another corner's model. The session reads the corner's SPEF first and then the functional constraints, so
the port budgets count from the clock arrival of the extracted tree. The constraints are a variant of the
functional mode that ``flow/scripts/views_model_sdc.tcl`` writes from ``flow/constraints/func.sdc``, with
the files that it sources inlined and the one ``set_driving_cell`` line left out. With the driver in place,
its delay on ``clk`` (about 90 ps at the slow corner) would be counted into every arc. The models carry the
clock tree of each clock as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs:

=========  ===================  ===================  ==================  ====================
Corner     ``clk`` tree (ns)    ``clk`` min period   ``reg_clk`` tree    ``tck`` tree (ns)
=========  ===================  ===================  ==================  ====================
slow       2.128 to 3.730       8.192 ns             0.579 to 0.619      0.646 to 0.703
typical    1.320 to 2.381       5.043 ns             0.367 to 0.395      0.404 to 0.447
fast       0.850 to 1.583       3.343 ns             0.245 to 0.264      0.262 to 0.299
=========  ===================  ===================  ==================  ====================

The tree figures are read at the clock slew that the flat timing gives at each clock port. The minimum
period of 8.192 ns at the slow corner is the slow corner's setup miss in the flat timing below.

The 17 constant outputs (``m_axi_arid``, ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``) have no
timing group. The writer warns that it leaves out exceptions with ``-to``, which here are the clock-to-clock
bounds of the crossings, so a model can be tighter than the block on those paths.

Checks against the layout
=========================

``make check-views``, which ``make views`` runs last, holds the abstract to the final DEF with
``scripts/check_views.py layout``. It compares the size and origin, and every pin by name, direction, use,
layer and shape. It also checks that each pin lies on one edge, and that each of Metal1 to Metal5,
TopMetal1 and TopMetal2 has obstructions. On each of those layers the obstructions must cover the 350 µm
keep-out, and the obstructions and pins together every shape of the layout (the DEF read with the cells' and
SRAMs' LEF). The pin order must list every pin shape of the abstract at its edge and offset, and each model
must have the abstract's cell name, signal pins and directions::

    check_views: abstract its_scrubber: 3118.56 x 2090.34 um, 473 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    check_views: 473 of 473 pins match the DEF in direction, layer and shape, of which supplies VDD (6 on TopMetal2), VSS (6 on TopMetal2)
    check_views: keep-out of 350 um and the layout's shapes lie under the obstructions and pins: Metal1 501373, Metal2 1841079, Metal3 1242346, Metal4 506781, Metal5 277375, TopMetal1 35427, TopMetal2 4371
    check_views: pin order lists all 483 pin shapes of the abstract on their edges and offsets
    check_views: its_scrubber_slow.lib: cell its_scrubber, its 471 pins and directions as in the abstract, area 5946992 um2

The pins are 0.2 x 0.72 µm on Metal2 (north and south) and Metal3 (east and west), and the supply pins are
12 µm squares on TopMetal2, three of each rail on the north edge and three on the south. The pin order
file counts each edge from its west or south end, with offsets from the die's south-west corner::

    # edge   order      offset  pin                 direction  layer        width   depth
    north        1     396.960  key_data[5]         INPUT      Metal2       0.200   0.720
    east         1     858.060  vrd_data[63]        OUTPUT     Metal3       0.200   0.720
    south        1      31.200  scan_in[0]          INPUT      Metal2       0.200   0.720
    west         1     332.220  m_axi_araddr[36]    OUTPUT     Metal3       0.200   0.720

``make check-views-bad`` runs the checks on three broken inputs, each of which failed as expected:

=====================================  ===================================================================
Broken input                           Result
=====================================  ===================================================================
Abstract with ``clk`` moved 0.48 µm    FAIL: ``clk`` at x = 2209.82 µm in the abstract and 2209.34 µm in
east                                   the DEF, the old pin's Metal2 left uncovered, and the pin order
                                       differing.
Abstract without its TopMetal2         FAIL: no obstruction on TopMetal2, 122,500 µm² of the keep-out
obstructions                           open, and 68 TopMetal2 shapes of the layout uncovered.
Fast model timed at the slow           FAIL at 38 of 60 checks, the model's slack up to 3.35 ns over the
corner's budgets                       flat timing's.
=====================================  ===================================================================

Models against the flat timing
==============================

A Liberty arc cannot be set beside a flat path delay as it stands. In a first comparison at the slow corner,
the setup constraints of the ``clk`` inputs came out 55 to 86 ps above the flat figure and the hold
constraints 73 to 100 ps below it, which is about the delay of the driver on ``clk`` that the flat timing
counts and the model leaves to the top. The late clock-to-output delays came out 316 to 490 ps below the
flat arrival, mostly because the model's delays take the 5% late derate only when a top applies it.

``make check-views`` therefore times each model as a top would use it. ``flow/scripts/views_top.tcl`` links a
top that holds only the block, from the abstract and the model, and reads the functional SDC view without
its port delays. In their place, each compared port gets the arrival or required times that the flat
timing gives it, so the top's side of every port budget counts from the block's own mean clock arrival, as
the integration notes ask. The flat timing (``flow/scripts/views_flat.tcl``) is the whole layout at the
same corner with the same SPEF and the committed functional SDC. ``scripts/check_views.py timing`` then sets
the two slacks of each port side by side, at 30 ports (17 inputs, 13 outputs) across the five interfaces,
and fails where a model gives more than 20 ps more slack than the flat timing.

Model slack minus flat slack, in ps, over all 30 ports:

=========  ===============  ===============
Corner     Setup            Hold
=========  ===============  ===============
slow       -16.0 to +9.8    -11.3 to +9.9
typical    -14.2 to +8.5    -10.3 to +8.5
fast       -11.4 to +7.9    -9.4 to +7.3
=========  ===============  ===============

The model is optimistic by up to 9.8 ps on setup at the ``clk`` inputs and up to 9.9 ps on hold at the
``clk`` outputs, and pessimistic by up to 16 ps on setup at the ``clk`` outputs and 11 ps on hold at the
``clk`` inputs. The ``reg_clk`` and ``tck`` ports agree within 5 ps. The cause of the 10 ps was not traced.
Two ports of each interface at the slow corner follow, the full table of all corners being
``build/views/compare/ports.tsv``. The arc is the Liberty value at the flat timing's slews and the 20 fF load.
The model slack is an estimate, since it rests on the timing model.

=====================  ========  ================  ========  ==========  ===========  =========
Port                   Check     Arc               Arc (ns)  Flat slack  Model slack  Δ (ps)
=====================  ========  ================  ========  ==========  ===========  =========
``m_axi_rdata[127]``   setup     setup             -1.537    3.056       3.066        +9.8
``m_axi_rdata[127]``   hold      hold              1.999     0.260       0.249        -11.3
``m_axi_arvalid``      setup     clock to output   4.879     1.490       1.475        -15.5
``m_axi_arvalid``      hold      clock to output   4.785     2.075       2.081        +6.5
``ntc_data[47]``       setup     setup             -1.206    3.123       3.133        +9.8
``ntc_data[47]``       hold      hold              1.711     0.549       0.538        -11.2
``vrd_valid``          setup     clock to output   5.172     1.411       1.399        -12.5
``vrd_valid``          hold      clock to output   5.036     2.286       2.290        +3.2
``key_valid``          setup     setup             -0.096    0.814       0.824        +9.8
``key_valid``          hold      hold              1.930     0.329       0.318        -11.3
``key_req``            setup     clock to output   4.385     1.095       1.082        -12.6
``key_req``            hold      clock to output   4.173     1.368       1.375        +7.5
``reg_req``            setup     setup             1.173     7.928       7.930        +1.8
``reg_req``            hold      hold              -0.091    0.603       0.601        -2.2
``reg_rdata[31]``      setup     clock to output   1.258     9.003       9.000        -2.9
``reg_rdata[31]``      hold      clock to output   1.207     0.509       0.511        +1.9
``tdi``                setup     setup             0.814     58.213      58.217       +3.9
``tdi``                hold      hold              0.092     0.479       0.474        -4.5
``tdo``                setup     clock to output   1.151     9.197       9.192        -4.7
``tdo``                hold      clock to output   1.106     50.327      50.331       +3.5
=====================  ========  ================  ========  ==========  ===========  =========

At the fast corner the smallest hold slack among these ports is 0.018 ns through the model and 0.028 ns
flat, at ``m_axi_rdata[127]``, and 0.024 ns and 0.034 ns at ``key_valid``.

Flat timing of the views
========================

The flat sessions also report the functional mode's worst slack over the whole block on the views' SPEF:

=========  ===============  ===============
Corner     Setup (ns)       Hold (ns)
=========  ===============  ===============
slow       -0.192           +0.110
typical    +1.776           +0.039
fast       +2.370           -0.034
=========  ===============  ===============

The setup miss is at ``g_engine[1].u_mac_engine.tag_equal`` and ``state[284]``. On the nominal SPEF the same
session gave +0.176 ns, close to the flow's own +0.18 ns. A partial sign-off run (``signoff run -j 4 --only
slack``) on the same layout gave -0.052 ns of setup at slow and -0.021 ns of hold at fast, the figures
already open in ``signoff/pending``. The gap is the standard-cell Liberty, not the parasitics. The flow and the
views read the kit's ``libs.ref`` copies (revision 0.1.4), and the sign-off command reads the flow platform's
copies (revision 0.1.3). With the platform's Liberty in the same flat session, the views' slow SPEF gave
-0.051 ns and the sign-off command's own slow SPEF -0.0525 ns, so the two extractions agree within 2 ps
of worst slack. The views therefore time about 0.14 ns more pessimistically at slow than the sign-off
command does.

Run times
=========

On four threads, from an empty ``build/views/``, ``make views`` took 2 min 30 s, the checks included. Of
that, the extraction took 8 s, each model 11 to 13 s, each SDC 3 to 5 s, each flat session 6 to 8 s and
each top session under 2 s. The layout check took about a minute, most of it on the obstruction cover.
``make check-views-bad`` took 2 min 4 s.

Open and unchecked
==================

* The supply pins lie under the TopMetal2 obstructions of their own straps, as the abstract writer merges
  them. A top that joins the pins by routing, not by its grid generator, may need them cleared.
* The Liberty area is the cells' area (5.95 mm²), not the die's 6.52 mm².
* The views were made from the layout copied from the main build before this branch changed
  ``flow/config.mk``. Every layout stage hashes that file, so the next ``make views`` on a checkout
  rebuilds the flow first. That rebuild was not run here.

Release layout
==============

``make signoff`` built the views again from the release layout of 2ab9c6e, from a clean checkout, with the
flow platform's cell libraries that the flow and sign-off now share. ``make check-views`` passed there::

    check_views: abstract its_scrubber: 3118.56 x 2090.34 um, 473 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    check_views: 473 of 473 pins match the DEF in direction, layer and shape, of which supplies VDD (6 on TopMetal2), VSS (6 on TopMetal2)
    check_views: pin order lists all 483 pin shapes of the abstract on their edges and offsets
    check_views: slow setup: model slack minus flat slack from -6.1 to +5.3 ps
    check_views: slow hold: model slack minus flat slack from -5.8 to +4.8 ps
    check_views: typ setup: model slack minus flat slack from -5.1 to +4.5 ps
    check_views: typ hold: model slack minus flat slack from -5.0 to +3.9 ps
    check_views: fast setup: model slack minus flat slack from -4.0 to +3.6 ps
    check_views: fast hold: model slack minus flat slack from -4.0 to +3.5 ps

The models now lie within 6.1 ps of the flat timing at the 30 ports, against 16 ps on the layout above,
which the flow had timed with the kit's later Liberty revision. The model slacks are estimates, since they
rest on the timing models.

Read back in the open timer
===========================

The views were made and checked by the place-and-route tool. To show that another timer takes them as
they are, ``make check-views-readback`` (part of ``make check-views``) reads them in OpenSTA 3.1.0
(``scripts/views_readback.tcl``), one session per mode and corner. Each session reads the model of its
corner and counts its pins and arcs, then links the scan-inserted netlist with the cell and SRAM
libraries, reads the corner's SPEF and the mode's SDC view, and fails on any error, on a mode without
clocks or timed endpoints, or on negative slack. On the release layout's views (the build of
``make signoff`` at 2ab9c6e) every session passed, with no warning in its log:

=======  =======  ===========  ==========  =========
Mode     Corner   Setup (ns)   Hold (ns)   Endpoints
=======  =======  ===========  ==========  =========
func     slow     +0.103       +0.243      54,574
func     typ      +1.852       +0.135      54,574
func     fast     +2.426       +0.065      54,574
shift    slow     +6.709       +0.243      77,097
shift    fast     +7.480       +0.065      77,097
capture  slow     +0.103       +0.243      54,309
capture  fast     +2.426       +0.065      54,309
mbist    slow     +0.103       +0.243      54,574
mbist    fast     +2.426       +0.065      54,574
=======  =======  ===========  ==========  =========

Each model has 488 pins and 913 timing arc sets. The open timer agrees with the flow's own figures on the
same layout (setup +0.103 ns at slow, hold +0.066 ns at fast) within 1 ps, and with sign-off's release run
(+0.129 ns and +0.067 ns) within 26 ps, the gap between the flow's extraction and sign-off's recorded in
the closure record. The typical corner's setup (+1.852 ns) lies between the flow's (+1.795 ns) and
sign-off's (+1.864 ns), since the SDC view fixes the reference register of the port budgets that the
slow-corner session picked. The nine sessions took 5 min 54 s one after another, on four threads each.

The same target then times each corner's model in a top in the open timer, with the top session's
script (``flow/scripts/views_top.tcl``, which skips the LEF there), and compares it with the flat timing
as ``make check-views`` does. At all three corners the open timer's port slacks equal the
place-and-route tool's to within 1 fs, so the comparison gives the same ranges, from -6.1 to +5.3 ps at
the slow corner, and passes at all 180 checks of the 30 ports.

``make check-views-bad`` also times the functional SDC view with the ``clk`` period cut to 4 ns, and the
read-back fails there as it should (the whole of ``make check-views-bad`` took 2 min 18 s)::

    check_views_readback: func slow clocks {clk reg_clk tck} setup -3.897 hold 0.243 endpoints 54574
    check_views_readback: FAIL negative slack in the views
    views/readback_4ns: failed as expected
