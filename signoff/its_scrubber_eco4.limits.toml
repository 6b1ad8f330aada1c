# Integrity-tree scrubber, ECO 4: the same limits as the released block

kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 115,000-cell estimate, as a ceiling
cells = 230000

# 2% per rail at 1.25 times full-load power is 1.6% at full load
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# full load: full-rate walk with a notice every fourth cycle
[power]
workload = "test=workload"

[timing]
max_delay_ns = 8.0

# core clock, at speed in every mode but shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# register-port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# test access port
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# AXI4 read manager, west
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# write notices and verdicts, east
[[timing.port]]
name = ["ntc_*", "vrd_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# key port from the fuse bank, north
[[timing.port]]
name = ["key_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# register port, south, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# test access port, south, on tck
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# scan ports during shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every other port and mode, and drive and load for all
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: cycles per node times engines, 30 at any engine count
[[goal]]
figure = "engine_node_cycles"
value = "bench_node_cycles * bench_mac_engines"
max = 30.0

# verdict at most 36 cycles after a node's last data beat, in every run
[[goal]]
figure = "bench_max_verdict_latency"
max = 36.0

# outline fixed at RTL freeze, 3118.56 x 2090.34 um: 3:2 at 62% of the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 6518851.0
