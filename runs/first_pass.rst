First pass to GDS
=================

The flow was taken from placement through scan stitching, the clock trees, routing, a repair on the
routed layout and the GDS merge, and the sign-off command was run on the results. Four layouts decided
something. Figures of the flow are at the slow corner on its own extraction (nominal rules); figures of
sign-off are its own, with its extraction at the slow corner's larger wire values.

Layout 1: the first route (9c2fed1, RTL of f84c86b)
---------------------------------------------------

The reset net had been strung by placement into about 40 buffers in series across the die, so after the
clock tree the recovery checks of the core reset missed by 0.45 ns::

    u_clk_reset_sync.release_stage[1] -> ... 40 buffers ... -> u_walk_state.g_bank[5].u_ram.read_register[13]/RESET_B
    9.834 arrival, 9.384 required, -0.450 slack (recovery)

The stitch stage now replaces the buffers of every cone of 400 sinks or more by a tree of eight sinks a
buffer, built level by level along a Hilbert curve. After the clock tree setup was then +0.18 ns and
hold +0.10 ns. The route took under three minutes and left 63 TopVia1 markers (cut short and spacing)
on one TopMetal1 line where the Metal5 straps end at a macro halo, and 7 TopMetal1 spacing markers at
the fuse bank's keep-out. Timing on the extracted route read -0.28 ns (engine 1's state, against +0.02
ns on the global route), so a repair stage on the routed and extracted layout was added.

Layout 2: the scan guard (8b08fd7)
----------------------------------

The flow ended at +0.22 ns and +0.10 ns of hold. The whole sign-off run was stopped in the kit's extra
DRC rules after 55 minutes, which ran for over an hour on this die. Until then it gave:

===========  ===========================================================================================
Check        Result
===========  ===========================================================================================
passed       design, bench (17), size, coverage, placement, antenna, equiv, mutants, macros, gatesim
             (24 runs on both netlists), parasitics, power, corners, exceptions, constrained, sdc, lvs
             (13), routing (6)
structure    17 constant outputs not listed (the fixed AXI read address fields)
grid         7 Metal5 pieces of VDD cut off at the keep-out, left by the shortened TopMetal1 straps
crossings    189 crossings with no entry in func, 8,026 in shift
electrical   4 slew and 3 capacitance misses at the slow corner
slack        hold -0.0007 ns from scan_in[2]; setup met in every mode
clocks       clock pin slew 245 ps at the typical corner (limit 150, 64 pins); port registers 0.66 ns
             from the mean (limit 0.5, 4 of 601)
ir           VSS 3.19% (38.2 mV, limit 1.6%), almost even over the die
rtl          5 registers of the walk sequencer that synthesis simplified from reset on
===========  ===========================================================================================

The drop was 33 to 38 mV everywhere, so it sat between the pins and the grid, where one via and a 3 µm
TopMetal1 strap joined each pin. Each pin now reaches the first TopMetal2 strap of its net over a
12 µm TopMetal1 feed with via arrays at both ends. The cut-off pieces and the grid's router markers were
mended in the grid script, which now checks clean and connected on its own. The project's scan
simulation found that chain 3 passed only zeros, because test mode held the key port's flops clear, and
that the swap had wired the scan flops straight to ``scan_en``, past the guard. Both were fixed. The
power check read 141.0 mW at full load, with paused at 27.9%, quarter rate at 50.7% and a
walk-independent share of 34.3%.

Layout 3: resets without the test bypass (debe35e)
--------------------------------------------------

Only 60.5% of the flops were behind a clock gate. Synthesis had inferred gates for 295 flops only,
because the clears behind the test-mode bypass of the reset synchronizers were no resets to it
(design review, R20). Without the bypass 91.96% of the flops are behind a gate, and the netlist fell
from 118,652 to 102,454 cells. The routed layout then filled 67.9% of a die that followed the netlist,
so the outline was fixed 4.5% larger on each side. The routed repair's own fill put 269 decap cells in,
which a fill stage now turns into fillers. With entries for every crossing the crossing check passed 15
of 15 items. A partial sign-off run still found one setup miss of -0.13 ns
(``u_walk_state.child_stage2_q[2]`` to ``counter_q[41]``), 18 slew misses up to 3.06 ns on reset pins of
the dispatch, and 5 capacitance misses.

Layout 4: the fixed outline (db6f081, sign-off at 2f1c8ff)
----------------------------------------------------------

This is the layout of the README's figures. The whole sign-off run on it took 48 minutes and ended
SIGNOFF FAIL with 26 checks passed and three failed, recorded in ``signoff_excerpt.txt``:

========== ===========================================================================================
Check      Result
========== ===========================================================================================
slack      setup -0.052 ns at one endpoint, ``g_engine[1].u_mac_engine.state[208]`` to ``state[286]``,
           in func, capture and mbist; hold -0.021 ns at one endpoint, ``scan_in[3]`` to
           ``u_dispatch.load_data_q[28]/SCD``, at the fast corner in every mode
electrical 6 slew pins over at the slow corner, worst ``g_engine[2].u_mac_engine._16698_/B1`` at 2.827 ns
           against 2.507 ns
record     no recorded figures yet; a run with ``--record`` (size, bench, placement, routing, slack and
           power) then wrote ``signoff.csv``
========== ===========================================================================================

DRC on the kit's main rules, LVS, routing, IR drop (1.15%), the clock checks (clock pin slew 148 ps at
the typical corner, port registers within 382 ps of the mean) and the rest passed. The flow's own
extraction had shown +0.18 ns of setup, +0.10 ns of hold and no slew miss, so sign-off reads the slow
corner's wires heavier than the flow does. The project's own checks on this layout are in
``checks.rst``; only the power check fails, at 38.8% for the quarter-rate run and 18.5% for the
walk-independent share.

Layout 5: larger routed-repair margins (aed4132)
------------------------------------------------

To cover that gap, the routed repair was given 0.3 ns of setup, 0.15 ns of hold and 30% of the slew and
capacitance limits in hand. It reached +0.24 ns and +0.11 ns on its own extraction and stopped short of
both targets. Sign-off then read setup -0.037 ns at the same endpoint, the same six slew pins, and hold
-0.072 ns at 52 endpoints, against one endpoint before. The run was stopped after its timing checks and
the margins went back to those of layout 4 (f733054). The remaining misses need repair against the
sign-off extraction itself, not larger margins on the flow's.
