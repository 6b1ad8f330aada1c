#!/bin/sh
# RTL unit simulation

# top, file list, then plusargs
top=$1
list=$2
shift 2

# four states from X, kit cells without timing, SRAM functional models, 4 threads
exec ${SIM:-poppy} sim --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL --timescale 1ns/1ps -f "$list" --top "$top" "$@"
