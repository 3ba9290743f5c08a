#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/notch
mkdir -p $out
python3 tests/unit/notch/gen_vectors.py $out/vectors --seed "${SEED:-1}"

sram=/opt/pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_notch -Mdir $out/obj \
  rtl/grackle_pkg.sv rtl/window_rom.sv rtl/squarer.sv rtl/sram_512x32.sv rtl/notch_designer.sv \
  rtl/spectral_estimator.sv $sram tests/unit/notch/tb_notch.sv > $out/build.log 2>&1 \
  || { tail -30 $out/build.log; exit 1; }

$out/obj/Vtb_notch +vectors=$out/vectors | grep -v " Reading \| Writing " | tee $out/run.log
if grep -q "WARNING" $out/run.log; then
  echo "memory model reported a read and a write of one word in the same cycle"
  exit 1
fi
grep -q "^[0-9]* passed, 0 failed$" $out/run.log
