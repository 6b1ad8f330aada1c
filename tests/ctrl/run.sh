#!/bin/sh
# Walk-control lint and unit benches
set -e
cd "$(dirname "$0")/../.."
memories=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit="$memories/RM_IHPSG13_1P_512x32_c2_bm_bist.v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
work=build/ctrl/run
mkdir -p $work
seed=${1:-1}

sh tests/ctrl/lint.sh

# build and run each bench
passed=0
failed=0
for bench in rewalk_queue notice_compare epoch ctrl_walk; do
  echo "bench $bench, seed $seed"
  verilator --binary --timing -j 4 --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    --top-module tb_$bench -Mdir $work/$bench $(cat tests/ctrl/$bench.f) $kit > $work/$bench.build.log 2>&1 \
    || { tail -20 $work/$bench.build.log; exit 1; }
  if $work/$bench/Vtb_$bench +seed=$seed > $work/$bench.log 2>&1 && grep -q " passed, 0 failed" $work/$bench.log; then
    grep " passed, " $work/$bench.log
    passed=$((passed + 1))
  else
    grep -E "FAIL| passed, |Error" $work/$bench.log | head -20
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
test $failed -eq 0
