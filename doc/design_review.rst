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
     - The Murphi model of the messages, property "a pass can always end",
       which is not in the repository yet, and ``+test=notices``, which concentrates notices on one subtree and sees
       several passes end.
   * - R2
     - A level-1 notice marks 32 tracker words. A leaf notice queued behind it
       is applied over 60 cycles later, and a read of that leaf issued
       meanwhile took the new node but the old parent counter, so it got FAIL.
     - High
     - Each in-flight entry has a suspect bit, set at issue from the tracker
       and from every notice not yet applied, and by the compare in the cycle
       after a notice registers.
     - The Murphi model of the messages, property "a tampered node gets FAIL
       once notices to it stop", with this interleaving, which is not in the
       repository yet, and ``+test=race``, which
       sends a level-1 notice, then a leaf notice, lets the leaf issue at once
       and expects STALE and a rewalk.
   * - R3
     - The STALE or FAIL choice read the epoch tracker at the verdict. The
       512x32 macro has about 6.5 ns clock to output at the slow corner, and a
       verdict behind a 64-cycle marking burst came about 88 cycles after the
       last beat.
     - High
     - The verdict reads the suspect bit in flops only, and every read port of
       a macro has a bare register.
     - ``FIGURE verdict_latency``, printed by every bench run that sees
       records and checked against the locked goal of 36 on the largest.
   * - R4
     - A level-2 node replaced by an old copy is read before any subtree below
       it is walked, so no subtree was clean at its verdict. It got STALE, and
       its 37,000 descendants were skipped.
     - High
     - FAIL depends only on a mismatch with the suspect bit clear.
     - ``+test=tamper``, which tampers one node at each level in the first
       pass with notices paused and expects FAIL within 36 cycles.
   * - R5
     - After an odd number of transfers both toggles of the register crossing
       are 1. A reset of ``clk`` alone replayed the last write or hung
       ``reg_ack``, and a reset of ``reg_clk`` alone made a phantom transfer.
     - High
     - Each crossing resets as a unit, and while ``clk`` is in reset the port
       answers with ``reg_ack`` and ``reg_err``.
     - ``+test=reset_core`` and ``+test=reset_reg``, which assert each reset
       alone in mid-traffic and in every cycle of a register transfer, at the
       minimum length and from random start states, with an access in the
       first cycle after release.
   * - R6
     - With 64 reads outstanding, a reset of ``clk`` alone let the
       interconnect return 64 old bursts to the new reads on the same ARID, so
       every later node was hashed over another node's data.
     - High
     - ``rst_n`` is also the AXI4 reset, which resets the interconnect's end,
       and RLAST is checked on the fourth beat.
     - The bench memory drops outstanding reads on ``rst_n`` in
       ``+test=reset_core``, and ``+test=buserr`` sends short and long bursts
       and bad responses and expects BUS_ERROR.
   * - R7
     - The key port had no request, so after a reset of ``clk`` alone the key
       stayed zero. The roots reset to zero while memory held incremented
       counters, so every level-1 node failed for good.
     - High
     - ``key_req``, and roots loaded through the register port, with the walk
       held until both are in.
     - ``+test=reset_core``, which checks the key request after each reset,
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
       Slots and memory latency, where a slot lives *L* + 35 cycles (562 at
       three engines, the built configuration, and 263 at six), and it is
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
     - ``+test=quarter`` and ``+test=paused`` give the activity. The power
       script, which is not written yet, prints the three issue intervals, the
       ratios and the walk-independent share.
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
       the key clears when ``test_mode`` rises. The scan shift simulation,
       which is to check that no key flop is on a chain, is not written yet.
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
region is enabled, as the interface, section Regions, states, and
``+test=regs`` covers them.

Later changes
=============

Work on the walk control after the review changed how the suspect bit is set.
The cases that forced the change are kept here with the same columns.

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
     - The tracker only decides rewalks. The suspect bit comes from pending
       notices, the compare and stale marks on in-flight entries and stacked
       parent rows.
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
       in-flight entry and stacked row.
     - The slow-update phase of the walk-control bench, and every bench run
       with notices.
   * - R17
     - One stale bit per parent row made every sibling of a noticed child
       suspect, so a tampered sibling was STALE instead of FAIL.
     - Medium
     - A stale mark for each of the eight children.
     - ``+test=workload`` and ``+test=notices``, which check the second
       suspect rule on every record.
