#!/bin/sh
# Build the walk-state bench and copy nodes under a stream of parent reads.
set -e
cd "$(dirname "$0")/../.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/front/walk_state
mkdir -p $work
echo "build the bench"
verilator --binary --timing -j 4 --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_walk_state -Mdir $work/obj \
  rtl/its_pkg.sv tests/front/sg13g2_slgcp_1.sv rtl/its_clock_gate.sv rtl/its_sram_1p_256x64.sv \
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  rtl/its_walk_state.sv tests/front/tb_walk_state.sv > $work/build.log 2>&1 \
  || { tail -40 $work/build.log; exit 1; }
echo "run the bench"
$work/obj/Vtb_walk_state +verilator+seed+${SEED:-1} "$@" | tee $work/run.log
grep -q "^PASS" $work/run.log
