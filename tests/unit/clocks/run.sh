#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/unit/clocks}
mkdir -p $out
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl="rtl/clock_mux.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/clock_reset.sv"

# RESETS AND PHASE CHECK
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $out/tb.vvp -s tb_clock_reset \
  tests/unit/clocks/tb_clock_reset.sv $rtl \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
timeout 600 vvp -n $out/tb.vvp | tee $out/run.log
grep -q "^PASS" $out/run.log

# CROSSINGS, ICARUS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $out/crossings.vvp -s tb_crossings \
  tests/unit/clocks/tb_crossings.sv $rtl \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v > $out/crossings_build.log 2>&1 \
  || { tail -20 $out/crossings_build.log; exit 1; }
timeout 600 vvp -n $out/crossings.vvp | tee $out/crossings_icarus.log
grep -q "^PASS" $out/crossings_icarus.log

# CROSSINGS, VERILATOR
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_crossings \
  --Mdir $out/crossings_obj tests/unit/clocks/cell_models.sv $rtl tests/unit/clocks/tb_crossings.sv \
  > $out/crossings_verilator_build.log 2>&1 || { tail -20 $out/crossings_verilator_build.log; exit 1; }
timeout 600 $out/crossings_obj/Vtb_crossings | tee $out/crossings_verilator.log
grep -q "^PASS" $out/crossings_verilator.log
