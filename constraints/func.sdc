# Maewo-OCR functional mode

# test_mode low puts the functional clocks through the test muxes
set_case_analysis 0 [get_ports test_mode]

# core_clk
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# rx_clk, both edges used
create_clock -name rx_clk -period 31.25 [get_ports rx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# dac_clk, forwarded from rx_clk through the XOR launch pair
# -edges ties the rising edge of dac_clk to the rising edge of rx_clk and the falling edge to the
# falling one. With -divide_by 1 the timer traces either edge through either register of the pair
# and keeps the latest, which is off by the rise and fall difference of the input pad.
create_generated_clock -name dac_clk -source [get_ports rx_clk] -master_clock rx_clk -edges {1 2 3} [get_ports dac_clk]
# The lanes leave with dac_clk from the same rx_clk edge, so source jitter is common to clock and data and
# only the pin window of the DAC remains. The setup uncertainty is the least that the window can carry.
set_clock_uncertainty -setup 0.05 [get_clocks dac_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dac_clk]

# spi_clk
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Electrical limits
set_max_fanout 8 [current_design]

# Board
set_input_transition 0.5 [all_inputs]
set_load 8.0 [all_outputs]

# ADC lanes
# The 0.6 to 5.9 ns window at the pins, widened by the 0.8 ns of setup and hold slack that every lane keeps
set adc_lanes [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock rx_clk -max 6.7 $adc_lanes
set_input_delay -clock rx_clk -min -0.2 $adc_lanes
set_input_delay -clock rx_clk -clock_fall -max 6.7 -add_delay $adc_lanes
set_input_delay -clock rx_clk -clock_fall -min -0.2 -add_delay $adc_lanes

# DAC lanes
set dac_lanes [get_ports {dac_data[*] dac_frame}]
set_output_delay -clock dac_clk -max -1.5 $dac_lanes
set_output_delay -clock dac_clk -min 0.5 $dac_lanes
set_output_delay -clock dac_clk -clock_fall -max -1.5 -add_delay $dac_lanes
set_output_delay -clock dac_clk -clock_fall -min 0.5 -add_delay $dac_lanes
# Each lane is compared with the dac_clk edge that leaves with it, on the same rx_clk edge, which turns
# the output delays into the -0.5 to +1.5 ns pin window. The testbench checks every lane transition
# against its dac_clk edge.
set_multicycle_path 0 -setup -to $dac_lanes
set_multicycle_path -1 -hold -to $dac_lanes
# A rising-edge launch register moves the pins only at the rising dac_clk edge, and a falling-edge one
# only at the falling edge, so the opposite pairs are no real checks.
set_false_path -rise_from [get_clocks rx_clk] -fall_to [get_clocks dac_clk]
set_false_path -fall_from [get_clocks rx_clk] -rise_to [get_clocks dac_clk]

# SPI, mode 0
# The host moves spi_mosi and spi_cs_n after the falling edge, and the release of spi_cs_n is a
# recovery check of the frame logic against the first rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]
# spi_cs_n falls only while spi_clk idles low before a frame, so its release never meets a falling
# edge, and the removal check of the falling-edge MISO register has no real case.
set_false_path -hold -from [get_ports spi_cs_n] -fall_to [get_clocks spi_clk]
# spi_cs_n gates MISO only outside frames, where the host does not sample it. At the start of a
# frame the MISO register is still cleared, so the pin does not move.
set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# Asynchronous reset
# rst_n has no phase to any clock, and each domain releases it through its own synchronizer.
# Bound it like a crossing and leave out hold.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Test pins
# scan_en is low in functional operation, so that the chains between domains are not taken for
# crossings. The shift paths are timed and repaired in the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk -max 2.61 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock core_clk -max 2.61 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
# The stitched chains reach scan_out through an AND with test_mode, so the scan outputs are
# constant low in this mode and are timed only in shift.
set_output_delay -clock core_clk -max 2.61 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# Crossings
# Gray pointers, synchronized handshakes and the words that they qualify must settle within one
# core_clk period. Hold is left out because every receiving register is behind a synchronizer.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
