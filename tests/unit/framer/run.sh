#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/framer
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir $out --top-module tb_sample_framer \
  rtl/grackle_pkg.sv rtl/xfer_fifo.sv rtl/sram_512x32.sv \
  rtl/shift_queue.sv rtl/map_port.sv rtl/frame_channel.sv rtl/sample_framer.sv \
  /opt/pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tests/unit/framer/tb_sample_framer.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
timeout 600 $out/Vtb_sample_framer | grep -v -e " Reading " -e " Writing " | tee $out/run.log
grep -q "^PASS" $out/run.log
