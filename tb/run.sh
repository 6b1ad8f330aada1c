#!/bin/sh
# Build the scrubber testbench with Verilator and run it.
#   tb/run.sh               every run of design.json
#   tb/run.sh +test=race    one run, with any further plusargs (+seed=N, +trace)
set -e
cd "$(dirname "$0")/.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/tb/run
mkdir -p $work

echo "build the bench in $work"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 4 -Itb \
  $files tests/front/sg13g2_slgcp_1.sv $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v \
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/its_tb_pkg.sv tb/its_scrubber_tb.sv --top its_scrubber_tb -Mdir $work/obj > $work/build.log 2>&1 \
  || { tail -30 $work/build.log; exit 1; }

# run the given plusargs, or every run that design.json lists
if [ $# -gt 0 ]; then
  exec $work/obj/Vits_scrubber_tb "$@" +period_ns=8
fi
passed=0
failed=0
for run in $(python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))"); do
  args=$(echo "$run" | tr ',' ' ')
  log=$work/$(echo "$args" | tr -d '+' | tr ' =' '_-').log
  # the simulator's own closing lines start with "- "
  if $work/obj/Vits_scrubber_tb $args +period_ns=8 > "$log" 2>&1 && grep -v "^- " "$log" | tail -n 1 | grep -q "^BENCH PASS$"; then
    passed=$((passed + 1))
    echo "pass $args"
  else
    failed=$((failed + 1))
    echo "FAIL $args: $(grep -m1 'Error' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
