# Maewo-OCR scan shift mode

# Shift mode
# test_mode puts the rx_clk and spi_clk registers on core_clk and holds the asynchronous resets
# inactive, and scan_en opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# core_clk shifts every chain
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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

# Ports at 30% of the shift period
# rst_n and the idle clock pins reach no register here, since test_mode holds the resets inactive and
# selects core_clk at the test muxes.
set timed_inputs [get_ports {adc_data[*] adc_frame spi_cs_n spi_mosi scan_in[*]}]
set_input_delay -clock core_clk -max 12.0 $timed_inputs
set_input_delay -clock core_clk -min 0.0 $timed_inputs
set_output_delay -clock core_clk -max 12.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# Functional pins while shifting
# scan_en selects the scan input of every register, so the ADC and SPI data pins reach no register
# that captures, and the tester watches scan_out alone. The DAC pins, dac_clk and spi_miso carry
# chain data that nobody samples.
set_false_path -from [get_ports {adc_data[*] adc_frame spi_mosi spi_cs_n}]
set_false_path -to [get_ports {dac_data[*] dac_frame dac_clk spi_miso}]
