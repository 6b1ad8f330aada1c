# ECO 2 on release 1.2's netlist
# Names are those of release 1.2's final netlist, which make rebuilds byte for byte. Each gate names its output net.

# Fault 1: the drain also waits for an issue in the allocation stage or the AR stage
# The state register stays in DRAIN (0001) where it would go to QUIET (0010): bit 0 is held at 1 and bit 1 at 0
# while the state is DRAIN, trst_n is high and an issue is on its way.
gate eco2_state0_low inv_1 {A {\u_mbist.state[0]}}
gate eco2_state_low12 nor2_1 {A {\u_mbist.state[1]} B {\u_mbist.state[2]}}
gate eco2_state_drain03 nor2_1 {A {\u_mbist.state[3]} B eco2_state0_low}
gate eco2_not_drain nand2_1 {A eco2_state_low12 B eco2_state_drain03}
gate eco2_alloc_idle inv_1 {A {\u_walk_seq.a_valid}}
# _013999_ is 1 while the AR stage is empty
gate eco2_issue_on_way nand2_1 {A eco2_alloc_idle B _013999_}
gate eco2_no_wait nand2_1 {A eco2_issue_on_way B {\u_tap_reset_to_clk.release_stage[1]}}
gate eco2_drain_wait nor2_1 {A eco2_not_drain B eco2_no_wait}
gate eco2_drain_go inv_1 {A eco2_drain_wait}
# _014490_ is the complement of state bit 0's next value, _014470_ is bit 1's
gate eco2_state0_next nand2_1 {A _014490_ B eco2_drain_go}
gate eco2_state1_low inv_1 {A _014470_}
gate eco2_state1_next nor2_1 {A eco2_state1_low B eco2_drain_wait}
move {\u_mbist.state[0]$_DFF_PN0_} D eco2_state0_next
move {\u_mbist.state[1]$_DFF_PN0_} D eco2_state1_next

# Fault 2: a notice's compare takes its form alone, and the open flags, the FIFO and the tracker keep its region's enable
# The region enable enters the validity only through net50449, which is 0 for an enabled region, so the form is the
# validity with that input at 0: _006325_ becomes the complement of net20499.
gate eco2_form_low_bits inv_1 {A net20499}
gate eco2_form_kind o21ai_1 {A1 _006307_ A2 net47204 B1 eco2_form_low_bits}
gate eco2_form_two nor2_1 {A eco2_form_kind B _006347_}
gate eco2_form_two_low inv_1 {A eco2_form_two}
gate eco2_form_ok nor2_1 {A eco2_form_two_low B _006351_}
gate eco2_form_valid_low nand2_1 {A {\u_notice_in.input_valid} B eco2_form_ok}
gate eco2_input_old inv_1 {A {\u_notice_in.input_new}}
gate eco2_compare_next nor2_1 {A eco2_form_valid_low B eco2_input_old}
# the compare register, the compare bus's clock gates and the walk's stale-mark gates take the new compare
move rebuffer26193 A eco2_compare_next
move {\clockgate$_816} GATE eco2_compare_next
move _081242_ A1 eco2_form_valid_low
# the allocating node's compare with the notice in the input register takes its form too
move _057150_ A eco2_form_valid_low

# Fault 3: each reset's copy in another domain is a plain two-flop synchronizer of the reset pin
# reg_rst_n into clk, cleared with the core
move {\u_reg_reset_to_clk.release_stage[0]$_DFF_PN0_} D net44287
move {\u_reg_reset_to_clk.release_stage[0]$_DFF_PN0_} RESET_B {tree:tree_81677_0_6_net}
move {\u_reg_reset_to_clk.release_stage[1]$_DFF_PN0_} RESET_B {tree:tree_81677_0_6_net}
# rst_n into reg_clk, as 1 while the core is in reset, cleared with the register side; its complement serves the
# release's loads, and the start also waits for the acknowledge to fall
gate eco2_core_reset inv_1 {A net44321}
move {\u_core_reset_to_reg.release_stage[0]$_DFF_PN0_} D eco2_core_reset
move {\u_core_reset_to_reg.release_stage[0]$_DFF_PN0_} RESET_B {tree:net15603}
move {\u_core_reset_to_reg.release_stage[1]$_DFF_PN0_} RESET_B {tree:net15603}
gate eco2_core_ready inv_1 {A {\u_core_reset_to_reg.release_stage[1]}}
move _050463_ A eco2_core_ready
move _050467_ A eco2_core_ready
move _056214_ B1 eco2_core_ready
gate eco2_start_ready nor2_1 {A {\u_core_reset_to_reg.release_stage[1]} B {\u_reg_bridge.u_ack_sync.sync_stage[1]}}
move _050420_ C eco2_start_ready
# trst_n into clk, cleared with the core
move {\u_tap_reset_to_clk.release_stage[0]$_DFF_PN0_} D net15426
move {\u_tap_reset_to_clk.release_stage[0]$_DFF_PN0_} RESET_B {tree:tree_81677_0_6_net}
move {\u_tap_reset_to_clk.release_stage[1]$_DFF_PN0_} RESET_B {tree:tree_81677_0_6_net}
# the TAP's start toggle resets with the core
move {\u_tap.start_toggle_q$_DFFE_PN0P_} RESET_B {tree:tree_81677_0_6_net}

# the bridge's request and acknowledge as levels: the core side
gate eco2_request_low inv_1 {A {\u_reg_bridge.u_request_sync.sync_stage[1]}}
move _056327_ B {\u_reg_bridge.ack_toggle}
move _056327_ C eco2_request_low
move _081103_ A1 eco2_request_low
gate eco2_ack_next_low nor2_1 {A {\u_reg_bridge.ack_toggle} B _036610_}
move _079491_ A eco2_ack_next_low
move _079491_ B eco2_request_low
# the register side: finish on the acknowledge level, and the request level rises with the start and falls with the
# answer; _007542_ is the start and _007589_ the answer, finish or refuse
move _079357_ A2 {\u_reg_bridge.u_ack_sync.sync_stage[1]}
move _050465_ B_N {\u_reg_bridge.u_ack_sync.sync_stage[1]}
gate eco2_answer_low inv_1 {A _007589_}
gate eco2_request_next_low a22oi_1 {A1 {\u_reg_bridge.request_toggle} A2 eco2_answer_low B1 _007542_ B2 _007542_}
gate eco2_request_next inv_1 {A eco2_request_next_low}
move {\u_reg_bridge.request_toggle$_DFFE_PN0P_} D eco2_request_next

# the held request and the held answer keep their words through a reset of their own side
foreach inst [$block getInsts] {
  if {[string match {u_reg_bridge.hold_*} [$inst getName]] || [string match {u_reg_bridge.response_*} [$inst getName]]} {
    high [$inst getName] RESET_B
  }
}

# Fault 4: running stays up for two cycles after done, and the controller's clock with it
# _037207_ is 0 in FINISH; _036591_ is active_q's next value and _007512_ the clock gate's enable.
gate eco2_finish inv_1 {A _037207_}
flop {u_mbist.closing_q$_DFF_PN0_} {u_mbist.closing_q} {D eco2_finish CLK {tree:clknet_leaf_6__001181_} RESET_B {tree:tree_81677_0_76_net}}
gate eco2_closing_low nor2_1 {A eco2_finish B {u_mbist.closing_q}}
gate eco2_active_low inv_1 {A _036591_}
gate eco2_active_next nand2_1 {A eco2_active_low B eco2_closing_low}
move {\u_mbist.active_q$_DFF_PN0_} D eco2_active_next
gate eco2_gate_low nor2_1 {A _007512_ B {\u_mbist.active_q}}
gate eco2_gate_enable inv_1 {A eco2_gate_low}
move {\u_mbist.u_gate.u_cell} GATE eco2_gate_enable

# registers renamed as the changed RTL names them
rename {\u_reg_bridge.request_toggle$_DFFE_PN0P_} {u_reg_bridge.request_level$_DFFE_PN0P_} {u_reg_bridge.request_level}
rename {\u_reg_bridge.ack_toggle$_DFFE_PN0P_} {u_reg_bridge.ack_level$_DFFE_PN0P_} {u_reg_bridge.ack_level}
foreach copy {u_reg_reset_to_clk u_core_reset_to_reg u_tap_reset_to_clk} {
  foreach stage {0 1} {
    rename "$copy.release_stage\[$stage\]\$_DFF_PN0_" "$copy.sync_stage\[$stage\]\$_DFF_PN0_" "$copy.sync_stage\[$stage\]"
  }
}
# the held words lose their reset, as synthesis names such registers
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_reg_bridge.hold_*} $name] || [string match {u_reg_bridge.response_*} $name]} {
    rename $name [regsub {\$_DFFE_PN0P_$} $name {$_DFFE_PP_}] {}
  }
}
