Runs
====

Each row is one run of the flow on the commit named, at the slow corner (1.08 V, 125 C). Up to
f84c86b the runs ended at detailed placement, with ideal clocks and wires estimated from the placement;
overflow and DRC there are those of a trial global route where one was made. From 9c2fed1 the runs reach
the GDS: WNS, TNS and hold are then those of the sign-off command where it was run (its extraction,
every mode and corner), else the flow's own on its extraction, as marked. Area is the die.

=======  =======  ==============  =======  =========  =========  =========  ============  =========  ===========
Commit   Engines  Stage reached   Cells    WNS        TNS        Hold       Overflow      DRC        Area (mm)
=======  =======  ==============  =======  =========  =========  =========  ============  =========  ===========
b2b47e7  6        synthesis       241,321  -1.72 ns   not run    not run    not run       not run    not placed
c19725e  6        detailed place  259,061  -2.33 ns   -2,138 ns  -0.57 ns   not run       not run    3.85 x 2.58
6661d05  6        detailed place  169,554  -2.61 ns   -631 ns    -0.51 ns   not run       not run    3.36 x 2.25
bf6cb36  3        detailed place  124,998  +0.44 ns   0          -0.60 ns   none (trial)  not run    3.08 x 2.06
7a01d57  3        detailed place  124,578  +0.50 ns   0          -0.59 ns   none (trial)  not run    3.07 x 2.06
f84c86b  3        detailed place  118,634  +0.49 ns   0          -0.60 ns   none (trial)  not run    3.03 x 2.03
9c2fed1  3        GDS             118,634  -0.28 ns   -1.50 ns   +0.08 ns   none          70         3.03 x 2.03
8b08fd7  3        GDS, sign-off   118,652  met        0          -0.001 ns  none          0 routing  3.03 x 2.03
debe35e  3        GDS, partial    102,330  -0.127 ns  -0.127 ns  met        none          0 routing  2.99 x 2.00
db6f081  3        GDS, sign-off   102,315  -0.052 ns  -0.052 ns  -0.021 ns  none          0          3.12 x 2.09
207d6d9  3        GDS, partial    102,661  +0.120 ns  0          +0.076 ns  none          0 routing  3.12 x 2.09
2ab9c6e  3        GDS, sign-off   103,780  +0.129 ns  0          +0.067 ns  none          0          3.12 x 2.09
e382cab  3        GDS, trial      103,780  +0.110 ns  0          +0.077 ns  none          0 routing  3.12 x 2.09
953cf7a  3        GDS, sign-off   103,765  +0.129 ns  0          +0.067 ns  none          0          3.12 x 2.09
364f42d  3        GDS, sign-off   103,765  +0.129 ns  0          +0.067 ns  none          0          3.12 x 2.09
364f42d  3        ECO sign-off    103,791  +0.129 ns  0          +0.067 ns  none          0          3.12 x 2.09
7f5ffc6  3        GDS, trial      103,791  -0.525 ns  n/a        +0.051 ns  none          0 routing  3.12 x 2.09
b8bbccf  3        GDS, trial      103,791  +0.096 ns  n/a        +0.064 ns  none          0 routing  3.12 x 2.09
b8bbccf  3        GDS, trial      103,791  -0.342 ns  n/a        +0.092 ns  none          0 routing  3.12 x 2.09
b8bbccf  3        GDS, trial      103,791  -0.487 ns  n/a        +0.067 ns  none          0 routing  3.12 x 2.09
b8bbccf  3        GDS, trial      103,791  +0.012 ns  n/a        +0.063 ns  none          0 routing  3.12 x 2.09
cd99c05  3        GDS, trial      103,791  -0.076 ns  n/a        +0.063 ns  none          0 routing  3.12 x 2.09
cd99c05  3        GDS, trial      103,791  -0.432 ns  n/a        +0.090 ns  none          0 routing  3.12 x 2.09
2a94ecd  3        GDS, trial      103,791  +0.185 ns  0          +0.062 ns  none          0 routing  3.12 x 2.09
2a94ecd  3        GDS, trial      103,791  -0.008 ns  n/a        +0.064 ns  none          0 routing  3.12 x 2.09
a0cff60  3        GDS, trial      103,791  +0.111 ns  0          +0.062 ns  none          0 routing  3.12 x 2.09
9034063  3        GDS, trial      103,791  not read   not read   not read   none          0 routing  3.12 x 2.09
9034063  3        GDS, trial      103,791  +0.138 ns  0          +0.062 ns  none          0 routing  3.12 x 2.09
9034063  3        GDS, trial      103,791  +0.127 ns  0          +0.062 ns  none          0 routing  3.12 x 2.09
73762aa  3        v2 sign-off     103,791  +0.129 ns  0          +0.057 ns  none          0          3.12 x 2.09
c5f7973  3        GDS, trial      103,791  +0.092 ns  0          +0.062 ns  none          0 routing  3.12 x 2.09
c5f7973  3        v2 sign-off     103,791  +0.163 ns  0          +0.058 ns  none          0          3.12 x 2.09
6fba7fd  3        spare, trial    103,791  +0.103 ns  0          +0.066 ns  none          0 routing  3.12 x 2.09
5942750  3        spare, trial    103,791  +0.103 ns  0          +0.066 ns  none          0 routing  3.12 x 2.09
f4a5595  3        spare sign-off  103,791  +0.129 ns  0          +0.067 ns  none          0          3.12 x 2.09
c75d02c  3        four sign-offs  103,791  +0.129 ns  0          +0.067 ns  none          0          3.12 x 2.09
15a3737  3        ECO 2 sign-off  103,841  +0.129 ns  0          +0.068 ns  none          0          3.12 x 2.09
478f440  3        five sign-offs  103,841  +0.129 ns  0          +0.068 ns  none          0          3.12 x 2.09
282a511  3        ECO 3, partial  103,995  +0.129 ns  0          +0.068 ns  none          0          3.12 x 2.09
436f2ef  3        six sign-offs   103,995  +0.129 ns  0          +0.068 ns  none          0          3.12 x 2.09
7e574cb  3        ECO 4, partial  103,926  +0.129 ns  0          +0.068 ns  none          0          3.12 x 2.09
f252d36  3        ECO 4 sign-off  103,926  +0.129 ns  0          +0.068 ns  none          0          3.12 x 2.09
=======  =======  ==============  =======  =========  =========  =========  ============  =========  ===========

Cells are those of synthesis. Up to f84c86b hold is before any hold repair, which comes with the clock
tree. 9c2fed1 is the flow's own timing on its extraction, with 63 TopVia1 and 7 TopMetal1 markers of the
grid. 8b08fd7 and db6f081 are whole sign-off runs; the first stopped in the extra DRC rules, so its DRC
column counts the router's check alone. debe35e is a partial sign-off run without DRC. 207d6d9 is a
partial sign-off run of slack, electrical and clocks; its cell count is the one that synthesis gave for its
RTL in another folder (the R22 branch's measure), since the run's own log was not kept. 2ab9c6e is the
release layout: its figures are those of the recording run, and ``runs/release.rst`` records the release
run on it. e382cab is the trial of shared tie cells on the SRAM pins (``tie_sharing.patch`` applied to the
release configuration), the flow's own timing, not taken; ``closure.rst`` gives its cell counts.
953cf7a is the same layout rebuilt from an empty build folder by ``make signoff`` with its recording
run (the cell count is sign-off's own), and the release run at fbca764 ran on that build. At 364f42d
``make signoff`` rebuilt release 1.0's layout, byte for byte, and built ECO 1 (release 1.1) on it from an
empty build folder, with the recording runs of both (the row ECO sign-off is release 1.1); ``eco1.rst`` records the ECO and the release run of
release 1.1 at ebac228. The thirteen trial rows from 7f5ffc6 to 9034063 are the attempts of release
2.0, runs 1 to 7 and 9 to 14 of ``area_recovery.rst`` in that order, each a new layout of the patched RTL with the
settings that the record gives (some from a settings file outside the repository, which the record
lists); their WNS and hold are the flow's timing of the final database in the functional mode at the slow
and fast corners, on sign-off's extraction rules, and their TNS was not read where slack failed. Run 13
at 9034063 was the layout of release 2.0 at 73762aa, where the row v2 sign-off is its recording run (SIGNOFF OPEN, the goals on placed cells and IR drop failing);
``make signoff`` at d56a6c8 signed off releases 1.0 and 1.1 again with their records unchanged. The
trial row at c5f7973 is run 15, run 13 with inner TopMetal1 straps, in the flow's timing as above, and
the layout of release 2.0; the row v2 sign-off at c5f7973 is the recording run of ``make signoff`` from
a clean checkout, which signed off releases 1.0 and 1.1 again and ended SIGNOFF OPEN on release 2.0 with
the placed cells alone failing, with the excerpt ``v2_signoff_excerpt.txt``. The two spare trial rows at 6fba7fd and
5942750 are release 1.2's first layouts (147 and 145 groups), in the flow's own timing on its extraction; on the
second the spare report found 247 outputs that the router could not enter; the row spare sign-off
at f4a5595 is release 1.2's recording run of ``make spare-signoff`` in a clean checkout, with its release
run on the same build (``spare_cells.rst``); its cell count is synthesis', the spares and ties coming on
top. The row four sign-offs at c75d02c is ``make signoff`` from a clean checkout, which rebuilt the four
layouts byte for byte and ran the recording runs of all four configurations (SIGNOFF PASS on releases
1.0, 1.1 and 1.2, SIGNOFF OPEN on release 2.0's listed cell count, every record rewritten unchanged), with
the excerpt ``make_signoff_excerpt.txt`` of that time; its figures are those of releases 1.1 and 1.2, and
release 2.0's are those of its row at c5f7973. The row ECO 2 sign-off at 15a3737 is release 1.3's first
recording run (``make eco2-signoff``), SIGNOFF FAIL with the mutant check unable to run on seed 13
(``eco2.rst``). The row five sign-offs at 478f440 is ``make signoff`` from a clean checkout after ``make
ci-layouts`` in the same build folder, which rebuilt all five layouts byte for byte and ran the recording
runs of all five configurations; its figures are release 1.3's. The row ECO 3, partial at 282a511 is
``make signoff`` from a clean checkout after ``make ci-layouts`` in an empty build folder, which rebuilt
the five earlier layouts byte for byte and built release 1.4's; its run of ``its_scrubber_eco3`` ended
SIGNOFF FAIL with the mutant check unable to run from seed 21, and the run was stopped (``eco3.rst``).
The row six sign-offs at 436f2ef is ``make signoff`` in that checkout moved to 436f2ef, where every layout
stage was kept, with the excerpt ``make_signoff_excerpt.txt``; its figures are release 1.4's. The row ECO 4,
partial at 7e574cb is ``make signoff`` from a clean checkout after ``make ci-layouts`` in an empty build
folder, which rebuilt the six earlier layouts byte for byte and built release 1.5's; it ended SIGNOFF PASS
for ECO 4 and for release 1.4, the project's scan check failed on ECO 4's layout, and the run was stopped
(``eco4.rst``). The row ECO 4 sign-off at f252d36 is ``make signoff`` in that checkout moved to f252d36, with
the excerpt ``make_signoff_eco4_excerpt.txt``; its figures are release 1.5's.

The records of the runs that decided something:

- ``synthesis_trials.rst``: the first counts at six engines, the area cuts, and the choice of
  N_ENGINES = 3.
- ``placement.rst``: the placements, the three-engine floorplan, setup repair in the flow, the
  root-copy columns and the Metal5 straps, with the picture ``its_scrubber_placed.png`` and the
  worst paths ``placement_worst_paths.txt``.
- ``testbench.rst``: the testbench, coverage and mutant runs and the faults that they found.
- ``first_pass.rst``: the first four layouts to GDS, what the sign-off runs found in each and the
  fixes, with the excerpt ``signoff_excerpt.txt`` of the whole run on db6f081.
- ``checks.rst``: the project's own checks, their figures and their broken inputs.
- ``views.rst``: the hand-off views, their checks against the final layout, and the models against the
  flat timing.
- ``closure.rst``: the flow's timing against sign-off's, the runs that found the clock tree's spread and
  the reset tree, the correlation on the release layout, and the placed cells by class.
- ``power_excerpt.txt``: an excerpt of ``make power``'s reports on the release layout.
- ``release.rst``: the release run of the sign-off command on the release layout, with the excerpt
  ``release_excerpt.txt`` and the picture ``its_scrubber.png`` of that layout.
- ``eco1.rst``: ECO 1, the holding register of the error log's upper word made on the routed release
  layout: the patch and its bench runs on both RTLs, the netlist patch, the layout stages, the cells
  added, the timing before and after, the sign-off and release runs, with the pictures
  ``eco1_region.png`` of the changed region and ``its_scrubber_eco1.png`` of the layout of release
  1.1, and the excerpt ``eco1_release_excerpt.txt``.
- ``area_recovery.rst``: release 2.0, a new layout of release 1.1's function with fewer cells: where the
  cells of release 1.1 come from, each attempt with its final layout's cell classes and timing, and the
  sign-off of the layout taken, with the pictures ``area_recovery_1_1.png`` and ``area_recovery_2_0.png``
  of the inserted buffers and ``its_scrubber_v2.png`` of the layout.
- ``spare_cells.rst``: release 1.2, spare-cell groups on the routed layout of release 1.1: the mix, the
  held wires and the failures that shaped the stage, where the scan enable settles, the spare report with
  the picture ``spare_groups.png``, and the sign-off of the layout, with ``its_scrubber_spare.png`` of the
  layout and the excerpt ``spare_signoff_excerpt.txt``.
- ``signoff.csv``: the main figures of the release layout of 2ab9c6e, written by the sign-off command's
  ``--record`` run and rewritten unchanged at 953cf7a, 364f42d and d56a6c8, the rows of ECO 1
  (``its_scrubber_eco1``) from its recording run at 364f42d, and the rows of release 2.0
  (``its_scrubber_v2``) from its recording run at 73762aa, replaced by that of c5f7973; the record check holds later runs of
  each configuration to its own rows. Release 1.2's rows (``its_scrubber_spare``) come from its
  recording run at f4a5595, and ``make signoff`` at c75d02c rewrote all four configurations' rows
  unchanged. Release 1.3's rows (``its_scrubber_eco2``) come from the recording run of ``make signoff``
  at 478f440, which rewrote the other four configurations' rows unchanged. Release 1.4's rows
  (``its_scrubber_eco3``) come from the recording run of ``make signoff`` at 436f2ef, which rewrote the other five configurations' rows unchanged. Release 1.5's rows (``its_scrubber_eco4``) come from its
  recording run in ``make signoff`` at f252d36, the same figures as at 7e574cb; the other rows are those
  of 436f2ef.
- ``eco2.rst``: release 1.3, ECO 2's four mends of release 1.1's function on release 1.2's spare cells:
  each fault's cause and mend, the bench cases on both RTLs, the netlist change and the choice of spares,
  the sign-off of the layout and the survivors, with the pictures ``eco2_change.png`` of the change over
  the die and ``its_scrubber_eco2.png`` of the layout.
- ``eco3.rst``: release 1.4, ECO 3's mend of the BIST status at a start on release 1.3's remaining spare
  cells: the fault's cause and mend, the bench case on both RTLs, the netlist change and the choice of
  spares, the equivalence proof, the sign-off of the layout and the weaknesses, with the pictures
  ``eco3_change.png`` of the change over the die and ``its_scrubber_eco3.png`` of the layout.
- ``eco4.rst``: release 1.5, ECO 4's mend of the BIST status at the fall of ``rst_n`` on three spare flops
  and two spare buffers of release 1.4: the fault's cause and mend, the bench case on both RTLs, the netlist
  change, the equivalence proof, the sign-off of the layout and the weaknesses, with the pictures
  ``eco4_change.png`` of the change over the die and ``its_scrubber_eco4.png`` of the layout.
- ``make_signoff_eco4_excerpt.txt``: the excerpt of ``make signoff`` at f252d36 as far as it ran
  (``scripts/signoff_excerpt.sh``).
- ``make_signoff_excerpt.txt``: the excerpt of ``make signoff`` at 436f2ef, each sign-off run's goals,
  figures and verdict, the final DEFs' hashes, the project's checks on the six layouts and the fault
  cases of releases 1.4 and 1.3.
