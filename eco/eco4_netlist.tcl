# ECO 4 on release 1.4's netlist
# Names are those of release 1.4's final netlist, which make rebuilds byte for byte. Each gate names its output net.

# three stages of the core reset on clk, without reset and out of the scan chains, as the reset synchronizers are
flop {u_mbist.result_reset_stage[0]$_DFF_P_} {u_mbist.result_reset_stage[0]} \
  {D {tree:tree_81677_0_89_net} CLK {tree:clknet_leaf_92_clk}} {plain 1 near {u_mbist.fail_q$_DFFE_PN0P_}}
flop {u_mbist.result_reset_stage[1]$_DFF_P_} {u_mbist.result_reset_stage[1]} \
  {D {u_mbist.result_reset_stage[0]} CLK {tree:clknet_leaf_92_clk}} {plain 1}
flop {u_mbist.result_reset_stage[2]$_DFF_P_} {u_mbist.result_reset_stage[2]} \
  {D {u_mbist.result_reset_stage[1]} CLK {tree:clknet_leaf_92_clk}} {plain 1}
high {u_mbist.result_reset_stage[0]$_DFF_P_} RESET_B
high {u_mbist.result_reset_stage[1]$_DFF_P_} RESET_B
high {u_mbist.result_reset_stage[2]$_DFF_P_} RESET_B

# the fail bits take their reset from the third stage, through two leaf buffers of eight loads each
gate eco4_result_reset_low buf_4 {A {u_mbist.result_reset_stage[2]}}
gate eco4_result_reset_high buf_4 {A {u_mbist.result_reset_stage[2]}}
for {set bit 0} {$bit < 8} {incr bit} {
  move "u_mbist.fail_mask\[$bit\]\$_DFFE_PN0P_" RESET_B eco4_result_reset_low
}
for {set bit 8} {$bit < 15} {incr bit} {
  move "u_mbist.fail_mask\[$bit\]\$_DFFE_PN0P_" RESET_B eco4_result_reset_high
}
move {u_mbist.fail_q$_DFFE_PN0P_} RESET_B eco4_result_reset_high

# the fail bits' registers take the names that synthesis of the changed RTL gives them
for {set bit 0} {$bit < 15} {incr bit} {
  rename "u_mbist.fail_mask\[$bit\]\$_DFFE_PN0P_" "u_mbist.fail_mask\[$bit\]\$_DFF_PN0_" {}
}

# the stages' scan pins leave the spare group's ties for tie cells of the release
foreach stage {0 1 2} {
  low "u_mbist.result_reset_stage\[$stage\]\$_DFF_P_" SCD
  low "u_mbist.result_reset_stage\[$stage\]\$_DFF_P_" SCE
}
