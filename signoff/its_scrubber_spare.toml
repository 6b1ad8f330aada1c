include = "signoff/its_scrubber_spare.limits.toml"

# release 1.1's function: the patched sources, as make eco1-src writes them
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/its_scrubber.synth.v"
def = "build/spare/flow/final/its_scrubber.def"
gds = "build/spare/flow/final/its_scrubber.gds"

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

# Release 1.2 adds spare groups to release 1.1's routed layout, so that layout stays as it is but for them.
[frozen]
start = "build/eco1/flow/final/its_scrubber.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.2 places spare groups into the fill of release 1.1's routed layout, with every release cell locked, and routes only their ties, which the router keeps to Metal2 and Metal3. Ports, pins, pin order, outline, the release's cells, clock tree and logic, and every layer from Via3 up stay as released. Metal3 and Via2 are left out because 526 of the 798 ties cross on Metal3 where Metal2 alone cannot join their pins; the release's own wires on every layer are unchanged."
# The spares are new cells that nothing reads. The flops and clock gates count as added sinks of the clock
# tree and added registers, though their clocks are tied low and their outputs unloaded. The fillers that
# gave way to them are not counted as moved or removed cells.
except = [
  "spare_*",
]

# release 1.2 targets

# 133 groups of 22 cells, each 16 spares and 6 ties: 100 on the grid and 33 in the fences' columns
# (specification, section Spare cells)
[[goal]]
figure = "cells_added"
max = 2926

# no release cell moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 798 new tie nets, and no release net, whose wiring the routing session holds (review case S3)
[[goal]]
figure = "nets_rerouted"
max = 798

# the tree is release 1.1's: its mean clk arrival of 2.281 ns at slow within 5 ps
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min = 2.276056
max = 2.286056

# the same at typical, 1.461 ns within 5 ps
[[goal]]
figure = "clock_arrival_clk_func_typ_1p20V_25C_ns"
min = 1.45575
max = 1.46575

# the same at fast, 0.988 ns within 5 ps
[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min = 0.983057
max = 0.993057

# release 1.1's 112.614 mW (121.067 mW less 8.453 mW of macros, make signoff at 364f42d), the spares' leakage
# of 0.0005 mW and at most 0.1050 mW for the 1,053 fF that the ties add to release nets, each net switching
# once a cycle and a clock twice (review case S5; scripts/spare_power.py on the two SPEF files)
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 112.720

# the chip's IR budget counts on release 1.1's 0.869% for the block (review case A1)
[[goal]]
figure = "ir_drop_pct"
max = 0.87
