===============
Design review
===============

The plan was reviewed against the requirements and the kit's LEF, Liberty and
datasheets before design work started. The review worked concrete cases through
the plan and recomputed its budgets. The table keeps each finding with its
failing case, the fix that the design now carries, and the test or run that
covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A depth-7 rewalk reads 588 nodes, and a full-load notice stream keeps a
       busy subtree marked for good, so a pass that waited for every subtree to
       be clean never ended. Unwritten memory was then never scrubbed again and
       the roots never rewritten.
     - High
     - A pass ends on coverage, marked subtrees carry into the next pass,
       rewalks take at most every second issue slot, and the tracker states
       use a pass parity.
     - The Murphi runs ``pipeline_progress``, in which the main walk issues
       or gets a verdict at least every 12 cycles under endless updates,
       ``messages_safety``, which bounds the rewalk issues between main-walk
       steps, and ``pipeline_walk_state`` with the counterexample runs
       ``pipeline_rewalk_first`` and ``pipeline_no_reservation`` (see
       `Models`_), and ``+test=notices``, which concentrates notices under
       one level-2 node and sees three passes end.
   * - R2
     - A level-1 notice marks 32 tracker words. A leaf notice queued behind it
       is applied over 60 cycles later, and a read of that leaf issued
       meanwhile took the new node but the old parent counter, so it got FAIL.
     - High
     - Each in-flight entry has a suspect bit, set at issue from the tracker
       and from every notice not yet applied, and by the compare in the cycle
       after a notice registers.
     - The Murphi runs ``messages_safety`` and ``pipeline_safety``, which
       check that no node that only the counter cache wrote gets FAIL under
       the opening notice and open flags described in `Models`_, and
       the counterexample runs ``pipeline_no_pending`` and
       ``pipeline_no_open_at_issue`` (see `Models`_), and ``+test=race``,
       which sends a level-1 notice, then a leaf notice, lets the leaf issue
       at once and expects STALE and a rewalk.
   * - R3
     - The STALE or FAIL choice read the epoch tracker at the verdict. The
       512x32 macro has about 6.5 ns clock to output at the slow corner, and a
       verdict behind a 64-cycle marking burst came about 88 cycles after the
       last beat.
     - High
     - The verdict reads the suspect bit in flops only, and every read port of
       a macro has a bare register.
     - ``FIGURE verdict_latency``, printed by every bench run that sees
       records and checked against the locked goal of 36 on the largest. It
       is 32 in every run and 35 in ``+test=buserr``, whose short bursts end
       with an early RLAST.
   * - R4
     - A level-2 node replaced by an old copy is read before any subtree below
       it is walked, so no subtree was clean at its verdict. It got STALE, and
       its 37,000 descendants were skipped.
     - High
     - FAIL depends only on a mismatch with the suspect bit clear.
     - ``+test=tamper``, which tampers nodes of two shallow trees and the
       first node read at each level of a tree of depth 7, with no notices,
       and expects FAIL within 36 cycles.
   * - R5
     - After an odd number of transfers both toggles of the register crossing
       are 1. A reset of ``clk`` alone replayed the last write or hung
       ``reg_ack``, and a reset of ``reg_clk`` alone made a phantom transfer.
     - High
     - Each crossing resets as a unit, and while ``clk`` is in reset the port
       answers with ``reg_ack`` and ``reg_err``.
     - ``+test=resets``, which asserts each reset alone and together in
       mid-traffic and in every cycle of a register transfer, at the minimum
       length and from random start states, with an access in the first cycle
       after release.
   * - R6
     - With 64 reads outstanding, a reset of ``clk`` alone let the
       interconnect return 64 old bursts to the new reads on the same ARID, so
       every later node was hashed over another node's data.
     - High
     - ``rst_n`` is also the AXI4 reset, which resets the interconnect's end,
       and RLAST is checked on the fourth beat.
     - The bench memory drops outstanding reads on ``rst_n`` in
       ``+test=resets``, and ``+test=buserr`` sends short and long bursts
       and bad responses and expects BUS_ERROR.
   * - R7
     - The key port had no request, so after a reset of ``clk`` alone the key
       stayed zero. The roots reset to zero while memory held incremented
       counters, so every level-1 node failed for good.
     - High
     - ``key_req``, and roots loaded through the register port, with the walk
       held until both are in.
     - ``+test=resets``, which checks the key request after each reset,
       reloads the roots and checks a full pass after it.
   * - R8
     - The kit forbids any access in the cycle before and after BIST_EN
       changes. A BIST started from the TAP with reads outstanding wrote macros
       in those cycles, and March C- left the walk state and queue zeroed.
     - Medium
     - A ``clk`` BIST entry and exit sequence that drains, idles the macros
       and reinitialises the tables, also on ``trst_n``.
     - Assertions in the four SRAM wrappers, and ``+test=mbist``, which starts
       BIST through the TAP in mid-traffic, ends one with ``trst_n`` and walks
       correctly after both.
   * - R9
     - A slot lives about *L* + 33 cycles, so 64 slots cover 265 cycles of
       memory latency at six engines, not 300. At 300 the rate would be 5.2
       cycles a node.
     - Medium
     - The bound is derived from the design in the specification, section
       Slots and memory latency, where a slot lives *L* + 35 cycles, and it is
       stated in the integration notes.
     - ``+test=workload`` states its memory latency and prints
       ``FIGURE node_cycles``.
   * - R10
     - One node in 20 cycles is 23% of full rate at six engines and 20% at
       seven, so the 35% target was measured on a light run. With notices at
       full rate, walk-independent power must stay under 13% of full load.
     - Medium
     - The quarter run issues at four times the measured full-load cycles per
       node, and the 13% share is budgeted in the specification, section
       Workloads.
     - ``+test=quarter`` and ``+test=paused`` give the activity, and the
       quarter run sets RATE from its own full-load measurement. The
       project's power check (``make check-power``) prints the issue
       intervals, the ratios and the walk-independent share. On the layout of
       db6f081 the quarter run drew 38.8% of full load and the
       walk-independent share was 18.5%, so both limits are still missed.
   * - R11
     - A non-leaf node's counters are copied into walk-state macro pairs while
       the next node's parent counter is read from one or two of the same
       single-port macros, so three of eight counter positions collided.
     - Medium
     - The read wins, and the displaced beat waits in a 128-bit holding
       register.
     - The walk-state assertions that no copy beat is dropped and that the
       holding register drains, the walk-state unit bench
       (``tests/front/tb_walk_state.sv``) with parent reads in nine cycles of
       ten, and ``FIGURE node_cycles`` at the largest engine count built.
   * - R12
     - The key flops were on the scan chains, so shifting after a key load put
       the key on ``scan_out``.
     - Medium
     - The key flops are not scanned, and the key is cleared while
       ``test_mode`` is 1.
     - The key-port unit bench (``tests/periph/tb_key_port.sv``) checks that
       the key clears when ``test_mode`` rises. The project's scan check
       (``make check-scan``) fails on a key flop in the chain list or on a
       traced chain, and its simulation of the final netlist finds the key
       flops zero after ``test_mode`` rises and no key word in any shifted
       stream.
   * - R13
     - Sign-off's utilization counts the whole core, and the plan counts the
       core less the keep-out, about a point apart.
     - Medium, no change
     - None. Nothing can be placed in the keep-out, so the plan's figure is
       the placeable utilization.
     - The floorplan check (``make check-floorplan``), which prints both
       figures.

The review also noted, without a worked case, writes to a region's base or
depth while that region is walked. They are refused with ``reg_err`` while the
region is enabled, and a base write also while any read is in flight, as the
interface, section Regions, states. ``+test=regs`` covers both, holding reads
in flight with a paused memory for the second.

Later changes
=============

Work on the walk control after the review changed how the suspect bit is set
and how the walk holds its passed parents, and a second review of the plan
found that scan could still read the key (R19). The first layout and bench runs
on the full design found R20 and R21, and the second review's other cases are
R22 to R24. The cases that forced the changes are
kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The suspect bit came from the tracker at issue. A notice queued a
       rewalk of a level-4 subtree while the main walk still held its level-3
       parent, read before the notice. The rewalk cleaned the subtree, and the
       main walk then read the level-4 node under the old counter, found the
       subtree clean and reported FAIL on a consistent node. A main-walk clean
       could erase a rewalk's mark in the same way.
     - High
     - The tracker only decides rewalks. The suspect bit comes from notices
       pending at allocation, the compare on the in-flight entries, and the
       stale marks in the walk sequencer's parent rows.
     - The walk-control bench (``tests/ctrl/tb_ctrl_walk.sv``), and every
       bench run, which checks both suspect rules on every record.
   * - R15
     - With the tracker read, a tampered rewalk root above the subtree level
       whose subtrees stay NOTICED, because a node that does not pass has its
       subtree skipped, was STALE on every rewalk and never FAIL.
     - High
     - The same fix, since no mark of the tracker reaches the verdict.
     - ``+test=notices``, which expects FAIL for a tampered node once notices
       stop.
   * - R16
     - An update written leaf first let the child's notice be applied before
       the child was read, while the parent's notice came after the child's
       record, so the child got FAIL.
     - High
     - A notice that names a child marks that child stale in its parent's
       row. The row is written when the parent's read is allocated, so it
       also takes the notices that come while the parent is in flight.
     - The slow-update phase of the walk-control bench, which reaches the
       child through its parent's row, ``+test=race``, which holds a
       parent's beats while its leaf is rewritten, and every bench run with
       notices.
   * - R17
     - One stale bit per parent row made every sibling of a noticed child
       suspect, so a tampered sibling was STALE instead of FAIL.
     - Medium
     - A stale mark for each of the eight children in every parent row.
     - ``+test=workload`` and ``+test=notices``, which check the second
       suspect rule on every record.
   * - R18
     - A single stack of 32 passed parents, read only at its top, buried the
       parents of leaves under an upper parent that waited for a row, so the
       walk went down one read at a time. On a tree of depth 7 with a memory
       latency of 200 cycles, the walk-control bench saw 275 records in 8,000
       cycles where its load model allows 2,000.
     - High
     - Upper rows per level (two a level for the main walk, one for a rewalk
       context) and a stack of parents of leaves (14 and 2 rows). The walker
       issues from the deepest upper row whose child can get a row, then from
       the root, then from the parents of leaves.
     - The deep-tree phase of the walk-control bench, which requires the main
       walk to keep the slots full, and ``+test=deep`` on a tree of depth 7.
       The specification, section Walk state and parent rows, gives the
       figures.
   * - R19
     - Only the TAP and the key flops were off the chains, so the 1,600
       state flops of each engine were on them. An engine that has finished a
       node keeps its state behind its stopped clock. Raising ``test_mode``
       cleared the key flops but not the states, and 1,600 shift cycles put a
       state on ``scan_out``. Keccak-f is a permutation, so running the rounds
       backwards gives the input block, whose first four lanes are the key. A
       state taken during the load holds the key as it is. ``scan_en`` with
       ``test_mode`` at 0 shifted the states out as well, with the key flops
       still loaded.
     - High
     - The scan guard lets the scan enable of the ``clk`` chains act only in
       test mode, four ``clk`` edges after ``test_mode`` rises, while a clear
       zeroes the state, tag and compare result of every engine and opens its
       gate. The key flops stay clear throughout test mode, and the guard's
       own flops are not scanned.
     - The guard and engine assertions that no scan enable is high while
       ``test_mode`` is 0 and that every engine state is zero when scan opens
       after the clear, and the scan shift simulation of the final netlist
       (the project's own scan check), which loads a key into an engine,
       raises ``test_mode`` and finds no key bit in any shifted stream.
   * - R20
     - The reset synchronizers passed the reset pin straight through in test
       mode. Every clear behind that multiplexer was then an untimed signal
       that synthesis did not take for a reset, so it kept the multiplexers
       of the register enables and inferred leaf clock gates for 295 flops
       only. 60.5% of the flops were behind a gate, against the 90% of the
       requirements.
     - Medium
     - The resets release through their synchronizers in test mode too, and
       the synchronizer flops are not scanned. The tester holds the resets
       high during shift and capture.
     - The project's own gating check, on the synthesized netlist and the
       final layout.
   * - R21
     - The two rewalk contexts did not alternate as the specification says.
       After each main-walk issue the first context took the rewalk slot
       whenever it had work, so the second context read nothing for over
       55,000 cycles while twelve of its leaves waited.
     - Medium
     - A flag records which context issued last, and the other one goes
       next when both are ready.
     - ``+test=deep``, which requires each of two busy rewalks to issue within
       four issue slots of its last read. The walk sequencer without the flag
       fails it, with 3 reads of one context against 147 of the other.
   * - R22
     - A counter-cache update writes a child and its parent at different
       times. A rewalk that reads the new child against the old parent, or
       the old child against the new parent, before the update's notices are
       applied gets FAIL on nodes that nobody tampered with. A level-1 notice
       holds ``ntc_ready`` low for 64 cycles, so a node read meanwhile can get
       its verdict before its notice is taken.
     - High
     - The counter cache opens every update with an opening notice (kind 2)
       before its first write, closes it with the root notice after its last
       write, and never has two updates open under one level-1 node. The
       notice input keeps an open flag per region and level-1 node. The
       opening notice's compare covers its level-1 node and sets the flag,
       every allocation under a set flag is suspect, the root notice clears
       the flag as it leaves the FIFO unless the next opening notice waits
       behind it, and a rewalk under an open node waits at the head of the
       queue. No timing rule is left on the counter cache.
     - ``+test=half_update``, which reads updates half-way with the leaf
       written first, the parent written first and ``ntc_ready`` held low,
       opens a second update while the first one's root notice waits, and
       holds a root notice while a rewalk waits. It expects no FAIL on an
       untampered node, STALE for the half-way reads and for a node tampered
       while an update is open (FAIL once it closes), no rewalk read and no
       change of REWALK_COUNT before the root notice, the rewalk after it
       and PASS in the next pass. The opened-update phase of
       the walk-control bench (``tests/ctrl/tb_ctrl_walk.sv``). The Murphi
       runs ``messages_safety``, ``pipeline_safety``, the tamper and progress
       runs on the protocol as built, and the counterexample runs
       ``messages_after_write`` with its variants, ``pipeline_after_write``,
       ``*_open_compare_node``, ``*_root_clears_next`` and
       ``*_rewalk_not_deferred`` (see `Models`_), written as the cases of
       ``tests/cases/murphi_half_update.txt``.
   * - R23
     - With one pool of walk-state entries, parents of levels 2 to 5 could
       hold every entry while each waited for an entry for its child, and
       rewalks took the rest, so no read could issue again.
     - High
     - Each walker keeps its passed parents in rows of their own level, and
       a node issues only when its child can get a row of the next level.
     - The Murphi run ``pipeline_walk_state``, which checks the rule in its
       form for one pool of entries, and its counterexample
       ``pipeline_no_reservation``; ``+test=deep`` on a tree of depth 7 runs
       the rows.
   * - R24
     - Clearing both sides of a crossing asynchronously when either reset
       asserted changed clk-side flops in the setup window of core logic that
       was not in reset, so a root write could load in some copies and not
       others, and toggles could make a false strobe.
     - Medium
     - Each side's reset is synchronized into the other side and clears that
       side's crossing flops synchronously, and no transfer starts until both
       sides are out of reset.
     - ``+test=resets``, which asserts ``rst_n`` and ``reg_rst_n`` each alone
       and both together at 24 offsets across a register transfer.

ECO 1
=====

Release 1.1 holds the upper word of an error-log record at a LOG_LO read for
the LOG_HI read that follows, so that a pair of reads returns one whole record.
The plan of this ECO was reviewed in the same way, against the requirements,
the interface of release 1.0 and the RTL of the register file and the error
log. The change itself is covered by a case of
``+test=regs`` in which a record lands in slot *k* between LOG_LO(*k*) and
LOG_HI(*k*). It must return a torn pair on the RTL of release 1.0 and a whole
record on that of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - LOG_LO(5) holds the upper word of record R, and LOG_HI(5) returns it.
       After 64 more records slot 5 holds S. A reader that then read
       LOG_HI(5) first got R's upper word from the holding register and S's
       lower word from the log, a torn record with no arrival between its two
       reads, because the held word never expired.
     - High
     - A LOG_HI read that uses the held word empties the register, and
       ``reg_rst_n`` empties it too. The interface states that the low word
       is read first.
     - ``+test=regs``, with cases that read LOG_HI first, LOG_HI alone and
       LOG_HI twice after one LOG_LO, each expecting the log's word where
       nothing is held.
   * - E2
     - The register file's only clock gate opens on counter events, so with
       the walk stopped and no notices a LOG_LO capture behind it got no clock
       edge. The 39 new flops also add sinks to the ``clk`` tree and need leaf
       buffers at the kit's fanout limit of eight, and the [frozen] check's
       clock tree item fails on every tree cell that is not listed.
     - Medium
     - The word and slot have a clock gate of their own, enabled by the
       capture, with leaf buffers of at most eight sinks. Every new cell of
       the tree is listed as an exception of the [frozen] check with its
       reason, and counted in the cell goal.
     - ``+test=regs``, which reads a pair with CONTROL.run at 0 and no
       notices, and the whole sign-off run of ``its_scrubber_eco1``.
   * - E3
     - Each bit of the register file's read data register selects among up to
       24 sources. A patch that copied the whole fan-in cone of that register
       would add about 420 cells and remove about 350, against about 150 in
       the plan.
     - Medium
     - The patch enters the netlist where the change enters the RTL, with a
       32-bit multiplexer on the log's upper read word, the holding register
       and the request and valid of the log read. The read multiplexer of
       release 1.0 stays as it is. The cell goal is set from the patch's own
       count.
     - The equivalence proof of the ECO netlist against the patched RTL, and
       the [frozen] check's ``cells_added`` and ``cells_removed`` figures
       against the cell goals of ``its_scrubber_eco1``.
   * - E4
     - Reader A reads LOG_LO(5), a read of LOG_LO(9) and LOG_HI(9) comes
       between, and a record lands in slot 5. A's LOG_HI(5) then reads the
       log, and the pair is torn again without a sign.
     - Medium
     - Any LOG_LO read replaces the held word, and the interface states that
       pairs are not interleaved and gives the outcome of this case.
     - ``+test=regs``, with a LOG_LO of another slot between a pair,
       expecting the log's word.
   * - E5
     - A LOG_LO read took the macro in the cycle in which memory BIST
       started, ``bist_active`` rose a cycle later and the capture came after
       that. A clear at the start of BIST missed the word, which stayed held
       through the whole BIST while every LOG read returns 0.
     - Low
     - The holding register is emptied in every cycle in which
       ``bist_active`` is high, a level rather than the start event.
     - ``+test=mbist``, with LOG_LO reads that complete from three cycles of
       ``reg_clk`` before the start of memory BIST to the start itself, in
       both halves of a ``clk`` period, and a LOG_HI read during each BIST,
       expecting 0. A broken copy that empties the register only at the start
       event fails it.

Release 2.0 lays out release 1.1's function anew in the same footprint, to place
fewer cells. Its plan was reviewed against the requirements, the architecture,
the project's records and its flow. The plan's bar is 120,750 placed cells as
the sign-off command counts them, with cell area and standard-cell power no
higher than release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The integration notes give the chip the block's mean ``clk`` arrival
       (2.28 ns at the slow corner), to which it balances its own tree, and
       leave it the IR drop above the block's 0.87%. A tree rebuilt on this
       outline once moved the arrival by 0.25 ns, the whole setup
       uncertainty, and a grid at 1.2% passes the block's limit of 1.6% while
       the chip then sees 1.93%. Holding the geometry alone held neither.
     - High
     - The mean arrival stays within 50 ps of release 1.1's at each corner,
       the IR drop at or below 0.87%, and the abstract and the models' port
       arcs are compared with release 1.1's.
     - Goals of ``its_scrubber_v2`` on the sign-off command's arrival
       figure at the slow, typical and fast corners and on the IR drop, and
       ``make v2-compare-views`` in ``make signoff``.
   * - A2
     - A fix judged at placement can lose its gain later. The tie-sharing
       trial of release 1.0 saved 1,693 ties at placement and 67 cells on the
       final layout, because the tree and hold repair took 1,671 more
       buffers; at placement 6,731 of release 1.0's cells do not exist yet.
     - High
     - Each attempt is screened at placement and judged by the final
       layout's cell report.
     - The attempts' table of the run record *Area recovery*, with the
       final layout's classes for every attempt.
   * - A3
     - The routed repair stops at 0.08 ns of setup and 0.05 ns of hold, and
       the flow and sign-off differ by up to 26 ps either way, so goals on
       slack above the repair's margins would be met only by chance.
     - Medium
     - No such goals. Setup and hold meet the specification's limits, the
       engine round paths keep their 50 ps, and the repair margins stay at
       release 1.0's values.
     - The whole sign-off run of ``its_scrubber_v2``.
   * - A4
     - The sign-off command counts ``placed_cells`` without fill, decap and
       tap cells. A project script that failed above the bar would duplicate
       that figure and keep a miss out of the verdict, so that a layout of
       122,000 cells would still sign off.
     - Medium
     - A goal on ``placed_cells`` in the configuration of release 2.0, so
       that a miss fails sign-off and stands in the list of open items.
     - The goals check of ``its_scrubber_v2``.

Release 1.2 adds groups of spare cells to release 1.1's routed layout, so that a
later change can be made on the metal and via layers alone. Its plan was
reviewed against the requirements, the architecture, the specification, the
record of ECO 1 and the sign-off command's notes on ECOs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A group of about 16 cells has about 39 tied inputs, and one tie cell
       a group would drive 20 to 39 of them, over the kit's fanout limit of
       eight, which the sign-off command checks on every net.
     - High
     - Each tie drives at most eight spare inputs, six ties a group, and the
       derived count includes them.
     - The electrical check of the whole sign-off run of
       ``its_scrubber_spare``, and its ``cells_added`` goal.
   * - S2
     - A spare placed into filler after routing lands beside release cells
       whose routed pin access runs close to the shared edge, and its Metal1
       can break the kit's M1.b spacing against wires that must not move.
     - High
     - Each footprint is checked against the release's Metal1, Via1 and the
       Metal2 over its pins, the router's check runs on the placed spares
       before the ties are routed, and a failing group moves.
     - The DRC check of the whole sign-off run, and the groups moved in the
       run record *Spare cells*.
   * - S3
     - About 150 groups with six ties each give about 900 new nets, and the
       sign-off command's ``nets_rerouted`` counts them, so a goal of 0
       fails by construction.
     - Medium
     - The bound is the number of new tie nets plus the release nets whose
       wiring changed, counted apart (0).
     - The [frozen] figures under the goals of ``its_scrubber_spare``.
   * - S4
     - The three root-copy fences are 92 µm wide and 60 µm apart, so a
       200 µm grid gives them unequal spares, one fence ten groups and
       another two, some 500 µm from a root bit near the top.
     - Medium
     - Each fence holds a column of its own at the grid's heights, the same
       in all three, and the grid stays out of the fences and their gaps.
     - The spare report's farthest distance to each spare type in each
       fence.
   * - S5
     - The tie wires run beside release nets and add coupling that switches
       at full load. The block leaks about 0.035 mW, so a power bound of
       release 1.1's plus the spares' leakage fails on a few tens of fF.
     - Medium
     - The power bound adds the switching of the added capacitance, from
       the two SPEF files, and the views are compared from Metal3 up, with
       the Metal1 and Metal2 change stated.
     - The power goal of ``its_scrubber_spare`` and
       ``make spare-compare-views``.

ECO 2
=====

Release 1.3 mends four faults of release 1.1's function, which releases 1.0 to
2.0 keep. The change is ECO 2, a patch on release 1.1's sources that is laid out
on release 1.2's routed layout with its spare cells, on the metal and via layers
alone. Each fault has a bench case, and ``make eco2-cases`` runs each case on
release 1.1's RTL, where it must fail, and on the patched RTL, where it must
pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Region 0 of depth 1 is walked at full rate with a memory latency of 4
       cycles, so the in-flight table empties between passes. An MBIST_START
       reaches the core in the cycle in which the walk sequencer decides the
       first read of the next pass. ``ntc_ready`` falls in cycle *c*,
       ``m_axi_arvalid`` of node (1, 0) rises in cycle *c* + 1, and the read's
       beats are taken while BIST_EN is high. The node buffer's assertion
       ``a_bist_only`` fires in all four banks. Without the assertions the
       node gets FAIL although its tag is right, because March C- overwrote
       its slot. The drain ended when the in-flight table was empty and the
       read manager idle, and both lag an issue decided in the cycle before
       the hold.
     - High
     - The drain also waits until no issue waits in the allocation stage or
       for its AR (``issue_idle``), so a read decided before the hold took
       effect drains with its record before BIST_EN rises.
     - ``+test=mbist +next=bist_drain``, which times the Update-DR of
       MBIST_START against the first read of a pass, finds the time at which
       that read is issued before the BIST and tries the times around it,
       expecting each BIST to pass and every record to be PASS, and ``make
       eco2-cases``.
   * - F2
     - Region 0 of depth 2 is walked at full rate with a memory latency of
       400 cycles. The AR of level-1 node (1, 2) is transferred, and
       REGION_CFG(0) is then written with enable 0 and acknowledged. The
       counter cache sends an update of a leaf under node (1, 2): the opening
       notice, the writes of the leaf and of node (1, 2) within 40 cycles and
       the root notice, all before the read's first beat. Both notices give
       NOTICE_DROP records, and node (1, 2) then gets FAIL with suspect 0,
       although only the counter cache wrote it. A notice of a disabled region
       never reached the in-flight compare or the rows' stale marks.
     - High
     - The in-flight compare and the rows' stale marks take a notice on its
       form alone (kind, level, index and bits 19 to 0). The open flags, the
       tracker and the root increment still take only notices of an enabled
       region, and the NOTICE_DROP record is as before.
     - ``+test=half_update +next=disabled_notice``, the failing case,
       expecting NOTICE_DROP for both notices, STALE for node (1, 2) and no
       FAIL, and ``make eco2-cases``.
   * - F3
     - The copy of ``reg_rst_n`` in ``clk`` cleared at once when the pin fell,
       and only its release was synchronized. The register bridge took it as
       data into ``request_q``, ``pending`` and the enables of its 43 capture
       flops, on a running ``clk``. A read of address 5 completes, a read of
       address 7 is requested, ``reg_rst_n`` falls in the setup and hold
       window of the ``clk`` edge at which that read arrives and stays low
       100 ns, and a read of address 9 follows. If ``pending`` takes 1 and
       ``request_q`` 0, no ``reg_ack`` comes in 200 ``reg_clk`` cycles, and
       only ``rst_n`` frees the port. If ``request_q`` takes 1 while the
       capture flops keep the previous transfer, the core runs the read of
       address 5 again. The copies of ``rst_n`` in ``reg_clk`` and of
       ``trst_n`` in ``clk`` were taken as data in the same way, in the
       acknowledge path and in the memory BIST.
     - High
     - Each copy of a reset in another domain is a plain two-flop
       synchronizer of the pin, reset with its own domain. The request and
       acknowledge are levels that return to 0 between transfers and that a
       reset drives only to 0, the held address, data and answer have no
       reset, and only synchronized signals choose between completing and
       refusing a transfer. The TAP's BIST start toggle resets with the core.
     - ``tb/run_race.sh +test=reset_copies``, which runs two copies of the
       block, with the reset falling just before the racing edge in one and
       just after it in the other, and lets every subset of the flops that
       take the copy at that edge take the other copy's value, for
       ``reg_rst_n`` at a request's arrival, ``rst_n`` at an acknowledge and
       ``trst_n`` at the start, the end of the drain and done of a BIST, and
       ``make eco2-cases``.
   * - F4
     - Done rose and running fell at the same ``clk`` edge, and the TAP took
       the 18 status bits through one two-flop synchronizer, each bit on its
       own, bounded only to 8 ns. A ``tck`` edge between the two bits'
       arrivals, or one that catches either bit metastable, loads running 0
       with done 0, or running 1 with done 1. When the next ``tck`` cycle is
       a Capture-DR of MBIST_STATUS, which the documented polling makes
       likely at the end of every BIST, a passing BIST reads 0x00000, as if
       ``trst_n`` had ended it, and the part is tested again or binned
       wrongly. The fail bits settle two ``clk`` cycles before done, so no
       failing BIST reads as passed.
     - Medium
     - Running stays up for two ``clk`` cycles after done rises
       (``closing_q``), longer than the bound on the crossing, so every
       capture reads running, or done with the final fail bits.
     - ``tb/run_race.sh +test=status_crossing``, which polls a passing BIST
       as the integration notes, section Memory BIST, say, with the scan at its end starting 1 to
       23 ns after done changes, and lets the synchronizer's first stage
       take the old or the new value of each bit that changed within 8 ns,
       and ``make eco2-cases``.

The run of ``make eco2-cases`` recorded with commit 15a3737 gave these results.

===================  ==============================================  ===========
Case                 Release 1.1's RTL                               Patched RTL
===================  ==============================================  ===========
``bist_drain``       Fails, the assertion ``a_bist_only`` fires      Passes
``disabled_notice``  Fails, the FAIL record of node level 1 index    Passes
                     2 of region 0 comes with suspect 0
``reset_copies``     Fails, 105 of 193 trials pass and 88 fail       Passes
``status_crossing``  Fails, 21 trials pass and 4 fail, each failure  Passes
                     a capture that reads 0x00000 at the end of a
                     passing BIST
===================  ==============================================  ===========

ECO 3
=====

Release 1.4 mends one more fault of the BIST status crossing, which releases
1.0 to 1.3 and 2.0 keep. The change is ECO 3, a patch applied after those of
ECO 1 and ECO 2, laid out on release 1.3's routed layout with its remaining
spare cells, on the metal and via layers alone. ``make eco3-cases`` runs its
bench case on release 1.3's RTL, where it must fail, and on the patched RTL,
where it must pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - A start from IDLE cleared done, fail and the 15 fail bits at the
       ``clk`` edge at which running rose, and the 18 status bits cross into
       ``tck`` each on its own, bounded only to 8 ns. A BIST fails with
       MBIST_STATUS 0x20003, a second MBIST_START reaches the core while the
       tables initialise after its done and waits, and MBIST_STATUS is
       polled. When the start begins, 512 cycles after the first done, a
       capture within 8 ns of that edge can read old done and running with
       new fail bits, 0x00001, and a poll that follows the integration notes
       passes a failing part. Other captures read 0x00000, 0x00005 or
       combinations that the status table does not list.
     - High
     - The result stays until running shows. Done falls as the controller
       leaves QUIET, at least two cycles after running rises, and the fail
       bits clear in the first March element, at least two cycles after done
       falls, so a capture reads the previous result with running 0 or 1, or
       running 1 with done 0. An abort clears done with the fail bits.
     - ``tb/run_race.sh +test=status_start``, the status crossing case timed
       against such a start, after a passing BIST and after a failing one,
       with scans 1 to 47 ns after the start and every choice of old and new
       value for the bits that changed within 8 ns, and ``make eco3-cases``.

The run of ``make eco3-cases`` in ``make signoff`` at commit 436f2ef gave these
results.

===================  ==============================================  ===========
Case                 Release 1.3's RTL                               Patched RTL
===================  ==============================================  ===========
``status_start``     Fails, 78 trials pass and 44 fail, each         Passes, 78
                     failure a first capture 1 to 7 ns after the     of 78
                     start. After a passing BIST it reads 00000,
                     and after a failing one 00001, 00000, 00002,
                     00003, 00005, 00007, 20000, 20001, 20002 or
                     20005.
===================  ==============================================  ===========

ECO 4
=====

Release 1.5 mends the BIST status crossing at the fall of ``rst_n``, which
releases 1.0 to 1.4 and 2.0 keep. The change is ECO 4, a patch applied after
those of ECO 1 to ECO 3, laid out on release 1.4's routed layout with its
remaining spare cells, on the metal and via layers alone. ``make eco4-cases``
runs its bench case on release 1.4's RTL, where it must fail, and on the
patched RTL, where it must pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F6
     - The fall of ``rst_n`` cleared done, fail, the 15 fail bits and
       running at one instant, asynchronously, while the TAP runs on and
       takes the 18 status bits each on its own, bounded only to 8 ns. A
       BIST fails with MBIST_STATUS 0x20003, the poll reads it, and
       ``rst_n`` alone falls for 100 ns. A capture within 8 ns of the fall
       can read 0x00001, and a poll that follows the integration notes
       passes a failing part. Other captures read 0x00003 or 0x20001, and
       at a start that still shows the result 0x00005, 0x00007 or 0x20005.
     - High
     - Done and running still fall with the reset. Fail and the fail bits
       are reset from three ``clk`` stages of the core reset
       (``result_reset_stage``), without reset and on no chain, so they
       clear at the third ``clk`` edge after the fall, at least 16 ns after
       done. A capture reads done 1 only with the whole result that it
       marks. The fail bits take ``clk``, so that they clear at an edge
       while the controller's clock is stopped.
     - ``tb/run_race.sh +test=status_reset``, captures 1 to 47 ns after the
       fall of ``rst_n`` alone, held 100 ns in both copies, after a passing
       BIST, after a failing one and at a start that still shows the
       result with running 1, with the fall 2 ns and 7.5 ns after a ``clk``
       edge and every choice of old and new value for the bits that changed
       within 8 ns, and ``make eco4-cases``.

``make eco4-cases`` in ``make signoff`` at 7e574cb gave these results.

===================  ==============================================  ===========
Case                 Release 1.4's RTL                               Patched RTL
===================  ==============================================  ===========
``status_reset``     Fails, 262 trials pass and 72 fail, each        Passes, 238
                     failure a capture 1 to 7 ns after the fall.     of 238
                     After a failing BIST it reads 00001, 00003 or
                     20001, and at the start 00001, 00003, 00005,
                     00007, 20001 or 20005.
===================  ==============================================  ===========

Models
======

Two Murphi models are in the repository, the message model
(``model/murphi/its_messages.m``) and the pipeline model
(``model/murphi/its_pipeline.m``). ``make model`` runs them outside CI. They
hold one region of depth 2 (3 for the walk-state run) with two children a node,
two in-flight slots, two or three walk-state entries and queues of one or two.
The tracker plays no part in their suspect bit, as in the design. They check
the notice protocol as built, with an opening notice before the first write of
an update and an open flag for each level-1 node. The specification, section
Protocol models, states what they check and leave out, their results and what
they found.

======================  ===========================================================
Run                     Checks
======================  ===========================================================
messages_safety         No FAIL on a node that only the counter cache wrote, any
                        interleaving, bounded progress and no stuck walk
messages_write_notices  As ``messages_safety``, with a node notice after every
                        write of an update
messages_tamper_leaf,   FAIL for a tampered leaf or level-1 node by the end of the
messages_tamper_level1  first full pass after its last notice
pipeline_safety         No false FAIL, cycle by cycle with the tables
pipeline_write_notices  As ``pipeline_safety``, with a node notice after every
                        write of an update
pipeline_tamper_leaf,   As the message tamper runs, cycle by cycle
pipeline_tamper_level1
pipeline_progress       The main walk issues or gets a verdict at least every 12
                        cycles under endless updates
pipeline_walk_state     No deadlock at depth 3 with two rewalk contexts
======================  ===========================================================

Each model is then run with one rule removed or changed, and each such run must
end in its counterexample.

=================================  ============================================
Counterexample runs                Rule shown to be needed
=================================  ============================================
``messages_after_write`` with its  Opening notice before the writes (R22)
leaf-first, parent-first and
notice-at-write variants,
``pipeline_after_write``
``messages_open_compare_node``,    Opening notice compared as its level-1 node
``pipeline_open_compare_node``     (R22)
``messages_root_clears_next``,     Open flag kept for an opening notice that
``pipeline_root_clears_next``      waits behind the root notice (R22)
``messages_rewalk_not_deferred``,  Rewalks under an open level-1 node wait
``pipeline_rewalk_not_deferred``   (R22)
``messages_rewalk_clean``          R14
``messages_no_stale_entry``        Stale marks of R14 and R16
``messages_tracker_above``         R15
``messages_no_t1_compare``,        Compare in the cycle after a notice
``pipeline_no_t1_compare``         registers
``pipeline_no_pending``,           R2
``pipeline_no_open_at_issue``
``pipeline_rewalk_first``,         R1
``pipeline_no_reservation``
=================================  ============================================

``pipeline_no_pending`` removes the check of pending notices at issue together
with the open flag at issue, and it ends in the same trace as
``pipeline_no_open_at_issue``. The flag alone is what an update sent under an
opening notice needs, and the pending check stays for node notices that belong
to no update.

The models hold one stale bit per entry and one pool of entries, so R17 and the
rows of R18 are not covered by them. The counterexamples are also written as
bench cases (``tests/cases/murphi_*.txt``). ``+test=half_update`` runs all
five cases of ``murphi_half_update.txt``. No bench runs the other case files
yet.
