# CLOCKS
# In shift every clock multiplexer selects scan_clk, so it is the only clock.
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]

# MODE
# scan_mode selects scan_clk at every clock multiplexer and holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# PORTS
set scan [at_mean_arrival scan_clk]
set resets [get_ports {rst_core_n rst_half_n rst_qtr_n}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {clk_core rst_core_n rst_half_n rst_qtr_n}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$scan -min 0.0 $data_inputs
set_input_delay {*}$scan -max 16.0 $data_inputs
set_output_delay {*}$scan -min 0.0 [all_outputs]
set_output_delay {*}$scan -max 16.0 [all_outputs]

# RESETS
# The reset pins are asynchronous to scan_clk as well. Each is bounded from the pin to the
# synchronizers and to the chip-level clear, whatever the clock arrival there.
set_max_delay 5.0 -ignore_clock_latency -from $resets
# Hold is not checked from an asynchronous pin, since no clock launches it.
set_false_path -hold -from $resets
