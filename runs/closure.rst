Closure
=======

The whole sign-off run on the layout of db6f081 ended with three timing misses: setup -0.052 ns inside
engine 1, hold -0.021 ns from ``scan_in[3]``, and six slew pins in engine 2 up to 2.827 ns against
2.507 ns. The flow itself had read +0.18 ns of setup and no slew miss on the same layout, so its repairs
stopped short of what sign-off reads. This record follows the runs that closed the gap.

Correlation with sign-off
-------------------------

Three differences between the flow's timing and sign-off's were found by timing the routed layout of
db6f081 in the flow's own tool with sign-off's inputs, one at a time:

=====================================  =========================================  ===================
Difference                             Found by                                   Effect
=====================================  =========================================  ===================
Cell libraries                         sign-off reads the flow platform's copy    +0.23 ns of setup
                                       (revision 0.1.3) of the kit's Liberty,     in the flow's
                                       the flow read the kit's revision 0.1.4     favour
Via resistance                         the platform's RC script sets every cut    clock arrivals
                                       layer to 2 ohm; sign-off and the kit's     0.11 ns early at a
                                       technology LEF use 20 ohm (Via1 to Via4)   fast-corner leaf
Corner capacitance                     sign-off extracts the slow corner with     slow paths
                                       1.12 and the fast corner with 0.88 times   optimistic
                                       the nominal capacitance                    
=====================================  =========================================  ===================

With the platform's Liberty the flow read -0.05 ns at the same engine endpoint, against sign-off's
-0.052 ns. With the kit's via resistance as well, the fast-corner clock arrival at
``u_dispatch.load_data_q[28]`` was 1.294 ns against sign-off's 1.284 ns.

The flow now reads the same libraries (flow/config.mk, synthesis included), keeps the kit's via
resistance, and scales capacitance for each corner in its estimates and in its extraction
(flow/scripts/corners.tcl). The factors 1.12 and 0.88 are the mean ratios of the kit's maximum and
minimum extraction rule sets to its nominal set; ``make views`` derives them again from the three files
and stops if they drift.

Port budgets count from the mean clock arrival at each corner. With the slow and fast corners loaded
in one session, the reference register is the one nearest both means, which lay 0.27 ns off the fast
mean at the first clock tree. Sign-off times one corner a session. The routed repair therefore runs
in three one-corner sessions (setup, slew and capacitance at slow, hold at fast, setup again at slow),
and the earlier stages leave the hold of port paths to that fast pass.

Runs
----

The first three runs were made on the working tree on the way to 9e5fa17, and the fourth on a trial
merge of the clock tree changes of fc5c4be. Slack is the flow's at the slow corner on its corner
extraction, except where sign-off is named.

=========================  ===========  ===========  ==================================================
Run                        Setup        Hold         What it showed
=========================  ===========  ===========  ==================================================
Corner extraction          -0.217 ns    +0.055 ns    Recovery on the reset tree, strung through 35
                                                     buffers by repair; engine state inputs carried
                                                     three hold delay cells each
Reset tree kept as built   -1.378 ns    -0.306 ns    Outputs padded with seven delay cells: hold
                                                     repair with both corners loaded
Port hold at fast only     -3.931 ns    -0.212 ns    Removal repair on the reset tree added 4 ns:
                                                     the clock tree spread 1.0 ns over the registers
Trial merge, new trees     +0.227 ns    +0.070 ns    Sign-off, slack and clocks pass; one port
                           (sign-off)   (sign-off)   (``rst_n``) lost its buffer to setup repair
207d6d9                    +0.120 ns    +0.076 ns    Sign-off: slack, electrical and clocks pass
                           (sign-off)   (sign-off)
=========================  ===========  ===========  ==================================================

The clock tree was the main cause. With the engines' placement guides in place, the tree builder kept
its buffers outside the guides, so the leaves of an engine stood up to 600 um from their registers and
the registers of ``clk`` spread from 2.42 to 3.43 ns. Within engine 1 a launch at 1.48 ns met a capture
at 2.62 ns at the fast corner, and hold repair put delay cells in front of the round registers. Built
after the guides are dropped, the tree of ``clk`` spans 2.57 to 2.74 ns at the clock tree stage of the
trial merge. On the layout of 207d6d9 sign-off reads a mean clock arrival of 2.53 ns, 0.28 ns of clock
skew, 0.11 ns of port skew and 68 ps of clock pin slew at the typical corner (limit 150 ps, target 130).

The reset tree of 7,742 sinks is built in the scan stitching stage as a balanced tree of eight sinks to
a buffer. Its two lowest levels (``sg13g2_buf_4`` and ``sg13g2_buf_8``) are kept out of repair, and
only the two upper levels, which cross the die, take repeaters.

``rst_n`` drove two synchronizer flops without a buffer after setup repair had rebuffered its wire.
Every port's wire to its own buffer is now kept out of repair.

Correlation on the layout of 207d6d9
------------------------------------

Functional mode, worst slack of each corner, and the worst slew pin
(``u_walk_state.g_bank[0].u_ram.u_macro/A_ADDR[2]``). The flow's figures are from ``make timing-report``
with REPORT_CORNER set, one corner a session; sign-off's from ``signoff run --only slack,electrical,clocks``.

==========  ==============  ==============  ===========  ===========  =============  =============
Corner      Setup, flow     Setup,          Hold, flow   Hold,        Slew, flow     Slew,
                            sign-off                     sign-off                    sign-off
==========  ==============  ==============  ===========  ===========  =============  =============
slow        +0.146 ns       +0.120 ns       +0.229 ns    +0.213 ns    0.433 ns       0.426 ns
typical     +1.743 ns       +1.753 ns       +0.153 ns    +0.149 ns    0.260 ns       0.257 ns
fast        +2.339 ns       +2.354 ns       +0.078 ns    +0.076 ns    0.161 ns       0.159 ns
==========  ==============  ==============  ===========  ===========  =============  =============

Every figure lies within 26 ps of sign-off's. The largest gap is at the slow corner's worst endpoint,
``g_engine[1].u_mac_engine.tag_equal``, where the flow reads 0.146 ns and sign-off 0.120 ns. The other
engine endpoints differ by up to 23 ps in either direction (``state[259]``: 0.30 against 0.285 ns;
``state[825]``: 0.28 against 0.303 ns). The flow's extraction and sign-off's use the same rules and via
resistances but are different programs, and the flow scales the rules while sign-off scales the
finished parasitics; which of the two accounts for the gap was not traced.

Correlation on the release layout
---------------------------------

The release layout of 2ab9c6e, by the same commands; sign-off's figures are from the recording run
``signoff run --only bench,size,placement,slack,power,routing --record`` on the layout that ``make
signoff`` rebuilt from a clean checkout, whose final DEF equals the flow's here byte for byte.

==========  ==============  ==============  ===========  ===========  ==============  ==============
Corner      Setup, flow     Setup,          Hold, flow   Hold,        Slew slack,     Slew slack,
                            sign-off                     sign-off     flow            sign-off
==========  ==============  ==============  ===========  ===========  ==============  ==============
slow        +0.103 ns       +0.129 ns       +0.244 ns    +0.234 ns    0.267 ns        0.273 ns
typical     +1.795 ns       +1.864 ns       +0.133 ns    +0.134 ns    0.288 ns        0.289 ns
fast        +2.414 ns       +2.436 ns       +0.066 ns    +0.067 ns    0.261 ns        0.263 ns
==========  ==============  ==============  ===========  ===========  ==============  ==============

Hold and slew lie within 10 ps of sign-off's, and setup at the slow corner within 27 ps, on the same
endpoint class (``tag_equal`` of engines 1 and 2; the flow's worst is engine 2 at 0.103 ns, sign-off's
engine 1 at 0.129 ns and engine 2 at 0.130 ns). The typical corner's worst setup endpoint is the same
in both, the clock gate ``clockgate$_372``, fed from the key port's inputs, and differs by 69 ps.

That path starts at ``key_valid``, whose budget counts from the mean clock arrival: the constraints
ask the sign-off command's SDC procedure ``at_mean_arrival`` for a register whose clock arrives at the mean, and give the input
delay from that register's clock pin. Each timing session picks its own register. In the flow's
typical session (``make report`` with the timing report's loading and a full-clock report of this
endpoint) the procedure picked ``u_walk_state.g_bank[5].u_ram.read_register[0]``, clocked at 1.601 ns;
in sign-off's typical session (its timing report of the release run) it picked
``u_walk_seq.a_aligned[5]``, clocked at 1.533 ns. The 68 ps between the two reference arrivals is the
whole gap, since the data paths from the port to the gate agree within 3 ps (1.051 ns in the flow,
1.049 ns at sign-off) and so do the capture clocks (9.202 and 9.201 ns). At the slow corner the two
sessions pick different registers as well (``u_walk_seq.ar_second[15]`` in the flow,
``u_root_tmr.g_copy[1].g_region[3].root_q[283]`` at sign-off) and agree within 27 ps on setup. The
flow is pessimistic on this path, which sign-off's figure governs.

Engine round paths
------------------

Every round of every engine has the same shape, so the worst round register of any engine stands for
the class. On the release layout sign-off reads +0.156 ns at ``g_engine[1].u_mac_engine.state[592]`` at
the slow corner (+0.285 ns at ``state[259]`` on 207d6d9), against the 50 ps that the class must keep;
the tag compare (``tag_equal``) follows the last round and reads +0.129 ns. The slew misses of db6f081 were on the column-parity nets of engine 2; with the trees
and repairs above, no pin of the layout breaks a slew, capacitance or fanout limit at any corner. The
engines' fences were not changed.

Placed size
-----------

``make report-cells`` counts the placed cells of a layout by class, fill, decap and tap cells left
out. Before is the layout of db6f081 rebuilt at 88d8672; after is the release layout of 2ab9c6e, whose
final DEF ``make signoff`` rebuilt byte for byte from a clean checkout.

==============  ===============  ================  ===============  ================
Class           Cells, before    Area, before      Cells, after     Area, after
==============  ===============  ================  ===============  ================
Logic           72,388           746,159 µm²       72,916           751,167 µm²
Flops           21,178           1,340,239 µm²     21,284           1,346,978 µm²
Clock gates     1,609            49,629 µm²        1,971            60,795 µm²
Clock tree      5,224            91,326 µm²        4,407            130,464 µm²
Hold buffers    9,531            92,928 µm²        2,324            20,358 µm²
Repair buffers  21,607           159,395 µm²       22,006           169,753 µm²
Tie cells       2,030            14,733 µm²        4,003            29,052 µm²
Tie buffers     2,399            15,965 µm²        17               123 µm²
Antenna diodes  3                16 µm²            26               142 µm²
Total           135,969          2,510,391 µm²     128,954          2,508,833 µm²
==============  ===============  ================  ===============  ================

Two classes served no function. Timed global placement had strung 2,399 buffers and inverters on each
module's single tie net, which fed 13,043 unused reset pins and the SRAMs' constant pins; each tied pin
now gets a tie cell of its own before global placement, and repair lets neighbours share them, which
alone saved 419 cells and 1,600 µm² on the same placement. The 9,531 hold buffers came mostly from the
clock tree's spread (above); 2,324 remain. The 26 antenna diodes sit on the notice port's long input
wires. The SRAMs' constant pins (bit masks, BIST inputs, the
delay selects) still take one tie cell each, 2,025, because the repair gives every macro pin its
own.

Sharing them was tried after the release, on the release configuration with one change, and not
taken. Global placement was given the 2,025 pins on 268 tie cells, eight neighbours on one macro edge
a cell (the library's fanout limit). The repair stage split them again into one tie a pin. With the
shared ties kept from repair as well, the final layout held 2,310 tie cells instead of 4,003, but
the changed placement took 1,250 more hold buffers and 421 more repair buffers, so the layout placed
128,887 cells against 128,954. The flow's own slack moved within noise (setup +0.110 ns at the slow
corner against +0.103 ns, hold +0.077 ns at the fast corner against +0.066 ns). A saving of 67 cells
did not justify a new layout, so the release keeps a tie cell for each macro pin.
The trial's change is kept beside this record as ``tie_sharing.patch``, against 4916f83.

Synthesis gives 103,780 cells at 2ab9c6e, against 102,315 at db6f081; the RTL changes since
added the difference (the open flags of R22 about 330 cells, the power work's gates and load enables the rest). Three engines remain the count nearest the planned 115,000 placed cells.
