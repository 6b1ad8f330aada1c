# Scrubber ports and crossings

# drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]
set tap [at_mean_arrival tck]

# AXI4 read manager, west
set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 3.6 $axi_in
set_input_delay {*}$core -min 0.0 $axi_in
set_output_delay {*}$core -max 3.6 $axi_out
set_output_delay {*}$core -min 0.0 $axi_out

# write notices and verdicts, east
set east_in [get_ports {ntc_valid ntc_data[*]}]
set east_out [get_ports {ntc_ready vrd_valid vrd_data[*]}]
set_input_delay {*}$core -max 3.2 $east_in
set_input_delay {*}$core -min 0.0 $east_in
set_output_delay {*}$core -max 3.2 $east_out
set_output_delay {*}$core -min 0.0 $east_out

# key port from the fuse bank, north
set key_in [get_ports {key_valid key_addr[*] key_data[*]}]
set_input_delay {*}$core -max 4.4 $key_in
set_input_delay {*}$core -min 0.0 $key_in
set_output_delay {*}$core -max 4.4 [get_ports key_req]
set_output_delay {*}$core -min 0.0 [get_ports key_req]

# register port, south, on reg_clk
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$register_side -max 10.0 $register_in
set_input_delay {*}$register_side -min 0.0 $register_in
set_output_delay {*}$register_side -max 10.0 $register_out
set_output_delay {*}$register_side -min 0.0 $register_out

# test access port, south, on tck
# The TAP samples tms and tdi on the rising edge and launches tdo on the falling edge, so tdo has half a period less.
set_input_delay {*}$tap -max 40.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 40.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# scan chains: 0 to 15 on clk, 16 on reg_clk
# The mode file sets scan_delay, the budget of the scan ports, before it sources this file.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register_side -max $scan_delay [get_ports {scan_in[16]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_side -max $scan_delay [get_ports {scan_out[16]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[16]}]

# test mode, static in every test
set_input_delay {*}$core -max 3.2 [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# resets
# Each reset is asserted asynchronously and released through a synchronizer of its own domain, so its wire is bounded
# to one core period from the port and its removal is not checked against any clock.
set resets [get_ports {rst_n reg_rst_n trst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register bridge crossings
# Requests and acknowledges cross into two-flop synchronizers, and the address and data they qualify are held stable
# until the request or acknowledge is seen. Both directions are bounded to one core period so the held words settle
# before the synchronized request or acknowledge, and hold is not checked between the unrelated clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# TAP and memory BIST crossings
# The BIST start toggle enters clk through a synchronizer, and the BIST status is quasi-static and synchronized in the
# TAP. They are bounded to one core period like the bridge, with no hold check between tck and clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
