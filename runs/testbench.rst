Testbench, coverage and mutants
===============================

The sign-off command ran the design, bench, coverage and mutant checks on the RTL
(``signoff run signoff/its_scrubber.toml --only design,bench,coverage,mutants``). The bench has
twelve runs, which simulate 2,430 µs together in about 12 s of CPU time.

Results
-------

===========================  ===========================  ===========================  ===========================  ===========================
Figure                       5e5b1e8                      bf1c79e                      593673e                      e12cf60 (RTL of d65562d)
===========================  ===========================  ===========================  ===========================  ===========================
Bench runs passing           17 of 17 items               17 of 17 items               17 of 17 items               17 of 17 items
node_cycles x mac_engines    9.434 x 3 = 28.3 (limit 30)  9.524 x 3 = 28.6 (limit 30)  9.524 x 3 = 28.6 (limit 30)  9.524 x 3 = 28.6 (limit 30)
verdict_latency              32 (limit 36)                32 (limit 36)                32 (limit 36)                32 (limit 36)
Mutants, all modules         24 of 30 (85% needed)        26 of 30 (86.7%)             26 of 30 (86.7%)             27 of 30 (90%)
Mutants, control logic       19 of 20 (70% needed)        19 of 20 (95%)               19 of 20 (95%)               19 of 20 (95%)
Coverage, lines              not run                      99.2% (2,071 of 2,087)       not run                      not run
Coverage, branches           not run                      98.5% (963 of 978)           not run                      not run
===========================  ===========================  ===========================  ===========================  ===========================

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

Faults found by the bench
-------------------------

========  ===============================================================  ===============================
Finding   What the bench saw                                               State
========  ===============================================================  ===============================
F1        a notice to one child made all eight siblings suspect            fixed, marks kept per child
F2        a ROOT write was taken while its region was enabled              fixed in the register file
F3        a child noticed while its parent was in flight was not suspect   fixed, marks kept from the read
F4        of forty rewalks queued at once, eight were never walked         fixed by the walk order
F5        the second rewalk context issues only when the first cannot      open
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
the first has nothing ready. Either the contexts take turns, or the section says that the first has
priority and bounds the wait. The bench does not check this, because no run could pass on the
current RTL with the check in place.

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
     - The clear acts only while ``test_mode`` is 1, which every bench run holds at 0, and it
       changes only what the scan chains would shift out. The RTL ties ``scan_out`` to 0 until
       the chains are stitched, so only a scan simulation of the stitched netlist can see it.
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

Not run
-------

Gate-level runs of the synthesized netlist (the gatesim check) were not run. The scan inputs and
test_mode are not exercised by the bench.
