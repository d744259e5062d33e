============================
Maewo-OCR integration notes
============================

Maewo-OCR sits between a 12-bit ADC and a DAC on the repeater board and is set up by a host
over SPI. It runs from a 115 MHz board oscillator and the ADC's forwarded 32 MHz clock, and
sends the DAC its own clock with the lanes. Its ports and registers are specified in the
Maewo-OCR interface document.


Supplies and pads
=================

The core runs from VDD at 1.2 V (1.08 to 1.32 V across the corners) and the pad ring from IOVDD
at 3.3 V (3.0 to 3.6 V). The pads are IHP sg13g2 cells, 80 x 180 um each, at a 90 um pitch with
a 10 um filler between every two, sg13g2_Corner cells at the corners, and a 70 x 70 um bond pad
outside each pad cell. Every edge carries at least one core supply pair and one I/O supply pair.
The east edge carries a second I/O pair for the eight 16 mA outputs that switch into 8 pF.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Signal pads
     - Supply pads
   * - north
     - core_clk (centre of the edge), rst_n, spi_clk, spi_cs_n, spi_mosi, spi_miso
     - pad_vdd_n0, pad_vss_n0, pad_iovdd_n0, pad_iovss_n0
   * - west
     - rx_clk (middle of the group), adc_data[5:0], adc_frame
     - pad_vdd_w0, pad_vss_w0, pad_iovdd_w0, pad_iovss_w0
   * - east
     - dac_clk (middle of the group), dac_data[5:0], dac_frame
     - pad_vdd_e0, pad_vss_e0, pad_iovdd_e0, pad_iovss_e0, pad_iovdd_e1, pad_iovss_e1
   * - south
     - test_mode, scan_en, scan_in[3:0], scan_out[3:0]
     - pad_vdd_s0, pad_vss_s0, pad_iovdd_s0, pad_iovss_s0

That is 10 pads on the north edge, 12 on the west, 14 on the east and 14 on the south. An edge
of the 2,328.5 um die has room for about 18 pads between its corner cells. core_clk sits at the
centre of the north edge and the test pins at the centre of the south edge. The ADC group is
centred on the upper band's height with rx_clk in its middle, and the DAC group on the lower
band's height with dac_clk in its middle. On the east edge the two I/O supply pairs stand on
either side of the DAC group. The signal pad instances are named pad_<port> and pad_<port><bit>
(pad_adc_data0, for example). The pin list of the hand-off gives the order and the coordinates
of every pad.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Clock
     - Source
     - Notes
   * - core_clk
     - board oscillator, 115 MHz
     - asynchronous to everything else, 25 MHz in shift mode
   * - rx_clk
     - the ADC's forwarded clock, 32 MHz
     - both edges carry data. The chip is tested up to 35.2 MHz, where a block comes every
       836 core cycles. The block spacing of 777 cycles sets a hard limit of 37.9 MHz at a
       115 MHz core clock.
   * - dac_clk
     - made in the chip from rx_clk
     - forwarded with the DAC lanes, edge-aligned with them
   * - spi_clk
     - host, 10 MHz or less
     - runs only while spi_cs_n is low

The three input clocks need no relation to each other. dac_clk stops when rx_clk stops.


Reset sequencing
================

1. Ramp VDD and IOVDD with rst_n low and spi_cs_n high.
2. Start core_clk and rx_clk and hold rst_n low for at least 1 us with both running, so that
   each domain's reset synchronizer has seen its clock.
3. Release rst_n while spi_cs_n is still high.
4. The chip runs its clearing pass for 512 core cycles (4.5 us). STATUS.DP_IN_RESET reads 1
   until it ends. ADC samples are dropped until then, and the DAC data and frame lanes stay 0.

spi_cs_n must stay high while rst_n is released, because the SPI frame logic leaves reset
when spi_cs_n falls. The DAC lanes never glitch during a reset, and dac_clk keeps running
throughout. After a soft reset the data and frame lanes go to zero at a sample boundary and
come back at one. rst_n turns them off within 4 rx_clk periods and can cut the sample in
flight.

A datapath or rx reset needs rx_clk running, because the chip waits for the rx side to stop
and to start again. If rx_clk is missing, the reset sequence waits, STATUS.DP_IN_RESET stays
1, and only rst_n recovers.


Input level
===========

The board sets the ADC gain so that the band stays well below -16 dBFS rms per rail (about
325 LSB rms against the 12-bit full scale of 2048), feedback included. Above that, noise-like
signals in both channels saturate the forward transform (Maewo-OCR specification, section
Signal level). The testbench drives about -23 dBFS for the two channels together.


Board-side timing windows
=========================

All figures are at the chip pins, so board routing must keep the clocks and their lanes
matched up to the pins.

ADC input
---------

The ADC must change every adc_data lane and adc_frame between 0.6 and 5.9 ns after each
rx_clk edge, rising and falling. The chip keeps 0.8 ns of setup and hold slack beyond that
window on every lane. A lane that changes outside the window can be captured in the wrong
half period.

DAC output
----------

Each dac_data lane and dac_frame switches within -0.5 to +1.5 ns of its dac_clk edge, with
8 pF on every pin. Data are therefore stable from 1.5 ns after one edge to 0.5 ns before the
next, a window of about 13.6 ns in each 15.6 ns half period. The DAC must sample inside that
window, for example on a clock delayed by a quarter period, less any skew that the board adds
between dac_clk and the lanes.

SPI
---

The host must change spi_mosi and spi_cs_n within 40 ns after a falling spi_clk edge, and may
sample spi_miso on the next rising edge, because the chip makes it valid at most 45 ns after
the falling edge. At 10 MHz this leaves the host 10 ns of setup at the chip pins for MOSI and
5 ns for MISO at the chip pins, less the board's flight time. The Maewo-OCR interface
document, section SPI, gives the frame.


Bring-up
========

The host brings the chip up with plain register accesses.

1. Read ID (0x00) and expect 0x4F43. Write a pattern to SCRATCH (0x08) and read it back.
2. Wait until STATUS.DP_IN_RESET reads 0.
3. Write the channel registers (FIRST_BIN, LAST_BIN, STEP, GAIN and DELAY of each channel),
   BULK_DELAY and BYPASS. These go to the shadow set and change nothing yet.
4. Write COMMIT (0x03). Poll STATUS until COMMIT_PENDING reads 0, then read APPLIED_BLOCK to
   learn the first block that used the new set.
5. Check that STATUS.PLAYING reads 1, that DAC_UNDERFLOW and ADC_OVERFLOW read 0, and that
   BLOCK_CYCLES reads 920 at the line rate.

A later change repeats steps 3 and 4. Only the shadow registers that change need writing,
because the commit copies the whole shadow set. To restart the signal path, write CONTROL = 1
(datapath) or CONTROL = 2 (rx side and datapath), then CONTROL = 0, and wait until
STATUS.DP_IN_RESET reads 0. The channel settings are kept.

Bulk delay
----------

The canceller compares each received block with the samples that the chip sent H = 352 +
BULK_DELAY samples earlier. The echo reaches the ADC pins D0 + A samples after the chip sent
it, where D0 is the chip's pin-to-pin latency at DELAY = 0 and A the path from the DAC pins
through the transmitter, the antennas and the receiver back to the ADC pins. The host sets

``BULK_DELAY = D0 + A - 352 - 4``

which starts the window 4 samples before the echo's first arrival to catch its early part. D0 is
361 samples (22.56 us, measured at the pins by the testbench's bypass run at the line rate), and
the figure of the final workload run replaces it. A is measured at installation, in samples of
62.5 ns. For example, with A = 40 samples (2.5 us), BULK_DELAY = 361 + 40 - 352 - 4 = 45.

The echo from that start must fit within 128 - DELAY samples, which is 98 samples (6.1 us) at
the largest DELAY of 31. A path longer than 138 samples (8.6 us) cannot be aligned, because
BULK_DELAY stops at 143. DELAY does not change the setting, because the delay ramp
changes what the chip sends, not when it sends it.


Scan
====

In shift mode the board or tester holds test_mode and scan_en at 1 and drives core_clk at
25 MHz. Four chains run from scan_in[3:0] to scan_out[3:0], and every register of the core_clk,
rx_clk and spi_clk domains is on one of them. rx_clk and spi_clk are not used in shift,
because test muxes put their registers on core_clk, and rst_n is held inactive inside.
scan_in changes within 12 ns after the rising core_clk edge, and scan_out leaves the tester
12 ns of the period (30% each). In the functional mode test_mode and scan_en must be tied to 0
on the board, and scan_out stays low.

The falling-edge registers lead each chain. With scan_in changed within 12 ns after the rising
edge, the first falling-edge register takes the bit in the same cycle, so a chain of N
registers delivers a bit at scan_out N - 1 cycles after it was applied. With scan_in changed
after the falling edge it takes N cycles. The chain report of the hand-off lists each chain's
registers in order with its length.


Hand-off
========

The hand-off holds these views, built from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the chip merged with the kit's standard cells, SRAMs and pads, with fill and seal ring
   * - LEF
     - chip outline, pads and blockages
   * - Liberty
     - timing model of the chip's ports at the slow, typical and fast corners
   * - netlist
     - routed gate-level Verilog with the scan chains
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - one constraint set per mode, func and shift
   * - pin list
     - every pad with its port, edge, order and centre coordinates
   * - chain report
     - every scan chain's registers in shift order, with its length
   * - per-lane table
     - setup and hold slack of each ADC lane, the lane spread, and each DAC lane's offset
       from dac_clk at both edges, at the slow and fast corners

The Maewo-OCR specification and interface document go with these views. Figures in them
marked as estimates are replaced by the measured ones before hand-off.
