rtl/its_pkg.sv
rtl/its_clock_gate.sv
tests/front/sg13g2_slgcp_1.sv
rtl/its_notice_in.sv
rtl/its_inflight.sv
tests/ctrl/tb_notice_compare.sv
