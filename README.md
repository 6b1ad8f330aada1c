# Pulpit-ITS integrity-tree scrubber

`its_scrubber` is the integrity-tree scrubber of a space-grade secure memory controller. It walks
the 8-ary counter trees of four memory regions over an AXI4 read port, recomputes each 512-bit
node's 64-bit tag with a keyed Keccak-f[1600], and sends one 64-bit verdict record per node east to
the fault-management unit. Write notices from the counter cache make nodes that are being rewritten
STALE and have them walked again, rather than reported as faults. The block is one flat level in
IHP SG13G2 at 125 MHz with 15 SRAM macros.

![Routed layout](runs/its_scrubber.png)

Release 1.2's layout, release 1.1's with 133 groups of spare cells, and release 2.0's:

![Release 1.2](runs/its_scrubber_spare.png)

![Release 2.0](runs/its_scrubber_v2.png)

Release 1.3's change on release 1.2's layout: the spares that it takes (blue), the tie cells that take
its reset pins (green) and its rewired nets (red):

![Release 1.3](runs/eco2_change.png)

Release 1.4's change on release 1.3's layout: the spares that it takes (blue), the tie cell that takes one
gate input (green) and its rewired nets (red):

![Release 1.4](runs/eco3_change.png)

Release 1.5's change on release 1.4's layout: the spares that it takes (blue), the tie cells that take the
pins held high or low (green) and its rewired nets (red):

![Release 1.5](runs/eco4_change.png)

The documents are in `doc/`, listed in its index: the *Scrubber specification* (the plan with its
floorplan, clocking and derivations), the *Scrubber interface* (what is seen at the ports and
registers), the *Integration notes*, the *Design review* table and the release notes *Release 1.0*,
*Release 1.1*, *Release 1.2*, *Release 1.3*, *Release 1.4*, *Release 1.5* and *Release 2.0*.
Each run that decided something has a record in `runs/`, listed in its table *Runs*.

## Status

**Release 1.5 is signed off.** At the fall of `rst_n` alone, done and running fall with the core reset and
the fail bits clear at the third `clk` edge after it, from three stages of the reset, so a capture of
MBIST_STATUS that meets the fall never reads done with part of a cleared result, such as a failing BIST
read as 0x00001. For up to three cycles a capture can read running 0 and done 0 with part of the old fail
bits, which the interface lists as a reset clearing the result. It is made as ECO 4, the patch
`eco/eco4.patch` applied after `eco/eco1.patch`, `eco/eco2.patch` and `eco/eco3.patch`, on release 1.4's
routed layout with three spare flops and two spare buffers and on the metal and via layers alone
(`flow/eco4.mk`, `eco/eco4_netlist.tcl`, sign-off configuration `its_scrubber_eco4`, run record *ECO 4*,
release note *Release 1.5*). Releases 1.0 to 1.4 and 2.0 keep this fault; the integration notes, section
Release 1.5, say how to poll them.

In a clean checkout of 7e574cb with an empty build folder, `make ci-layouts` rebuilt the six earlier
layouts byte for byte (DEF sha256 1.0 0d2dc196, 1.1 da79303a, 1.2 59fb8f31, 2.0 af28e965, 1.3 bfc3a5d8,
1.4 ed5aed50) and built release 1.5's as 371af924. `make signoff SIGNOFF_ARGS=--record` there ran ECO 4
first and ended SIGNOFF PASS for it and then for release 1.4, but the project's scan check failed on ECO
4's layout (`3 scan flops are on no chain`: the reset stages, scan flops of the spare groups whose scan
enable stays tied low). The check now counts such flops as plain (f252d36, seen to fail again when one of
them takes its data as scan enable), and the run was stopped during release 1.0's sign-off command. The
checkout moved to f252d36, where no layout stage changed, and `make signoff SIGNOFF_ARGS=--record` started
again, ECO 4 first (excerpt in `runs/make_signoff_eco4_excerpt.txt`):

- Release 1.5: **SIGNOFF PASS** (30 checks, goals 16 of 16, [frozen] 12 of 12) at both commits, with the
  same figures, and every project check passed at f252d36. [frozen] holds the ports, pins, pin order,
  outline, the placement of every cell, the base layers, the clock tree and TopMetal1 and TopMetal2 of
  release 1.4: 5 spare cells take the change's names and 15 registers synthesis's, counted as 20 added and
  removed, none moved or resized, 22 nets routed again. Setup +0.129 ns and hold +0.068 ns, the mean `clk`
  arrival 2.2814 / 1.4610 / 0.9882 ns, IR drop 0.86%, all as release 1.4, and standard-cell power 111.58
  mW (1.4: 111.56 mW). Its fault case failed on release 1.4's RTL (262 of 334 trials pass) and passed on
  the patched RTL (238 of 238, `make eco4-cases`). Its views compare with release 1.4's (`make
  eco4-compare-views`, at 7e574cb) equal in size, pins, pin shapes, pin order and the TopMetal1 and
  TopMetal2 obstructions, with Metal2 to Metal5 obstructions changed by at most 317 µm² a layer and the
  `trst_n` setup to `clk` 36.5 ps less, the largest arc change.
- Release 1.4: **SIGNOFF PASS** (30 checks, goals 16 of 16) again at 7e574cb, with its project checks
  passing, as recorded at 436f2ef; at f252d36 its views and project checks passed again, and its sign-off
  command was running when the run was stopped to land release 1.5.
- Releases 1.0 to 1.3 and 2.0 were not signed off again on ECO 4's commits. Their layouts rebuilt byte for
  byte, and their results below are those of the run at 436f2ef.

**Release 1.4 is signed off.** At a memory BIST start it keeps the previous result in MBIST_STATUS until
running shows: running rises first, done falls at least two `clk` cycles later and the fail bits clear at
least two cycles after done, so a capture at a start that waited for the table initialisation never reads a
mix of the old and new status, such as a failing BIST read as 0x00001. It is made as ECO 3, the patch
`eco/eco3.patch` applied after `eco/eco1.patch` and `eco/eco2.patch`, on release 1.3's routed layout with
eight of its remaining spare cells and on the metal and via layers alone (`flow/eco3.mk`, sign-off
configuration `its_scrubber_eco3`, run record *ECO 3*, release note *Release 1.4*). Releases 1.0 to 1.3 and
2.0 keep this fault.

**Release 1.3 is signed off.** It mends four faults of release 1.1's function: a memory BIST start
that meets the first read of a pass, notices to a disabled region, reset copies used as data in another
domain, and the BIST status crossing to `tck` bit by bit. It is made as ECO 2, the patch
`eco/eco2.patch` over release 1.1's sources, on release 1.2's routed layout with its spare cells and
on the metal and via layers alone (`flow/eco2.mk`, sign-off configuration `its_scrubber_eco2`, run
record *ECO 2*, release note *Release 1.3*). Releases 1.0, 1.1, 1.2 and 2.0 keep all four faults.

**Release 2.0 is not signed off**: it places 127,108 cells against its bar of 120,750, the one item
open in `signoff/pending`; every other limit of release 2.0 is met. Releases 1.0, 1.1 and 1.2 are
signed off, and make still builds every layout byte for byte.

Six releases, each with its release note. Release 1.0 is the block as first signed off. Release 1.1
adds a holding register that lets the register port read an error-log record whole, made as an ECO
(engineering change order) on the routed layout of release 1.0, with its RTL and bench change in
`eco/eco1.patch` and its own sign-off configuration `its_scrubber_eco1`. Release 1.2 is release 1.1's
routed layout with 133 groups of spare cells for later metal-only changes, made by the stages of
`flow/spare.mk` with every release cell and wire held, and its own sign-off configuration
`its_scrubber_spare` (run record *Spare cells*). Release 1.3 is ECO 2 on release 1.2's spares, release 1.4 is ECO 3 on release 1.3's remaining
spares, and release 1.5 is ECO 4 on release 1.4's. Release 2.0 lays out release 1.1's function anew in release 1.1's footprint to place fewer cells, with
the settings of `flow/v2.mk` and its own sign-off configuration `its_scrubber_v2` (run record *Area
recovery*). Each later layout starts from an earlier one (1.0, then 1.1, then 1.2, then 1.3, then 1.4, then
1.5), so the scripts and patches of every earlier ECO are still part of the build, and none has been retired.
The metal-only script `flow/scripts/metal_eco.tcl` runs ECO 2, ECO 3 and ECO 4, and rebuilds ECO 2's and
ECO 3's layouts byte for byte.

The figures of releases 1.0 to 1.4 below come from earlier recording runs. In a clean checkout of commit
282a511 with an empty build folder, `make ci-layouts` built all six layouts
in 10.5 minutes, the five earlier final DEFs byte for byte as in every build since their release (1.0
0d2dc196, 1.1 da79303a, 1.2 59fb8f31, 2.0 af28e965, 1.3 bfc3a5d8) and release 1.4's as ed5aed50. The
checkout then moved to 436f2ef (the seed of release 1.4's random-start runs and the schedule of `make
signoff`), where `make ci-layouts` kept every stage, and `make signoff SIGNOFF_ARGS=--record` (206 minutes)
ran the sign-off command on all six configurations, release 1.4 first, and every project check on all six
layouts, ran the fault cases of releases 1.3 and 1.4 on both RTLs, and built and compared their views
(excerpt in `runs/make_signoff_excerpt.txt`). Each recording run rewrote its rows of `runs/signoff.csv`,
unchanged for releases 1.0 to 2.0, and added release 1.4's:

- Release 1.4: **SIGNOFF PASS** (30 checks, goals 16 of 16). [frozen] holds the ports, pins, pin order,
  outline, the placement of every cell, the base layers, the clock tree and TopMetal1 and TopMetal2 of
  release 1.3: 8 spare cells take the change's names (counted as added and removed), none moved or resized,
  36 nets routed again. Setup +0.129 ns and hold +0.068 ns, the mean `clk` arrival within 0.03 ps of
  release 1.3's, standard-cell power 111.56 mW, IR drop 0.86%, all as release 1.3. Its fault case failed on
  release 1.3's RTL (78 of 122 trials pass) and passed on the patched RTL (78 of 78, `make eco3-cases`).
  Its views compare with release 1.3's (`make eco3-compare-views`, the end of that run) equal in size, pins,
  pin shapes, pin order and the TopMetal1 and TopMetal2 obstructions, with Metal2 to Metal5 obstructions
  changed by at most 674 µm² a layer and no arc or pin capacitance moved by more than 1.75 ps.
- Release 1.0: **SIGNOFF PASS** (29 checks). Its release run (`signoff run --release`, 30 checks,
  SIGNOFF PASS) stands on that same layout at fbca764 (run record *Release run*).
- Release 1.1: **SIGNOFF PASS** (30 checks, goals 56 of 56). Its release run at ebac228 (31 checks,
  SIGNOFF PASS) stands on the same layout (run record *ECO 1*).
- Release 1.2: **SIGNOFF PASS** (30 checks, goals 15 of 15). [frozen] holds the ports, pins, pin order,
  outline, placement, clock tree and logic of release 1.1 and every layer from Via3 up, with 2,926 cells
  added, none moved, resized or removed, and 798 nets routed, all of them new ties. Setup, hold and the
  mean `clk` arrival are release 1.1's (within 0.1 ps), standard-cell power 112.622 mW against release
  1.1's 112.614 mW, IR drop 0.869%. Its views compare with release 1.1's equal in size, pins, pin shapes,
  pin order and the obstructions on Metal1 and from Metal4 up, with arcs within 10.4 ps. Its release run (`--release`,
  31 checks, the record among them) ended **SIGNOFF PASS** on the clean-checkout build of f4a5595, the
  same layout (run record *Spare cells*).
- Release 1.3: **SIGNOFF PASS** (30 checks, goals 16 of 16). [frozen] holds the ports, pins, pin order, outline, the placement of
  every cell, the base layers, the clock tree and TopMetal1 and TopMetal2 of release 1.2: 35 spare
  cells take the change's names and 84 registers the patched RTL's (119 renames, counted as added and
  removed), none moved or resized, 168 nets routed again. Setup +0.129 ns and hold +0.068 ns, the mean
  `clk` arrival within 0.3 ps of release 1.2's, standard-cell power 111.56 mW over a workload run 2.1 µs
  longer than release 1.2's (run record *ECO 2*), IR drop 0.86%. Each fault's case failed on release
  1.1's RTL and passed on the patched RTL (`make eco2-cases`). Its views compare with release 1.2's
  (`make eco2-compare-views` on the build of 478f440) equal in size, pins, pin shapes, pin order and the TopMetal1
  and TopMetal2 obstructions; `reg_req` needs up to 0.85 ns more setup to `reg_clk` (1.97 ns at slow,
  within its budget of 10 ns) and the integration notes, section Release 1.3, list every arc that moved.
- Release 2.0: **SIGNOFF OPEN**, as recorded: 29 checks passed, among them [frozen] (ports, pins, pin
  order, outline and TopMetal2 as in release 1.1), and 12 of its 13 goals: cell area, standard-cell
  power, the static IR drop (0.799% against 0.87%) and the mean `clk` arrival at every corner.
  `placed_cells`, 127,108 against 120,750, fails and stands in `signoff/pending`. Its views were
  compared with release 1.1's (size, pins, pin shapes and pin order equal).

Every project check passed on all six layouts in that run: scan through all 17 chains, reset with no
X, clock gating, utilization, TopMetal2 spacing, supply pins and labels, equivalence of the final netlist
with the RTL, the power of the three workloads, the views against the layout and read back, and release
1.2's spare report.

Commit 698a93a adds one case to release 1.3's bench (a `trst_n` drops a BIST start that waits for the
table initialisation), which no run had checked and which catches the control mutant that survived the
mutant check on the patched RTL. Release 1.4's bench keeps it. The layout is unchanged. On 698a93a, `signoff run
signoff/its_scrubber_eco2.toml --only lock,design,bench,coverage,mutants,gatesim` passed all six checks:
bench 17 of 17, lines 99.64% and branches 99.42%, mutants 27 of 30 and 19 of 20, and the bench's 24
gate-level runs on the synthesized and final netlists.

The sign-off command's release run (`--release`) of release 2.0 at c5f7973 ended SIGNOFF FAIL on
`placed_cells` alone; see Open below.

`make ci` from a fresh clone with an empty home passed at 84d7e70 in 28.9 minutes, the last run on this
machine, and the landing checks at 04c2f1a, c75d02c and f807dc2 took 30, 29 and 35 minutes. It builds
release 1.0, ECO 1, release 1.2 and ECO 2 in a row beside release 2.0, then ECO 3 and ECO 4. It was not
run on this machine on ECO 3's or ECO 4's commits. What ECO 4 adds to it passed in the clean checkout
above: `make ci-layouts`, the equivalence proof of `make eco4-equiv` (among the project checks) and the
bench of the sign-off command's bench check on the final patch.

The design is one flat level, so the sign-off command's timing is the flat timing of the block, and
there is no hierarchy to time across.

**RTL freeze.** The RTL is frozen from commit db6f081, and since release 1.0 `rtl/` changes only through a patch in `eco/`, which make applies to a copy. Each RTL change since names its reason in its
commit: review case R22, the power check's failure, and the testbench's finding F6. The outline is
fixed at 3118.56 x 2090.34 µm (6.519 mm²), a goal of the specification's limits.

Closed:
- Specification, interface, integration notes and the review table in `doc/`; the Python
  reference model of tags and node images (`model/its_model.py`); two Murphi models (`make model`),
  which check the opening notice and open flags as built.
- Full RTL of every unit, with SRAMs, clock gates, synchronizers and the scan guard behind wrappers.
- The testbench (twelve runs) with coverage and mutants, and the same runs on the synthesized and
  final netlists. Among them the memory BIST run through the TAP, the resets from a random start state,
  the five cases of review case R22's half-way counter-cache update (a read half-way gives STALE and
  never FAIL, a second update may open behind the first one's root notice, and rewalks wait under an
  open node), and a narrow depth-7 tree that catches the walk sequencer's mutants 28 and 106.
- Scan: 17 chains stitched by location (16 on clk, one on reg_clk), the key and TAP flops, the reset
  synchronizers and the scan guard off the chains, and the engines cleared before scan can act.
- Clock trees of clk, reg_clk and tck with the SRAMs on leaves of their own; routing on Metal2 to
  Metal5; the routed repair at each corner in a session of its own, on the same extraction as
  sign-off's (run record *Closure*).
- Standard-cell power of the three workloads within the specification's budgets, after two rounds of
  clock gates that follow the work (run record *The project's own checks*, section Power).
- The hand-off views, built by `make views`: GDS, the scan-inserted netlist, a LEF abstract, Liberty
  and SPEF at the slow, typical and fast corners, the SDC of each mode and the pin order
  (run record *Hand-off views*). OpenSTA reads every view back, each mode's SDC at the corners that
  bound it, with the flow's slack to 1 ps, and times the models in a top as the place-and-route tool does.
- The project's own checks, each seen to fail on a broken input (run record *The project's own checks*).
- ECO 1 (release 1.1): the holding register of the error log's upper word, specified in the
  interface (section Reading a record, with what release 1.0 did), review cases E1 to E5 in the
  review table, the patch `eco/eco1.patch` with its bench cases in the regs and mbist runs (the
  torn-pair case fails on the release RTL and passes on the patched one), the layout stages
  `flow/eco1.mk` on the routed release database, the equivalence proof of the ECO's netlist, its
  sign-off configuration with a [frozen] table and goals, and its views (run record *ECO 1*).
- Release 2.0: the breakdown of release 1.1's placed cells by the step that inserted them and the nets
  that they serve (`make cell-origin`), fifteen layouts tried and recorded, the settings of `flow/v2.mk`
  (release 1.0's pins, shared SRAM ties, scan chains ordered by clock leaf, inner TopMetal1 straps), its
  sign-off configuration with goals and a [frozen] table against release 1.1, every goal but the cell
  count met (the IR drop at 0.799% once the inner straps doubled the north-south path), its views
  compared with release 1.1's, and every project check passing on its layout (run record *Area
  recovery*, release note *Release 2.0*).
- The gap between the flow's timing and the functional mode's under area recovery: the router's timer
  adds a delay for gate inputs that switch together, and counts it only while the core scan enable is
  held at 0, as the functional mode holds it; the flow's constraints leave the enable free and
  sign-off's timer has no such term, so the flow reads the root logic as sign-off does (run record
  *Area recovery*, section Flow and functional timing on one path).
- The scan enable's tree: its 3,369 buffers counted as setup repair were put in by timed global
  placement, the repair at placement and the repair at the tree, which timed it from the scan guard's
  clear register at one 8 ns period, since the multicycle names the port alone; run with the register
  under the multicycle too, the tree came out larger, so the buffers serve the net's 22,829 loads under
  the library's limits (run record *Area recovery*). No constraint bounds the enable's settling; it is
  measured on releases 1.1 and 1.2 (4.37 ns at the slow corner) and the interface, section Scan, now
  asks for a change 5 ns before the next edge and no sooner than 1 ns after one (run record *Spare
  cells*).
- Release 1.2: the spare mix, grid, fence columns, ties and count derived in the specification (section
  Spare cells), the stages of `flow/spare.mk` that plan, place, check and tie 133 groups (2,926 cells)
  on the routed layout of release 1.1 with every release net held, 0 release nets changed, the spare
  report (`make spare-report`) with the router's access to all 8,246 spare pins, the own checks made
  ready for spares (each seen to fail on a broken input on release 1.2's layout), its sign-off
  configuration with a [frozen] table and goals, and its views compared with release 1.1's (run record
  *Spare cells*, release note *Release 1.2*).

- Release 1.3 (ECO 2): the four faults of release 1.1's function traced to their causes and mended in
  `eco/eco2.patch` (the drain waits for the allocation and AR stages, a notice's compare takes its form
  alone, every reset copy in another domain a plain two-flop synchronizer with the register crossing on
  return-to-zero levels, running held two cycles after done), each fault's bench case failing on release
  1.1's RTL and passing on the patched RTL (`make eco2-cases`), the change on release 1.2's spares with
  metal and vias alone (`flow/eco2.mk`, `eco/eco2_netlist.tcl`), the equivalence proof of its final
  netlist, its sign-off configuration with a [frozen] table and goals, its views, and the documents'
  sections for it (run record *ECO 2*, release note *Release 1.3*, review cases F1 to F4).
- Release 1.4 (ECO 3): the fault of the BIST status at a start traced to its cause and mended in
  `eco/eco3.patch` (done falls two cycles after running rises and the fail bits two after done), its race
  case failing on release 1.3's RTL and passing on the patched RTL (`make eco3-cases`), the change on
  eight of release 1.3's spares with metal and vias alone (`flow/eco3.mk`, `eco/eco3_netlist.tcl`), the
  equivalence proof of its final netlist, its sign-off configuration with a [frozen] table and goals, its
  views, and the documents' sections for it (run record *ECO 3*, release note *Release 1.4*, review case
  F5).
- Release 1.5 (ECO 4): the fault of the BIST status at the fall of `rst_n` traced to its cause and mended
  in `eco/eco4.patch` (the fail bits reset from three `clk` stages of the core reset, on `clk`), its race
  case failing on release 1.4's RTL and passing on the patched RTL at two phases of the fall (`make
  eco4-cases`), the change on three spare flops and two spare buffers of release 1.4 with metal and vias
  alone (`flow/eco4.mk`, `eco/eco4_netlist.tcl`), the equivalence proof of its final netlist, its sign-off
  configuration with a [frozen] table and goals, its views, and the documents' sections for it (run
  record *ECO 4*, release note *Release 1.5*, review case F6).

Open:
- Mutants 12 and 91 (lost resets of flags that load at every clock edge, so that any legal reset
  clears them), 15 (a longer opening of the verdict's clock gate, which no port shows) and 26 (the
  scan guard's clear, covered by `make check-scan` on the netlist) survive
  (run record *Testbench, coverage and mutants*); on the patched RTL of release 1.1 the same four
  faults survive under the numbers 12, 15, 27 and 91, and none in the changed logic.
- The random-start reset runs hold only with a seed that starts the reset synchronizers at 1 in both
  the RTL and the mutant check's netlist: seed 13 for releases 1.0 to 2.0, seed 21 for release 1.3,
  whose plain reset copies seed 13 leaves in a state that fails at cycle 0 on the mutant check's
  netlist, and seed 26 for release 1.4, on whose RTL seed 21 failed the same way; a later RTL change can
  need another seed.
- Release 1.5: mutants 11, 14, 27 and 91 survive, as on release 1.4; the kit's extra DRC rules and the
  sign-off command's release run were not run on its layout; the layout step of its equivalence proof
  reads clock gates as enables, as for release 1.4, and allows exactly four gates more in the layout than
  in synthesis (`--extra-layout-gates 4`), the fail bits' clock gates that synthesis of the changed RTL
  replaces by enables; the race case lets `rst_n` fall at two phases of `clk` and races the first copy
  alone; the three reset stages have no reset, so the fail bits' reset is unknown until `clk` has run three
  edges after power-up; `make ci` was not run on this machine on ECO 4's commits (run record *ECO 4*).
- Release 1.4: mutants 11, 14, 27 and 91 survive, as on release 1.3; the kit's extra DRC rules and the
  sign-off command's release run were not run on its layout; the layout step of its equivalence proof
  reads clock gates as the enables of their registers (`tools/equiv.sh --gates-as-enables`), so a
  register's data is not compared where its clock gate is shut, because synthesis of the patched RTL
  chose other data there for some of the TAP's registers; a capture of MBIST_STATUS that meets the fall
  of `rst_n` can read a mix of the bits, mended in release 1.5; `ntc_ready` was seen high for one cycle at the end of the table initialisation that a
  start waits for, by a probe on release 1.3's RTL (the logic is the same in 1.4), and no run checks it
  (run record *ECO 3*).
- The unit benches of the TAP, the register bridge and the BIST controller in `tests/periph` are release
  1.1's and were not run on release 1.5's RTL: on release 1.4's RTL the register bench does not build, the TAP bench fails 3 of its 18 checks
  and the BIST bench fails from its first start, as it does on release 1.3's. Neither CI nor the sign-off
  command runs them.
- Release 1.3: mutants 11, 14, 27 and 91 survive on its RTL, the four faults that survive on release
  1.1; the kit's extra DRC rules and the sign-off command's release run (`--release`) were not run on
  its layout; the bench's drain case allows an AR up to 4 cycles after `ntc_ready` falls and does not
  bound the drain's length; the race cases take a late arrival as the old or the new value at one
  edge, not as a value that settles later; the register transfer times that the interface gives for
  125 and 50 MHz are derived in the specification (section Clocks) and no committed run measures them
  (run record *ECO 2*).
- At full load the workload's notices, which carry few whole updates, hold `ntc_ready` low in none
  of the window's cycles on trees of depth 3. At depth 4 and 5, where a root notice costs 64 tracker
  cycles, they hold it low in 49.5% and 45.7% of the cycles, though they still go in at one every
  4 cycles (`scripts/notice_depth.sh` at 1564633, run record *Testbench, coverage and mutants*).
  Those runs end before their first pass, and a stream in which every write is a whole update is
  not run. The cost of rewalks held back under a long stream of updates to one level-1 node is not
  measured. No run reads REWALK_COUNT between a root notice's transfer and its application.
- The kit's whole DRC deck with its extra rules (`make extra-drc`), which sign-off leaves out at this
  size, reports markers only where the block has no say: 124 minimum-density markers, met by the
  chip's fill since the block carries none, 8,704 off-grid Metal1 pin shapes and 2 Metal2 end-cap
  enclosures (M2.c1), all inside the kit's SRAM macro layouts (run record *Release run*).
- The flow's one-corner timing reads setup within 27 ps of sign-off's and hold and slew within
  10 ps. At the typical corner a port path reads 69 ps low, because the flow's session and sign-off's
  take the port budget from different reference registers, whose clocks arrive 68 ps apart (run record
  *Closure*). The flow is pessimistic there, and sign-off's figure governs.
- In releases 1.0 and 1.1 the 2,025 constant pins of the SRAMs take a tie cell each. A trial that
  shared them, eight pins a cell, saved 67 placed cells in all and was not taken (run record
  *Closure*, section Placed size); release 2.0 shares them, with its scan chains ordered by clock
  leaf, which keeps the hold cells from rising.
- 128,954 placed cells against the planned 115,000 (129,130 in release 1.1); three engines is the
  lowest count allowed.
- Release 2.0: 127,108 placed cells against its bar of 120,750, listed in `signoff/pending` with its
  cause (run record *Area recovery*): by the run record's count, the netlist with the kit's fanout limit
  of eight needs about 118,500 cells before any setup repair, and setup repair placed 15,000 to 18,000
  buffers in every layout tried.
- Release 1.2: the kit's whole DRC deck with its extra rules (`make extra-drc`) reports release 1.0's
  markers exactly: 124 minimum-density markers, met by the chip's fill, 8,704 off-grid Metal1 pin
  shapes and 2 Metal2 end-cap enclosures (M2.c1), all inside the kit's SRAM layouts, and its angle table none, as
  for release 1.0 (run record *Spare cells*); sign-off's main rules report none.
- Release 1.2: the grid does not reach the fullest rows (the engine fields, the dispatch and the walk
  state's logic between the SRAM strips), whose inner cells lie up to 390 µm from a group; 25 of the 33
  fence groups moved off the common heights, by up to 140 µm (the middle fence's farthest cell is 163 µm
  from one spare type); 526 of the 798 ties cross on Metal3, so the [frozen] table holds the layers from
  Via3 up (run record *Spare cells*).
- Release 2.0: the sign-off command's release run (`--release`) at c5f7973, on the build of the
  recording run, ended SIGNOFF FAIL on the open cell count alone (30 checks passed, the record among
  them), as a release run must while an item is open; the kit's extra DRC rules were not run on its
  layout (excerpt in `runs/v2_signoff_excerpt.txt`).
- Release 1.1: three clears of the holding register are each covered by another and so invisible
  alone in the bench (the `rst_n` reset of its valid flop, the sweep's clear, and the refusal of a
  capture from a blank read); a held answer's lack of a macro access is checked by an RTL assertion,
  since the bench may not look inside; the ECO's 39 hold buffers follow from tapping the new gate on
  a leaf; its leaf buffers give the worst clock pin slew, 91 ps (limit 150 ps); the kit's extra DRC
  rules were not run on its layout (run record *ECO 1*, release note *Release 1.1*).

## Targets and results

Release 1.0's figures come from its release run at fbca764 on the layout that the flow builds at
2ab9c6e (rebuilt byte for byte at 364f42d, d56a6c8, 73762aa, c5f7973 and f4a5595), release 1.1's from the recording run of
`make signoff` at 364f42d (rebuilt byte for byte at c5f7973 and f4a5595) and its release run at ebac228, release 1.2's
from its recording run of `make spare-signoff` in a clean checkout of f4a5595 (the power check at 44f2627),
release 2.0's from the recording run of `make signoff` at c5f7973 (rebuilt byte for byte at f4a5595), or from
the project check named. At c75d02c the recording runs of `make signoff` in a clean checkout rebuilt all
four layouts byte for byte and gave every sign-off figure of the four configurations again unchanged, and
every project check passed on all four with the figures below. Release 1.3's figures come from the
recording run of `make signoff` in a clean checkout of 478f440, which gave those of the other four
releases unchanged again, and its coverage and mutants from `signoff run --only
lock,design,bench,coverage,mutants,gatesim` at 698a93a. Release 1.4's figures come from the recording run
of `make signoff` at 436f2ef, and release 1.5's from the recording run of `make signoff` at 7e574cb, with
its project checks at f252d36, both described above.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | Release 2.0 | Run |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, every mode | 8 ns at the slow corner | setup +0.129 ns (slow), +1.864 ns (typical), +2.436 ns (fast); 239,480 timed endpoints | the same; 239,997 timed endpoints | setup +0.129 ns (slow), +1.864 ns (typical), +2.436 ns (fast); 239,997 timed endpoints | setup +0.129 ns (slow), +1.863 ns (typical), +2.436 ns (fast); 239,718 timed endpoints | setup +0.129 ns (slow), +1.863 ns (typical), +2.436 ns (fast); 239,718 timed endpoints | setup +0.129 ns (slow), +1.863 ns (typical), +2.436 ns (fast); 239,730 timed endpoints | setup +0.163 ns (slow), +1.771 ns (typical), +2.371 ns (fast); 239,997 timed endpoints | sign-off |
| Hold, every mode | 0 ns | +0.067 ns (fast), +0.134 ns (typical), +0.234 ns (slow) | the same | +0.067 ns (fast), +0.134 ns (typical), +0.234 ns (slow) | +0.068 ns (fast), +0.137 ns (typical), +0.234 ns (slow) | +0.068 ns (fast), +0.137 ns (typical), +0.234 ns (slow) | +0.068 ns (fast), +0.137 ns (typical), +0.234 ns (slow) | +0.058 ns (fast), +0.120 ns (typical), +0.223 ns (slow) | sign-off |
| Engine round paths | 50 ps of setup slack | +0.156 ns at the worst round register | engines unchanged, not measured again | engines unchanged, not measured again | engines unchanged, not measured again | engines unchanged, not measured again | engines unchanged, not measured again | +0.337 ns at the worst round register, +0.163 ns at the tag compare | release run of 1.0; sign-off of 2.0 |
| Slew, capacitance, fanout | the kit's limits | none over at any corner | none over | none over | none over | none over | none over | none over | sign-off |
| Clock pin slew, typical | 150 ps (130 ps aimed at) | 85 ps | 91 ps, at a flop of the holding register | 91 ps, as 1.1 | 91 ps, as 1.2 | 91 ps, as 1.3 | 91 ps, as 1.4 | 85 ps | sign-off |
| Port registers against the mean arrival | 500 ps | 123 ps; mean `clk` arrival 2.28 ns at slow | 123 ps; 2.28 ns | 122 ps; mean `clk` arrival 2.2812 ns at slow, 1.4608 typical, 0.9881 fast (within 0.1 ps of 1.1) | 122 ps; mean `clk` arrival 2.2814 ns at slow, 1.4609 typical, 0.9882 fast (within 0.3 ps of 1.2) | 122 ps; mean `clk` arrival 2.2814 ns at slow, 1.4610 typical, 0.9882 fast (within 0.03 ps of 1.3) | 122 ps; mean `clk` arrival 2.2814 ns at slow, 1.4610 typical, 0.9882 fast, as 1.4 | 114 ps; mean `clk` arrival 2.32 ns at slow (1.49 typical, 1.01 fast; 42, 29 and 19 ps after 1.1) | sign-off |
| Static IR drop at full-load power | 1.6% | 0.87% (10.4 mV) on each rail | 0.87% (10.4 mV) | 0.87% (10.4 mV) | 0.86% (10.3 mV) | 0.86% (10.3 mV) | 0.86% (10.3 mV) | 0.799% (9.59 mV) on VSS, 0.78% on VDD, under the 0.87% of release 1.1 that the chip plans around | sign-off |
| DRC, LVS, routing, antennas | none | none (kit's main rules); the extra rules only inside the kit's SRAMs and for fill density | none (main rules); extra rules not run | none (main rules); the extra rules as for 1.0 (angle table none) | none (main rules); extra rules not run | none (main rules); extra rules not run | none (main rules); extra rules not run | none (main rules); extra rules not run | sign-off, `make extra-drc` |
| Die, 3:2 wide east-west | fixed at RTL freeze | 3118.56 x 2090.34 µm, 6.519 mm² | the same | the same | the same | the same | the same | the same | sign-off |
| Utilization, core less keep-out | 62% | 62.0% (60.9% of the whole core) | 62.1% (61.0%) | 62.8% (61.7%) | 62.8% (61.7%) | 62.8% (61.7%) | 62.8% (61.7%) | 61.8% (60.7%) | `make check-utilization` |
| Placed size | about 115,000 cells | 128,954 placed, 103,780 synthesized | 129,130 placed, 103,791 synthesized | 132,056 placed (2,926 of them spares and their ties), 103,791 synthesized; standard-cell power 112.62 mW (1.1: 112.61) | 132,056 placed, as 1.2 (no cell added), 103,841 synthesized; standard-cell power 111.56 mW over a longer workload run (run record *ECO 2*) | 132,056 placed, as 1.3 (no cell added), 103,995 synthesized; standard-cell power 111.56 mW | 132,056 placed, as 1.4 (no cell added), 103,926 synthesized; standard-cell power 111.58 mW | **127,108 placed** against the bar of 120,750 (open), 103,791 synthesized; cell area 2,495,312 µm² (release 1.1: 2,512,523); standard-cell power 112.46 mW (release 1.1: 112.61) | sign-off |
| ECO and spare cells (goals of 1.1 to 1.5) | no release cell moved; about 150 added (1.1), the derived 2,926 (1.2), none added, moved or resized (1.3, 1.4, 1.5) | | 176 added (137 of the patch, 39 hold buffers), none moved, resized or removed; 327 nets routed again | spares: 2,926 added in 133 groups, none moved, resized or removed; 798 nets routed, all of them new ties, 0 release nets changed | 35 spares taken (34 gates, one flop), 84 registers renamed, the 119 renames counted as added and removed; none moved or resized; 76 reset pins on 15 ties of 1.2; 168 nets routed again | 8 spares taken (gates), counted as added and removed; none moved or resized; one gate input on a tie of 1.3; 36 nets routed again | not an ECO | 5 spares taken (3 flops, 2 buffers) and 15 registers renamed, the 20 counted as added and removed; none moved or resized; 9 pins on ties of 1.4; 22 nets routed again | sign-off, [frozen] |
| Flops behind clock gates | at least 90% | 98.62% of 21,284 | 98.62% of 21,323 | 97.40% of 21,589 (266 spare flops) | 97.41% of 21,589 (265 spare flops) | 97.41% of 21,589 (265 spare flops) | 97.41% of 21,589 (262 spare flops) | 98.62% of 21,323 | `make check-gating` |
| Paused and quarter power | 15% and 35% of full load | 6.1% and 32.6% of 103.27 mW | 6.1% and 32.6% of 103.28 mW | 6.1% and 32.6% of 103.29 mW | 6.1% and 32.6% of 103.28 mW | 6.1% and 32.6% of 103.28 mW | 6.1% and 32.6% of 103.29 mW | 5.9% and 32.5% of 103.16 mW | `make check-power` |
| Walk-independent power | 13% of full load (project's own) | 10.2% | 10.2% | 10.2% | 10.2% | 10.2% | 10.2% | 10.0% | `make check-power` |
| Cycles per node x engines | at most 30 | 9.479 x 3 = 28.4 | the same | the same | the same | the same | the same | the same | sign-off |
| Verdict latency | at most 36 cycles | 32 (35 after an early RLAST) | the same | the same | the same | the same | the same | the same | sign-off |
| Root notice cost at full load | measured | `ntc_ready` low in 0 of the window's 8,000 cycles on trees of depth 3, 3,961 (49.5%) at depth 4 and 3,658 (45.7%) at depth 5 | the same at depth 3; depth 4 and 5 not run, notice path as 1.0 | as 1.1 | as 1.1 | as 1.1 | as 1.1 | as 1.1 | sign-off; `scripts/notice_depth.sh` at 1564633 |
| Coverage, lines and branches | 90% | 99.55% and 99.23% | 99.55% and 99.23% | 99.55% and 99.23% | 99.64% and 99.42% (at 698a93a) | 99.64% and 99.42% | 99.64% and 99.42% | 99.55% and 99.23% | sign-off |
| Mutants, all and control | 85% and 70% | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 (at 698a93a) | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | sign-off |
| TopMetal2 spacing (TM2.bR) | 5 µm | 10.0 µm | 10.0 µm | 10.0 µm | 10.0 µm | 10.0 µm | 10.0 µm | 10.0 µm | `make check-tm2` |
| Supply pins | three north, three south a rail | as required, all labelled | the same | the same | the same | the same | the same | the same | `make check-supply-pins` |
| Scan chains and the key | every chain shifts, no key bit out | 17 chains of 20,924 flops, no key bit | 17 chains of 20,963 flops (chain 1: 1,342), no key bit | release 1.1's 17 chains, no key bit; 266 spare flops held in reset on no chain | 17 chains of 20,964 flops (chain 1: 1,343), no key bit; 265 spare flops held in reset on no chain | release 1.3's 17 chains of 20,964 flops, no key bit; 265 spare flops held in reset on no chain | release 1.4's 17 chains of 20,964 flops, no key bit; 262 spare flops held in reset and the 3 reset stages with their scan enable tied low, on no chain | 17 chains of 20,963 flops (16 of 1,305 or 1,306), no key bit | `make check-scan` |
| Control outputs after each reset | no X | none in 16,661 samples | none in 16,661 samples | none in 16,661 samples; spare flops at 0 throughout | none in 16,661 samples; spare flops at 0 throughout | none in 16,661 samples; spare flops at 0 throughout | none in 16,661 samples; spare flops at 0 throughout | none in 16,661 samples | `make check-reset` |
| Timing models against flat timing | | within 6.1 ps at 30 ports, every corner | within 6.1 ps | within 8.0 ps | within 6.1 ps | within 6.1 ps | within 6.1 ps | within 6.1 ps | `make check-views` |

## Power

Standard-cell power at the typical corner on the testbench's activity (`make power`, excerpt in
`runs/power_excerpt.txt`), on the release layout; the SRAM macros are apart.

| Run | Clock tree | Sequential | Combinational | Cells | Of full load | SRAM macros |
|---|---|---|---|---|---|---|
| Full load (`+test=workload`) | 23.02 mW | 43.61 mW | 36.63 mW | 103.27 mW | 100% | 9.17 mW |
| Walk and notices paused (`+test=paused`) | 5.53 mW | 0.75 mW | 0.04 mW | 6.31 mW | 6.1% | 0.01 mW |
| Quarter-rate walk (`+test=quarter`) | 11.32 mW | 12.22 mW | 10.12 mW | 33.67 mW | 32.6% | 2.27 mW |

The activity annotated all 465,874 pins of each run. Each engine draws about 27 mW at full load. Of
the 10.5 mW that does not follow the walk, the clock trunk takes 3.4 mW, and the epoch tracker and the
notice input, which serve the notices at full rate, 1.2 and 1.1 mW.

## Building and testing

The test command is

    make ci

It runs the sign-off command on the testbench and its mutants, takes the full design from synthesis
to the final GDS, runs the sign-off command's early check on the placed layout, holds the placement
to the floorplan and scan targets, and runs the project's own checks of the final layout, each failing
one listed in `signoff/pending`. It then builds the layout of ECO 1, proves its final netlist equal to
the patched RTL and runs the testbench on the patched RTL. It builds release 1.2's spare groups on
that layout and proves its final netlist equal to the patched RTL, with the spares as the only
unpaired registers. It builds release 2.0's layout beside those three, runs the early check and the
floorplan check on its placement, and proves its final netlist equal to the patched RTL. Then it builds
ECO 2 on release 1.2's layout, proves its final netlist equal to the patched RTL and runs the testbench
on it, and then it does the same for ECO 3 on release 1.3's layout and last for ECO 4 on release 1.4's.
The power simulations of releases 1.2 to 1.5 and 2.0 and the fault cases of releases 1.3 to 1.5 stay in
`make signoff`. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | testbench, coverage and mutants on the RTL, through the sign-off command |
| `make synth` | synthesis to the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair, detailed placement |
| `make cts`, `route`, `eco`, `fill` | clock trees, routing, repair on the routed layout at each corner, fillers |
| `make final` | the final DEF, netlist, SPEF and SDC, and the merged GDS in `build/flow/final/` |
| `make views` | the hand-off views in `build/views/` |
| `make signoff` | for ECO 4 (release 1.5), then ECO 3 (release 1.4), the release, ECO 1, release 1.2, release 2.0 and ECO 2: the views, the whole sign-off run (30 to 45 minutes a configuration), the project's own checks, the power reports and each configuration's fault cases, spare report or views comparison, two steps at a time, the sign-off runs one after another and the rest beside them; last, release 1.5's views against release 1.4's and release 1.4's against release 1.3's; `SIGNOFF_ARGS=--record` records the figures; 206 minutes for the six configurations at 436f2ef after `make ci-layouts`, and about 40 more for ECO 4 |
| `make configuration-signoff` | one configuration's views, sign-off run, own checks and power reports, with its settings on the command line; `make eco1-signoff` and the other `*-signoff` targets call it |
| `make eco1-src`, `eco1-synth`, `eco1-layout` | ECO 1: the sources with `eco/eco1.patch` applied in `build/eco1/src/`, their synthesis, and the ECO's layout on the routed release database in `build/eco1/flow/` |
| `make eco1-equiv`, `eco1-bench` | the ECO's final netlist against the patched RTL, and the testbench on the patched RTL through the sign-off command |
| `make spare-layout` | release 1.2: spare groups planned, placed, checked and tied on the routed layout of release 1.1, with its final views and GDS in `build/spare/flow/` |
| `make spare-signoff` | the views, sign-off run, own checks, power reports, spare report and views comparison of release 1.2 |
| `make spare-report` | the spare report: each group, the count of each type, the farthest site of each unit and fence from each type, free tracks over the groups, the router's access to every spare pin, and a picture; it fails on a pin without access |
| `make spare-equiv`, `spare-bench` | release 1.2's final netlist against the patched RTL; the testbench with release 1.2's configuration |
| `make spare-compare-views`, `spare-image` | release 1.2's abstract, pin order and models against release 1.1's, with obstructions from Metal3 up held equal; the picture of release 1.2's layout |
| `make report-scan-enable` | the scan enable's settling from its pin to every scan and test enable at the three corners, on a layout and its parasitics |
| `make v2-layout`, `v2-place` | release 2.0, the patched RTL laid out anew with the settings of `flow/v2.mk`, to the final GDS or through detailed placement, in `build/v2/` |
| `make v2-signoff` | the views, sign-off run, own checks and power reports of release 2.0 |
| `make v2-equiv` | release 2.0's final netlist against the patched RTL |
| `make v2-bench` | the testbench on the patched RTL, with release 2.0's sign-off configuration |
| `make v2-early` | the early sign-off check and the floorplan check on release 2.0's placement |
| `make ci-layouts` | the release, ECO 1 and release 1.2 in a row beside release 2.0, then ECO 2, ECO 3 and ECO 4, as `make ci` builds them |
| `make eco2-src`, `eco2-synth`, `eco2-layout` | ECO 2 (release 1.3): the sources with `eco/eco1.patch` and `eco/eco2.patch` applied in `build/eco2/src/`, their synthesis, and the change on release 1.2's routed layout in `build/eco2/flow/` |
| `make eco2-equiv`, `eco2-bench` | ECO 2's final netlist against the patched RTL; the testbench on the patched RTL through the sign-off command |
| `make eco2-cases` | each fault's bench case on release 1.1's RTL, where it must fail, and on the patched RTL, where it must pass |
| `make eco2-signoff` | the views, sign-off run, own checks and power reports of release 1.3, and `make eco2-cases` |
| `make eco2-image`, `eco2-compare-views` | the pictures of release 1.3's layout and of its change over the die; its abstract, pin order and models against release 1.2's |
| `make eco3-src`, `eco3-synth`, `eco3-layout` | ECO 3 (release 1.4): the sources with the patches of ECO 1, ECO 2 and ECO 3 applied in `build/eco3/src/`, their synthesis, and the change on release 1.3's routed layout in `build/eco3/flow/` |
| `make eco3-equiv`, `eco3-bench` | ECO 3's final netlist against the patched RTL, with clock gates read as enables in the layout step; the testbench on the patched RTL through the sign-off command |
| `make eco3-cases` | the fault's race case on release 1.3's RTL, where it must fail with the bench's own verdict, and on the patched RTL, where it must pass |
| `make eco3-signoff` | the views, sign-off run, own checks and power reports of release 1.4, and `make eco3-cases` |
| `make eco3-image`, `eco3-compare-views` | the pictures of release 1.4's layout and of its change over the die; its abstract, pin order and models against release 1.3's (after `make eco2-signoff`) |
| `make eco4-src`, `eco4-synth`, `eco4-layout` | ECO 4 (release 1.5): the sources with the patches of ECO 1 to ECO 4 applied in `build/eco4/src/`, their synthesis, and the change on release 1.4's routed layout in `build/eco4/flow/` |
| `make eco4-equiv`, `eco4-bench` | ECO 4's final netlist against the patched RTL, with clock gates read as enables and four more in the layout; the testbench on the patched RTL through the sign-off command |
| `make eco4-cases` | the fault's race case on release 1.4's RTL, where it must fail with the bench's own verdict, and on the patched RTL, where it must pass |
| `make eco4-signoff` | the views, sign-off run, own checks and power reports of release 1.5, and `make eco4-cases` |
| `make eco4-image`, `eco4-compare-views` | the pictures of release 1.5's layout and of its change over the die; its abstract, pin order and models against release 1.4's (after `make eco3-signoff`) |
| `make check-scan-bad-plain` | the scan check on a copy in which the first flop off the chains with its scan enable tied low takes its data as scan enable, where it must fail (release 1.5's layout) |
| `make v2-compare-views` | release 2.0's abstract, pin order and models against release 1.1's |
| `make v2-image`, `cell-origin` | the picture of release 2.0's layout; a layout's cells by the step that inserted them (`ORIGIN_FLOW`), with a picture of its inserted buffers |
| `make power` | the power reports of the three workloads in `build/power/` |
| `make early` | the sign-off command's checks of constraints before routing, on the placed DEF |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, fences, layers, scan enables, chains |
| `make check-views`, `check-views-readback` | the views against the final DEF and the flat timing, and read back in OpenSTA |
| `make own-checks` | the project's own checks of the final layout (run record *The project's own checks*) |
| `make timing-report` | the flow's timing of a stage at one corner and mode, as sign-off reads it |
| `make report-cells`, `report-macro-clocks` | placed cells by class; clock trees and SRAM clock insertion |
| `make extra-drc` | the kit's whole DRC deck on the final GDS: its rule tables and density rules in four parts (about two hours), then its extra rule deck on one core (`extra-drc-maximal`, many hours); `scripts/drc_summary.py` counts the markers |
| `make image` | the picture of the final layout in `runs/` |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |

Each stage reruns only when the content of its inputs or settings changed. Put `build/` on a link
to a disk with room (65 GB after `make signoff` at 436f2ef), for example
`ln -s /var/cache/its_build build`.

## Tools

The project needs the sign-off command `signoff`, which judges every result, and the synthesis,
place-and-route, simulation and equivalence tools named on the *Tools* page in `tools/`, with their versions
and the step that each runs. Only `tools/` names them; the make include `tools/tools.mk` gives the
rest of the project their commands. KLayout merges the GDS and runs the TopMetal2, pin label and
extra DRC checks, OpenROAD draws the pictures, OpenSTA reads the hand-off views back, and Python 3
runs the reference model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `its_pkg.sv` holds N_ENGINES and the shared types |
| `tb/` | the self-checking top-level testbench and its runs |
| `model/` | the Python reference model of tags and node images, and the Murphi models |
| `tests/` | unit benches of the units, and test inputs (`tests/cases/`) |
| `flow/` | constraints by mode and the layout scripts, one per stage, with their settings |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, review table and release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
