# ECO 3 on release 1.3's netlist
# Names are those of release 1.3's final netlist, which make rebuilds byte for byte. Each gate names its output net.

# the first March element: run_q with element 0, from _004292_ (elements 0 and 4) and _004293_ (element bit 2 low)
gate eco3_element_other nand2_1 {A _004292_ B _004293_}
gate eco3_element_first inv_1 {A eco3_element_other}
gate eco3_not_clearing nand2_1 {A {\u_mbist.run_q} B eco3_element_first}

# The fail bits' clock gates open on an abort, a clear or a compare outside IDLE, and no longer at a start.
# _057378_ is 0 outside IDLE on an abort or a compare, and _057381_ gives the gates its complement.
gate eco3_abort_or_clear nand2_1 {A {\u_tap_reset_to_clk.sync_stage[1]} B eco3_not_clearing}
move _057378_ A1 eco3_abort_or_clear
high _057381_ A1

# The fail bits' data is 0 on an abort and on a clear, as synthesis of the changed RTL gives it: _057379_ drives
# their buffer tree, and no longer looks at IDLE, where their clock gates stay shut.
move _057379_ B eco3_not_clearing

# Done keeps its value in IDLE, falls on an abort or in QUIET and rises in FINISH. _007508_ is 0 in IDLE,
# _014467_ is the abort and _014472_ is 1 with state bits 0 and 2 low.
gate eco3_quiet_low nand2_1 {A _014472_ B {\u_mbist.state[1]}}
gate eco3_quiet nor2_1 {A eco3_quiet_low B {\u_mbist.state[3]}}
gate eco3_done_keep a22oi_1 {A1 _007508_ A2 _014467_ B1 eco3_quiet B2 eco3_quiet}
move _080087_ A1 eco3_done_keep
move _080087_ A2 eco3_done_keep
gate eco3_idle_or_abort nand2_1 {A {\u_tap_reset_to_clk.sync_stage[1]} B _007508_}
move _080089_ A2 eco3_idle_or_abort
