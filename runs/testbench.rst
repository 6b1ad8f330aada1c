Testbench, coverage and mutants
===============================

The sign-off command ran the design, bench, coverage and mutant checks on the RTL
(``signoff run signoff/its_scrubber.toml --only design,bench,coverage,mutants``). The bench has
twelve runs. At ff0e42e the eleven that pass on this RTL simulate 2,750 µs together in 6.1 s of CPU
time (``signoff run signoff/its_scrubber.toml --only lock,design,bench``), and ``+test=half_update``
stops at 11 µs here and runs 63 µs where the opening notice is built. At c3f4c84 the twelve runs of
then simulated 2,470 µs in 8.5 s, and at 4db9f34, with the narrow tree, 2,983 µs in 7.1 s of CPU
time.

Runs
----

Each run is one entry of the bench's plusargs in ``design.json``. Two of them start from a random
state of every flop and SRAM word (see `Resets from a random start`_). Twelve is the most that the
sign-off command's function check allows (a thirteenth entry fails the design check with ``13 runs
(at most 12)``), so a new check joins the run whose set-up it shares.

==============  ==================================================================================
Run             What it checks
==============  ==================================================================================
workload        Full load on two trees of depth 3 (memory latency 64, a notice every fourth cycle):
                the walk rate, the verdict latency, a checked pass, the counters, and every loaded
                root read back once the notices have settled. Prints the figures of the
                throughput goal, the window for power and the cycles with ``ntc_ready`` low.
paused          Full load, then run cleared and notices stopped: no read and no record for 4,000
                cycles. Gives the window of the paused power figure.
quarter         Full load, then RATE at four times the measured cycles per node: the rate within
                5%. Gives the window of the quarter-rate power figure.
notices         Notices concentrated under one level-2 node: passes still end, rewalks run, and a
                node tampered inside the subtree fails once the notices stop.
race            Notices that meet reads at issue and at a parent's held data, and forty rewalks
                queued at once.
tamper          Tampered nodes at every level of a tree of depth 7 and of two shallow trees fail,
                and a restored node passes again. Then the narrow tree (see `Narrow tree`_):
                a pass that needs both level-5 rows of the main walk ends with its coverage
                checked, and a pass whose only region is disabled while run is cleared ends
                without run, with PASS_COUNT one higher.
buserr          Every kind of bus error and burst length, with RVALID gaps and ARREADY stalls.
resets          From a random start (seed 13), ``rst_n``, ``reg_rst_n`` and ``trst_n`` each alone
                at its minimum length, then each in mid-traffic with an access in the first cycle
                after, all three together, each of ``rst_n``, ``reg_rst_n`` and both in every clk
                cycle of a register transfer, ``rst_n``, ``trst_n`` and both in every clk cycle
                of the BIST start, and the test-mode phase.
half_update     Review case R22: the five cases of the half-way update case file. Counter-cache
                updates under the opening-notice protocol are read half-way, a second update
                opens while the first one's root notice waits, and a rewalk waits under an open
                update. No untampered node may give FAIL.
regs            From a random start (seed 13) with the three resets together at their minimum
                lengths: the first register and TAP accesses after them, every register's reset
                value and write rule, notices that are dropped, the counters and the error log.
mbist           TAP instructions, memory BIST in mid-traffic, BIST ended by ``trst_n`` and by
                ``rst_n``, and ``trst_n`` alone in mid-traffic.
deep            A tree of depth 7 under notices to walked nodes, siblings and nodes in flight: the
                rewalk rows, marks and turns.
==============  ==================================================================================

Every reset that the bench asserts is checked at once, 0.1 ns later and before any clock edge,
because the interface asserts all three asynchronously: ``ntc_ready``, ``m_axi_arvalid``,
``vrd_valid``, ``key_req`` and ``m_axi_rready`` must be low after ``rst_n`` falls, ``reg_ack``
after ``reg_rst_n`` falls and ``tdo`` after ``trst_n`` falls. The ports are then checked at every
clock edge of the reset as before.

Results
-------

===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ============================
Figure                       5e5b1e8                      bf1c79e                      593673e                      e12cf60 (RTL of d65562d)     c3f4c84                      ff0e42e
===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ============================
Bench runs passing           17 of 17 items               17 of 17 items               17 of 17 items               17 of 17 items               17 of 17 items               16 of 17 (half_update fails)
node_cycles x mac_engines    9.434 x 3 = 28.3 (limit 30)  9.524 x 3 = 28.6 (limit 30)  9.524 x 3 = 28.6 (limit 30)  9.524 x 3 = 28.6 (limit 30)  9.479 x 3 = 28.4 (limit 30)  9.479 x 3 = 28.4 (limit 30)
verdict_latency              32 (limit 36)                32 (limit 36)                32 (limit 36)                32 (limit 36)                32 (limit 36)                32 (limit 36)
Mutants, all modules         24 of 30 (85% needed)        26 of 30 (86.7%)             26 of 30 (86.7%)             27 of 30 (90%)               27 of 30 (90%)               27 of 30 (90%)
Mutants, control logic       19 of 20 (70% needed)        19 of 20 (95%)               19 of 20 (95%)               19 of 20 (95%)               19 of 20 (95%)               19 of 20 (95%)
Coverage, lines              not run                      99.2% (2,071 of 2,087)       not run                      not run                      99.4% (2,094 of 2,106)       not run
Coverage, branches           not run                      98.5% (963 of 978)           not run                      not run                      98.9% (974 of 985)           not run
===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ============================

The first mutant draw left six survivors in all modules. The bench then checked that every STALE
record is followed by a rewalk of its subtree and that every one of forty rewalks queued at once
runs, and sent a third of its deep run's notices to nodes in flight; that caught the lost rewalk
push (its_verdict), the stuck rewalk-queue count (its_rewalk_queue) and the child-digit compare
(its_inflight).

The columns of 593673e and e12cf60 come from ``signoff run signoff/its_scrubber.toml --only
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

The column of c3f4c84 comes from ``signoff run signoff/its_scrubber.toml --only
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

Resets from a random start
--------------------------

Verilator gives every variable that has no initial value a random one when the model is built
with ``--x-initial unique``, as the sign-off command builds the bench, and the run is given
``+verilator+rand+reset+2``. The values come from ``+verilator+seed+N`` and the variable's
hierarchical name, so a seed gives the same start state after unrelated RTL changes. The
sign-off command puts its own ``+verilator+seed+1`` and, in the mutant runs,
``+verilator+rand+reset+1`` ahead of a run's plusargs, and the last of each wins, so the two runs
keep their random start there too. The bench takes ``+seed=N`` for its own streams and fails at
once unless ``+verilator+seed+N`` is also given, so the seed that it prints is the start's. Before
any reset it reads ``m_axi_araddr``, ``vrd_data`` and ``reg_rdata``, which only the start state
drives then, and fails if they are all 0 or all 1 (the run given ``+verilator+rand+reset+0``
after its own plusargs fails there).

The simulator applies an asynchronous reset only on its falling edge. Where a reset
synchronizer's output starts at 0, the flops behind it see no edge when the pin falls, and those
behind a closed clock gate keep their random state through the reset, which silicon, seeing the
level, does not do. The engines' load assertions, which have no disable clause, then fail at the
first clock edge. Of seeds 1 to 40 on the bench before this change, 20 failed ``+test=regs``
(on the engines' load assertions at the first clock edge, on ``reg_ack`` or ``vrd_valid`` in the
first cycles, or on a result assertion after the reset), and each of them started with one of the
two synchronizer outputs at 0, while every seed that started both at 1 passed. The check at once
above turns such a start into a failure on the reset itself. The two
runs therefore use seeds whose start puts the synchronizers of ``clk`` and ``reg_clk`` at 1, both
in the RTL and in the flattened netlist that the mutant runs simulate. Of seeds 1 to 80, 18 do so
in the RTL and 9 of those (5, 9, 16, 22, 41, 46, 48, 68, 70) also pass both runs in the netlist.
Seed 41 also started the TAP's BIST start toggle at 1, so that the resets run showed that a TAP
reset which clears that toggle starts no BIST.

The RTL changes of review case R22, the power work and finding F6 changed which flop each seed
reaches. On that RTL the mutant check's run without a mutant failed both runs at the first reset
(``ntc_ready`` still 1 0.1 ns after ``rst_n`` fell), since seeds 41 and 22 no longer put the
synchronizers at 1 in the flattened netlist. Of seeds 1 to 23 run on that netlist (the sign-off
command's build of it, without a mutant), 4, 8, 11, 13 and 14 pass the regs run and 4, 8, 11, 13,
14, 17 and 19 the resets run; of 4, 8, 11 and 13 only 13 passes both runs on the RTL as well, so
both runs now start from seed 13. Whether seed 13 starts the TAP's BIST start toggle at 1 was not
checked. The dependence on the seed stays a weakness of these two runs: a later RTL change can
again need another seed.

The resets run starts with ``rst_n`` alone for 100 ns. The register port and the TAP keep their
start state, the port is not judged until ``reg_rst_n`` has fallen, and ``tck`` is held low until
the TAP reset, so the TAP makes no transition before it. ``reg_rst_n`` alone follows while the
tables initialise, then a read of ID in the first ``reg_clk`` cycle after it, which must be
answered without ``reg_err``, and a read of every register, all 56 ROOT words included, against
its reset value. After bring-up, ``trst_n`` alone starts ``tck`` with it. The TAP must leave
Test-Logic-Reset on the first ``tck`` edge with ``tms`` at 0 and shift out IDCODE, MBIST_STATUS must
read 0, STATUS.bist_active must stay 0 and a full pass is checked. The BIST start is swept with a
driver that asserts the reset 0.5 to 40.5 ns after the ``tck`` edge that updates MBIST_START, in
steps of one clk cycle. ``ntc_ready`` with the walk stopped falls only for a BIST, which tells
whether a start crossed before ``trst_n``:

===========================  ============  ============  ============  ============  ============  ============
Offset after the update      0.5 ns        8.5 ns        16.5 ns       24.5 ns       32.5 ns       40.5 ns
===========================  ============  ============  ============  ============  ============  ============
``trst_n``: start taken      no            no            yes           yes           yes           yes
===========================  ============  ============  ============  ============  ============  ============

After every offset of ``rst_n``, ``trst_n`` and both, the BIST that a start may have begun must be
over once the table initialisation ends, ``ntc_ready`` must stay high for 400 cycles, and
STATUS.bist_active and MBIST_STATUS must read 0. A start that is lost at one offset but taken at an
earlier one fails the run.

Each new check was seen to fail on a copy of the RTL outside the repository:

=================================================  ==================================================================
Copy of the RTL                                    What failed
=================================================  ==================================================================
``key_req`` flop cleared on the clock edge         resets: ``key_req`` 1 at 0.1 ns after ``rst_n`` fell (test-mode
                                                   phase, cycle 84,849)
RATE without a reset                               resets and regs: RATE reads 0000d6ca and 000056c1 after the reset;
                                                   the regs run from a zero start passes
BIST start compared without the armed delay        resets: the TAP's start toggle, 1 at the start, starts a BIST when
                                                   ``clk`` leaves reset (cycle 20)
Increment of bit 50 of root counter 6 lost         workload, paused, quarter, resets and mbist: FAIL for level-1
                                                   node 6
=================================================  ==================================================================

The last row copies the mutant that the sign-off draw numbers 10. It loses one bit of the increment
and needs a carry into bit 50, so it was caught before only where a run happened to give one. Every
root counter now starts with 50 low ones above which its region and number keep it distinct, and
counter 0 still starts at its largest value, so the first root notice to any counter carries
through bit 50. The workload run also reads every loaded root back once its notices have settled.

The mutant runs with the two random starts (``signoff run signoff/its_scrubber.toml --only
lock,design,bench,mutants``) gave these survivors, against the run on 88d8672 before the change.
The column of ff0e42e in the results above comes from the last of them and from the bench run.

================================  ===================  ===================  ===================
Figure                            88d8672              08e1d64              ff0e42e
================================  ===================  ===================  ===================
Survivors, all modules            11, 13, 26           10, 11, 13, 26       11, 13, 26
Caught, all modules               27 of 30             26 of 30             27 of 30
Survivors, control logic          90                   90                   90
Caught, control logic             19 of 20             19 of 20             19 of 20
================================  ===================  ===================  ===================

Mutants 13 and 90 are the two lost resets of valid flags. At 08e1d64 the resets run had taken over
from the two reset runs with other streams, and mutant 10 survived. The run at ff0e42e left out
``+test=half_update``, which fails on this RTL, from a copy of ``design.json`` outside the
repository, because the mutant check needs every run to pass without a mutant.

The two lost resets survive the random starts, as the table under `Survivors`_ explains. Each
flop is still clocked by the free-running ``clk`` and takes its input at every edge, and that input
is 0 while ``clk`` is in reset. A reset of 100 ns spans 12 edges, and the interface requires two
edges of every clock that a reset must clear, so the start value is gone before the reset ends. Only
a reset without a clock edge would show them, and that is outside the interface.

While the sweep was written, a driver that fired one scan too early asserted ``rst_n`` before the
MBIST_START update, so the start reached ``clk`` during the table initialisation that followed.
The BIST then enabled the epoch tracker's macros while the tracker's initialisation still wrote
them, and the RTL's own check in the SRAM wrapper failed:

.. code-block:: text

   [413308000] %Error: its_sram_1p_512x32.sv:82: Assertion failed in
   its_scrubber_tb.dut.u_epoch.g_bank[0].u_ram.a_bist_only: 'assert' failed.

The interface did not say what a start during the table initialisation does. The resets run
takes the case with ``+bist_after_reset`` (``tb/run.sh +test=resets +seed=41
+verilator+rand+reset+2 +verilator+seed+41 +bist_after_reset`` at the time; seed 13 now), which expects the BIST to run and
end with done and no failure, and the tables to be initialised afterwards for the walk. It failed
as above on the RTL of 217fecf. From 59a20a5 the BIST controller holds such a start until the
initialisation ends, the interface says so, and the listed resets run carries
``+bist_after_reset``; the run passes there (F6).

Half-way updates
----------------

``+test=half_update`` follows the five cases of ``tests/cases/murphi_half_update.txt`` on
region 0 of depth 2, with no notice but those of the updates and the node notices named below. The
counter cache of the bench keeps to the interface, section Updates: an opening notice that names
the update's deepest node is transferred before the first write becomes visible, the writes are
made visible at times that the bench chooses against the walk, and the root notice goes last, once
every write is visible. The bench also sends a node notice after each write of the first two
cases, once the half-way read is done. One node is tampered, in the second-update case, and no
other node is changed outside an update.

==============  =====================================================================================
Case            What the run does and requires
==============  =====================================================================================
leaf first      Holds the AR of r0/l2/i0 after r0/l1/i0 passed, opens the update, writes the leaf
                under the next counter and lets the read go: r0/l2/i0 must be STALE.
parent first    Holds the AR of r0/l1/i0 in a later pass, opens the update and writes the node under
                the next root counter: r0/l1/i0 must be STALE. The leaf follows.
ntc_ready low   Twelve level-1 node notices fill the FIFO ahead of the opening notice for
                r0/l2/i8, and twelve more wait while the leaf and r0/l1/i1 are written. The walk reads
                the leaf and, in the next pass, r0/l1/i1 before the root notice is sent: both STALE.
second update   Opens an update of r0/l2/i0, tampers r0/l2/i5 (a tag bit) and writes the leaf and
                r0/l1/i0 under the next root counter: r0/l1/i0 must be STALE. Six level-1 node notices
                fill the FIFO, the root notice follows with ``ntc_ready`` low in the cycle before, and
                the next update's opening notice within six cycles, so that it waits behind the root
                notice. Once ROOT(0, 0) reads the increment, r0/l1/i0 must PASS and r0/l2/i5 be
                STALE in their next reads with an AR over 24 cycles after that read. r0/l1/i0 is
                then written under the second update's root counter and must be STALE. After the
                second root notice r0/l2/i5 must give FAIL, and only then, and every other node
                PASS. r0/l2/i5 is then restored.
rewalk waits    Opens an update of r0/l2/i0 and writes r0/l1/i0 under the next root counter: STALE,
                which queues its rewalk. The root notice is held for 3,000 cycles, in which
                REWALK_COUNT is read six times and must not move. The leaf is written and the root
                notice sent behind six level-1 node notices. No rewalk may read under r0/l1/i0 up to
                the last ROOT(0, 0) read that still showed the old counter, every rewalk record there
                must come after the root notice and be PASS, r0/l1/i0 and its eight leaves must pass
                in rewalks, and REWALK_COUNT must then have moved.
==============  =====================================================================================

In every case the rewalks under the open level-1 node must not read before the root notice's
transfer, the node must pass in a rewalk after it, and in the next whole pass all 72 nodes must
pass. Every record of the run must be suspect when its read or its parent's read was issued while
an update under its level-1 node was open, and a FAIL record fails the run outside the
second-update case. These checks sit in the bench's record monitor, so they apply to every run
that opens updates.

A ROOT(0, 0) read that still shows the old counter was posted before the root notice was applied,
so the bench reads ROOT(0, 0) back to back from the notice's transfer and takes the last such read
as a lower bound for the application. A read takes about 23 cycles, and the FIFO of a depth-2
tree empties within about 15 (five notices of 3 cycles), so whether a read falls between transfer and application depends
on the timing of the run. At 001c91a both cases got one:

===============================================  ==============  ==============
Figure, cycles of the run                        second update   rewalk waits
===============================================  ==============  ==============
Root notice transferred                          8,591           17,014
Opening notice of the second update transferred  8,595
Last ROOT read with the old counter, posted      8,596           17,015
First ROOT read with the new counter, acked      8,648           17,065
First rewalk AR under r0/l1/i0 afterwards                        17,033
===============================================  ==============  ==============

REWALK_COUNT is not read between the transfer and the application, and the rewalk-waits case
covers that gap only through the rewalk ARs. The two cases add 93 µs of simulated time to the
run, which now simulates 156 µs in 0.29 s. All twelve runs simulate 3,032 µs in 6.2 s of CPU time,
and the sign-off command's bench check, with the build of the bench, took 44 s (``signoff run
signoff/its_scrubber.toml -j 4 --only lock,design,bench,coverage``, 17 of 17 items).

The new checks were seen to fail on broken copies of the stimulus and expectations, and on two
copies of the RTL outside the repository, built into the same bench:

==================================================  ===============================================================
Change                                              Outcome of ``+test=half_update``
==================================================  ===============================================================
Second update closed before its writes of           BENCH FAIL at cycle 9,988: FAIL for r0/l1/i0, which the bench
r0/l1/i0 and the leaf                               did not tamper
Second update sent without its opening notice       7 errors: tampered r0/l2/i5 FAIL in the window (cycle 9,562),
                                                    r0/l1/i0 FAIL, a rewalk read under r0/l1/i0 at cycle 8,611
Rewalk's PASS of r0/l1/i0 expected while the root   BENCH FAIL at cycle 16,915: r0/l1/i0 passed in no rewalk within
notice is held                                      3000 cycles
Rewalk-waits leaf written 300 cycles after the      BENCH FAIL at cycle 17,279: FAIL for r0/l2/i0, but no node was
root notice                                         changed outside an update
RTL whose root notice clears the open flag even     32 errors, the first at cycle 8,775: PASS record for r0/l1/i0 is
with an opening notice behind it                    not suspect, but its read was issued while an update was open.
                                                    The bench of 4916f83, with three cases, passes on it.
RTL whose rewalks do not wait for the open flag     44 errors, among them REWALK_COUNT 51 with the update open,
                                                    47 expected. The bench of 4916f83 fails on it with 3 errors, a
                                                    rewalk read under an open update in each of its cases.
==================================================  ===============================================================

The sign-off command's coverage check on 001c91a gave lines 99.55% (2,198 of 2,208) and branches
99.23% (1,027 of 1,035). The bench of 4916f83 gives 2,195 and 1,026 on the same RTL. The three
lines and the branch gained are those of the notice input's search for an opening notice behind
the root notice, which keeps the level-1 node open (``its_notice_in.sv``, line 339). No run reached
them before.

On the RTL of this branch the run fails at its first opening notice, which the block drops as an
invalid kind:

.. code-block:: text

   [11172000] %Error: its_scrubber_tb.sv:94: Assertion failed in its_scrubber_tb.fail: cycle 1396:
   NOTICE_DROP record 5000840000000000 for no invalid notice

With ``+verilator+error+limit+1000`` the run goes on and shows R22 itself in all three cases: FAIL
for r0/l2/i0, r0/l1/i0, r0/l2/i8 and r0/l1/i1 at cycles 1,470, 3,721, 11,291 and 12,139, each a
consistent node read half-way. The run was also
built against the RTL of the branch that builds the fix (its working tree at c56b16d, with this
branch's ``design.json`` file list pointed at it outside the repository), where all twelve runs
pass. There the opening notice of the third case waited 28 cycles, with ``ntc_ready`` low in 15.

Notice port at full load
------------------------

The workload run counts the cycles of its 8,000-cycle measurement window in which ``ntc_ready`` is
low and prints them as ``FIGURE ntc_ready_low_cycles`` and their share as ``FIGURE
ntc_ready_low_pct``. Its two trees are of depth 3, where a root notice costs 8 tracker cycles
(specification, section Notice costs). At ff0e42e both are 0: with a notice every fourth cycle, of
which one update of a leaf, its level-2 node and its root counter comes every 400 cycles and 2%
rewrite level-2 nodes, the FIFO never filled. The run ``+test=workload`` at 96d071f, built as
``tb/run.sh`` builds it, gave the same on its two regions of depth 3:

.. code-block:: text

   [268 ns, cycle 33] full load: regions 0 and 1 of depth 3, memory latency 64 cycles, a notice every 4 cycles
   FIGURE ntc_ready_low_cycles 0
   FIGURE ntc_ready_low_pct 0.00
   FIGURE measure_from_ns 51156
   FIGURE measure_to_ns 115156

A copy of the run that counted from its start gave 550 cycles, all of them in the reset and the
table initialisation, and a copy with an update every 40 cycles also gave 0. The figure does not
cover a stream in which every leaf write is a whole update, since the workload sends most leaf
writes with a node notice alone.

The workload run sets its depth itself and takes no plusarg for it, so the same stream at depth 4
or more, where a root notice costs 64 tracker cycles, has not been run. The specification, section
Open concerns, derives from the notice costs that it would hold ``ntc_ready`` low in at least about
12% of the cycles.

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
F6        a BIST start during the table initialisation after ``rst_n``     open, ``+bist_after_reset``
          enables the tracker's macros while it initialises them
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

The resets and regs runs start from a random state (see `Resets from a random start`_), and the
two lost resets survived them in the mutant runs at 08e1d64 and ff0e42e, as the analysis above
expects.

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

The sign-off command's gatesim check runs every run on the synthesized and final netlists with
its own starts, all ones and random ones from seeds 1 to 3, put after the run's own plusargs, so
that its starts win. On the release layout all 24 of its items passed, the random-start check
taking the all-ones start as asked for (see above). The bench holds ``scan_in`` at 0, which drives nothing in
the RTL, and it does not shift the chains. The project's own scan check of the netlist does that.

Mutants on the release RTL
--------------------------

The RTL changes since (the open flags of R22, the power work's gates and load enables, and the BIST
start of F6) change the draw, which the sign-off command makes from the RTL. On 3c1f4f6, with the
resets and regs runs from seed 13, ``signoff run signoff/its_scrubber.toml --only
lock,design,bench,coverage,mutants`` gave lines 99.41%, branches 99.13%, all modules 26 of 30
(86.7%, 85% needed) and control logic 18 of 20 (90%, 70% needed, 3 more proved equivalent). The
survivors are these:

======  =======  ===============================================================================
Number  Draw     Change
======  =======  ===============================================================================
12      all      ``u_error_log.u_ram.read_pending`` is never reset
15      all      ``u_verdict.stale_push_valid`` stuck at 1 in the verdict gate's enable
26      all      ``u_scan_guard.cleared_q`` inverted in the engines' clear
28      all      ``u_walk_seq.g_stack[0].lower_open`` stuck at 0 in ``upper_room_new``
91      control  ``u_axi_reader.r_valid_q`` is never reset
106     control  ``u_walk_seq.discard_wait`` stuck at 0
======  =======  ===============================================================================

Mutants 12 and 91 are lost resets of flags that, like 13 and 90 above, load at every edge of the
free clock, so any legal reset clears them. Mutant 15 only holds the verdict's clock gate open for
longer, which no port shows. Mutant 26 is the scan guard's clear, which the project's scan check
covers on the netlist. Mutants 28 and 106 change the walk sequencer's row room and its wait for a
discard. No run showed either in the release, and the narrow tree of the tamper run now catches
both (see `Narrow tree`_).

Narrow tree
-----------

Mutant 28 takes away the room of one row of the main walk. In the netlist that the mutant check
simulates it reaches only upper row 8, the first of the two level-5 rows, and only the term that
lets a level-5 parent issue when a row for parents of leaves is free. Level-5 parents hold upper rows
only in a tree of depth 7, whose level-6 nodes are parents of leaves. A level-5 parent that passes
in row 8 then never issues its children. The main walk goes on through the other level-5 row, so a
region of depth 7 is walked more slowly and its pass never ends. No run ends a pass of depth 7,
which reads 2.4 million nodes in one region, so none showed more than the slower walk. The tamper
run's tree of depth 7 needs only the first node read at each level, which the slower walk still
reaches.

Mutant 106 removes the drop of a disabled region's work from the events that open the walk
sequencer's clock gate a cycle ahead. The drop still waits for the clock, so it then comes only
when something else opens the gate. With run set the gate opens at the latest for the next issue
that the rate and the in-flight window allow, so the drop is only late, which no port tells apart
from a slower walk. With run cleared and no read in flight nothing opens the gate, so a region
disabled while the main walk holds passed parents is never dropped, and the pass stays active until
run is set again. The
interface, section CONTROL, keeps a pass in progress active while run is cleared. The
specification, section Passes, drops a region disabled after the walk reached it, with its passed
parents and without further reads, and ends the pass once the main walk has covered every enabled
subtree and all its nodes have their records. With its only region disabled and its reads done, the
pass must therefore end while run is still cleared.

At the end of the tamper run the bench clears run, disables every region and configures region 3
with depth 7. Every node of it fails (one tag bit flipped) except one path from level 1 to level 4,
the eight children of that path's level-4 node, the first child of each of those and their leaves.
A pass then reads 168 nodes in about 1,860 cycles, and the eight level-5 parents pass in turn on
both level-5 rows. The phase has three steps:

1. Run is set. A pass of the narrow tree must end within 8,000 cycles and pass the coverage
   check that every undisturbed pass gets: every child of a passed node was read once by the main
   walk and nothing below a failed node was read.
2. Once r3/l5/i0 has passed in the next pass, run is cleared and the reads in flight are left to
   finish. The bench checks that passed parents still have unread children and that STATUS reads
   pass_active and inflight_empty as 1. It then disables region 3 and reads STATUS until
   pass_active is 0, for at most 1,000 cycles, after which PASS_COUNT must be one higher.
3. Region 3 is enabled and run set again, and a whole pass of the narrow tree must end and be
   checked as in step 1.

The phase was run on the mutant check's own netlist with ``+signoff_mutant=N`` added to the
tamper run (the command of ``mutants/runs/N.log.cmd`` with the new bench), from the all-ones start
of the mutant runs. Without a mutant it passes, and STATUS showed the pass ended 18 cycles after
the disabling write was acknowledged. The mutants fail it:

.. code-block:: text

   mutant 28:  cycle 28320: full run: no pass of the narrow tree ended within 8000 cycles; 1 passed
               parents wait for children (r3/l5/i0), 0 reads in flight
   mutant 106: cycle 25808: the pass still active 1015 cycles after its only region was disabled
               with run cleared

The same failures came from two copies of the RTL outside the repository, one with ``discard_wait``
tied to 0 and one with ``lower_open`` cut from the room of row 8 alone. The phase adds 44 µs of
simulated time to the tamper run.

The mutant check (``signoff run signoff/its_scrubber.toml --only lock,design,bench,mutants``) drew
the same mutants before and after the phase, and the tamper run now catches 28 and 106 with the
failures above:

================================  ==============================  ==============================
Figure                            4916f83                         4db9f34 (narrow tree)
================================  ==============================  ==============================
Survivors, all modules            12, 15, 26, 28                  12, 15, 26
Caught, all modules               26 of 30 (86.7%)                27 of 30 (90%)
Survivors, control logic          91, 106                         91
Caught, control logic             18 of 20 (90%)                  19 of 20 (95%)
Tamper run                        156 µs, 0.41 s                  200 µs, 0.50 s
All twelve runs                   6.4 s                           2,983 µs, 7.2 s
================================  ==============================  ==============================

Three more control mutants were proved equivalent and replaced in both draws. The times are the
simulator's wall-clock times in the bench check, summed over the runs, and they vary with the load
of the machine. Built side by side with ``tb/run.sh``, three tamper runs took 0.35 to 0.38 s of CPU
time each at 4916f83 and 0.43 to 0.52 s at 4db9f34, so the phase costs about 0.1 s. The bench
check of the coverage run gave 7.3 s for all twelve runs, far below the 40 s that they may take.
With the phase, ``signoff run signoff/its_scrubber.toml --only lock,design,bench,coverage`` gives
lines 99.41% (2,195 of 2,208) and branches 99.13% (1,026 of 1,035), the same percentages as on
3c1f4f6, whose RTL this is.


Both additions together
-----------------------

With the R22 cases and the narrow tree both in the bench, the whole sign-off run of ``make signoff`` at
953cf7a and the release run at fbca764 gave lines 99.55% and branches 99.23% covered, 27 of 30 mutants
over all modules and 19 of 20 in control logic caught, and 24 of 24 gate-level runs passed. The
survivors are 12, 15, 26 and 91.
