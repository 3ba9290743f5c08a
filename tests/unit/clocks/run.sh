#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/clocks
mkdir -p $out
cells=/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $out/tb.vvp -s tb_clock_reset \
  tests/unit/clocks/tb_clock_reset.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/clock_reset.sv \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
timeout 600 vvp -n $out/tb.vvp | tee $out/run.log
grep -q "^PASS" $out/run.log
