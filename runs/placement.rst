Placements of the full netlist
==============================

Each run below synthesized one commit's RTL and placed it through detailed placement with
``make place``, then held it to the floorplan targets with ``make check-floorplan``. Timing is at the
slow corner (1.08 V, 125 C) with the scan flops, the clock gates, 5% OCV derates and 0.25 ns of setup
uncertainty, on ideal clocks, from the flow's constraints (``flow/constraints/its_scrubber.sdc``). The
placed figures are on wires estimated from the placement; the routed estimate is on a global route
of the same placement that the detailed-placement stage makes and then drops. The picture
``its_scrubber_placed.png`` and the excerpt ``placement_worst_paths.txt`` are of the last run.

=======  =======  ===============  =======  ===========  ========  =========  ========  ==========
Commit   Engines  Flow             Cells    Die (mm)     WNS       TNS        Hold      Routed WNS
=======  =======  ===============  =======  ===========  ========  =========  ========  ==========
c19725e  6        first placement  259,061  3.85 x 2.58  -2.33 ns  -2,138 ns  -0.57 ns  not run
6661d05  6        as c19725e       169,554  3.36 x 2.25  -2.61 ns  -631 ns    -0.51 ns  not run
bf6cb36  3        as c19725e       124,998  3.08 x 2.06  -2.75 ns  -41.8 ns   -0.51 ns  not run
bf6cb36  3        setup repair     124,998  3.08 x 2.06  +0.46 ns  0          -0.47 ns  -3.18 ns
bf6cb36  3        root columns     124,998  3.08 x 2.06  +0.44 ns  0          -0.60 ns  -0.25 ns
7a01d57  3        as bf6cb36       124,578  3.07 x 2.06  +0.50 ns  0          -0.59 ns  +0.09 ns
f84c86b  3        as bf6cb36       118,634  3.03 x 2.03  +0.49 ns  0          -0.60 ns  -0.25 ns
=======  =======  ===============  =======  ===========  ========  =========  ========  ==========

Cells are those of synthesis. The last run has 135,698 placed instances with the 15 macros, 21,174
flops (20,836 of them scan flops) and 76 clock gate cells, at 64.0% of the core less the keep-out
(62.8% of the whole core). Before its setup repair it stood at -0.75 ns on 36 endpoints. Hold is not
repaired before the clock tree; its worst endpoints are SRAM data inputs fed straight from flops.

Three engines
-------------

With N_ENGINES at 3 all three engines stand in the west field, stacked north to south between the
node-buffer strip and the walk-state strip, and the east field stays empty. Each engine then lies
between the node buffers that it reads and the dispatch in the walk-state channel, so that no load bus
crosses the walk-state strip, which is where the six-engine placements lost 2.3 ns. Their guides span
the core's height, 535 x 663 um each at f84c86b. The outline follows the netlist at 62% of the core less
the keep-out and 3:2 (3.03 x 2.03 mm at f84c86b).

Setup repair
------------

The first three-engine placement missed by 2.75 ns on paths whose cells drove long wires with slews
near 1 ns (worst: the roots' scrub compare, from ``u_root_tmr.stage_region_q[1]`` to
``u_root_tmr.fix_mask_q[1]``). The repair stage now legalizes the placement and runs
``repair_timing -setup`` with 0.1 ns kept in hand, after ``buffer_ports`` and ``repair_design``. That
placed the same netlist at +0.46 ns, with 0.3% less cell area. A second ``repair_design`` after the
timing repair was tried and dropped, because its buffers against crosstalk (6,815 of them) took the
placement to -12.7 ns. One net is left at a fanout of 9 against the library's 8.

Root copies
-----------

A global route of that placement overflowed on 20% of the die, up to 233% beside the first root
fence, and its wires gave -3.18 ns. The three fences stood in a row under the walk-state strip, each
439 x 420 um, and the bitwise vote between them spanned 1.4 mm through a band 420 um high. The fences
are now three columns of 92 um over the core's height, 60 um apart, east of the engine fields, with
the voter in their gaps. The same route then leaves no gcell edge without free tracks (4,210 edges
over the adjusted capacity by 5,440 tracks) and gives -0.25 ns, which is also where f84c86b ends.

Power grid
----------

The core's Metal5 straps are back. In the rails' grid, or in a grid built before it, the grid builder
took the parallel Metal5 as the layer that must join the Metal1 rails, found every rail between two
straps unjoined and stopped (PDN-0179). The straps are now a grid of their own, built after the rails'
grid and joined to TopMetal1 only; each is 2 um wide and lies on a rail of its own net, every 37.8 um.
A pair takes 16% of the Metal5 tracks in the core and the macro stripes 22% to 31% over the strips.
Both rails check as one piece, and each keeps three TopMetal2 pins on the north edge and three on the
south.

Earlier decisions
-----------------

At c19725e each MAC engine was kept in synthesis with its ports as written, because with open borders
synthesis chained shared inverters of the load bus through all six engines, which the guides then
pulled apart (-8.3 ns on a stand-in netlist). The placer's own buffering stays on: on one netlist it
gave -2.33 ns against -4.05 ns without. The flow's constraints treat test_mode as static and give
scan_en the five core cycles of a shift period, since neither reaches a register at speed in any mode
of sign-off. The grid builder's own pins on the TopMetal1 strap ends are off, so that each rail has
its six TopMetal2 pins only.

What is left
------------

No endpoint fails at placement. Four paths are deep or long enough to be faults of the RTL: the walk
sequencer's credit counter (45 cells from ``u_walk_seq.g_stack[0].upper_passed[9]`` to
``u_walk_seq.credit[9]``, +0.78 ns), the notice compare into the verdict (40 cells from
``u_notice_in.cmp_level[1]`` to ``u_verdict.outcome_push``, +0.65 ns), the roots' scrub compare across
the three fences (22 to 26 cells, -0.15 ns on the routed estimate) and the memory BIST's fail flag,
gathered from all 15 macros in one cycle (-0.57 ns on the routed estimate at 7902323). The worst placed
paths are the 512x32 macros' clock-to-output (6.72 ns) into their read registers, +0.49 ns. The worst on
the routed estimate is the engines' tag compare, -0.25 ns, which is wiring inside an engine's guide and
a task for the repair on global routes that the routing stage will need.

Stage times at f84c86b, on 8 threads: synthesis 23 s, floorplan 4 s, power grid 1 s, scan swap 1 s,
global placement 27 s, repair 23 s, detailed placement with its reports and global route 26 s. The early
sign-off run (``make early``) on the placed DEF took 3.3 minutes and passed sdc, constrained and
exceptions in all four modes, and ``make check-floorplan`` passed every check but the scan chains, which
are not stitched yet. From a fresh clone with no build folder and an empty home folder, ``make synth
place check-floorplan`` took 1.2 minutes, and the whole ``make ci`` (testbench, coverage and mutants,
then synthesis, placement, early sign-off and the floorplan check) 8.2 minutes at fc7172f, with every
step passing.

Unchecked
---------

Nothing here was routed in detail, and the clock tree, hold repair and scan stitching are not built.
The routed estimate comes from the global router with a layer adjustment of 0.3, not from extraction.
The SRAM timing is the kit's Liberty.
