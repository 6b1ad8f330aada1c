Testbench, coverage and mutants
===============================

The sign-off command ran the design, bench, coverage and mutant checks on the RTL
(``signoff run signoff/its_scrubber.toml --only design,bench,coverage,mutants``). The bench has
twelve runs, 10 s of simulation together.

Results
-------

===========================  ============================  ============================
Figure                       5e5b1e8                       bf1c79e
===========================  ============================  ============================
Bench runs passing           17 of 17 items                17 of 17 items
node_cycles x mac_engines    9.434 x 3 = 28.3 (limit 30)   9.524 x 3 = 28.6 (limit 30)
verdict_latency              32 (limit 36)                 32 (limit 36)
Mutants, all modules         24 of 30 (85% needed)         26 of 30 (86.7%)
Mutants, control logic       19 of 20 (70% needed)         19 of 20 (95%)
Coverage, lines              not run                       99.2% (2,071 of 2,087)
Coverage, branches           not run                       98.5% (963 of 978)
===========================  ============================  ============================

The first mutant draw left six survivors in all modules. The bench then checked that every STALE
record is followed by a rewalk of its subtree and that every one of forty rewalks queued at once
runs, and sent a third of its deep run's notices to nodes in flight; that caught the lost rewalk
push (its_verdict), the stuck rewalk-queue count (its_rewalk_queue) and the child-digit compare
(its_inflight).

Faults found by the bench
-------------------------

========  ===============================================================  ===============================
Finding   What the bench saw                                               State
========  ===============================================================  ===============================
F1        a notice to one child made all eight siblings suspect            fixed, marks kept per child
F2        a ROOT write was taken while its region was enabled              fixed in the register file
F3        a child noticed while its parent was in flight was not suspect   fixed, marks kept from the read
F4        of forty rewalks queued at once, eight were never walked         fixed by the walk order
========  ===============================================================  ===============================

At bf1c79e the forty rewalks of F4 all ran, in 20,759 cycles. The bench's wait had been a fixed
20,000 cycles, written when six engines drained the in-flight window twice as fast; it is now
derived from the walk's rates (each path node of a rewalk can wait behind 64 main-walk nodes of
28 / N_ENGINES cycles each).

Survivors
---------

Four mutants over all modules and one in control logic still survive at bf1c79e:

- the hold counter of the verdict's root clock gate (its_scrubber), a power-only enable;
- a lost reset of the error log wrapper's read flag and of the AXI reader's input-register valid
  flag, which only a start from random state would show, since the bench's runs start from zeros;
- a row number and a reservation flag in the walk sequencer's parent rows, which the bench's trees
  do not reach.

These stay as known weaknesses of the bench until better tests catch them.

Not run
-------

Gate-level runs of the synthesized netlist (the gatesim check) were not run. The scan inputs and
test_mode are not exercised by the bench.
