#!/bin/sh
# Lint the walk-control units one by one with the kit's memory models.
set -e
cd "$(dirname "$0")/../.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/ctrl/lint
mkdir -p $work
common="tests/ctrl/lint.vlt rtl/its_pkg.sv rtl/its_sram_1p_512x32.sv rtl/its_clock_gate.sv tests/front/sg13g2_slgcp_1.sv
  $kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for unit in its_rewalk_queue its_notice_in its_epoch its_inflight its_verdict its_walk_seq; do
  echo "lint $unit"
  verilator --lint-only -Wall -DFUNCTIONAL --top-module $unit $common rtl/$unit.sv -Mdir $work
done
echo "lint clean"
