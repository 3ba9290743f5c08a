ROOT := ../../..
BUILD := $(ROOT)/build/unit_engine
SEED ?= 1

PDK := /opt/pdk/sky130A/libs.ref
KIT := $(PDK)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
       $(PDK)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
       $(PDK)/sky130_fd_sc_hd/verilog/primitives.v \
       $(PDK)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
# The engine with every file of the pipeline
RTL_FILES := grackle_pkg.sv $(notdir $(wildcard $(ROOT)/rtl/fft_*.sv)) weight_ola.sv ola_drain.sv \
             sram_256x32.sv sram_512x32.sv clock_gate.sv
VFLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
          -DFUNCTIONAL -DUNIT_DELAY=\#0 --top-module tb_engine

.PHONY: test clean

test:
	mkdir -p $(BUILD)
	python3 make_vectors.py --seed $(SEED) $(BUILD)/vectors
	python3 make_vectors.py --seed $(SEED) --paced $(BUILD)/paced
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(addprefix $(ROOT)/rtl/,$(RTL_FILES)) $(KIT) \
	  tb_framer.sv tb_engine.sv > $(BUILD)/verilator.log 2>&1 || { tail -30 $(BUILD)/verilator.log; exit 1; }
	$(BUILD)/obj/Vtb_engine +vectors=$(BUILD)/vectors $(PLUSARGS) \
	  | grep -v -e " Reading " -e " Writing " | tee $(BUILD)/sim.log
	$(BUILD)/obj/Vtb_engine +vectors=$(BUILD)/paced $(PLUSARGS) \
	  | grep -v -e " Reading " -e " Writing " | tee $(BUILD)/paced.log
	grep -qx PASS $(BUILD)/sim.log
	grep -qx PASS $(BUILD)/paced.log

clean:
	rm -rf $(BUILD)
