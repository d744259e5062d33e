============================
Maewo-OCR integration notes
============================

Maewo-OCR sits between a 12-bit ADC and a DAC on the repeater board and is set up by a host
over SPI. It runs from a 115 MHz board oscillator and the ADC's forwarded 32 MHz clock, and
sends the DAC its own clock with the lanes. Its ports and registers are specified in the
Maewo-OCR interface document.


Release 3.0 for the board and the tester
========================================

Release 3.0 adds a memory self-test of the nine SRAMs. Nothing changes at the pins: the same
pads, order, edges and outline as 2.0, and the same pin list but for its header, which names the
layout. The host or the tester starts the test and
reads its result over SPI through five new registers (Maewo-OCR interface, section Registers):

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Addr
     - Register
     - Use
   * - 0x09
     - MBIST_CONTROL
     - write 0x0001 to start a test
   * - 0x0A
     - MBIST_STATUS
     - bit 0 BUSY, bit 1 DONE, bit 2 FAIL
   * - 0x0B
     - MBIST_RESULT
     - bits 8:0, one per failing macro: bit 0 rx_block_ram, 1 delay128_ram, 2 delay64_ram,
       3 spectrum_ram, 4 reorder_ram, 5 out_half_ram, 6 coef_ram, 7 power_ram, 8 history_ram
   * - 0x0C
     - MBIST_FIRST_ADDRESS
     - the first failing read: address in bits 8:0, macro index (as in MBIST_RESULT) in
       bits 15:12
   * - 0x0D
     - MBIST_FIRST_BIT
     - the lowest failing bit of that read in bits 4:0, March element (0 to 5) in 7:5,
       background in bit 8 (0 solid, 1 checkerboard), expected value in bit 9

The test sequence, with core_clk at 115 MHz and rx_clk running:

1. Write 0x0001 to MBIST_CONTROL. The chip fences its ports as for a datapath reset: ADC samples
   are dropped and the DAC lanes send 0, with dac_clk running.
2. Wait at least 0.46 ms, or read MBIST_STATUS until DONE (bit 1) reads 1. The test itself takes
   51,208 core cycles (445.3 us); the fence, the clearing pass (512 cycles) and the rx side's
   restart add a few microseconds, and the testbench reads DONE 448.6 us after the START. The
   0.46 ms leaves about 10 us of margin on that.
3. Read MBIST_STATUS, MBIST_RESULT and the two first-fail registers. A good part reads
   MBIST_STATUS = 0x0002 and 0 in the other three.

Afterwards the chip runs as after a datapath reset, from x[0], with the parameter sets kept. The
memories hold the test's last pattern, except those that the clearing pass writes, which are
the memories that the datapath reads before it writes them. The test runs March C- on a solid and a
checkerboard background over every address and bit of each macro at speed. rx_clk must run,
because the test passes through the fence and resume states of the soft reset sequence, and
scan_en and test_mode must be 0.

The self-test's cells are idle outside a test and add about 0.08 mW to the functional workload.
During a test the chip draws 35.5 mW at the typical corner, against 66.3 mW in the functional
workload, since one macro is accessed at a time and the datapath is held in reset (run 34).

For the tester, the scan chains now hold the self-test's registers too: each of the four chains
is 1,482 or 1,483 registers long, against 1,372 to 1,374 in 2.0. While scan_en is 1 every
BIST_EN pin of the nine SRAMs stays at 0, so a shift never hands a macro to the self-test. A scan
test leaves the memory contents undefined, and rst_n with its clearing pass prepares the chip
for functional use again.

Release 2.0 for the board
=========================

Release 2.0 is a new implementation of the function of release 1.1. Nothing changes at the
pins: the same pads in the same order on the same edges, the same outline, bond pads and pin
list (the pin list of 2.0 differs from that of 1.0 only in its header), the same registers and
reset behaviour, and the same windows of the ADC and DAC lanes. Two things change for the board:

- Power. On the workload run at the typical corner the chip takes 65.44 mW (run 23), where the
  RTL of 1.1 takes 83.44 mW counted the same way (run 16). The core supply carries 51.3 mW of
  it, the pads 14.1 mW. Earlier figures of 76.56 mW (1.1) and 76.25 mW (1.0) counted each SRAM
  access from two enable pins of one net as two independent events and read the memories low by
  about 7 mW. The static drop of the core grid is 0.31% of VDD (run 23).
- Scan. The chains are 1,372 to 1,374 registers long (run 23), with the words of the engine's
  delay lines, the FIFO words and the rarely loaded registers behind clock gates that scan_en
  opens. The table in section Scan gives the lengths of 1.0.

The figures of the sections below come from the final layout of release 1.0 (run 07) unless
they name a later run; the records of runs 16 to 23 give those of 2.0, and the pin list and
lane table kept with these notes are those of run 23. The DAC lanes keep their window at both
corners in 2.0, with 0.174 ns of slack at the early end (fast corner) and 0.164 ns at the late
end (dac_data[5] at the slow corner). The ADC lanes keep 0.767 ns beyond the 0.8 ns, with a
data-minus-clock spread of 0.147 ns.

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

Each supply pad feeds one ring. The core pads (sg13g2_IOPadVdd and sg13g2_IOPadVss) join the
core supply ring, which feeds the standard-cell rows and the nine SRAMs through the power grid
on Metal1 to TopMetal2. The I/O pads (sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss) feed the pad
ring's drivers and receivers, which all signal pads share. The static drop of the core grid on
the workload is 0.38% of VDD (4.5 mV, sign-off of run 06), with the supply pads as the only
sources.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Net
     - Pads
     - Supplies
   * - VDD, VSS
     - 4 pairs, one on each edge
     - core logic, clock trees and SRAMs, 1.2 V
   * - IOVDD, IOVSS
     - 5 pairs, two on the east edge
     - pad drivers and input receivers, 3.3 V; the second east pair sits on the other side of
       the DAC group, whose eight 16 mA outputs switch together into 8 pF

That is 10 pads on the north edge, 12 on the west, 14 on the east and 14 on the south. An edge
of the 2,328.5 um die has room for about 18 pads between its corner cells. core_clk sits at the
centre of the north edge and the test pins at the centre of the south edge. The ADC group is
centred on the upper band's height with rx_clk in its middle, and the DAC group on the lower
band's height with dac_clk in its middle. On the east edge the two I/O supply pairs stand on
either side of the DAC group. The signal pad instances are named pad_<port> and pad_<port><bit>
(pad_adc_data0, for example). The pin list of the hand-off, which is also kept with these
notes, gives every pad's port or supply net, edge, order along the edge, pad cell, direction and
the centres of the pad and its bond pad, from the final layout of run 17 (the pads stand where
they stood in run 07).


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
     - asynchronous to everything else, 25 MHz in shift mode. It must not stop while the
       datapath runs. After a stop the host restarts the datapath (CONTROL = 1).
   * - rx_clk
     - the ADC's forwarded clock, 32 MHz
     - both edges carry data. Any rate from 32 MHz to 37.8 MHz, and the rate may change
       while the datapath runs. The block spacing of 777 cycles sets a limit of 37.89 MHz at
       exactly 115 MHz, and 37.8 MHz leaves room for the tolerance of both clocks. The
       testbench runs 32 and 35.2 MHz.
   * - dac_clk
     - made in the chip from rx_clk
     - forwarded with the DAC lanes, edge-aligned with them
   * - spi_clk
     - host, 10 MHz or less
     - runs only while spi_cs_n is low

The three input clocks need no relation to each other. dac_clk stops when rx_clk stops.

rx_clk uses both edges: the ADC lanes are captured and the DAC lanes launched on the rising
and the falling edge. dac_clk rises after each rising rx_clk edge and falls after each falling
one, launched like a lane from the same clock leaf. In run 07 its rising edge leaves the pin
5.9 ns after the rising rx_clk edge at the slow corner and 2.4 ns at the fast corner, and its
falling edge 6.5 and 2.7 ns after the falling one, since the input pad passes a falling edge
later. The DAC must take its timing from dac_clk, not from rx_clk.


Reset sequencing
================

1. Ramp VDD and IOVDD with rst_n low and spi_cs_n high.
2. Start core_clk and rx_clk and hold rst_n low for at least 1 us with both running, so that
   each domain's reset synchronizer has seen its clock. Every later rst_n pulse also lasts at
   least 1 us.
3. Release rst_n while spi_cs_n is still high.
4. The chip runs its clearing pass for 512 core cycles (4.5 us). STATUS.DP_IN_RESET reads 1
   until it ends. ADC samples are dropped until then, and the DAC data and frame lanes stay 0.

spi_cs_n must stay high while rst_n is released, because the SPI frame logic leaves reset
when spi_cs_n falls. The DAC lanes never glitch during a reset, and dac_clk keeps running
throughout. After a soft reset the data and frame lanes go to zero at a sample boundary and
come back at one. rst_n turns them off within 4 rx_clk periods and can cut the sample in
flight.

While rst_n is low and during the clearing pass, the ADC lanes are ignored, dac_data and
dac_frame stay 0 while dac_clk keeps running, spi_miso is 0, and scan_out stays low as in
every functional state. The register file holds its reset values until rst_n is released. The
two soft resets (CONTROL = 1 restarts the datapath, CONTROL = 2 the rx side and the datapath)
keep the registers, drop the ADC samples and hold the DAC lanes at 0 until the clearing pass
has ended. The Maewo-OCR interface document, section Resets, gives the port behaviour in each
state.

A datapath or rx reset needs rx_clk running, because the chip waits for the rx side to stop
and to start again. If rx_clk is missing, STATUS.DP_IN_RESET stays 1. Without it the sequence
waits until rx_clk runs again, or until rst_n.


Input level
===========

The forward transform of maewo_ocr has no headroom at 12-bit rails, so the ADC gain sets how
much of the band the chip can take. maewo_ocr14 has two more bits of headroom in the transform,
and there the ADC's own clip limits noise first. Measured at the ADC pins, feedback included,
the board must keep:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Signal
     - maewo_ocr
     - maewo_ocr14
   * - noise-like band in both channels
     - about -18 dBFS rms per rail (260 LSB rms), where the transform clamps
     - about -14 dBFS rms per rail (410 LSB rms), where the ADC clips
   * - a single carrier (vision carrier, pilot)
     - -24.1 dBFS of amplitude per rail (128 LSB peak), where the transform clamps
     - -12.0 dBFS of amplitude per rail (512 LSB peak), where the transform clamps

Above these levels the signal is clamped. Noise is taken as Gaussian, as a multiplex is, and its
level is the highest 0.5 dB step at which no more than one forward transform in 1,000 clamps a
value or holds a clipped sample. A carrier is taken at its worst phase against the bin grid
(Maewo-OCR specification, sections Signal level and Derivative maewo_ocr14). A carrier on top of
noise leaves less room for both. The model check of the project shows each level from either
side. The testbench drives about -23 dBFS for the two channels together.

Note that the chip records no ADC clip. On maewo_ocr14 a band of noise that the ADC clips sets no
STATUS bit until it is far into the clip, so the board must hold the noise level by its own
means, for example by the ADC's overrange output.

Saturation status and gain control
----------------------------------

From release 1.1 the chip reports every clamp in STATUS, so the board's gain control can find
the highest level that the chip takes instead of keeping a fixed margin below the table above.
The bits are sticky and cleared by writing 1 (Maewo-OCR interface description, section
Saturation bits).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bit set
     - What the board does
   * - RX_SAT or REF_SAT
     - The received or the reference band is too strong for the forward transform. Lower the
       ADC gain. Feedback counts: a louder transmitter or less antenna isolation sets these too.
   * - INV_SAT
     - The cleaned band is too strong for the inverse transform, mostly from a GAIN register
       above 256. Lower GAIN0 or GAIN1, or the ADC gain.
   * - CANCEL_SAT
     - The canceller clamped an error, a gained output or a coefficient. A clamped error or
       coefficient means that the feedback path has a gain that the coefficients can't reach;
       a clamped output means that GAIN is too high for the band.
   * - OUT_SAT
     - maewo_ocr14 only: the inverse transform's word passed the DAC's 12 bits and was clamped
       on the way to the DAC, mostly from a GAIN register above 256 or a band near full scale.
       Lower GAIN0 or GAIN1. On maewo_ocr it is never set, and such a clamp shows as INV_SAT.

A loop that works: read STATUS, write the set saturation bits back to clear them, and judge
the next read. A clamp of block n can set a bit up to 1,056 core cycles after that block starts,
which is inside block n + 1, so after any change of the ADC gain or of GAIN0 and GAIN1 the host
waits two blocks (16 us at the line rate) before it reads and clears, and one read after that
covers all blocks since the clear. Lower the gain in steps of 1 dB while any of RX_SAT, REF_SAT,
INV_SAT or OUT_SAT is set, and raise it in steps of 0.5 dB only after the bits have stayed clear for
many reads, since a single carrier clamps only at some phases against the bin grid. The bits are
not set during a soft reset and its clearing pass, keep their values through it, and are
cleared by rst_n alone.

On maewo_ocr14 this loop alone is not enough for noise. The transform clamps noise only from
about -6 to -5 dBFS rms per rail, well past the ADC's clip from about -14 dBFS, so a loop that
raises the gain until RX_SAT is set settles with the ADC clipping several percent of the samples.
The board must therefore also lower the gain whenever the ADC's own over-range output shows a
clip, and raise it only while neither that output nor a STATUS bit has been set.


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

On the final layout of run 07 the least slack beyond the 0.8 ns is 0.582 ns (setup of the
rising-edge register of adc_frame at the slow corner), and every hold slack beyond it is at
least 1.52 ns (fast corner). The data-minus-clock delay from the pins to the capture registers
spreads over 0.154 ns across the seven lanes at the slow corner and 0.056 ns at the fast
corner. The lane table of the hand-off gives every lane and edge.

DAC output
----------

Each dac_data lane and dac_frame switches within -0.5 to +1.5 ns of its dac_clk edge, with
8 pF on every pin. Data are therefore stable from 1.5 ns after one edge to 0.5 ns before the
next, a window of about 13.6 ns in each 15.6 ns half period. The DAC must sample inside that
window, for example on a clock delayed by a quarter period, less any skew that the board adds
between dac_clk and the lanes.

On the final layout of run 07 the lanes switch between -0.303 and +0.764 ns of their dac_clk
edge at the fast corner and between -0.216 and +1.280 ns at the slow corner. Counting the
0.05 ns clock uncertainty and the 5% derates of the checks, the least slack is 0.147 ns on the
early side (rising edges, fast corner) and 0.170 ns on the late side (dac_frame, falling edge,
slow corner).

SPI
---

The host must change spi_mosi and spi_cs_n within 40 ns after a falling spi_clk edge, and may
sample spi_miso on the next rising edge, because the chip makes it valid at most 45 ns after
the falling edge. At 10 MHz this leaves the host 10 ns of setup at the chip pins for MOSI and
5 ns for MISO at the chip pins, less the board's flight time. The Maewo-OCR interface
document, section SPI, gives the frame. On the final layout of run 07 these windows hold with
at least 5.07 ns of setup slack on the inputs (spi_cs_n release at the slow corner) and
34.2 ns on spi_miso, against the 3 ns of setup uncertainty that the constraints keep on
spi_clk.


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
380 samples, or 380.5 when the DAC's I cycles start one rx_clk cycle later against the ADC's,
which each reset sets anew (23.75 us, measured at the pins by the testbench's bypass run at the
line rate). It is the same number of samples at every rx_clk rate. A is measured at
installation, in samples of 62.5 ns. For example, with A = 40 samples (2.5 us),
BULK_DELAY = 380 + 40 - 352 - 4 = 64.

The echo from that start must fit within 128 - DELAY samples, which is 98 samples (6.1 us) at
the largest DELAY of 31. A path longer than 119 samples (7.4 us) cannot be aligned, because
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
registers in order, with their edge and clock branch, and its lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Chain
     - Pins
     - Registers
     - Falling-edge head
     - Lockup latches
   * - 0
     - scan_in[0], scan_out[0]
     - 1,349
     - 7
     - 1
   * - 1
     - scan_in[1], scan_out[1]
     - 1,349
     - 0
     - 1
   * - 2
     - scan_in[2], scan_out[2]
     - 1,349
     - 1
     - 1
   * - 3
     - scan_in[3], scan_out[3]
     - 1,347
     - 9
     - 1

The lengths are those of run 07. Sign-off times the shift mode at every corner, and the scan
shift simulation of the final netlist passes at both tester timings.

Memories
========

The nine SRAMs (seven RM_IHPSG13_2P_256x32, one RM_IHPSG13_2P_256x16 and one
RM_IHPSG13_1P_512x32) are the kit's macros. From release 3.0 the memory self-test drives their
BIST ports and tests every address and bit at speed (section Release 3.0 above). Scan reaches
every register around them, and scan_en holds the BIST enables at 0 while it shifts. A_DLY and
B_DLY are tied to 1 as the kit's datasheet asks.


Hand-off
========

``make handoff`` builds every view into one folder from the final layout and fails when one is
missing or empty. For run 07 the folder holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - maewo_ocr.gds
     - the chip merged with the kit's standard cells, SRAMs and pads, with density fill and seal
       ring
   * - maewo_ocr.lef
     - abstract of the chip: outline, each port pinned on TopMetal2 over its bond pad, and
       obstructions on every metal layer
   * - maewo_ocr_slow.lib, maewo_ocr_typ.lib, maewo_ocr_fast.lib
     - timing model of the ports, each written in a session of its own corner
   * - maewo_ocr.v
     - routed gate-level netlist with the scan chains
   * - maewo_ocr_slow.spef, maewo_ocr_typ.spef, maewo_ocr_fast.spef
     - extracted parasitics, with the capacitance scaled by 1.12, 1 and 0.88 as sign-off
       scales it. The density fill is not in the extraction, and each file says so.
   * - maewo_ocr_func.sdc, maewo_ocr_shift.sdc
     - the constraint files of the two modes, exactly as sign-off reads them. They propagate
       clocks only when the Tcl variable ::clock_tree_built is 1, which a timing session on the
       routed views sets before reading them.
   * - pin_list.txt
     - every pad, signal and supply, with its net, edge, order, cell, direction and centres
   * - chain_report.txt
     - every scan chain's registers in shift order, with edges, branches and lockup latches
   * - lane_table.txt
     - setup and hold slack of each ADC lane, the lane spread, and each DAC lane's offset from
       dac_clk at both edges, at the slow and fast corners, each row marked met or missed

The pin list and the lane table are also kept with these notes, and the release run compares
them with the ones that it builds. The Maewo-OCR specification and interface document go with
these views.

Release 1.1 has the same views, built by ``make eco-handoff`` from the ECO layout into its own
folder. Its pins, pads and outline are those of release 1.0, and its pin list and lane table are
kept as ``pin_list_1_1.txt`` and ``lane_table_1_1.txt``.
