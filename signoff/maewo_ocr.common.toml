# Maewo-OCR: settings that every sign-off configuration of the chip shares

# Layout of the final stage. Sign-off reads its DEF, because OpenROAD can't read the router's
# database. Timing runs between layouts take an earlier stage with -D stage=route.
[vars]
stage = "final"

# The level's build folder and top ($flow and $level) come from the configuration that includes this.
[files]
synth = "$flow/synth/$level.v"
def = "$flow/$stage/$level.def"
gds = "$flow/final/$level.gds"

# The kit's own technology LEF, as the flow uses it: its via rules build the power grid. The pad
# cells and the bond pads are in the DEF too, so their LEFs follow.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Pad cells, timed with the core library at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[timing]
max_fanout = 8

# Falling-edge port registers of rx_clk sit apart from the rising ones by the input pad's slower fall
[[timing.offset]]
name = ["u_rx_port.u_adc_*.fall_q*", "u_rx_port.u_dac_lane*.fall_q*", "u_rx_port.u_dac_frame.fall_q*"]
reason = "these registers take the falling edge of rx_clk, which the input pad passes about 0.75 ns later than the rising edge at the slow corner; their windows are held at the pins by the port budgets and the lane table"

# The 8 pF board load lies above the output pads' Liberty limit, inside their delay tables
[[timing.macro_pin]]
name = ["pad_dac_clk/pad", "pad_dac_data*/pad", "pad_dac_frame/pad", "pad_spi_miso/pad", "pad_scan_out*/pad"]
reason = "every output pad drives an 8 pF board trace, inside the pad's delay, transition and power tables, which are indexed from 1 to 15 pF at every corner, so the waiver holds for board loads up to 15 pF"

# Scan chains are stitched after synthesis; functional equivalence holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout flow, and scan_out is tied low in the RTL"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain passes from one clock branch to another through a lockup latch, gated by the launching flop's clock, which holds the bit while that clock is high; it feeds only the next scan input"

# Crossings between core_clk, rx_clk and spi_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_port.u_adc_fifo.write_gray", "u_rx_port.u_adc_fifo.read_gray", "u_rx_port.u_dac_fifo.write_gray",
        "u_rx_port.u_dac_fifo.read_gray", "u_rx_port.overflow_toggle", "u_rx_port.underflow_toggle",
        "u_rx_port.rx_active", "u_spi_regs.rx_enable", "u_spi_regs.u_spi_slave.read_toggle",
        "u_spi_regs.u_spi_slave.write_toggle"]
reason = "Gray pointers of the ADC and DAC FIFOs, the FIFO event toggles, the fence handshake and the SPI request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_rx_port.u_adc_fifo.g_word[*].word", "u_rx_port.u_dac_fifo.g_word[*].word"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_spi_regs.u_spi_slave.read_address", "u_spi_regs.u_spi_slave.write_address", "u_spi_regs.u_spi_slave.write_data"]
reason = "address and data of an SPI request, held while its toggle passes the synchronizer"

[[crossing]]
scheme = "other"
from = ["u_spi_regs.read_data"]
to = ["u_spi_regs.u_spi_slave.read_shift"]
reason = "the register file holds the read answer from a few core cycles after the eighth SPI bit, and the frame logic loads it at the sixteenth, 800 ns later at 10 MHz"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_regs.u_spi_slave.*"]
reason = "the SPI frame logic has no spi_clk synchronizer, since spi_clk runs only in frames; spi_cs_n is high while rst_n is released, so no spi_clk edge comes near the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_spi_regs.rx_reset_n"]
modes = ["func"]
reason = "the chip reset and the host's rx reset, released through the core_clk and rx_clk reset synchronizers"

# Function checks: points that no functional input reaches
[[coverage.exclude]]
module = "spi_regs"
text = ["default: ;"]
reason = "out of reset the shadow set is clocked only by a write strobe to one of its twelve addresses, so the default item of its address decode never runs outside scan shift"

[[coverage.exclude]]
module = "spi_regs"
text = ["default: reset_state_next = RESET_IDLE;"]
reason = "the reset sequence has five states in a three-bit register, and the three unused codes are never entered from reset"

[[coverage.exclude]]
module = "sequencer"
text = ["if (since_start != 16'hffff) begin", "assign measured_cycles = (since_start == 16'hffff) ? since_start : since_start + 16'd1;"]
reason = "BLOCK_CYCLES saturates only after 65,535 core cycles (570 us) without a block start. A gap that long would add about a third to the four-state simulation time of the testbench, so the saturation is not exercised"
