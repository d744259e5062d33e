====================
Maewo-OCR interface
====================

Maewo-OCR has 32 signal pins. The DDR ADC input with rx_clk is on the west edge, the DDR DAC
output with dac_clk on the east edge, core_clk, reset and SPI on the north edge and the scan
pins on the south edge. A host sets the chip up through 26 registers over SPI. The design behind
the pins is described in the Maewo-OCR specification.

Both parts, maewo_ocr and maewo_ocr14, have the pins, registers and timing given here. They
differ only in the value of ID and in what sets the saturation bits of STATUS, as the sections
Registers and Saturation bits state.


Ports
=====

Every signal port has an IHP pad cell. Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut16mA, which is faster into 8 pF than the 30 mA type (about 3.9 against 4.7 ns
at the slow corner). Times are at the pins.

.. list-table::
   :header-rows: 1
   :widths: 15 6 19 8 52

   * - Port
     - Dir
     - Pad cell
     - Edge
     - Timing
   * - core_clk
     - in
     - sg13g2_IOPadIn
     - north
     - 115 MHz, asynchronous to every other clock
   * - rst_n
     - in
     - sg13g2_IOPadIn
     - north
     - asynchronous, active low, released while spi_cs_n is high
   * - spi_clk
     - in
     - sg13g2_IOPadIn
     - north
     - 10 MHz or less, low when idle, runs only inside frames
   * - spi_cs_n
     - in
     - sg13g2_IOPadIn
     - north
     - active low, changes 0 to 40 ns after a falling spi_clk edge
   * - spi_mosi
     - in
     - sg13g2_IOPadIn
     - north
     - changes 0 to 40 ns after a falling edge, sampled on the rising edge
   * - spi_miso
     - out
     - sg13g2_IOPadOut16mA
     - north
     - launched on the falling edge, valid at most 45 ns after it, 0 while spi_cs_n is high
   * - rx_clk
     - in
     - sg13g2_IOPadIn
     - west
     - 32 MHz from the ADC, both edges used
   * - adc_data[5:0]
     - in
     - sg13g2_IOPadIn
     - west
     - DDR, changes 0.6 to 5.9 ns after each rx_clk edge
   * - adc_frame
     - in
     - sg13g2_IOPadIn
     - west
     - DDR, as adc_data
   * - dac_clk
     - out
     - sg13g2_IOPadOut16mA
     - east
     - 32 MHz, made from rx_clk, 8 pF
   * - dac_data[5:0]
     - out
     - sg13g2_IOPadOut16mA
     - east
     - DDR, switches within -0.5 to +1.5 ns of each dac_clk edge, 8 pF
   * - dac_frame
     - out
     - sg13g2_IOPadOut16mA
     - east
     - DDR, as dac_data
   * - test_mode
     - in
     - sg13g2_IOPadIn
     - south
     - static, 0 in the functional mode, 1 in shift mode
   * - scan_en
     - in
     - sg13g2_IOPadIn
     - south
     - static, 0 in the functional mode, 1 in shift mode
   * - scan_in[3:0]
     - in
     - sg13g2_IOPadIn
     - south
     - shift mode, 0 to 12 ns after the rising core_clk edge (30% of 40 ns)
   * - scan_out[3:0]
     - out
     - sg13g2_IOPadOut16mA
     - south
     - shift mode, 12 ns of the 40 ns period left to the tester (30%), 8 pF, held low in
       the functional mode

The supply pads are listed in the Maewo-OCR integration notes.


Lane format
===========

The ADC and the DAC use the same format. A complex sample takes two rx_clk cycles, I first,
and each cycle carries 12 bits on six lanes, half on each edge. Samples are two's
complement.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Cycle and edge
     - Lane k carries
     - Frame lane
     - Example lanes for I = 0x5A3
   * - cycle 1, rising
     - I bit 6 + k
     - 1
     - 010110 (bits 11 to 6)
   * - cycle 1, falling
     - I bit k
     - 1
     - 100011 (bits 5 to 0)
   * - cycle 2, rising
     - Q bit 6 + k
     - 0
     -
   * - cycle 2, falling
     - Q bit k
     - 0
     -

In the example the lanes are written from lane 5 down to lane 0. The rx side takes a cycle as
I when adc_frame is 1 at both edges and as Q when it is 0 at both, and a Q cycle right after
an I cycle makes a sample. A cycle with mixed frame bits breaks the pair, and that sample is
dropped. While adc_frame stays low, no sample is assembled. Such cycles, and a stopped rx_clk,
may come at any time. The DAC lanes switch on every
dac_clk edge. dac_frame marks I and Q cycles also while zero samples are sent, and it is 0,
like the data lanes, only while rst_n, the fence or the rx reset holds the lanes off.


SPI
===

The host interface is SPI mode 0 (clock low when idle, data sampled on the rising edge,
changed on the falling edge), MSB first, 32 bits per frame.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Frame bits
     - Meaning
   * - 31
     - 1 for a read, 0 for a write
   * - 30 to 24
     - register address
   * - 23 to 16
     - turnaround, ignored
   * - 15 to 0
     - write data on MOSI, or read data on MISO

A write takes effect only when all 32 bits have arrived, at the 32nd rising edge. A frame cut
short by spi_cs_n does nothing, and bits after the 32nd are ignored. A read has no side
effect. MISO is 0 outside the read data bits and whenever spi_cs_n is high. Read data bit 15
is launched on the falling edge after the 16th rising edge, and each further bit on the next
falling edge.

The turnaround gives the register file 8 periods (800 ns at 10 MHz) to answer a read, from
the 8th rising edge, where the address is complete, to the 16th, where the frame logic loads
the answer. The address crosses into core_clk as a synchronized toggle, and the register file
takes one snapshot of the register in one core cycle, 3 to 4 core cycles after the 8th rising
edge. The snapshot is held until the next read. Writes cross the same way, with their address
and data held stable, and the register file performs them 3 to 4 core cycles after the 32nd
rising edge.

The SPI timing at the pins, with T the spi_clk period (100 ns or more):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Parameter
     - Value
   * - spi_mosi and spi_cs_n valid after a falling spi_clk edge
     - at most 40 ns
   * - spi_cs_n low before the first rising edge
     - at least T/2 - 40 ns
   * - spi_cs_n high after the last falling edge
     - 0 ns or more
   * - spi_cs_n high between frames
     - at least T
   * - spi_miso valid after a falling edge
     - at most 45 ns
   * - rst_n released with spi_cs_n high
     - always


Registers
=========

Unmapped addresses read 0 and ignore writes. Unused bits read 0. A shadow register reads back
its shadow value, not the value in use. The shadow, pending and active sets reset to the same
values, and only rst_n resets the register file.

.. list-table::
   :header-rows: 1
   :widths: 8 17 12 30 8 25

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 15:0
     - 0x4F43 on maewo_ocr, 0x4F4E on maewo_ocr14
     - chip identity, fixed
   * - 0x01
     - CONTROL
     - RW
     - 0 DP_RESET, 1 RX_RESET
     - 0
     - 1 holds the datapath, or the rx side and the datapath, in reset
   * - 0x02
     - STATUS
     - RO, W1C
     - 0 COMMIT_PENDING (RO), 1 DP_IN_RESET (RO), 2 RX_IN_RESET (RO), 3 DAC_UNDERFLOW
       (W1C), 4 ADC_OVERFLOW (W1C), 5 PLAYING (RO), 6 RX_SAT, 7 REF_SAT, 8 INV_SAT,
       9 CANCEL_SAT, 10 OUT_SAT (all W1C)
     - 0x0002
     - state, sticky events and saturation, see below
   * - 0x03
     - COMMIT
     - WO
     - any data
     -
     - copies the shadow set into the pending set, reads 0
   * - 0x04
     - BLOCK_COUNT
     - RO
     - 15:0
     - 0
     - blocks started since the last datapath reset, low 16 bits
   * - 0x05
     - APPLIED_BLOCK
     - RO
     - 15:0
     - 0
     - block number that took the latest commit, low 16 bits
   * - 0x06
     - BLOCK_CYCLES
     - RO
     - 15:0
     - 0
     - core cycles between the latest two block starts, from block 1 on, saturating at
       65535
   * - 0x07
     - BLOCK_CYCLES_MAX
     - RO, write clears
     - 15:0
     - 0
     - largest BLOCK_CYCLES since the last datapath reset or clear
   * - 0x08
     - SCRATCH
     - RW
     - 15:0
     - 0
     - no function
   * - 0x09
     - MBIST_CONTROL
     - WO
     - 0 START
     - 0
     - 1 starts the memory self-test, ignored while BUSY is 1, reads 0
   * - 0x0A
     - MBIST_STATUS
     - RO
     - 0 BUSY, 1 DONE, 2 FAIL
     - 0
     - BUSY from START until the test ends, DONE from then until the next START, FAIL when
       any macro failed
   * - 0x0B
     - MBIST_RESULT
     - RO
     - 8:0, one bit per macro in index order
     - 0
     - macros in which the test found a fault
   * - 0x0C
     - MBIST_FIRST_ADDRESS
     - RO
     - 8:0 address, 15:12 macro index
     - 0
     - address of the first failing read of the test
   * - 0x0D
     - MBIST_FIRST_BIT
     - RO
     - 4:0 bit, 7:5 element, 8 background, 9 expected value
     - 0
     - lowest failing bit of the first failing read, March element (0 to 5), background
       (0 solid, 1 checkerboard) and the value that bit should have had
   * - 0x10
     - BYPASS
     - RW shadow
     - 0
     - 0
     - 1 passes X through unchanged in every bin
   * - 0x11
     - BULK_DELAY
     - RW shadow
     - 7:0, a value above 143 is stored as 143
     - 0
     - reference lag beyond HIST_LAG, in samples
   * - 0x20
     - FIRST_BIN0
     - RW shadow
     - 7:0
     - 160
     - first bin of channel 0
   * - 0x21
     - LAST_BIN0
     - RW shadow
     - 7:0
     - 255
     - last bin of channel 0
   * - 0x22
     - STEP0
     - RW shadow
     - 7:0
     - 32
     - step size of channel 0, STEP/256
   * - 0x23
     - GAIN0
     - RW shadow
     - 9:0
     - 256
     - gain of channel 0, GAIN/256
   * - 0x24
     - DELAY0
     - RW shadow
     - 4:0
     - 0
     - delay ramp of channel 0, samples
   * - 0x28
     - FIRST_BIN1
     - RW shadow
     - 7:0
     - 0
     - first bin of channel 1
   * - 0x29
     - LAST_BIN1
     - RW shadow
     - 7:0
     - 95
     - last bin of channel 1
   * - 0x2A
     - STEP1
     - RW shadow
     - 7:0
     - 32
     - step size of channel 1, STEP/256
   * - 0x2B
     - GAIN1
     - RW shadow
     - 9:0
     - 256
     - gain of channel 1, GAIN/256
   * - 0x2C
     - DELAY1
     - RW shadow
     - 4:0
     - 0
     - delay ramp of channel 1, samples

STATUS bits in detail:

* COMMIT_PENDING is 1 from a commit until the block start that takes it.
* DP_IN_RESET is 1 while the fence is up or the clearing pass runs, after rst_n, DP_RESET or
  RX_RESET. It covers the hold, the clearing pass and the rx side's restart. It reads 1 from
  rst_n until the clearing pass after it has ended, which is why STATUS resets to 0x0002.
* RX_IN_RESET is 1 from the hold of an rx reset until the reset sequence is idle again.
* DAC_UNDERFLOW is set when the DAC FIFO is empty at a read slot after the rx side has started
  reading.
* ADC_OVERFLOW is set when an assembled ADC sample finds the ADC FIFO full.
* PLAYING is 1 from the cycle after the first playback pop after a reset until the next reset.
* RX_SAT, REF_SAT and INV_SAT are set when the transform engine clamps a word of T1 (the
  received block), T2 (the reference block) or T3 (the inverse of the cleaned spectrum).
* CANCEL_SAT is set when the canceller clamps an error, a gained output, a coefficient update
  or a product of the delay ramp.
* OUT_SAT is set when a kept sample of the inverse output is clamped to the 12 bits of the DAC.
  Only maewo_ocr14 can set it.

Neither FIFO event is recorded while the fence is up or the clearing pass runs, because the
FIFOs fill and run dry on purpose then.

Writing 1 to DAC_UNDERFLOW, ADC_OVERFLOW or a saturation bit clears it, writing 0 leaves it,
and writes to the read-only bits are ignored. BLOCK_COUNT, BLOCK_CYCLES and BLOCK_CYCLES_MAX
count in the datapath and return to 0 with every datapath reset. APPLIED_BLOCK keeps its value
through a soft reset until the next take. BLOCK_CYCLES reads 920 at the line rate and 836 or
837 at rx_clk = 35.2 MHz, give or take one cycle of the ADC sample crossing.

Saturation bits
---------------

Bits 6 to 10 of STATUS tell the host that the datapath has clamped a value since the bit was
last cleared. They exist from release 1.1, and release 1.0 reads them as 0. Every unit flags a
clamp at the clock edge that loads the clamped value into its register, and the flag passes
through registers to the register file. The engine's flags take three core clock edges from
there to the STATUS bit (stage flag, engine flag, register file input), and the canceller's and
the framer's take two. A value clamped into its register in cycle c therefore sets RX_SAT,
REF_SAT or INV_SAT in cycle c + 3 and CANCEL_SAT or OUT_SAT in cycle c + 2. The Maewo-OCR
specification, section Saturation flags, names the registers.

The cycles below count from the start of block n as in the Maewo-OCR specification, section
Per-block schedule, with L = 273. T2(n) and the canceller run on past the start of block n + 1,
which comes at cycle S = 777 at the earliest and at cycle 920 at the line rate.

.. list-table::
   :header-rows: 1
   :widths: 6 13 45 18 18

   * - Bit
     - Name
     - Set when
     - Clamped value in cycle
     - Bit set in cycle
   * - 6
     - RX_SAT
     - a butterfly scaler or a twiddle multiplier of the engine clamps a word of T1(n)
     - 134 to 531
     - 137 to 534
   * - 7
     - REF_SAT
     - the same for a word of T2(n)
     - 646 to 1043
     - 649 to 1046
   * - 8
     - INV_SAT
     - the same for a word of T3(n-1)
     - 390 to 787
     - 393 to 790
   * - 9
     - CANCEL_SAT
     - the canceller clamps E, Yg, Wn or Y of a channel bin of block n (bins in bypass and
       bins outside both channels never clamp)
     - 795 to 1054
     - 797 to 1056
   * - 10
     - OUT_SAT
     - a kept sample of T3(n-1) (odd stream positions) is clamped to 12 bits
     - 535 to 789
     - 537 to 791

A transform can clamp in any of its stages, so each engine window spans the first butterfly
cycle of stage 0 to the last of stage 7. The windows are the same on both parts. On maewo_ocr,
with 12-bit rails, the inverse output already fits the DAC, so OUT_SAT is never set. On
maewo_ocr14, with 14-bit rails, the inverse output is clamped to 12 bits on its way to the DAC,
and OUT_SAT is set whenever that clamp changes a kept sample. Every bit is set by cycle 1,056 of
the block in which the clamping transform started, so a read of STATUS sees every clamp of the
blocks that started 1,056 or more cycles before it.

The input levels at which the engine's bits are set differ between the parts, and the Maewo-OCR
specification gives them in sections Signal level and Derivative maewo_ocr14. On maewo_ocr14
noise clips in the ADC well before the transform clamps it. The chip records no ADC clip in any
bit, so there RX_SAT does not tell of noise that the ADC clips.

If a clamp sets a bit at the clock edge at which a write of 1 to that bit takes effect, the
bit stays 1. A clamp is not recorded if DP_IN_RESET is 1 in the cycle before the edge at
which it would set the bit, that is while the fence is up or the clearing pass runs.

rst_n clears the five bits, and STATUS still resets to 0x0002. A datapath reset or an rx reset
keeps them. It resets the flags in flight in the datapath, and since DP_IN_RESET is 1 from the
fence to the end of the clearing pass, no clamp is recorded during the reset sequence. The
first clamps that can set a bit after it are those of block 0.

Commit
------

A write to COMMIT copies the whole shadow set in one core cycle into the pending set and sets
COMMIT_PENDING. At the next block start the pending set becomes the active set for that block
and every later one, APPLIED_BLOCK takes that block's number, and COMMIT_PENDING clears. The
framer applies BULK_DELAY at that block's T2 and the canceller applies the rest from that
block's first bin, so a block never mixes two sets. A block that is already in flight keeps
the set it started with. A commit that is pending when a soft reset begins is taken at block
0 after the reset.


Reset behaviour at the ports
============================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - While
     - ADC lanes
     - DAC lanes
     - SPI
     - Registers
   * - rst_n low
     - ignored
     - data and frame 0, dac_clk running
     - ignored, MISO 0
     - at reset values
   * - datapath reset and clearing pass
     - samples dropped
     - data and frame 0, dac_clk running
     - normal
     - kept, STATUS.DP_IN_RESET = 1
   * - rx reset
     - samples dropped
     - data and frame 0, dac_clk running
     - normal
     - kept, STATUS.RX_IN_RESET = 1
   * - memory self-test
     - samples dropped
     - data and frame 0, dac_clk running
     - normal
     - kept, STATUS.DP_IN_RESET = 1, MBIST_STATUS.BUSY = 1
   * - spi_cs_n high
     - normal
     - normal
     - frame logic cleared, MISO 0
     - kept

After a write of CONTROL that starts a soft reset, the DAC data and frame lanes go to 0 at the
first sample boundary after the rx side sees the fence, that is at the rising edge that would
start an I cycle. This is about 4 to 7 rx_clk cycles after the fence rises and at most 400 ns
after the 32nd rising spi_clk edge of the write. They stay 0 until the clearing pass has ended
and the rx side runs again, and come back on at a sample boundary. After rst_n falls they are 0
within 4 rx_clk periods, on a dac_clk edge, and the sample in flight can be cut. The rx side
stays fenced until the clearing pass is over, also after rst_n. The first ADC sample accepted
then is x[0], the first whose I cycle starts after the rx side sees the fence drop. The DAC
sends zero samples until the DAC FIFO holds 2 samples, and the first sample it reads after a
reset is y[0]. A register access in the first frame after rst_n is released, and in the first
core cycle after a soft reset ends, behaves normally.


Ordering where requests meet
============================

Two-port SRAMs
--------------

Each two-port macro writes on port A and reads on port B. It has no collision handling, so a
read and a write of one address in one cycle would return undefined data. The schedule never
lets them meet, and each unit carries an assertion that fails if they do. Cycle numbers are
counted from the block start and give the cycle in which the address is at the macro pins,
as in the Maewo-OCR specification, section Per-block schedule, with L = ENGINE_LATENCY,
C = CANCEL_LATENCY and S the block spacing. Read data is in the wrapper's register two cycles
after the address.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - RAM
     - Write and read
     - Why they never meet on one address in one cycle
   * - rx_block_ram
     - write x[i] at i mod 256 on each arrival, read by T1(n) in cycles 1 to 256
     - T1(n) reads the older half first. The sample that overwrites word m of that half,
       x[128n+128+m], is written m + 1 sample periods (6.08 cycles or more each, less one
       cycle of crossing) after x[128n+127]. The block starts one cycle after that write,
       so the overwrite lands after the read in cycle m + 1. This holds while 128 samples
       take at least S cycles (rx_clk up to 37.89 MHz), and the sequencer asserts it. The
       newer half is not written during T1(n).
   * - delay128_ram, delay64_ram
     - written by the engine for the 256 words of each transform from its first marker at the
       line's input, and read for 256 cycles from depth - 2 cycles after that marker; the
       addresses step every cycle
     - the read address is the write address less (depth - 3), modulo 256, which is 125
       words behind in delay128_ram and 61 in delay64_ram, so the two addresses differ in
       every cycle. The engine asserts this.
   * - spectrum_ram
     - T1(n) writes p in cycle 5 + L + p, the canceller reads p in about cycle 517 + L + p
     - in one block the read of p trails its write by about 512 cycles. T1(n+1) writes from
       S + 5 + L on, after the last read of block n in about cycle 772 + L, because
       S >= 768.
   * - reorder_ram
     - T2(n) writes k in cycle 516 + L + C + br8(k), T3(n) reads k in cycle S + 257 + k
     - meeting would need br8(k) - k = S - 259 - L - C, which is above 225 by the choice of
       S, while br8(k) - k is at most 225. T3(n-1) reads the same addresses in cycles 257
       to 512, before T2(n) writes any.
   * - out_half_ram
     - T3(n) writes half n mod 2, the DAC feed and the history copy read
     - PLAY_LEAD puts every DAC read of a word after its write, and the next write to that
       word is two blocks later. The copy starts after T3's last kept write.
   * - coef_ram, power_ram
     - read bin k in cycle o + 1 and write it back in cycle o + 9, where o is the engine
       output cycle of its stream position
     - within a block the read and the write in one cycle are for stream positions 8 apart,
       never the same bin. Block n + 1 reads bin k at least S cycles after
       block n read it, long after the write-back. Bypass and no-channel bins write nothing
       back.

If a future change lets a read and a write meet, the read data is undefined and the assertion
fails, so no unit may rely on a read-during-write result.

History RAM
-----------

history_ram has one port, so a read and a write cannot happen in one cycle. The framer gives
the port to exactly one of three users, which the schedule keeps apart:

* the clearing pass, which writes every word while the datapath is in reset,
* T2(n), which reads in cycles 513 to 768 of every block,
* the copy of output half n in block n + 1, which writes 128 words after T3(n)'s last kept
  word is in out_half_ram (about cycle 790) and ends near cycle 950.

The copy overwrites the oldest half in the RAM, which the T2 reads of the same block still
need when BULK_DELAY is 33 or more, so the copy must follow those reads and never precede
them. An assertion checks that no copy write falls in the T2 read window and that every
history write follows the out_half_ram write of the same word.

ADC FIFO
--------

The ADC FIFO holds 8 samples of 24 bits ({I, Q}) with Gray-coded pointers and shows its
oldest sample ahead, so a pop takes the sample visible in that cycle. The rx side writes
one sample after each assembled Q cycle, and the framer pops every sample as soon as it sees
it, so the FIFO normally holds 0 or 1 sample. A sample that finds the FIFO full is dropped and
sets ADC_OVERFLOW. While the fence, a reset or the clearing pass is active, the rx side drops
every sample and nothing is written. The rx side holds its write pointer clear for as long as
it sees the fence, and the core side clears its read pointer in the hold state, after the rx
side has acknowledged the fence. rst_n clears both.

DAC FIFO
--------

The DAC FIFO holds 8 samples of 24 bits with Gray-coded pointers. The framer pushes one
sample per ADC arrival from the playback start on. After every reset the rx side waits until
the FIFO holds at least 2 samples and then reads one sample per two rx_clk cycles, sending
zero samples until then. The level counts as the rx side sees it, the synchronized write
pointer less the read pointer. The FIFO then normally holds 1 to 3 samples, depending on the
phase of the crossing. If the FIFO is empty at a read slot, the rx side sends a zero sample,
sets DAC_UNDERFLOW once and waits again for a level of 2. A push into a full FIFO is dropped,
which the framer's assertion reports because it is never expected. While the fence or a
reset is active, the framer pushes nothing and the DAC lanes are held at 0. The pointers are
cleared as in the ADC FIFO, and the cleared rx side waits again for the start level.

Samples faster than the block spacing
-------------------------------------

A block starts no earlier than S = 777 core cycles after the one before, so BLOCK_CYCLES never
reads less than 777. At the specified rates 128 samples take longer than that (779 cycles at
37.8 MHz, 836 at 35.2 MHz). If the 128 samples of a block come in fewer than S cycles, which needs
rx_clk above 37.89 MHz, the block still starts S cycles after the one before and BLOCK_CYCLES reads 777. The
output stays correct as long as the next sample is taken in cycle 1 of that block or later and
playback has not started yet, because T1 reads the word that the next sample overwrites in
cycle 1. Block 1's samples at 38.0 MHz (about 775 cycles) meet this, with x[256] taken in cycle 3
or 4. At 38.2 MHz, as in the fast_rate run, x[256] is taken between the cycle before the
block-start strobe and cycle 2, depending on the clock phases, so the condition holds only at some
phases. Taken before the strobe, x[256] is read by T1(1) for x[0], and taken in the strobe cycle,
its write and T1's read of address 0 meet in cycle 1.

With rx_clk above 37.89 MHz for good, blocks start every S cycles and BLOCK_CYCLES reads 777.
The samples that the blocks cannot take are counted by the sequencer, not held back. The framer
writes every sample into rx_block_ram as it arrives, so the ADC FIFO does not fill and
ADC_OVERFLOW stays 0, and DAC_UNDERFLOW stays 0 because playback follows the ADC samples. The
output is wrong, since T1 reads words that later samples have overwritten and playback reads
words before T3 writes them. The count of waiting samples wraps past 511 (after about 55 blocks
at 40 MHz), and the block that follows then starts about 1,500 cycles after the one before,
which BLOCK_CYCLES_MAX shows.

Register file
-------------

Host writes reach the core one at a time, one per SPI frame, so two host writes never meet in
one core cycle. The cases where a host write meets the hardware are these.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - commit while nothing is pending, no block start in that cycle
     - pending = shadow, COMMIT_PENDING = 1, taken at the next block start
   * - second commit before the take
     - the pending set is replaced. The first commit is never applied, and APPLIED_BLOCK
       names the block that takes the second.
   * - commit in the cycle of a block start, nothing pending before
     - the block start takes nothing, and the commit is taken at the following block start
   * - commit in the cycle of a block start, an older commit pending
     - the block start takes the older pending set and APPLIED_BLOCK names that block. The new
       set lands in pending, COMMIT_PENDING stays 1, and it is taken at the following block
       start.
   * - write to a shadow register after a commit
     - changes only the shadow set. The pending and active sets keep the committed values.
   * - write to a shadow register in the cycle of a take
     - the take copies the pending set, which the write does not touch
   * - W1C write and a new event on the same STATUS bit at one clock edge (DAC_UNDERFLOW,
       ADC_OVERFLOW, RX_SAT to OUT_SAT)
     - the event wins and the bit stays 1
   * - W1C write of a saturation bit while the datapath keeps clamping
     - the bit reads 0 from the write until the next clamp sets it again (section Saturation
       bits)
   * - clamp during a datapath or rx reset, or during the clearing pass after rst_n
     - not recorded. The saturation bits keep their values, except that rst_n clears them.
   * - write to BLOCK_CYCLES_MAX in the cycle of a block start (block 1 on), when it takes
       the new BLOCK_CYCLES
     - the register ends with the new BLOCK_CYCLES value, not 0
   * - CONTROL rewritten while a reset sequence runs
     - the sequence follows the current value. It leaves the hold state only when CONTROL
       reads 0, and the rx side is held in reset only while RX_RESET is 1 in the hold state.
       A value written after the hold starts a new sequence once the running one is idle.
   * - commit during a soft reset
     - handled as above. The take happens at block 0 after the reset.

Memory self-test
----------------

A test runs inside the soft reset sequence and owns every macro's port while it runs (Maewo-OCR
specification, section Memory self-test). The datapath is held in reset meanwhile, so no
functional access meets a test access. The cases in which a test meets other traffic are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ADC samples arriving during a test
     - dropped, as during a datapath reset. ADC_OVERFLOW is not set.
   * - DAC lanes during a test
     - data and frame lanes 0 on every edge, dac_clk running. DAC_UNDERFLOW is not set.
       The lanes go off and come back on as for a datapath reset.
   * - memories after a test
     - they hold the last pattern of the test. The clearing pass after the test writes every
       memory that the datapath reads before it writes it, as after rst_n, and the first
       sample accepted afterwards is x[0].
   * - START while a test runs (BUSY = 1)
     - ignored. The running test and its results are unchanged.
   * - START while a soft reset runs
     - the test runs in the hold state of that sequence, or, if the sequence has passed it,
       in the hold state of a new sequence that starts when the running one is idle
   * - START with CONTROL non-zero
     - the test runs in the hold state, and the sequence stays there until the test has ended
       and CONTROL reads 0
   * - CONTROL written during a test
     - the test goes on. RX_RESET = 1 holds the rx side in reset meanwhile, and the sequence
       leaves the hold state only when the test has ended and CONTROL reads 0.
   * - shadow register write or COMMIT during a test
     - handled as during a soft reset. A commit is taken at block 0 after the test.
   * - register read during a test
     - normal. MBIST_RESULT and the first-fail registers can change while BUSY is 1 and are
       final when DONE is 1.
   * - rst_n during a test
     - the test stops at once, and every self-test register returns to 0. After the release
       the chip runs its clearing pass as after any rst_n, and the host may start a new test.
   * - spi_cs_n high during a test (SPI frame reset)
     - the frame is dropped. The test goes on.
   * - access in the first frame after rst_n is released
     - normal, MBIST_STATUS reads 0
   * - access in the first core cycle after a test's reset sequence has ended
     - normal. The results stay until the next START or rst_n.
   * - scan shift
     - scan_en holds every BIST enable at the macros at 0, so the macros see their
       functional inputs
   * - scan_en falls after a shift
     - the self-test registers hold shifted data, and capture cycles can access a macro
       through its BIST inputs. Memory contents are undefined after a scan test, and rst_n
       with its clearing pass prepares the chip for functional use.

SPI read of a changing register
-------------------------------

A read takes one snapshot of the register in one core cycle. If the register changes in that
cycle, the snapshot holds either the value before or the value after, never a mix of bits from
both. The order is free, and a checker must accept either value.
