include = "signoff/its_scrubber_eco1.limits.toml"

# the patched sources, as make eco1-src writes them
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/its_scrubber.synth.v"
def = "build/eco1/flow/final/its_scrubber.def"
gds = "build/eco1/flow/final/its_scrubber.gds"

# The layout is made with the kit's own technology LEF, whose via names and TopMetal2 rules the
# flow platform's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The kit's extra DRC rules take over an hour on this die and are left out, as a release run leaves them out
# for a design of over 10,000 cells; the main rules run in full.
[decks]
extra_rules = false

# kit macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

# scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# fixed fields of the AXI read address channel
[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is a four-beat INCR burst of 16-byte beats on ID 0, as the interface, section AXI4 read port, states"


# registers whose next state synthesis simplified by what holds from reset on
[[retimed]]
registers = ["u_walk_seq.a_last", "u_walk_seq.root_active", "u_walk_seq.root_single"]
reason = "synthesis simplified their next states by values that hold from reset on (root_single of the main walk is 0 throughout), which a comparison from arbitrary start states cannot follow; the project's equivalence proof from reset (make equiv) proves the netlist equal to the RTL"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_toggle", "u_reg_bridge.ack_toggle", "u_tap.start_toggle_q", "u_mbist.active_q", "u_mbist.done_q", "u_mbist.fail_mask", "u_mbist.fail_q"]
reason = "the register port's request and acknowledge toggles, the TAP's BIST start toggle, and the BIST status that the TAP reads once done goes high, each through a two-flop synchronizer of its destination"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_address", "u_reg_bridge.hold_write", "u_reg_bridge.hold_write_data"]
to = ["u_reg_bridge.capture_address", "u_reg_bridge.capture_write", "u_reg_bridge.capture_write_data"]
reason = "a register request is held on reg_clk from before its toggle changes until the acknowledge returns, and clk captures it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_data", "u_reg_bridge.response_error"]
to = ["u_reg_bridge.rdata_q", "u_reg_bridge.err_q"]
reason = "the response is held on clk from before the acknowledge toggle changes until the next request, and reg_clk captures it when the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.release_stage", "u_core_reset_to_reg.release_stage"]
reason = "the core reset asserts at once and releases through a two-flop synchronizer in clk, and another in reg_clk for the register port's side of the crossing"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.release_stage", "u_reg_reset_to_clk.release_stage"]
reason = "the register-port reset asserts at once and releases through a two-flop synchronizer in reg_clk, and another in clk for the core's side of the crossing"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the test reset clears the TAP's tck flops asynchronously, as IEEE 1149.1 defines TRST, and reaches clk only through the synchronizer u_tap_reset_to_clk"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_reg_bridge.request_toggle", "u_tap.start_toggle_q", "u_reg_bridge.hold_address", "u_reg_bridge.hold_write", "u_reg_bridge.hold_write_data"]
reason = "in shift the synchronizer stages are chain flops whose outputs also feed the next flop's scan input, so the held words that they qualify follow no synchronizer there; shift carries test data and no transfer, and the capture and functional modes check these crossings"

# The ECO is made on the routed release database, so that layout must stay as it is but for the new logic.
[frozen]
start = "build/flow/final/its_scrubber.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "ECO 1 adds the error log's holding register to the released layout. Its cells go in free sites with every release cell fixed, its clock gate and leaf buffers join the clock tree, and the grid on TopMetal1 and TopMetal2 stays as released."
# No release cell is replaced or removed: the patch moves the loads that now read the holding register's
# outputs, and adds cells. Only the clock tree grows.
except = [
  # the holding register's own clock gate, enabled by the lower-word capture alone (review case E2)
  "u_error_log.u_hold.u_gate.u_cell",
  # its leaf buffers, eight sinks at most each, since the library allows a fanout of eight
  "u_error_log.u_hold.clock_leaf_*",
  # the new sinks: the held word and slot behind the new gate, and the valid on a leaf of clk
  "u_error_log.u_hold.word_q*",
  "u_error_log.u_hold.slot_q*",
  "u_error_log.u_hold.valid_q*",
]

# ECO targets: no release cell moved, resized or removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The patch adds 137 cells, the 132 of the holding register's synthesized module and 5 clock leaf buffers,
# and hold repair may add one buffer for each of its 39 flops, whose gated clock comes later than their
# data's.
[[goal]]
figure = "cells_added"
max = 176

# The patch adds 137 nets and rewires 82 of the release, hold repair adds up to 39 more, and the router
# may shift neighbours to make way; twice what the patch itself touches bounds them.
[[goal]]
figure = "nets_rerouted"
max = 438

# Release 1.0's recorded figures, held within the record's tolerance: 2%, or 2% of the period for a slack,
# and never looser than the locked limits that they repeat: the slacks keep the limits' minimum of 0 ns and
# the die area the locked maximum, where the record's band reached below and above these.
[[goal]]
figure = "bench_mac_engines"
min = 2.94
max = 3.06

[[goal]]
figure = "bench_measure_from_ns"
min = 50132.9
max = 52179.1

[[goal]]
figure = "bench_measure_to_ns"
min = 112853
max = 117459

[[goal]]
figure = "bench_node_cycles"
min = 9.28942
max = 9.66858

[[goal]]
figure = "bench_notice_cycles"
min = 3.92
max = 4.08

[[goal]]
figure = "bench_ntc_ready_low_cycles"
min = 0
max = 0

[[goal]]
figure = "bench_ntc_ready_low_pct"
min = 0
max = 0

[[goal]]
figure = "bench_quarter_node_cycles"
min = 37.2155
max = 38.7345

[[goal]]
figure = "bench_quarter_rate"
min = 37.1792
max = 38.6968

[[goal]]
figure = "bench_verdict_latency"
min = 31.36
max = 32.64

[[goal]]
figure = "cell_area_um2"
min = 2.45865e+06
max = 2.55901e+06

[[goal]]
figure = "core_area_um2"
min = 6.16904e+06
max = 6.42084e+06

[[goal]]
figure = "die_area_um2"
min = 6.38847e+06
max = 6518851.0

[[goal]]
figure = "engine_node_cycles"
min = 27.8683
max = 29.0057

[[goal]]
figure = "excepted_endpoints"
min = 1481.76
max = 1542.24

[[goal]]
figure = "exceptions"
min = 17.64
max = 18.36

[[goal]]
figure = "hold_slack_ns"
min = 0.0
max = 0.226744

[[goal]]
figure = "max_delays_ns"
min = 7.84
max = 8.16

[[goal]]
figure = "period_ns"
min = 7.84
max = 8.16

[[goal]]
figure = "power_mw"
min = 118.628
max = 123.47

[[goal]]
figure = "setup_slack_ns"
min = 0.0
max = 0.288796

[[goal]]
figure = "synth_cells"
min = 101690
max = 105840

[[goal]]
figure = "timed_endpoints"
min = 234695
max = 244275

[[goal]]
figure = "wire_length_um"
min = 1.04369e+07
max = 1.08629e+07

