#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/regs
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir $out --top-module tb_reg_port \
  rtl/response_stage.sv rtl/axi_lite_slave.sv rtl/reg_port.sv \
  tests/unit/regs/tb_reg_port.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
timeout 600 $out/Vtb_reg_port | tee $out/run.log
grep -q "^PASS" $out/run.log
