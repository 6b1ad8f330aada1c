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
`doc/integration.rst` the integration notes and `doc/design_review.rst` the review table.

## Status

The full design runs from RTL to a routed, filled GDS, and the sign-off command has been run on it
whole, in the four modes (func, shift, capture, mbist) at the slow, typical and fast corners with its
own extraction. It is not signed off: that run ended SIGNOFF FAIL with three misses, listed with their
figures in `signoff/pending` and in `runs/signoff_excerpt.txt`. Figures below come from the layout
that the flow built at commit db6f081 and the sign-off run on it at 2f1c8ff, whose configuration adds
only the crossing entries, the retimed registers and the deck setting; the flow's own checks ran on the
same layout. `make ci` passed from a fresh clone with an empty home at 6a937b5, and its final DEF was
byte for byte that of the layout above.

The design is one flat level, so the sign-off command's timing is the flat timing of the block, and
there is no hierarchy to time across.

**RTL freeze.** The RTL is frozen from commit db6f081. From here an RTL change needs a reason from a
report, a review or a failing test, and the outline is fixed at 3118.56 x 2090.34 µm (6.519 mm²),
which is a goal from now on.

Closed:
- Specification, interface, integration notes and the review table in `doc/`; the Python
  reference model of tags and node images (`model/its_model.py`); two Murphi models (`make model`).
- Full RTL of every unit, with SRAMs, clock gates, synchronizers and the scan guard behind wrappers.
- The testbench (twelve runs, 10 s together) with coverage and mutants, in CI, and the same runs
  on the synthesized and final netlists (the sign-off command's gatesim, 24 of 24). Among them the
  memory BIST run, driven through the TAP, ends done with none of the 15 macros' fail bits set.
- Scan: 17 chains stitched by location (16 on clk, one on reg_clk), the key and TAP flops, the
  reset synchronizers and the scan guard off the chains, and the engines cleared before scan can act.
- Clock trees of clk, reg_clk and tck; setup and hold repair against the trees; routing on Metal2
  to Metal5 with no router marker and no antenna violation; fill without decap cells; the GDS merge.
- Sign-off passes design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc,
  constrained, exceptions and goals.
- The project's own checks, each seen to fail on a broken input (`runs/checks.rst`): the scan shift
  through every chain with the key check, the four-state reset check, the gating share, utilization,
  TopMetal2 spacing, the supply pins, the equivalence proof of the final netlist, and power.

Open:
- Setup misses by 0.052 ns at one endpoint inside engine 1, and hold by 0.021 ns from `scan_in[3]`, in
  every mode; six pins break the slew limit by up to 13% at the slow corner. The flow's own extraction
  showed none of the three, since sign-off extracts the slow corner with larger wire values.
- Quarter-rate power is 38.8% of full load (limit 35%) and the walk-independent share 18.5% (limit
  13%); paused power passes at 13.6%.
- 135,969 placed cells against the planned 115,000 (102,315 synthesized); each engine is about 14,000
  cells against 10,000 in the plan, and three is the lowest engine count allowed.
- The second review's case 2 (a consistent update read half-way gets FAIL unless the counter cache's
  notices arrive in time) is not fixed: the design relies on the timing rule of the integration notes,
  and the checked fix with an opening notice is not built. The cost of the root notice at full load is
  not measured.
- Four mutants survive (`runs/testbench.rst`): a power-only hold counter, two lost resets of flags
  that reload every cycle, and the scan guard's clear, which no bench run can see at the ports.
- The timing and LEF views for chip integration are not built yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, every mode, slow corner | 8 ns | setup -0.052 ns at 1 of 45,394 endpoints; typical +1.84 ns, fast +2.41 ns | sign-off, 2f1c8ff |
| Hold, every mode | 0 ns | -0.021 ns at 1 endpoint (fast corner), +0.058 ns typical, +0.166 ns slow | sign-off, 2f1c8ff |
| Slew, capacitance, fanout | the kit's limits | 6 slew pins over at the slow corner, the rest met | sign-off, 2f1c8ff |
| Clock pin slew, typical | 150 ps | 148 ps | sign-off, 2f1c8ff |
| Port registers against the mean arrival | 500 ps | 382 ps | sign-off, 2f1c8ff |
| Static IR drop at full-load power | 1.6% | 1.15% (13.8 mV) | sign-off, 2f1c8ff |
| DRC, LVS, routing, antennas | none | none (kit's main rules; extra rules left out as at a release) | sign-off, 2f1c8ff |
| Die, 3:2 wide east-west | fixed at RTL freeze | 3118.56 x 2090.34 µm, 6.519 mm² | db6f081 |
| Utilization, core less keep-out | 62% | 62.0% (61.0% of the whole core) | db6f081, `make check-utilization` |
| Placed size | about 115,000 cells | 135,969 placed, 102,315 synthesized | sign-off, 2f1c8ff |
| Flops behind clock gates | at least 90% | 91.96% of 21,178 | db6f081, `make check-gating` |
| Paused and quarter power | 15% and 35% of full load | 13.6% and 38.8% of 117.8 mW | db6f081, `make check-power` |
| Walk-independent power | 13% of full load | 18.5% | db6f081, `make check-power` |
| Cycles per node x engines | at most 30 | 9.479 x 3 = 28.4 | sign-off, 2f1c8ff |
| Verdict latency | at most 36 cycles | 32 (35 after an early RLAST) | sign-off, 2f1c8ff |
| Coverage, lines and branches | 90% | 99.4% and 98.9% | sign-off, 2f1c8ff |
| Mutants, all and control | 85% and 70% | 27 of 30 and 19 of 20 | sign-off, 2f1c8ff |
| TopMetal2 spacing (TM2.bR) | 5 µm | 10.0 µm | db6f081, `make check-tm2` |
| Supply pins | three north, three south a rail | as required, all labelled | db6f081, `make check-supply-pins` |
| Scan chains and the key | every chain shifts, no key bit out | 17 chains of 20,818 flops, no key bit | db6f081, `make check-scan` |
| Control outputs after each reset | no X | none in 16,661 samples | db6f081, `make check-reset` |

## Building and testing

The test command is

    make ci

It runs the sign-off command on the testbench and its mutants, takes the full design from synthesis
to the final GDS, runs the sign-off command's early check on the placed layout, holds the placement
to the floorplan and scan targets, and runs the project's own checks of the final layout, each failing
one listed in `signoff/pending`. From a fresh clone with an empty home it took 20 minutes here, at
6a937b5. `.ci/run` installs what it
needs and calls it.

| Target | What it does |
|---|---|
| `make bench` | testbench, coverage and mutants on the RTL, through the sign-off command |
| `make synth` | synthesis to the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair, detailed placement |
| `make cts`, `route`, `eco`, `fill` | clock trees, routing, repair on the routed layout, fillers |
| `make final` | the final DEF, netlist, SPEF and SDC, and the merged GDS in `build/flow/final/` |
| `make signoff` | the whole sign-off run on the final layout (about 50 minutes) |
| `make early` | the sign-off command's checks of constraints before routing, on the placed DEF |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, fences, layers, scan enables, chains |
| `make own-checks` | the project's own checks of the final layout (`runs/checks.rst`) |
| `make image` | the picture of the final layout in `runs/` |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |

Each stage reruns only when the content of its inputs or settings changed. Put `build/` on a link
to a disk with room (about 15 GB), for example `ln -s /var/cache/its_build build`.

## Tools

The project needs the sign-off command `signoff`, which judges every result, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions
and the step that each runs. Only `tools/` names them; the make include `tools/tools.mk` gives the
rest of the project their commands. KLayout merges the GDS and runs the TopMetal2 and pin label
checks, OpenROAD draws the pictures, and Python 3 runs the reference model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `its_pkg.sv` holds N_ENGINES and the shared types |
| `tb/` | the self-checking top-level testbench and its runs |
| `model/` | the Python reference model of tags and node images, and the Murphi models |
| `tests/` | unit benches of the units, and test inputs (`tests/cases/`) |
| `flow/` | constraints by mode and the layout scripts, one per stage, with their settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
