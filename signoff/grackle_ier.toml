include = "signoff/grackle_ier.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]

# The flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The LEF copies carry ANTENNAGATEAREA on every input pin, which the kit's LEF lacks, so that
# nets into the macros are repaired for antennas. The Liberty copies hold the address and mask
# pins to 0.5 ns in place of the kit's 0.04 ns, which no cell meets, and are otherwise the
# kit's typical view. scripts/make_views.py writes both.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.offset]]
name = ["u_clock_reset.half_q*"]
reason = "the clock divider's flop is clocked at the root, ahead of the clk_core tree, so that the divided clocks can start their own trees early; it samples div_sync at the root's arrival, about 3.7 ns before the other port registers at ss"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "each domain's reset pin is synchronized by two flip-flops on its own clock; the chip reset, all three pins low, clears the synchronizers asynchronously"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer outputs are held inactive by scan_mode and the tester keeps the reset pins high"

# LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they hold the data for the half cycle by which the trees may differ in shift mode"

# PORTS THAT THE REGISTER MAP LEAVES CONSTANT OR UNREAD
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp[0]"]
reason = "every write answers OKAY, and a read answers OKAY or SLVERR (2'b10), so BRESP and bit 0 of RRESP are constant (interface, register port)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 are ignored, and no writable field lies above bit 21 (EQ_CFG 21:16 is the highest), so write data bits 31:22 and the strobe of byte 3 are never used (interface, registers)"

# REGISTERS THAT SYNTHESIS RECODED
[[retimed]]
registers = ["u_dfe.ref_re[0]", "u_dfe.ref_im[0]", "u_dfe.u_feedback.history_re[0]", "u_dfe.u_feedback.history_re[20]", "u_dfe.u_feedback.history_im[0]", "u_dfe.u_feedback.history_im[20]"]
reason = "the preamble reference 2v-(S-1) and every decision are odd levels, so synthesis replaces bit 0 of the reference by a constant 1 and feeds that constant to bit 0 of each channel's newest feedback level"

# FILES
[files]
synth = "build/flow/results/sky130hd/grackle_ier/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/grackle_ier/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/grackle_ier/$variant/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the scan ports and holds scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "dfe"
text = ["if (stage_b && queue_count == 2'd2) begin"]
reason = "a symbol is accepted only while fewer than two are reserved between the issue and the symbol FIFO, so the output queue never holds two when a third leaves cycle B"

[[coverage.exclude]]
module = "fft_twiddle"
text = ["2'd3: begin"]
reason = "the exponent n3*(k1 + 2*k2)*4**m is at most 189 in every stage, so its quadrant, bits 7:6, never reaches 3"
