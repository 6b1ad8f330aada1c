#!/bin/sh
# Lint the load-path units one by one, then the whole scrubber, with the kit's
# memory models.
set -e
cd "$(dirname "$0")/../.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/front/lint
mkdir -p $work
models="$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
common="tests/front/lint.vlt rtl/its_pkg.sv tests/front/sg13g2_slgcp_1.sv rtl/its_clock_gate.sv
  rtl/its_sram_2p_256x32.sv rtl/its_sram_1p_256x64.sv rtl/its_sram_1p_64x64.sv $models"
for unit in its_axi_reader its_node_buffer its_walk_state its_root_tmr its_error_log its_dispatch; do
  echo "lint $unit with every warning"
  verilator --lint-only -Wall -DFUNCTIONAL --top-module $unit $common rtl/$unit.sv -Mdir $work
done
echo "lint its_scrubber"
units=$(ls rtl/*.sv | grep -v its_pkg.sv)
verilator --lint-only -DFUNCTIONAL --top-module its_scrubber tests/front/lint.vlt rtl/its_pkg.sv \
  tests/front/sg13g2_slgcp_1.sv $units $models -Mdir $work
echo "lint clean"
