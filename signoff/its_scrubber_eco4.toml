include = "signoff/its_scrubber_eco4.limits.toml"

# ECO 4's function: the sources with the patches of ECO 1 to ECO 4, as make eco4-src writes them
design = "build/eco4/design.json"

[files]
synth = "build/eco4/synth/its_scrubber.synth.v"
def = "build/eco4/flow/final/its_scrubber.def"
gds = "build/eco4/flow/final/its_scrubber.gds"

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
from = ["u_reg_bridge.request_level", "u_reg_bridge.ack_level", "u_tap.start_toggle_q", "u_mbist.active_q", "u_mbist.done_q", "u_mbist.fail_mask", "u_mbist.fail_q"]
reason = "the register port's request and acknowledge levels, the TAP's BIST start toggle, and the BIST status, each bit through a two-flop synchronizer of its destination; at the end done rises two clk cycles after the fail bits settle and two before running falls, and at a start running rises two cycles before done falls and done two before the fail bits clear, and at the fall of rst_n done and running fall with the core reset and the fail bits clear at the third clk edge after it, so no capture of MBIST_STATUS sees a combination that the status table leaves out"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n", "trst_n"]
to = ["u_core_reset_to_reg.sync_stage", "u_reg_reset_to_clk.sync_stage", "u_tap_reset_to_clk.sync_stage"]
reason = "each reset's copy in another domain is a plain two-flop synchronizer of the reset pin, so the logic there sees its assertion and its release only at its own clock edges"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_address", "u_reg_bridge.hold_write", "u_reg_bridge.hold_write_data"]
to = ["u_reg_bridge.capture_address", "u_reg_bridge.capture_write", "u_reg_bridge.capture_write_data"]
reason = "a register request is held on reg_clk, with no reset, from before its request level rises until the request falls after the acknowledge, and clk captures it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_data", "u_reg_bridge.response_error"]
to = ["u_reg_bridge.rdata_q", "u_reg_bridge.err_q"]
reason = "the response is held on clk, with no reset, from before the acknowledge level rises until the next request, and reg_clk takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.release_stage"]
reason = "the core reset asserts at once and releases through a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.release_stage"]
reason = "the register-port reset asserts at once and releases through a two-flop synchronizer in reg_clk"

[[crossing]]
scheme = "other"
from = ["u_clk_reset_sync.release_stage"]
to = ["u_tap.start_toggle_q"]
reason = "the core reset clears the TAP's BIST start toggle as it clears the toggle's synchronizer and the start detection in clk, so the start crossing resets as a unit and trst_n never changes the toggle; the release comes from clk, and the toggle's input equals its reset value unless an Update-DR of MBIST_START falls in the same tck cycle"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the test reset clears the TAP's tck flops asynchronously, as IEEE 1149.1 defines TRST, and reaches clk only through the synchronizer u_tap_reset_to_clk"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_reg_bridge.request_level", "u_tap.start_toggle_q", "u_reg_bridge.hold_address", "u_reg_bridge.hold_write", "u_reg_bridge.hold_write_data"]
reason = "in shift the synchronizer stages are chain flops whose outputs also feed the next flop's scan input, so the held words that they qualify follow no synchronizer there; shift carries test data and no transfer, and the capture and functional modes check these crossings"

# ECO 4 is made on release 1.4's routed layout with its remaining spare cells, so that layout stays as it is but for the
# wires.
[frozen]
start = "build/eco3/flow/final/its_scrubber.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 4 changes the wiring of release 1.4 alone: three spare flops take the stages of the fail bits' reset and two spare buffers drive it, the reset pins of the sixteen fail-bit registers move to it, three reset pins of the taken flops move to tie cells that the release already places, and the router joins what changed on Metal1 to Metal5 with every other wire held. Ports, pins, pin order, outline, the placement of every cell, the base layers and the clock tree stay, and so does the grid on TopMetal1 and TopMetal2."
except = [
  # spare cells that the change takes, which take the change's names
  "spare_*",
  # the stages on spare flops, new sinks of clk
  "u_mbist.result_reset_stage*",
  # the fail bits' registers, renamed as synthesis of the changed RTL names them
  "u_mbist.fail_mask*",
]

# ECO 4 targets

# No cell is added or removed: the 20 changes are the five spare cells that take the change's names and the 15
# fail-bit registers renamed, each in its place.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 20

# no cell moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change touches 19 nets (the stages, the two buffers' nets, the reset tree leaves that the moved pins leave,
# the two clk leaves, the ties), and the router may shift neighbours to make way; twice that bounds them.
[[goal]]
figure = "nets_rerouted"
max = 38

# The tree is release 1.4's, with three more sinks on two of its leaves: its mean clk arrival of 2.2814 ns at slow
# within 5 ps.
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min = 2.276377
max = 2.286377

# the same at typical, 1.4609 ns within 5 ps
[[goal]]
figure = "clock_arrival_clk_func_typ_1p20V_25C_ns"
min = 1.455937
max = 1.465937

# the same at fast, 0.9882 ns within 5 ps
[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min = 0.983162
max = 0.993162

# release 1.4's 111.561 mW and 0.1 mW: the three stages' clock pins toggle at 125 MHz, and the rest holds still
# under the workload
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 111.661

# the chip's IR budget counts on 0.87% for the block (review case A1)
[[goal]]
figure = "ir_drop_pct"
max = 0.87
