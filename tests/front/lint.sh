#!/bin/sh
# Lint the load-path units one by one, then the whole scrubber, against the
# kit's memory and cell models where they lie.
set -e
cd "$(dirname "$0")/../.."
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=build/front/lint
mkdir -p $work

# read the kit models as libraries, in place
models="-y $kit/sg13g2_sram/verilog
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# the cell models carry specify blocks and a timescale that the RTL has not
flags="--lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL -Mdir $work"
common="tests/front/lint.vlt rtl/its_pkg.sv rtl/its_clock_gate.sv rtl/its_sram_2p_256x32.sv
  rtl/its_sram_1p_256x64.sv rtl/its_sram_1p_64x64.sv"

# lint each unit of the load path
for unit in its_axi_reader its_node_buffer its_walk_state its_root_tmr its_error_log its_dispatch its_regs; do
  echo "lint $unit"
  verilator $flags --top-module $unit $common rtl/$unit.sv $models
done

# lint the whole scrubber
echo "lint its_scrubber"
units=$(ls rtl/*.sv | grep -v its_pkg.sv)
verilator $flags --top-module its_scrubber tests/front/lint.vlt rtl/its_pkg.sv $units $models
echo "lint clean"
