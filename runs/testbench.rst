Testbench, coverage and mutants
===============================

The sign-off command ran the design, bench, coverage and mutant checks on the RTL
(``signoff run signoff/its_scrubber.toml --only design,bench,coverage,mutants``). The bench has
twelve runs, which simulate 2,470 µs together. They took 8.5 s of CPU time at c3f4c84 on the shared
machine, against 12 s measured earlier for 2,430 µs.

Results
-------

===========================  ===========================  ===========================  ===========================  ===========================  ===========================
Figure                       5e5b1e8                      bf1c79e                      593673e                      e12cf60 (RTL of d65562d)     c3f4c84
===========================  ===========================  ===========================  ===========================  ===========================  ===========================
Bench runs passing           17 of 17 items               17 of 17 items               17 of 17 items               17 of 17 items               17 of 17 items
node_cycles x mac_engines    9.434 x 3 = 28.3 (limit 30)  9.524 x 3 = 28.6 (limit 30)  9.524 x 3 = 28.6 (limit 30)  9.524 x 3 = 28.6 (limit 30)  9.479 x 3 = 28.4 (limit 30)
verdict_latency              32 (limit 36)                32 (limit 36)                32 (limit 36)                32 (limit 36)                32 (limit 36)
Mutants, all modules         24 of 30 (85% needed)        26 of 30 (86.7%)             26 of 30 (86.7%)             27 of 30 (90%)               27 of 30 (90%)
Mutants, control logic       19 of 20 (70% needed)        19 of 20 (95%)               19 of 20 (95%)               19 of 20 (95%)               19 of 20 (95%)
Coverage, lines              not run                      99.2% (2,071 of 2,087)       not run                      not run                      99.4% (2,094 of 2,106)
Coverage, branches           not run                      98.5% (963 of 978)           not run                      not run                      98.9% (974 of 985)
===========================  ===========================  ===========================  ===========================  ===========================  ===========================

The first mutant draw left six survivors in all modules. The bench then checked that every STALE
record is followed by a rewalk of its subtree and that every one of forty rewalks queued at once
runs, and sent a third of its deep run's notices to nodes in flight; that caught the lost rewalk
push (its_verdict), the stuck rewalk-queue count (its_rewalk_queue) and the child-digit compare
(its_inflight).

The last two columns come from ``signoff run signoff/its_scrubber.toml --only
lock,design,bench,mutants``. At 593673e five mutants survived:

==  ================================  =====================================================
#   Where                             Change
==  ================================  =====================================================
11  its_scrubber.sv, verdict gate     bit 1 of the hold counter's next value stuck at 0
13  its_sram_1p_64x64.sv:57           ``read_pending`` of the error log's wrapper never reset
27  its_walk_seq.sv:661               bit 2 of the row number inverted where a row's stale
                                      mark for its next child is read
29  its_walk_seq.sv:740               the main walk's reservation strobe stuck at 1 where
                                      its list of rows in flight is written
90  its_axi_reader.sv:143             ``r_valid_q`` (R input register valid) never reset
==  ================================  =====================================================

Mutant 27 reads the stale mark of another child in one row of a rewalk context. No run put a
mark on a child of a rewalk's row while that row waited to issue it, so nothing told the marks
apart. The deep run now starts with two rewalks of level-4 subtrees (r1/l4/i5 and r1/l4/i6) that
the main walk has cleaned but not yet read, one in each context. While the data of each path
node is held, a notice names the next node of the path. While the data of the first parent of
leaves is held, notices name one child of the rewalk root, of a level-5 node and of two parents
of leaves. Each named node must then be suspect when a rewalk that read its parent before the
notice reads it, and the run fails otherwise. The mutant gives the rewalk root r1/l4/i5 a clear
suspect bit after the notice that named it (cycle 3,894 of the deep run). The walk runs at a
node every 24 cycles during the holds, so that each step down a rewalk waits for a few reads
rather than a full in-flight window. The region is then disabled until the in-flight reads and
queued rewalks have gone, and enabled again, because the two 588-node rewalks would otherwise hold
both contexts for the rest of the run. The deep run also sends half of its notices to nodes in
flight to one child of such a node instead. These additions take 23 µs of simulated time (the
deep run goes from 135 to 158 µs), and all twelve runs now simulate 2,430 µs.

At e12cf60 the draw took a new mutant in the scan guard, which the RTL gained in d65562d, in
place of mutant 29. The rewalk-row mutant is caught as number 28, so the survivors are numbers 11,
13, 26 and 90, which are listed below.

The last column comes from ``signoff run signoff/its_scrubber.toml --only
lock,design,bench,coverage,mutants`` at c3f4c84, where the bench gained two checks. The deep run
checks that the two rewalk contexts take turns (F5 below). The reset run ends with a test-mode
phase. It raises ``scan_en`` with ``test_mode`` low for 100 records under load, which must all pass
the usual checks, with the key still loaded and the counters right. It then drains the walk, raises
``test_mode`` between two clk edges and holds it for 13 edges, in which ``key_req`` must stay low. Once
``test_mode`` falls, ``key_req`` must rise within four cycles (it rose after one), because the key was
cleared. A reset of both domains ends the phase, after which the walk must come back. The port models
rest while ``test_mode`` is high, because a netlist with chains shifts its flops there. A key port
that ignores ``test_mode`` fails the phase (no ``key_req`` after it), and so does a guard whose clear
follows ``scan_en`` alone (a FAIL record for a consistent node under load).

The same draw leaves the same four survivors. Mutant 26 still survives, for the reason given below.
A first form of the phase also watched the scan guard and the engine states inside the design, and
it caught a copy of the RTL that feeds engine 0 the inverted clear. The design check refused it:

.. code-block:: text

   fail bench/inside: 5 places where the bench reaches inside the design: tb/its_scrubber_tb.sv:1291
   dut.u_scan_guard, ... tb/its_scrubber_tb.sv:1295 dut.g_engine, ...

CI runs that check on every landing, so the bench keeps to the ports. The mutant runs simulate a
flattened netlist in which the guard and engine signals have no names, so such a check could not
have caught the mutant there either.

Faults found by the bench
-------------------------

========  ===============================================================  ===============================
Finding   What the bench saw                                               State
========  ===============================================================  ===============================
F1        a notice to one child made all eight siblings suspect            fixed, marks kept per child
F2        a ROOT write was taken while its region was enabled              fixed in the register file
F3        a child noticed while its parent was in flight was not suspect   fixed, marks kept from the read
F4        of forty rewalks queued at once, eight were never walked         fixed by the walk order
F5        the second rewalk context issues only when the first cannot      fixed by turns, deep run checks
========  ===============================================================  ===============================

At bf1c79e the forty rewalks of F4 all ran, in 20,759 cycles. The bench's wait had been a fixed
20,000 cycles, written when six engines drained the in-flight window twice as fast; it is now
derived from the walk's rates (each path node of a rewalk can wait behind 64 main-walk nodes of
28 / N_ENGINES cycles each).

F5 was seen in a longer form of the deep run's new rewalks, with both rewalks kept and the walk at
a node every 24 cycles. The second context (rewalk of r1/l4/i6) read four leaves of r1/l6/i384 by
cycle 5,186 and then nothing until cycle 61,058, although it held two passed parents of leaves
with twelve leaves still to read. The first context read a node every 48 cycles all that time.
The specification, section Rewalks, says that the two contexts alternate. In the RTL the slot
after a rewalk issue goes to the main walk when it can issue, and the slot after a main-walk issue
to the first context whenever it can issue, so the second context gets only the slots in which
the first has nothing ready. The walk sequencer now lets the contexts take turns when both are
ready (1bb6765).

The deep run checks this for 3,000 cycles after its holds, at a node every 10 cycles, while both
rewalks still have most of their 585 nodes to read. The reads of each rewalk are told apart by
their subtree and by the rewalk bit of their records. Rewalk reads take at most every second issue
slot and the contexts take turns, so a rewalk with a read ready issues within four slots, and one
with nothing ready waits only for the records of its own reads in flight. At this rate the
in-flight window never fills. Each read must therefore come within four issue slots and 8 cycles
(48 cycles) of the later of the rewalk's previous read and the last record of its earlier reads.
The walk sequencer of 1bb6765^ was built into the same bench to see the check fail:

==============================  ==================================  ==================================
Figure, deep run                Walk sequencer of 1bb6765^          Walk sequencer of 1bb6765
==============================  ==================================  ==================================
Checked window                  cycles 4,098 to 7,098               cycles 4,193 to 7,193
Reads of r1/l4/i5 and r1/l4/i6  147 and 3                           75 and 75
Widest gap between reads        40 and 1,486 cycles                 40 and 40 cycles
Result                          BENCH FAIL                          BENCH PASS
==============================  ==================================  ==================================

The failing run stops at its first error, so its counts were taken from a trace of the same run
(``+trace``). It reported:

.. code-block:: text

   cycle 7263: the rewalk of r1/l4/i6 read nothing for 1362 cycles past four issue slots after its
   last record while both rewalks had work

Survivors
---------

These mutants survive, or survived in an earlier draw, and no bench run can catch them. Every AR,
record and register transfer of all twelve runs was compared between the design and mutants 11,
13 and 90 (numbers of the draw at 593673e), from the all-ones start of the mutant runs, and none
differed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Why no port shows it
   * - Verdict gate hold counter, bit 1 stuck at 0 (its_scrubber)
     - The verdict unit's root clock gate closes 6 cycles after the unit's last sign of work
       instead of 14. The unit's valid flags and queue count change only in cycles that its busy
       terms cover (a result, a record, a ROOT_FIX or NOTICE_DROP waiting or leaving, a log
       write) or in the cycle after, which the registered enable still opens, and its data
       registers are read only with those flags. The enable saves power only.
   * - Error log wrapper's ``read_pending`` never reset (its_sram_1p_64x64)
     - The flag is loaded at every clock edge from the macro's read strobe, which is low all
       through reset, and the read register that it enables is reset and read only after a new
       read. A reset of ``clk`` always spans two edges in its synchronizer, so the flag is 0
       before the first read.
   * - AXI reader's ``r_valid_q`` never reset (its_axi_reader)
     - The same holds: the flag is loaded at every edge from the R handshake, which is 0 in reset
       because ``m_axi_rready`` is low. In the first edge of a reset it can write node-buffer row
       0, which the first node after the reset writes again before it is read.
   * - Scan guard's ``cleared_q`` inverted in engine 0's clear (its_scan_guard)
     - The clear acts only while ``test_mode`` is 1, and it changes only what the scan chains would
       shift out and the records of nodes hashed in test mode, which the interface calls not valid.
       The reset run raises ``test_mode`` with the walk drained, and no port shows the engine
       states. The RTL ties ``scan_out`` to 0 until the chains are stitched, and the bench may not
       reach inside the design, so only a scan simulation of the stitched netlist can see it.
   * - Main walk's reservation strobe stuck at 1 in its list of rows in flight (its_walk_seq:740)
     - The extra write lands in the free place at the tail of the list, which is harmless unless
       all 24 rows of the main walk hold reads in flight at once. That needs every upper row of
       levels 1 to 5 and all 14 rows for parents of leaves to be taken anew within one memory
       latency. On a tree of depth 7 and the RTL of 593673e, 150,000 cycles at memory latencies of
       120, 200, 500, 1,000 and 3,000 cycles never caught it, and at most 19 reads of parents were
       in flight at once (measured at latencies of 40, 500 and 3,000 cycles).

A start from random state cannot help with the lost resets above, and the sign-off command's
bench runs start from zeros and its mutant runs from all ones. Random starts were tried in
Verilator (``+verilator+rand+reset+2``) on the reset, register and workload runs with seeds 1 to 9.
Seeds 2, 3 and 7 fail: on the engines' load assertions at the first clock edge, on ``reg_ack`` or
``vrd_valid`` during reset, and in seed 2 ``ntc_ready`` never rises. The simulator resets a flop
only on a falling edge of its asynchronous reset or on a clock edge, and the outputs of the five
reset synchronizers can start low and never fall, so flops behind a closed clock gate keep their
random state. A copy of the bench that forced those five outputs high for 0.5 ns at the start
passed all three seeds. That copy reaches inside the design, which the bench may not, so it was
not kept. The bench now raises and lowers each reset pin before the first clock edge, and no run
starts from random state.

Unit benches
------------

The register bench (``tests/periph/tb_regs.sv``) failed 30 checks at 1bb6765 and then stopped on
its watchdog. It wrote the region bases while its model of the core showed reads in flight, which
the register file refuses since 6661d05 (the interface, section Regions), and its root model had no
read handshake, so every ROOT read waited for an acknowledge that never came. At 7ae0208 the bench writes the bases with no read
in flight and disables region 2 before its base write, checks that a base write is refused while a
read is in flight and while the region is enabled, and answers root reads 8 cycles after the
request. All 2,610 checks pass, and the new refusals fail on a register file without either lock.

The smoke bench (``tests/front/run_smoke.sh``) did not elaborate, because the scan guard
instantiates the kit's and-cells. At 43af8a3 it reads the kit's cell models as the top bench does,
and its seven cases pass. The load-path and walk-state benches and the two lint scripts passed
unchanged, since their units do not include the guard or read the cell models already.

Not run
-------

Gate-level runs of the synthesized netlist (the gatesim check) were not run, so the test-mode phase
has not yet run on a netlist with chains. The bench holds ``scan_in`` at 0, which drives nothing in
the RTL, and it does not shift the chains. The project's own scan check of the netlist does that.
