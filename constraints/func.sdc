# CLOCKS
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# The divided clocks are defined on their multiplexer outputs, so that the tree builder
# never sees a generated clock on the divider flops themselves.
set half_mux_out [get_pins -hierarchical -filter "lib_pin_name == X" *u_half_mux*]
set qtr_mux_out [get_pins -hierarchical -filter "lib_pin_name == X" *u_qtr_mux*]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_mux_out
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 $qtr_mux_out

set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -setup 0.80 [get_clocks clk_half]
set_clock_uncertainty -setup 1.60 [get_clocks clk_qtr]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]

# MODE
# Functional mode selects the divided clocks and keeps every scan flop on its data input.
set_case_analysis 0 [get_ports scan_mode]
# Shifting is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# CORE PORTS
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {smp0_* smp1_* pt_in[*] div_sync scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max 5.3 [get_ports {smp0_* smp1_*}]
set_input_delay {*}$core -max 6.7 [get_ports {pt_in[*] div_sync scan_in[*] scan_en scan_mode}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_out[*] scan_out[*]}]
set_output_delay {*}$core -max 6.7 [get_ports {pt_out[*] scan_out[*]}]

# REGISTER PORT
set half [at_mean_arrival clk_half]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$half -min 0.0 $axi_inputs
set_input_delay {*}$half -max 12.0 $axi_inputs
set_output_delay {*}$half -min 0.0 $axi_outputs
set_output_delay {*}$half -max 12.0 $axi_outputs

# BURST MAP AND SYMBOL PORTS
set qtr [at_mean_arrival clk_qtr]
set mac_inputs [get_ports {map_valid map_data[*] sym_ready}]
set mac_outputs [get_ports {map_ready sym_valid sym_data[*]}]
set_input_delay {*}$qtr -min 0.0 $mac_inputs
set_input_delay {*}$qtr -max 24.0 $mac_inputs
set_output_delay {*}$qtr -min 0.0 $mac_outputs
set_output_delay {*}$qtr -max 24.0 $mac_outputs

# RESETS
set resets [get_ports {rst_core_n rst_half_n rst_qtr_n}]
# The reset pins are asynchronous to every clock. Each is bounded from the pin to the
# synchronizers and to the chip-level clear, whatever the clock arrival there.
set_max_delay 5.0 -ignore_clock_latency -from $resets
# Hold is not checked from an asynchronous pin, since no clock launches it.
set_false_path -hold -from $resets
