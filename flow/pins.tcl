set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set centre_x [expr {$die_width / 2.0}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# NORTH: SAMPLES
# Both channels sit over the framer at the centre, channel 0 to the west.
set_io_pin_constraint -group -order -region top:[span [expr {$centre_x - 60}] [expr {$centre_x - 2}]] \
  -pin_names {smp0_valid smp0_data[*]}
set_io_pin_constraint -group -order -region top:[span [expr {$centre_x + 2}] [expr {$centre_x + 60}]] \
  -pin_names {smp1_valid smp1_data[*]}

# WEST AND EAST: PAYLOAD BUS
# The bus enters and leaves on met3 inside the pass-through channel (the top 162 um of the
# core), bit 0 highest on both sides.
set channel_low [expr {$core_top - 150.0}]
set channel_high [expr {$core_top - 12.0}]
set_io_pin_constraint -group -order -region left:[span $channel_low $channel_high] -pin_names {pt_in[*]}
set_io_pin_constraint -group -order -region right:[span $channel_low $channel_high] -pin_names {pt_out[*]}

# SOUTH: CLOCK ENTRY, RESETS AND TEST
# clk_core sits at the centre of the south edge, where the clock tree starts.
place_pin -pin_name clk_core -layer met2 -location [list $centre_x 0] -pin_size {0.28 2.0} -force_to_die_boundary
set_io_pin_constraint -region bottom:[span [expr {$centre_x - 40}] [expr {$centre_x - 2}]] \
  -pin_names {scan_clk div_sync rst_core_n rst_half_n rst_qtr_n}
set_io_pin_constraint -group -order -region bottom:[span [expr {$centre_x + 2}] [expr {$centre_x + 60}]] \
  -pin_names {scan_mode scan_en scan_in[*] scan_out[*]}

# SOUTH: REGISTER PORT TO THE WEST, MAC PORTS TO THE EAST
set_io_pin_constraint -region bottom:[span [expr {$centre_x - 700}] [expr {$centre_x - 100}]] \
  -pin_names {s_axi_* irq}
set_io_pin_constraint -region bottom:[span [expr {$centre_x + 100}] [expr {$centre_x + 700}]] \
  -pin_names {map_* sym_*}

# Pins 0.68 um apart, one met3 track, put the 144 bus pins in about 98 um of edge.
place_pins -hor_layers met3 -ver_layers met2 -min_distance 0.68
