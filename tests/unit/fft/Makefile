ROOT := ../../..
BUILD := $(ROOT)/build/unit_fft
SEED ?= 1
GROUPS ?= 8

PDK := /opt/pdk/sky130A/libs.ref
KIT := $(PDK)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
       $(PDK)/sky130_fd_sc_hd/verilog/primitives.v \
       $(PDK)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
RTL_FILES := grackle_pkg.sv fft_pipeline.sv fft_stage_mem.sv fft_stage_reg.sv fft_butterfly.sv \
             fft_twiddle.sv fft_twiddle_rom.sv sram_256x32.sv clock_gate.sv
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
          -DFUNCTIONAL -DUNIT_DELAY=\#0 --top-module tb_fft_pipeline

.PHONY: test mutants rom clean

test: rom
	python3 make_vectors.py --seed $(SEED) --groups $(GROUPS) $(BUILD)/vectors
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(addprefix $(ROOT)/rtl/,$(RTL_FILES)) $(KIT) \
	  tb_fft_pipeline.sv > $(BUILD)/verilator.log 2>&1
	$(BUILD)/obj/Vtb_fft_pipeline +vectors=$(BUILD)/vectors $$(cat $(BUILD)/vectors/plusargs) \
	  | grep -v -e " Reading " -e " Writing " | tee $(BUILD)/sim.log
	grep -qx PASS $(BUILD)/sim.log

# The committed table must match its generator
rom:
	mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/gen_twiddle_rom.py $(BUILD)/fft_twiddle_rom.sv
	diff -q $(BUILD)/fft_twiddle_rom.sv $(ROOT)/rtl/fft_twiddle_rom.sv

# Break the RTL on purpose in a copy and require the test to catch it
mutants:
	python3 make_vectors.py --seed $(SEED) --groups $(GROUPS) $(BUILD)/vectors
	@status=0; index=0; \
	while IFS='	' read -r file edit; do \
	  index=$$((index + 1)); \
	  dir=$(BUILD)/mutant$$index; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(addprefix $(ROOT)/rtl/,$(RTL_FILES)) $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s $$dir/rtl/$$file $(ROOT)/rtl/$$file; then \
	    echo "mutant $$index ($$file): edit did not apply"; status=1; continue; \
	  fi; \
	  if ! verilator $(VFLAGS) -Mdir $$dir/obj $(addprefix $$dir/rtl/,$(RTL_FILES)) $(KIT) \
	    tb_fft_pipeline.sv > $$dir/verilator.log 2>&1; then \
	    echo "mutant $$index ($$file): build failed"; status=1; continue; \
	  fi; \
	  $$dir/obj/Vtb_fft_pipeline +vectors=$(BUILD)/vectors $$(cat $(BUILD)/vectors/plusargs) \
	    | grep -v -e " Reading " -e " Writing " > $$dir/sim.log; \
	  if grep -qx PASS $$dir/sim.log; then \
	    echo "mutant $$index ($$file, $$edit): not detected"; status=1; \
	  else \
	    echo "mutant $$index ($$file, $$edit): detected, $$(grep '^checked' $$dir/sim.log)"; \
	  fi; \
	done < mutants.txt; exit $$status

clean:
	rm -rf $(BUILD)
