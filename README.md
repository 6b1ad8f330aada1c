# Pulpit-ITS integrity-tree scrubber

`its_scrubber` is the integrity-tree scrubber of a space-grade secure memory controller. It walks
the 8-ary counter trees of four memory regions over an AXI4 read port, recomputes each 512-bit
node's 64-bit tag with a keyed Keccak-f[1600], and sends one 64-bit verdict record per node east to
the fault-management unit. Write notices from the counter cache make nodes that are being rewritten
STALE and have them walked again, rather than reported as faults. The block is one flat level in
IHP SG13G2 at 125 MHz with 15 SRAM macros.

![Placed layout](runs/its_scrubber_placed.png)

The specification is in `doc/` (start at `doc/index.rst`): `doc/spec.rst` is the plan with its
floorplan, clocking and derivations, `doc/interface.rst` what is seen at the ports and registers,
`doc/integration.rst` the integration notes and `doc/design_review.rst` the review table.

## Status

Figures below come from commit f84c86b (a run of `.ci/run` on a fresh clone, with an empty home), unless a
row names another; the same run at 649feb3, whose RTL differs only by an assertion, gave identical figures. The design is synthesized at full size with N_ENGINES = 3 and placed through
detailed placement on its floorplan; it is not routed yet, and no whole sign-off run has been made.
It is not signed off.

Closed:
- Specification, interface, integration notes and the review table in `doc/`; the Python
  reference model of tags and node images (`model/its_model.py`).
- Two Murphi models, of the messages and of the walk pipeline (`make model`, outside CI).
- Full RTL of every unit, with SRAMs, clock gates and synchronizers behind wrappers.
- The self-checking testbench (twelve runs, 10 s together): the sign-off command's design, bench,
  coverage and mutant checks pass.
- Constraints by mode (func, shift, capture, mbist); the sign-off command's early check passes on
  the placed layout in every mode.
- Floorplan, power grid, scan flop swap, placement and setup repair; placed timing meets 8 ns at
  the slow corner before the clock tree.

Open:
- Placed cells are 135,698 instances against the planned 115,000: each MAC engine is 13,600 cells
  against 10,000 in the plan, and three engines is the lowest count the specification allows
  (`runs/synthesis_trials.rst`).
- Scan chains are swapped but not stitched; the clock trees, hold repair, routing, GDS and the whole
  sign-off run in every mode are not done.
- 65% of the flops sit behind a clock gate cell at the first placement, against the target of 90%.
- The power workloads, IR drop, the scan shift simulation (R12), the four-state reset simulation and
  equivalence are not run.
- Five mutants survive (`runs/testbench.rst`); gate-level runs of the bench are not made.
- The protocol models pass only with an opening notice from the counter cache before an update's
  first write, which the design does not have; without it a consistent update read half-way can get
  FAIL unless its notices arrive within the time that the integration notes require. The cost of the
  root notice that ends every update may hold ntc_ready low at full load (specification, section
  Protocol models). The models' counterexamples are written as cases in `tests/cases/` that no bench
  reads yet.
- The second review of the plan has cases that are not built or tested yet; the review table in
  `doc/design_review.rst` lists what is covered.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8 ns | placed WNS +0.49 ns, TNS 0; hold not repaired yet (-0.60 ns) | f84c86b, `make place` |
| Placed size | about 115,000 cells | 118,634 synthesized cells, 135,698 placed instances | f84c86b |
| Utilization, core less keep-out | 62% | 64.0% (62.8% of the whole core) | f84c86b |
| Die | 3:2, wide east-west | 3.03 x 2.03 mm, not yet frozen | f84c86b |
| Cycles per node x engines | at most 30 | 9.524 x 3 = 28.6 | f84c86b, `+test=workload` |
| Verdict latency | at most 36 cycles | 32 (35 after an early RLAST) | f84c86b, every run |
| Quarter-rate run | four times full-load cycles per node | 37.98 against 38.13 | f84c86b, `+test=quarter` |
| Coverage, lines and branches | 90% | 99.2% and 98.5% | f84c86b |
| Mutants, all and control | 85% and 70% | 26 of 30 and 19 of 20 | f84c86b |
| Constraints, early check | pass | sdc, constrained, exceptions pass in 4 modes | f84c86b, `make early` |
| Floorplan check | pass | utilization, keep-out, pins, macros, fences, grid, TM2.bR, layers pass | f84c86b |
| Paused and quarter power | 15% and 35% of full load | not measured | |
| Flops behind clock gates | at least 90% | 65.6% at the first placement | 6661d05 |
| Static IR drop | 2% at 1.25 x full-load power | not measured | |
| Memory BIST and TAP | pass on the final netlist | pass on the RTL (`+test=mbist`) | f84c86b |

## Building and testing

The test command is

    make ci

It runs the sign-off command on the testbench and its mutants, synthesizes the full design, places
it through detailed placement, runs the sign-off command's early check on the placed layout and holds
the placement to the floorplan and scan targets. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | testbench and mutants on the RTL, through the sign-off command |
| `make synth` | synthesis to the slow corner |
| `make place` | floorplan, power grid, scan flop swap, global placement, repair and detailed placement |
| `make early` | the sign-off command's checks of constraints before routing, on the placed DEF |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, fences, layers, unconstrained endpoints |
| `make image` | the placed picture in `runs/` |
| `make model` | the two Murphi models of the notice protocol and the pipeline (outside CI; needs the Debian package rumur) |

Each stage reruns only when the content of its inputs or settings changed. Put `build/` on a link
to a disk with room (about 10 GB), for example `ln -s /var/cache/its_build build`.

## Tools

The project needs the sign-off command `signoff`, which judges every result, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions
and the step that each runs. Only `tools/` names them; the make include `tools/tools.mk` gives the
rest of the project their commands. OpenROAD draws the pictures, and Python 3 runs the reference
model (`model/its_model.py`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `its_pkg.sv` holds N_ENGINES and the shared types |
| `tb/` | the self-checking top-level testbench and its runs |
| `model/` | the Python reference model of tags and node images, and the Murphi models |
| `tests/` | unit benches of the units, and test inputs (`tests/cases/`) |
| `flow/` | constraints by mode and the layout scripts, one per stage, with their settings |
| `scripts/` | the floorplan and scan check |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
