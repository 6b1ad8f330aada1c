#!/bin/sh
# Testbench builds for the power check
# usage: tools/power_sim.sh rtl|gate OUT_DIR TOP FILE...
# The RTL build is a plain binary. The gate-level one takes a C++ harness among its files, which writes
# the activity as SAIF.
set -e
kind=$1
out=$2
top=$3
shift 3
case $kind in
  rtl) mode="--binary" ;;
  gate) mode="--cc --exe --build --trace-saif --trace-underscore" ;;
  *) echo "tools/power_sim.sh: rtl or gate, not $kind" >&2; exit 2 ;;
esac
exec ${SIM:-poppy} verilate $mode --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top "$top" -Mdir "$out" "$@"
