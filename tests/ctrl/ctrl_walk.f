rtl/its_pkg.sv
rtl/its_sram_1p_512x32.sv
rtl/its_walk_seq.sv
rtl/its_inflight.sv
rtl/its_clock_gate.sv
tests/front/sg13g2_slgcp_1.sv
rtl/its_notice_in.sv
rtl/its_epoch.sv
rtl/its_rewalk_queue.sv
rtl/its_verdict.sv
tests/ctrl/tb_ctrl_walk.sv
