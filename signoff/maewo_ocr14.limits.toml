# Maewo-OCR with 14-bit transform rails, the flat chip with its pad ring: limits from the
# specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 45,000 cells (the 14-bit trial synthesis with the status, power and
# self-test logic of the 12-bit chip added); this ceiling is twice that
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Slow corner for setup, fast corner for hold, typical for power and clock slew
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
# Gray pointers and handshakes between clock domains settle within one core_clk period
max_delay_ns = 8.695

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.5]

# Forwarded with the DAC lanes from the same rx_clk edge, so source jitter is common to clock and data.
# The pin window of the DAC lanes holds the whole budget.
[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.05]

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift: every chain on core_clk at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# ADC lanes: 0.6 to 5.9 ns from each rx_clk edge at the pin, widened by the 0.8 ns
# setup and hold slack that every lane must keep
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [-0.2, 6.7]
against = "pin"
both_edges = true

# DAC lanes: each switches within -0.5 to +1.5 ns of its dac_clk edge at the pins
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.5, -1.5]
against = "pin"
both_edges = true
load_ff = 8000

# SPI mode 0: inputs 40 ns after the falling edge; MISO valid 45 ns after the falling edge,
# which is 5 ns before the rising edge that samples it
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 8000

# Every other timed port, test pins included: 30% of its clock's period, 8 pF board loads
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
load_ff = 8000

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
load_ff = 8000

# Throughput and latency, measured by the testbench at the ports
[[goal]]
figure = "bench_max_block_cycles"
max = 840

[[goal]]
figure = "bench_max_latency_ns"
max = 26000
