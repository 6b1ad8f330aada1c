include = "signoff/its_scrubber.limits.toml"
design = "design.json"

[files]
synth = "build/synth/its_scrubber.synth.v"
def = "build/flow/final/its_scrubber.def"
gds = "build/flow/final/its_scrubber.gds"

# The layout is made with the kit's own technology LEF, whose via names and TopMetal2 rules the
# flow platform's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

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

