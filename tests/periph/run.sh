#!/bin/sh
# Periphery lint and unit benches
set -e
cd "$(dirname "$0")/../.."
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/periph/run
mkdir -p $work
kit="-v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v
  -v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v -v $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v -v $memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  -v $memories/RM_IHPSG13_1P_512x32_c2_bm_bist.v -v $memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
units="its_clock_gate its_sync its_reset_sync its_sram_2p_256x32 its_sram_1p_256x64 its_sram_1p_512x32
  its_sram_1p_64x64 its_regs its_reg_bridge its_key_port its_tap its_mbist"

# lint each unit on its own
for unit in $units; do
  echo "lint $unit"
  files="rtl/its_pkg.sv"
  for shared_unit in its_clock_gate its_sync; do
    [ $shared_unit = $unit ] || files="$files rtl/$shared_unit.sv"
  done
  verilator --lint-only --quiet-stats -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module $unit \
    tests/periph/lint.vlt $files rtl/$unit.sv $kit
done

# build and run each bench
failed=0
for bench in cells sram key_port tap regs mbist; do
  echo "bench $bench"
  verilator --binary --timing -j 4 --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    --top-module tb_$bench -Mdir $work/$bench $(cat tests/periph/$bench.f) $kit > $work/$bench.build.log 2>&1 \
    || { tail -20 $work/$bench.build.log; exit 1; }
  if $work/$bench/Vtb_$bench "$@" > $work/$bench.log 2>&1 && grep -q " passed, 0 failed" $work/$bench.log; then
    grep " passed, " $work/$bench.log
  else
    grep -E "FAIL| passed, |Error" $work/$bench.log | head -20
    failed=$((failed + 1))
  fi
done
echo "$failed of 6 benches failed"
test $failed -eq 0
