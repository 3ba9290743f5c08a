#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/framer
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir $out --top-module tb_sample_framer \
  rtl/grackle_pkg.sv rtl/sram_512x32.sv \
  rtl/shift_queue.sv rtl/map_port.sv rtl/frame_channel.sv rtl/sample_framer.sv \
  /opt/pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tests/unit/framer/tb_sample_framer.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
timeout 600 $out/Vtb_sample_framer | grep -v -e " Reading " -e " Writing " | tee $out/run.log
grep -q "^PASS" $out/run.log

queue=build/unit/shift_queue
mkdir -p $queue
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir $queue --top-module tb_shift_queue \
  rtl/shift_queue.sv tests/unit/framer/tb_shift_queue.sv > $queue/build.log 2>&1 || { tail -20 $queue/build.log; exit 1; }
timeout 60 $queue/Vtb_shift_queue | tee $queue/run.log
grep -q "^PASS" $queue/run.log

drain=build/unit/ola_drain
mkdir -p $drain
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir $drain --top-module tb_ola_drain \
  rtl/grackle_pkg.sv rtl/ola_drain.sv tests/unit/framer/tb_ola_drain.sv > $drain/build.log 2>&1 || { tail -20 $drain/build.log; exit 1; }
timeout 60 $drain/Vtb_ola_drain | tee $drain/run.log
grep -q "^PASS" $drain/run.log
timeout 120 $drain/Vtb_ola_drain +long | tee $drain/long.log
grep -q "^PASS" $drain/long.log
timeout 120 $drain/Vtb_ola_drain +long +drop | tee $drain/drop.log
grep -q "^PASS" $drain/drop.log
