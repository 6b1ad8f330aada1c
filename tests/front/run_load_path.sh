#!/bin/sh
# Build the load-path smoke bench and walk a generated tree through it.
set -e
cd "$(dirname "$0")/../.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/front/load_path
mkdir -p $work
echo "generate the tree"
python3 tests/front/gen_tree.py --depth ${DEPTH:-3} --out $work/tree
echo "build the bench"
verilator --binary --timing -j 4 --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_load_path -Mdir $work/obj \
  rtl/its_pkg.sv tests/front/sg13g2_slgcp_1.sv rtl/its_clock_gate.sv \
  rtl/its_sram_2p_256x32.sv rtl/its_sram_1p_256x64.sv \
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  rtl/its_axi_reader.sv rtl/its_node_buffer.sv rtl/its_dispatch.sv rtl/its_walk_state.sv \
  rtl/its_root_tmr.sv rtl/its_mac_engine.sv tests/front/tb_load_path.sv > $work/build.log 2>&1 \
  || { tail -40 $work/build.log; exit 1; }
echo "run the bench"
$work/obj/Vtb_load_path +tree=$work/tree +verilator+seed+${SEED:-1} "$@" | tee $work/run.log
grep -q "^PASS" $work/run.log
