#!/bin/sh
# Build the scrubber smoke bench and walk one pass over a generated tree.
set -e
cd "$(dirname "$0")/../.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/front/smoke
mkdir -p $work
echo "generate the tree"
python3 tests/front/gen_tree.py --depth ${DEPTH:-2} --out $work/tree
echo "build the bench"
units=$(ls rtl/*.sv | grep -v its_pkg.sv)
verilator --binary --timing -j 4 --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_smoke -Mdir $work/obj \
  rtl/its_pkg.sv tb/its_tb_pkg.sv tests/front/sg13g2_slgcp_1.sv $units \
  $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v \
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/front/tb_smoke.sv > $work/build.log 2>&1 || { tail -40 $work/build.log; exit 1; }
# Without arguments run every case: a clean walk, a changed node, an upset root
# copy, node notices with an invalid one, a root notice, and memory BIST.
if [ $# -gt 0 ]; then
  echo "run the bench"
  $work/obj/Vtb_smoke +tree=$work/tree +verilator+seed+${SEED:-1} "$@" | tee $work/run.log
  grep -q "^PASS" $work/run.log
  exit 0
fi
failed=0
for case in "" "+tamper=5" "+fix=1" "+notices=40" "+root=3" "+root=0 +notices=20 +fix=2" \
            "+bist=1 +tamper=3 +notices=10"; do
  echo "run the bench with '${case}'"
  $work/obj/Vtb_smoke +tree=$work/tree +verilator+seed+${SEED:-1} $case > $work/run.log
  grep -E "^(PASS|FAIL) smoke|^FIGURE|^ERROR" $work/run.log | head -8
  grep -q "^PASS" $work/run.log || failed=1
done
exit $failed
