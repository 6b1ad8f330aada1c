Runs
====

Each row is one run of the flow on the commit named, at the slow corner (1.08 V, 125 C), with
ideal clocks and wires estimated from the placement, from the flow's constraints. The design has
not been routed yet, so the overflow and DRC columns hold the estimate of a trial global route
where one was made, and "not run" where none was. Area is the die.

=======  =======  ===============  ========  ========  =========  ========  ===============  ========  ===========
Commit   Engines  Stage reached    Cells     WNS       TNS        Hold      Overflow         DRC       Area (mm)
=======  =======  ===============  ========  ========  =========  ========  ===============  ========  ===========
b2b47e7  6        synthesis        241,321   -1.72 ns  not run    not run   not run          not run   not placed
c19725e  6        detailed place   259,061   -2.33 ns  -2,138 ns  -0.57 ns  not run          not run   3.85 x 2.58
6661d05  6        detailed place   169,554   -2.61 ns  -631 ns    -0.51 ns  not run          not run   3.36 x 2.25
bf6cb36  3        detailed place   124,998   +0.44 ns  0          -0.60 ns  none (trial)     not run   3.08 x 2.06
7a01d57  3        detailed place   124,578   +0.50 ns  0          -0.59 ns  none (trial)     not run   3.07 x 2.06
f84c86b  3        detailed place   118,634   +0.49 ns  0          -0.60 ns  none (trial)     not run   3.03 x 2.03
=======  =======  ===============  ========  ========  =========  ========  ===============  ========  ===========

Cells are those of synthesis. Hold is before any hold repair, which comes with the clock tree.
The records of the runs that decided something:

- ``synthesis_trials.rst``: the first counts at six engines, the area cuts, and the choice of
  N_ENGINES = 3.
- ``placement.rst``: the placements, the three-engine floorplan, setup repair in the flow, the
  root-copy columns and the Metal5 straps, with the picture ``its_scrubber_placed.png`` and the
  worst paths ``placement_worst_paths.txt``.
- ``testbench.rst``: the testbench, coverage and mutant runs and the faults that they found.
