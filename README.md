# Pulpit-ITS integrity-tree scrubber

`its_scrubber` is the integrity-tree scrubber of a space-grade secure memory controller. It walks
the 8-ary counter trees of four memory regions over an AXI4 read port, recomputes each 512-bit
node's 64-bit tag with a keyed Keccak-f[1600], and sends one 64-bit verdict record per node east to
the fault-management unit. Write notices from the counter cache make nodes that are being rewritten
STALE and have them walked again, rather than reported as faults. The block is one flat level in
IHP SG13G2 at 125 MHz with 15 SRAM macros.

![Routed layout](runs/its_scrubber.png)

The specification is in `doc/` (start at `doc/index.rst`): `doc/spec.rst` is the plan with its
floorplan, clocking and derivations, `doc/interface.rst` what is seen at the ports and registers,
`doc/integration.rst` the integration notes, `doc/design_review.rst` the review table and
`doc/release.rst` the release note of version 1.0.

## Status

@@STATUS@@

Figures below come from the release layout, which the flow builds at commit 2ab9c6e. `make signoff`
rebuilt it from a clean checkout of that commit (its final DEF byte for byte that of the flow's own
build), and its views, the sign-off command's recording run and the project's own checks ran on it.
The release run of the sign-off command ran on the same layout at 29f990a, which adds only documents
and the recorded figures. `make ci` passed from a fresh clone with an empty home at @@CI@@.

The design is one flat level, so the sign-off command's timing is the flat timing of the block, and
there is no hierarchy to time across.

**RTL freeze.** The RTL is frozen from commit db6f081. Each RTL change since names its reason in its
commit: review case R22, the power check's failure, and the testbench's finding F6. The outline is
fixed at 3118.56 x 2090.34 µm (6.519 mm²), a goal of the specification's limits.

Closed:
- Specification, interface, integration notes and the review table in `doc/`; the Python
  reference model of tags and node images (`model/its_model.py`); two Murphi models (`make model`),
  which check the opening notice and open flags as built.
- Full RTL of every unit, with SRAMs, clock gates, synchronizers and the scan guard behind wrappers.
- The testbench (twelve runs) with coverage and mutants, and the same runs on the synthesized and
  final netlists. Among them the memory BIST run through the TAP, the resets from a random start state,
  and the half-way counter-cache update of review case R22, which gives STALE and never FAIL.
- Scan: 17 chains stitched by location (16 on clk, one on reg_clk), the key and TAP flops, the reset
  synchronizers and the scan guard off the chains, and the engines cleared before scan can act.
- Clock trees of clk, reg_clk and tck with the SRAMs on leaves of their own; routing on Metal2 to
  Metal5; the routed repair at each corner in a session of its own, on the same extraction as
  sign-off's (`runs/closure.rst`).
- Standard-cell power of the three workloads within the specification's budgets, after two rounds of
  clock gates that follow the work (`runs/checks.rst`, section Power).
- The hand-off views, built by `make views`: GDS, the scan-inserted netlist, a LEF abstract, Liberty
  and SPEF at the slow, typical and fast corners, the SDC of each mode and the pin order
  (`runs/views.rst`).
- The project's own checks, each seen to fail on a broken input (`runs/checks.rst`).

Open:
@@OPEN@@

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
@@TABLE@@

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
one listed in `signoff/pending`. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | testbench, coverage and mutants on the RTL, through the sign-off command |
| `make synth` | synthesis to the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair, detailed placement |
| `make cts`, `route`, `eco`, `fill` | clock trees, routing, repair on the routed layout at each corner, fillers |
| `make final` | the final DEF, netlist, SPEF and SDC, and the merged GDS in `build/flow/final/` |
| `make views` | the hand-off views in `build/views/` |
| `make signoff` | the views, the whole sign-off run (about an hour), the project's own checks and the power reports; `SIGNOFF_ARGS=--record` records the figures |
| `make power` | the power reports of the three workloads in `build/power/` |
| `make early` | the sign-off command's checks of constraints before routing, on the placed DEF |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, fences, layers, scan enables, chains |
| `make own-checks` | the project's own checks of the final layout (`runs/checks.rst`) |
| `make timing-report` | the flow's timing of a stage at one corner and mode, as sign-off reads it |
| `make report-cells`, `report-macro-clocks` | placed cells by class; clock trees and SRAM clock insertion |
| `make extra-drc` | the kit's whole DRC deck with its extra rules, on the final GDS (over an hour) |
| `make image` | the picture of the final layout in `runs/` |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |

Each stage reruns only when the content of its inputs or settings changed. Put `build/` on a link
to a disk with room (about 15 GB), for example `ln -s /var/cache/its_build build`.

## Tools

The project needs the sign-off command `signoff`, which judges every result, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions
and the step that each runs. Only `tools/` names them; the make include `tools/tools.mk` gives the
rest of the project their commands. KLayout merges the GDS and runs the TopMetal2, pin label and
extra DRC checks, OpenROAD draws the pictures, and Python 3 runs the reference model.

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
