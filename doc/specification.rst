========================
Maewo-OCR specification
========================

Maewo-OCR is the repeater processor of a two-channel on-channel TV translator. It takes a
16 MS/s complex band from a 12-bit ADC, removes the feedback from the transmit antenna into
the receive antenna bin by bin in the frequency domain, and sends the band on to a DAC. The
chip is one flat level, ``maewo_ocr``, in IHP SG13G2 with its pad ring, about 35,000 cells
and nine SRAMs, and its core runs at 115 MHz. A second part, ``maewo_ocr14``, is built from the
same RTL with 14-bit transform rails (section Derivative maewo_ocr14).

Cancellation is by overlap-save. Every 128 new samples are transformed together with the
previous 128. Alongside, the chip transforms a reference block of 256 samples that it sent
itself earlier, and in each bin it subtracts a coefficient times the reference. The
coefficient follows the feedback path by normalised LMS. The cleaned spectrum gets its
channel's gain and delay ramp and is transformed back, and the second half of that block
becomes the next 128 output samples.

The band holds up to two adjacent 6 MHz channels. A bin is 62.5 kHz wide (16 MHz over 256
points), so a 6 MHz channel covers 96 bins. Bin k stands for k times 62.5 kHz for k below 128
and for (k - 256) times 62.5 kHz above. By default channel 0 takes bins 160 to 255 (-6 MHz to
just below 0) and channel 1 takes bins 0 to 95 (0 to 6 MHz). Bins outside both channels are
sent as zero.

The ports, the registers and every case where two requests meet on one resource are
specified in the Maewo-OCR interface document. The board-side view is in the Maewo-OCR
integration notes.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 26 18 44

   * - Clock
     - Source
     - Frequency
     - Clocks
   * - core_clk
     - pad at the centre of the north edge, board oscillator
     - 115 MHz (8.695 ns)
     - framer, sequencer, engine, canceller, register file, core side of both FIFOs
   * - rx_clk
     - pad on the west edge, forwarded by the ADC
     - 32 MHz (31.25 ns), both edges
     - ADC capture, DAC launch, rx side of both FIFOs
   * - dac_clk
     - made from rx_clk, leaves on the east edge
     - 32 MHz
     - nothing inside, it is forwarded with the DAC lanes
   * - spi_clk
     - pad on the north edge
     - 10 MHz or less, only inside frames
     - SPI frame logic

core_clk, rx_clk and spi_clk are asynchronous to each other. dac_clk has a fixed phase to
rx_clk. Data crosses between core_clk and rx_clk only through the two asynchronous FIFOs
(eight entries, Gray-coded pointers) and the reset handshakes, and between spi_clk and
core_clk only as a synchronized toggle with the address and data held stable. The
constraints bound every crossing by one core_clk period of maximum delay with no hold check.

The chip has two modes. In the functional mode (``func``) test_mode and scan_en are 0. In
shift mode (``shift``) test_mode and scan_en are 1, the clock muxes rx_clock_mux and
spi_clock_mux put every rx_clk and spi_clk register on core_clk, every clock gate is opened
through its test input, asynchronous resets are held inactive, and the four scan chains
shift on core_clk at 25 MHz. Each mode has its own constraint set in which test_mode is a
case-analysis constant. Each test mux then passes exactly one clock, so no exclusive clock
groups are needed on the mux outputs.


Resets
======

rst_n is the chip reset. It is asynchronous and active low. Each clock domain has its own
reset synchronizer, so assertion is asynchronous and release is synchronous to that domain.
The host can also reset two parts alone through CONTROL (Maewo-OCR interface, section
Registers). The table gives what each reset holds and what the ports do meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Reset
     - Asserted by
     - Logic held
     - On release
   * - chip reset
     - rst_n low
     - everything: both domains, the register file, the SPI frame logic
     - each domain leaves reset through its synchronizer, the registers hold their reset
       values, the clearing pass runs, then the next sample accepted is x[0]
   * - datapath reset
     - CONTROL.DP_RESET = 1
     - framer, sequencer, engine and canceller. The core sides of the FIFOs are cleared by
       the reset sequence instead.
     - on writing 0, the clearing pass runs, then sample index and block number restart
       at 0
   * - rx reset
     - CONTROL.RX_RESET = 1
     - all rx_clk logic and the datapath. The DAC launch registers load zero instead.
     - on writing 0, the rx side restarts, the datapath runs its clearing pass, and both
       restart together at x[0]
   * - SPI frame reset
     - spi_cs_n high, or rst_n
     - bit counter, shift register, MISO register
     - the next frame starts at its first bit

While any logic is in reset, the port in front of it accepts nothing. ADC samples are
dropped, the DAC data and frame lanes are 0 on every edge while dac_clk keeps running, and
SPI accesses are ignored while rst_n is low. The register file is reset by rst_n alone, so the
host keeps full access during a datapath or rx reset, and the shadow, pending and active
parameter sets survive both. A commit that is pending when a soft reset begins is taken at
the first block start after it (block 0).

A soft reset never clears one side of a FIFO while the other side still compares pointers.
The register file steps a small sequence, and every output of it is a register:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - State
     - fence
     - datapath reset
     - Leaves when
   * - idle
     - 0
     - no
     - CONTROL is non-zero
   * - fence
     - 1
     - no
     - the rx side reports, through a synchronizer, that it has stopped and its DAC lanes
       are off
   * - hold
     - 1
     - yes
     - CONTROL is 0. Meanwhile the core side clears its FIFO pointers, and the rx side is
       held in reset while RX_RESET is set.
   * - wake
     - 1
     - no
     - the clearing pass has ended
   * - resume
     - 1
     - no
     - the rx side reports that it runs again

While the fence is up, the rx side drops ADC samples, stops reading the DAC FIFO and turns its
DAC lanes off, and the core side neither pops nor pushes. The rx side also holds its own FIFO
pointers clear for as long as it sees the fence, so both sides are clear before the datapath
leaves the hold state. rst_n puts the sequence into the wake state, so after rst_n too the rx
side stays fenced until the clearing pass is over. The first sample accepted afterwards, x[0],
is the first whose I cycle starts after the rx side sees the fence drop. A soft reset needs
rx_clk running to pass the fence and resume states. Without it the sequence waits until rx_clk
runs again, or until rst_n.

The rx reset always includes the datapath reset and its clearing pass. If the rx side
restarted alone, the DAC would send zeros that the history never recorded, samples cleared
from the DAC FIFO would stand in the history as sent, and the framer would store the first
sample after release next to the last one before it as if they were consecutive. The
canceller would then subtract echoes of samples that were never sent at those times. With
one restart, sample count, playback, history and coefficients start again together.

The DAC launch registers have no asynchronous reset. The data and frame lanes load zero
synchronously while rst_n, the rx reset or the fence is active. The register that switches them
changes only on the falling edge of a Q cycle, so the pins go off and on at the next rising
edge, which starts an I cycle. Every transition at the pins stays on a dac_clk edge, and a fence
never cuts a sample. The lanes are off about 4 to 7 rx_clk cycles (at most 250 ns) after the
fence rises. rst_n is the exception. It turns the lanes off within 4 rx_clk periods whatever the
sample, so it can cut the sample in flight, still on a dac_clk edge. The dac_clk launch pair is
never reset and starts itself from any state on its first two edges. Outside the fence and the
rx reset, dac_frame always marks I and Q cycles, also while zero samples are sent.

spi_clk only runs inside frames, so the SPI frame logic has no synchronizer on spi_clk. It
is cleared asynchronously by spi_cs_n high or by rst_n, and its release when spi_cs_n falls
is a recovery check against the first rising spi_clk edge. The write toggle with its held
address and data is reset by rst_n alone. spi_cs_n must be high while rst_n is released.

Clearing pass
-------------

After rst_n and after every datapath or rx reset, the sequencer runs a clearing pass of
512 core cycles (CLEAR_CYCLES) before it accepts samples. It writes zero into history_ram,
reorder_ram, out_half_ram, rx_block_ram and spectrum_ram, W = 0 into every coef_ram word and
P = F (POWER_FLOOR, section Steps) into every power_ram word. The pass takes 512 cycles because history_ram
is the deepest memory and has one port. The datapath counts as in reset during the pass
(STATUS.DP_IN_RESET stays 1). Without the pass the output after reset would depend on the
power-up contents of the macros. Block 0 then reads zeros for x[-128] to x[-1], T3(-1) inverts
a cleared reorder_ram, and the first reference blocks come from a cleared history.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Unit
     - Clock
     - Function
   * - rx_port
     - rx_clk
     - DDR capture of the ADC lanes through matched delay chains, sample assembly, DDR
       launch of the DAC lanes and dac_clk, rx side of the ADC and DAC FIFOs
   * - framer
     - core_clk
     - writes new samples into rx_block_ram, feeds the received and reference blocks to the
       engine, keeps the second half of each inverse output in out_half_ram, pushes one
       output sample into the DAC FIFO per ADC sample, copies each output half into
       history_ram
   * - sequencer
     - core_clk
     - starts a block when 128 new samples are in and at least S cycles have passed, steps
       the per-block schedule, runs the clearing pass, takes pending commits
   * - fft_engine
     - core_clk
     - one radix-2^2 single-path delay-feedback pipeline, 256 points, forward or inverse per
       transform, one complex sample per cycle, RAIL_WIDTH bits per rail
   * - canceller
     - core_clk
     - per bin E = X - W R, normalised LMS update of W, power smoothing, gain and delay
       ramp, writes reorder_ram
   * - spi_regs
     - spi_clk, core_clk
     - SPI mode 0 frame logic, register file with shadow, pending and active parameter
       sets, reset controller with the fence

The engine word length is RAIL_WIDTH (W) bits per rail, and every unit takes any width from 12
to 16 bits. Trial synthesis of the whole chip gave 34,710 cells at W = 12 and 41,080 at W = 14
(run record 01), so the design uses W = 12, the width nearest the planned 32,000 cells. No width
in the range reaches 32,000. The derivative maewo_ocr14 uses W = 14 for its headroom. Throughput
does not depend on W. The engine has exactly three complex multipliers, one after each of the
first three stage pairs. Its 128- and 64-word delay lines are in SRAM (delay128_ram and
delay64_ram), and the 32- to 1-word lines are in registers.

The engine shifts every cycle, with invalid samples between transforms, because a single-path
delay-feedback pipeline only empties while it is fed. A first marker travels with the first
sample of every transform, and each stage takes the direction and a tag (transform kind and the
low 4 bits of the block number) when that marker reaches it. A stage therefore changes its
twiddles and scaling exactly with the first sample of the next transform. The output valid flag
and stream position are rebuilt from the marker at the last stage, since a transform is always
256 consecutive samples. The delay lines are never cleared, because a stage only ever combines
samples of one transform.

From release 2.0 the register delay lines of 32 to 2 words are circular buffers: a write pointer
steps every cycle, and in each cycle the word at the pointer is read out, the input of exactly
DEPTH cycles before, and overwritten with the new input. Each word sits behind a clock gate of
its own, open only in the cycle that the pointer selects it and in scan shift, so that one word
a line is clocked a cycle. The pointer is reset with the datapath, and the words hold no reset,
as the shift registers held none. The 1-word line stays a register. The words take the input
through a write bus for each pair of words, which is held at zero while the pointer is in
another pair. The data pins of a word that is not written then stay still, since a flip-flop
whose clock is held low still draws power when its data pin moves. The SRAM lines enable their
ports only for the words of a transform: a write for the 256 words from each first marker at
the line's input, and a read for 256 cycles from DEPTH - 2 cycles after that marker, so that
each word leaves the line in the cycle that the stage uses it. Between transforms the SRAM's read
register holds its last word, and the stage works on it as on any idle-cycle data; no output of
a valid stream position depends on it.


Transform engine arithmetic
===========================

This section defines the engine's output bit for bit. The reference model implements it on
arrays, and the RTL must match it exactly.

Notation
--------

Every rounding right shift rounds half up, ``rnd(v, s) = (v + 2^(s-1)) >>> s`` for s of 1 or
more, with an arithmetic shift. ``sat_n(v)`` clamps v to the range -2^(n-1) to 2^(n-1) - 1.
Intermediate sums and products are exact. A complex word in RAM is {re, im}, with re in bits
[2W-1:W] and im in bits [W-1:0], and any upper bits are zero. ``br8`` reverses the 8 bits of
an index and ``br2`` maps 0, 1, 2, 3 to 0, 2, 1, 3.

Input and output scaling
------------------------

A 12-bit sample enters the engine sign-extended to W bits, at the engine's least significant
bit, so that a wider rail adds headroom above the ADC's full scale rather than resolution below
it. The inverse output returns to 12 bits as ``sat_12(v)``, with no rounding, and OUT_SAT is set
whenever the clamp changes a value. At W = 12 both steps leave the word as it is, apart from the
clamp.

Stages
------

The transform is radix-2^2 decimation in frequency in eight stages, grouped in four stage
pairs m = 0 to 3. Stage pair m works on sub-blocks of N = 256 / 4^m consecutive positions,
with Q = N/4, and each sub-block is processed alone.

* BF2I (stage s = 2m). For n = 0 to N/2 - 1, ``u[n] = f(x[n] + x[n+N/2])`` and
  ``u[n+N/2] = f(x[n] - x[n+N/2])``.
* BF2II (stage s = 2m + 1). For each half h of 0 or 1 with base b = h N/2, and n = 0 to Q - 1,
  take a = u[b+n] and c = u[b+n+Q]. In the second half (h = 1), c is multiplied by -j for a
  forward transform and by +j for an inverse one. These are exact swaps and negations
  (``-j(cr + j ci) = ci - j cr`` and ``+j(cr + j ci) = -ci + j cr``) on W + 1 bits. Then
  ``v[b+n] = f(a + c)`` and ``v[b+n+Q] = f(a - c)``.
* ``f()`` takes the exact sum on W + 1 bits, applies ``rnd(v, 1)`` if the stage scales, and
  then ``sat_W``. A forward transform scales at the BF2II stages (s = 1, 3, 5, 7), and an
  inverse one at the BF2I stages (s = 0, 2, 4, 6). Each direction divides by 16 in all, so a
  forward and an inverse transform in turn divide by 256, which is the 1/N of the inverse
  DFT.

Twiddles
--------

After stage pairs 0, 1 and 2 (not after 3) every position p of a sub-block is multiplied by a
twiddle. With quarter q = p / Q and n = p mod Q, the exponent is
``e = (n * br2(q) * (256/N)) mod 256``, and ``v[p] = tmul(v[p], e)``.

``tmul(a, e)`` takes (c, s) from a table T[e] with ``c = round(cos(2 pi e/256) * 2^(W-2))``
and ``s = round(-sin(2 pi e/256) * 2^(W-2))``, where round() rounds half away from zero. A
forward transform uses (c, s) and an inverse one (c, -s). The products
``re = a.re c - a.im s`` and ``im = a.re s + a.im c`` are exact, and the result is
``sat_W(rnd(re, W-2))`` and ``sat_W(rnd(im, W-2))``. The table is generated for W = 12 to 16
by a script that is kept with it. The multiplier has a latency of 3 cycles (TMUL_LATENCY).

Order and latency
-----------------

After the last stage, stream position p (0 to 255) holds bin k = br8(p) of a forward
transform, or time index t = br8(p) of an inverse one. A transform is 256 consecutive valid
input cycles starting with ``in_first``, and transforms may follow back to back or with any
gap. The first output of a transform is in the engine's output register ENGINE_LATENCY = 273
cycles after its first input is in the engine input register (the register that the core's
input multiplexer loads), for every W from 12 to 16. We call this latency L below.

Signal level
------------

The forward transform keeps the level of noise. A 256-point transform of noise grows by 16 in
rms and the engine divides by 16, so a bin carries about the rms of the band. At W = 12 a
sample enters the engine with no headroom. The BF2I stages of a forward transform add two words
without halving them and the BF2II stages halve, so on noise the words after every BF2I stage
have about 1.4 times the input rms. In the last stage pair the words are already bins, and with
noise in both channels (75% of the band) an occupied bin carries 1/sqrt(0.75) = 1.15 times the
band rms. The last BF2I stage therefore carries about 1.6 times the input rms, and most clamps
happen there.

Noise peaks are random, so we take as the saturation level the input below which a clamp is
rarer than one forward transform in 1,000 (8 ms at the line rate), and we state it in steps of
0.5 dB, at the highest step that keeps that rate. The noise is Gaussian, as the sum of the many
carriers of a multiplex is. Its tails set how often the rare peaks come, so a source with lighter
tails, such as filtered uniform noise, would put the level too high. For Gaussian noise in both
channels the reference model gives these rates, from 200,000 transforms at each level:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Noise, rms per rail
     - LSB rms
     - Forward transforms with a clamped value
   * - -19 dBFS
     - 230
     - 1 in 40,000
   * - -18.5 dBFS
     - 243
     - 1 in 18,000
   * - -18 dBFS
     - 258
     - 1 in 2,400
   * - -17.5 dBFS
     - 273
     - 1 in 630
   * - -17 dBFS
     - 289
     - 1 in 180
   * - -16 dBFS
     - 325
     - 1 in 22
   * - -15 dBFS
     - 364
     - 2 in 9
   * - -14 dBFS
     - 409
     - 65 in 100
   * - -12 dBFS
     - 514
     - nearly every one

Band-limited noise in both channels therefore saturates the transform from -18 dBFS rms per rail
(258 LSB rms against the 12-bit full scale of 2048). The rate passes one in 1,000 at about
-17.7 dBFS, so the next step up, -17.5 dBFS, already clamps too often.

A single carrier, such as a vision carrier or a pilot, is not spread over the bins. On a bin
centre each BF2I stage doubles it and each BF2II stage keeps it, so the last stage holds 16 times
the carrier amplitude A in one word, turned by the phase phi that the carrier has at the block
start. One rail of that word reaches ``16 A max(|cos phi|, |sin phi|)``, and the transform clamps
once this passes 2047. At the worst phase, with the bin value on a rail, that happens at A = 128
LSB, which is -24.1 dBFS of carrier amplitude per rail (-27.1 dBFS rms per rail). At the best
phase (45 degrees) it happens at 181 LSB (-21.1 dBFS). A carrier between two bin centres spreads
over both and clamps up to 3.9 dB later, at half a bin off. A carrier that is not locked to the
bin grid passes through every phase from block to block, so the worst phase is the one to plan
for. In rms, a single carrier saturates the transform about 9 dB below noise.

The board must keep the band below both levels, with room for its own peaks. A carrier on top of
noise leaves less room for either, because their words add. The testbench drives each channel at
100 LSB rms per rail (about -26 dBFS), which is about -23 dBFS for the two channels together, and
the uncancelled feedback adds up to 4 dB.

Even below these levels the transform pair is not exactly transparent, because every rounding
shift rounds half up. In the bypass run at W = 12 the output differs from the input by at most
7 LSB, most at the end of the kept half.


Canceller arithmetic
====================

The canceller takes the output of T2(n), the reference transform of block n, bin by bin in
stream order p, with bin k = br8(p). For each bin it reads:

* R, the reference spectrum from T2(n), W bits per rail,
* X, the received spectrum of block n from spectrum_ram, written there by T1(n) at address p,
* Wc, the coefficient from coef_ram, 16 bits per rail in Q2.14,
* P, the smoothed reference power from power_ram, a 16-bit power word (below) worth up to 2^24.

Bin classes
-----------

Bin k belongs to channel 0 if FIRST0 <= k <= LAST0, otherwise to channel 1 if
FIRST1 <= k <= LAST1, otherwise to no channel. A channel with FIRST above LAST is empty.
Channel 0 wins where the two ranges overlap.

* With BYPASS set in the block's parameter set, Y = X, and Wc and P stay unchanged.
* In a bin of no channel, Y = 0, and Wc and P stay unchanged.
* In a channel bin the steps below run with that channel's STEP mu (0 to 255, the step
  size is mu/256), GAIN g (0 to 1023, the gain is g/256) and DELAY d (0 to 31).

Steps
-----

1. ``WR.re = Wc.re R.re - Wc.im R.im`` and ``WR.im = Wc.re R.im + Wc.im R.re``, exact.
2. ``E = sat_W(X - rnd(WR, 14))`` per rail.
3. ``pw = (R.re^2 + R.im^2) >> (2W-24)``, a floor shift, so pw is below 2^24 at every W.
4. ``Pn = P + ((pw - P) >>> 4)``, with a signed difference and an arithmetic (floor) shift.
5. ``D = max(Pn, pw, F)``, and sb is the bit length of D (``2^(sb-1) <= D < 2^sb``), from
   the bit length of F to 24. The floor is ``F = 2^(35-2W)`` (POWER_FLOOR), which is
   2,048 at W = 12 (sb from 12) and 128 at W = 14 (sb from 8).
6. ``G.re = E.re R.re + E.im R.im`` and ``G.im = E.im R.re - E.re R.im``, which is E times
   the conjugate of R, exact.
7. ``dW = rnd(mu G, sb + 2W - 30)`` per rail.
8. ``Wn = sat_16(Wc + dW)`` per rail. Wn is written back to coef_ram, and Pn to power_ram
   as its power word (below).
9. ``Yg = sat_W(rnd(E g, 8))`` per rail.
10. ``Y = tmul(Yg, e)`` with the forward table and ``e = (k d) mod 256``.

Y is written to reorder_ram at address k (natural order), where T3(n) reads it in natural
order in the next block. The clearing pass writes Wc = 0 and P = F in every bin.

A power word holds P in floating point, an exponent e in bits 15 to 12 and a mantissa m in
bits 11 to 0, with ``P = m 2^e``. The canceller writes Pn with ``e = max(0, bl(Pn) - 12)`` and
``m = Pn >> e`` (a floor shift), where bl is the bit length, so e is at most 12 and a mantissa
below 2,048 comes only with e = 0. For example, Pn = 1,225 is written as 0x04C9 and
Pn = 5,000,000 as 0xB989 (e = 11, m = 2,441), which reads back as 4,999,168.


Normalisation
-------------

The update is normalised LMS per bin. In the units above, an exact NLMS step would be
``2^14 (mu/256) G / |R|^2``. Step 7 divides by ``2^sb`` instead, which is the next power of
two above D. Because D is at least the current power pw, the effective step size on the
coefficient error is ``(mu/256) pw / 2^sb``, which is below mu/256 and so below 1 for every
STEP value. NLMS needs a step below 2 to converge, so the bound holds in every block, not
only after reset. The smoothed power Pn (time constant 16 blocks, about 128 us) keeps the step
small while the reference fades, and the floor F keeps it bounded when the reference is
almost zero. Because pw scales as ``2^-(2W-24)``, F stands for the same reference at W = 12 and
14, ``|R|^2`` of 2,048 (``|R|`` of about 45 LSB), and the shift ``sb + 2W - 30`` of step 7 is the
same at both widths for every ``|R|``, at least 6.

Step 4 moves P up only where pw exceeds it by 16 units of P's last bit or more, and the floor
shifts take it down by at least one unit wherever pw lies below it, so P settles up to 16 units
below a steady pw and follows the mean of pw only if it keeps enough bits at every level. pw runs
from F to 2^23, 12 bits of range at W = 12 and 16 at W = 14, which no 16-bit linear word holds
with that precision. With the power word's 12-bit mantissa the dead band is 16 units of m, which
is at most 0.8% of P from P = 2,048 up. Below 2,048 the word holds P exactly and the dead band is
16, which matters only at W = 14 between the floor and ``|R|`` of 181 LSB (6% at ``|R|`` of 64,
1.3% at 140). A linear word scaled so that it cannot clamp would give such a bin with ``|R|``
of 140 LSB a pw of about 9 and hold P near the floor, and D would then be the current block's pw
alone.

For example, at W = 12 let a channel go off air so that P in a bin decays to 12,800, and let it
return at full level with pw = 7,680,000 (``|R|`` of about 2,770) and STEP = 128 (a step size of
0.5). Then Pn is about 492,000 and D = 7,680,000, so sb = 23 and the effective step is
``0.5 * 7680000 / 2^23 = 0.46``. The coefficient error shrinks by a factor of 0.54 in that block.
Dividing by the stored P alone would have given a step of about 300, and dividing by Pn about 8,
and either drives W into saturation.

Gain and delay ramp
-------------------

The gain applies to E before the ramp. The ramp multiplies bin k by exp(-j 2 pi k d / 256),
which delays the channel's time signal by d samples. On a 256-point block this delay is
circular, so the first d positions of the inverse output come from its last d positions. Only
delays are allowed, 0 to 31 samples (DELAY_MAX), for two reasons. An advance would wrap the
oldest samples of the block into the end of the kept half, which is always wrong. A delay d
moves the start of the kept half back to position 128 - d of the cancelled block, so the
part of the block that overlap-save leaves valid must begin there (section History
alignment). Each step of d adds 62.5 ns of latency at the line rate, which the latency budget
carries at d = 31.


Saturation flags
================

From release 1.1 the datapath reports every clamp to the host through five sticky bits of
STATUS: RX_SAT, REF_SAT and INV_SAT for the engine's transforms T1, T2 and T3, CANCEL_SAT for
the canceller and OUT_SAT for the output samples. Release 1.0 has none of them and reads the
bits as 0. A flag register is set at the clock edge that loads a clamped value into its
register, and the flags travel to the register file through registers of their own. The
Maewo-OCR interface document, section Saturation bits, gives the block cycles in which each bit
can be set and its behaviour at writes and resets.

The flags go in as an ECO on the layout of release 1.0, and the equivalence check pairs every
register of 1.0 with the resynthesized RTL. Synthesis rebuilds the sums and products of a
module whose logic changes, and those of its neighbours where a new reader joins their inputs,
so the datapath modules of 1.0 keep their logic. They only gain output ports for signals that
they already have (positions, operands, unsaturated sums and valid bits). Three monitors beside
them repeat each clamp test on these signals and hold the flag registers: ``fft_clamp_monitor``
in the engine, ``canceller_clamp_monitor`` next to the canceller and ``output_clamp_monitor``
next to the framer.

.. list-table::
   :header-rows: 1
   :widths: 18 30 24 28

   * - Where
     - Clamp
     - Flag register
     - Counts when
   * - each BF2I and BF2II stage of the engine
     - ``sat_W`` in ``f()`` of any of its four scalers
     - ``u_engine.u_clamp_monitor.g_butterfly[s].clamped``, s = 2m for BF2I and 2m + 1 for
       BF2II of pair m
     - a butterfly cycle at one of the 256 input positions of a transform
   * - each twiddle stage of the engine
     - ``sat_W`` in ``tmul()``, the multiplier's third register stage
     - ``u_engine.u_clamp_monitor.g_twiddle[m].clamped``
     - a word that goes to one of the 256 positions of a transform at the next stage pair
   * - canceller
     - E (step 2), Wn (step 8), Yg (step 9) or Y (step 10)
     - ``u_canceller_monitor.clamped``
     - the stage that the clamp reads from holds a valid bin, and for Wn the coefficient is
       written back
   * - framer
     - ``sat_12`` of an inverse output sample
     - ``g_output_flag.u_output_monitor.clamped``, built only for W above 12
     - a kept sample (odd stream position of T3) outside the clearing pass

Only the samples of a transform count. The engine shifts through idle cycles, and its
butterflies then combine stale words, so a butterfly stage flags a clamp only in the second
half of a 2 DELAY window, where the scaled sum and difference are used, and only at the input
positions 0 to 255 counted from the first marker. The position counter runs on through idle
cycles, so the monitor keeps a flag for each stage (``g_butterfly[s].previous_valid``) that
tells whether the position before was one of those 256. Position 0 comes with the first marker,
and every later position counts while that flag is set and the counter has not wrapped to 0.
Every stage flag is a single bit, and the engine finds the transform's kind in the cycle in
which the flag is set. For a butterfly stage the kind is the low two bits of the tag that the
stage holds. The stage loads that tag at the end of position 0, which is always a fill cycle,
so in the cycle after a butterfly cycle the tag is still that of the clamping transform, also
when T1, T3 and T2 follow back to back.

BF2II turns its last quarter by swapping the input rails before the sums, and the turn only
permutes the four sums. The monitor therefore tests the sums of the plain and of the swapped
rails and selects them by the quarter bit of the position. It does not read the stage's own
turn signal, because a second reader of that signal makes synthesis rebuild the stage.

A twiddle stage can't take the kind from its own tag, because that tag switches to the next
transform while the last three words of a back-to-back one are still in the multiplier. Its flag
is loaded with the multiplier's output word, which then sits at the input of the next pair's
BF2I stage, and the monitor follows the positions of that stage. The flag is loaded only for a
word that goes to positions 1 to 255 of a transform there, that is while that stage's position
is one of the 256 and below 255. The first word of a transform is turned by exponent 0, which
can't clamp, so it needs no test. Words between transforms never load the flag, so it also stays
known in a four-state simulation after a reset. In the cycle in which the flag is set, the
engine takes the kind from the tag that the BF2I stage holds. For example, a T1 that clamps only
in twiddle 0 at position 255 and is followed at once by T3 sets RX_SAT: when the flag is set,
twiddle 0 already carries the tag of T3, but BF2I of pair 1 is at position 255 and still holds
the tag of T1.

The canceller's flag register runs on core_clk, not on the canceller's gated clock. Every clamp
term is qualified by the valid bit of its stage, and the gated clock runs at every edge after a
cycle in which a bin is valid in any stage, so at the edges that the gated clock skips the flag
loads 0, which it already holds. The flag therefore has the same value in every cycle as it
would have on the gated clock. The monitor tests E on X and the estimate, Yg on the error and
gain registers in the stage that scales the error, Wn on the sum before saturation and Y on
the rounded product of the ramp multiplier. Its product of error and gain is the canceller's
own, which synthesis shares, and it compares the product with the limits of the rounded value
(``(2^(W-1) - 0.5) x 256`` and ``(-2^(W-1) - 0.5) x 256``, which is 2047.5 x 256 and
-2048.5 x 256 at W = 12), so no second adder is needed.

Any scaler can clamp. A stage that halves clamps only on the exact difference 2^W - 1 (4095 at
W = 12, full scale positive minus full scale negative), which rounds up to 2^(W-1). The
unscaled stages, BF2I in a forward transform and BF2II in an inverse one, therefore clamp
first. A canceller bin in bypass or outside both channels runs with Wc = 0, a gain of 1 or 0
and no ramp, so it never clamps. With W = 12 the inverse output has 12 bits already, so the
framer never clamps, the output monitor is not built and OUT_SAT stays 0. On maewo_ocr14 the
monitor is built and OUT_SAT is live (section Derivative maewo_ocr14, Output path).

The engine's monitor sorts the flags of the eight butterfly and three twiddle stages by kind
and ORs them into one registered three-bit vector (``u_engine.u_clamp_monitor.clamp_kind``).
The register file registers the five flags once more at its input (``saturation_flags``) and
then sets the sticky bits exactly as it sets DAC_UNDERFLOW and ADC_OVERFLOW. The engine lies in
the north band and the register file near the centre of the core, so the path has a register
at each end. Counted in core clock edges from the edge that loads the clamped value:

.. list-table::
   :header-rows: 1
   :widths: 20 40 28 12

   * - Source
     - Clamped value loaded into
     - Flag registers on the way
     - Edges to the bit
   * - engine butterfly stage
     - the stage's output register, or the register that takes its delay-line write
     - stage, engine, register file input
     - 3
   * - engine twiddle stage
     - the multiplier's output register
     - stage, engine, register file input
     - 3
   * - canceller
     - error (stage 6), gained output (stage 7), coef_ram write data (stage 9) or ramp
       output (stage 10)
     - canceller, register file input
     - 2
   * - framer
     - out_half_ram write data
     - output, register file input
     - 2

For example, a transform whose first sample is in the engine input register in cycle t can clamp
from cycle t + 129, when input position 128 reaches the first butterfly cycle of stage 0, to
cycle t + L + 253, the last butterfly cycle of stage 7. The clamped words are in their registers
one cycle later, and the engine's bit is set from t + 133 to t + L + 257. For T1 of block n
(t = 4, section Per-block schedule) that is cycles 137 to 534 of the block.

The monitors' registers are reset with the datapath. The register file's input register and
the sticky bits are reset by rst_n alone, and the register file drops the flags while the fence
is up or the clearing pass runs, so a soft reset keeps the bits and records no clamp of its own
sequence.


Per-block schedule
==================

Block n uses input samples x[128(n-1)] to x[128n+127], oldest first. It starts when
x[128n+127] is stored and at least S cycles have passed since the previous block start. The
engine runs three transforms per block, back to back.

Cycle numbers count from the block start (cycle 0, the cycle of the block_start strobe). A
value is said to be in cycle t when the register holding it is loaded at the clock edge that
starts cycle t. The sequencer steps a slot counter s from 0 to 767. Every source RAM gets its
read address registered at the end of slot cycle s, so the address is at the macro pins in
cycle s + 1, the data is in the wrapper's output register in cycle s + 3, and the engine
input register holds it in cycle s + 4.

.. list-table::
   :header-rows: 1
   :widths: 12 16 38 34

   * - Slots
     - Engine input
     - Transform
     - Engine output goes to
   * - 0 to 255
     - 4 to 259
     - T1(n), received block from rx_block_ram, forward
     - spectrum_ram (X of block n, address p)
   * - 256 to 511
     - 260 to 515
     - T3(n-1), reorder_ram in natural order, inverse
     - out_half_ram, odd stream positions only
   * - 512 to 767
     - 516 to 771
     - T2(n), reference block from history_ram, forward
     - canceller, then reorder_ram (Y of block n, address k)

The samples in rx_block_ram, out_half_ram and history_ram are 12-bit pairs
({8'b0, I[11:0], Q[11:0]}), and both T1 and T2 take them into the engine sign-extended to W bits
(section Input and output scaling).
The inverse of block n runs in the next block because Y(n) is complete only at about cycle
516 + L + C + 255, too late for the slot at 256.

Block spacing S
---------------

Three limits set S. The engine takes 768 input cycles per block, so S >= 768. The throughput
requirement allows at most 840 cycles, and the fast-rate run needs a block every 836.4 cycles
(rx_clk at 35.2 MHz, 128 samples of 2 rx_clk cycles each, times 115/35.2), so S <= 836.

The reorder_ram read of bin k by T3(n) must follow its write by T2(n). Let C be
CANCEL_LATENCY, the cycles from the engine's output of stream position p to the cycle in which
the reorder_ram write of bin br8(p) is at the macro pins. Then

* bin k is written in cycle 516 + L + C + br8(k),
* bin k is read in cycle S + 257 + k (address at the pins for slot 256 + k),

and the write must come in an earlier cycle. For 8-bit bit reversal br8(k) - k is at most 225
(at k = 15, br8(15) = 240). So
``S >= 516 + L + C + 225 + 1 - 257 = 485 + L + C``.

With L = 273 and C = 11 this gives S >= 769, so the engine bound and the reorder bound nearly
coincide. The design uses S = BLOCK_SPACING = L + C + 493 = 777, which leaves 8 cycles on the
reorder bound and 59 cycles below the 836-cycle fast rate. The sequencer refuses to elaborate
with S below 768 or above 836. At S = 768 the reorder read and write of bin 15 meet, and the
canceller's assertion fires in simulation. At the line rate a block comes every 920 cycles,
so S only binds when samples are waiting.

History copy window
-------------------

history_ram has one port. T2(n) reads it at one word per cycle, with the addresses at the pins
in cycles 513 to 768, and nothing else may use it then. In block n + 1, once T3(n) has written
its last kept word into out_half_ram, the framer copies that half (y[128n] to y[128n+127]) into
the history. It uses the out_half_ram read port in the cycles that the DAC feed leaves free, and
writes each word 4 cycles after it issues the read. The last kept word (stream position 255)
leaves the engine in cycle 515 + L = 788 and is written in cycle 789, after the T2 reads have
ended. The copy takes 128 words plus at most about 25 cycles lost to the DAC feed, and ends near
cycle 950, long before the next T2 reads at S + 513 = 1290. A guard in the framer also holds the
copy back around the T2 reads, so no copy write can meet a T2 read even with a different L.
Starting the copy when the T2 reads end would read words that T3 has not written yet once L
passes about 285, so the copy start is tied to T3's last write and not to T2.


History alignment
=================

The history RAM holds output sample y[j] at address j mod 512, so it spans 512 samples or
32 us. The reference block of T2(n) is

``ref[i] = y[128(n-1) - HIST_LAG - BULK + i]``, for i = 0 to 255,

with HIST_LAG = 352 and BULK the block's BULK_DELAY (0 to 143). y[j] is 0 for j < 0. The
received block of block n starts at x[128(n-1)], so the reference lags the received block by
H = 352 + BULK samples.

When T2(n) runs, the history holds output halves up to y[128(n-1) - 1]. The newest word that
T2(n) needs is y[128(n-1) - 97] (BULK = 0) and the oldest y[128(n-1) - 495] (BULK = 143), and
both lie in the 512 words present.

The echo in x[i] is y[i - D0 - A], where D0 is the chip's pin-to-pin latency in samples at
DELAY = 0 and A is the board's antenna path from the DAC pins back to the ADC pins. DELAY does
not change D0, because the ramp changes what y[j] holds, not when y[j] is played. With a lag
difference dL = D0 + A - H and an echo response of length Le samples, block position t of the
cancelled block is free of circular wrap for t >= dL + Le - 1. The kept half with DELAY d
starts at position 128 - d, so

``dL + Le <= 129 - d``, which is 98 samples (6.1 us) at d = 31.

The host therefore sets ``BULK_DELAY = D0 + A - 352 - m``, where m is a few samples of margin
for the early part of the echo response, limited to 0 to 143. With D0 = 380 samples (from the
latency budget) and m = 4, a board path of up to 119 samples (7.4 us) can be aligned, and
BULK_DELAY values below 24 serve no board path. The Maewo-OCR integration notes give the
procedure.


Playback
========

y[j] is pushed into the DAC FIFO one per ADC sample arrival, with x[255 + PLAY_LEAD + j], where
PLAY_LEAD = 120 samples. Playback therefore starts with the arrival of x[375], in block 1, and
each word then trails the start of its block by the same number of samples, whatever the ADC
stream did before. Because the pushes follow the ADC arrivals, the latency in samples is
constant, and a gap in the stream or a change of rate moves the block starts and the pushes
together. In time, a gap of G sample periods delays the output of the samples received in the
375 before it by G periods, since their pushes wait for the later arrivals. The latency limit at
DELAY = 31 therefore holds for gaps of up to 4 sample periods (25.97 us at 380.5 samples), and a
longer gap counts as a loss of input.

Output word y[128n + m] (m = 0 to 127) is inverse position t = 128 + m of T3(n), which runs in
block n + 1. Its stream position is p = br8(128 + m) = 2 br7(m) + 1, so the odd positions are
the kept half. It leaves the engine in cycle B(n+1) + 260 + L + p, where B(n+1) is the start
of block n + 1, and is written into out_half_ram one cycle later, in cycle

``B(n+1) + 262 + L + 2 br7(m)``.

A playback pop in cycle c reads out_half_ram at the pins in cycle c + 1 and pushes in cycle
c + 3. Block n + 1 starts 2 cycles after the arrival of x[128n + 255], and the pop of
y[128n + m] comes PLAY_LEAD + m arrivals after that one, so at ``(PLAY_LEAD + m) P`` cycles
within about 4 cycles of pop jitter, where P is the sample period in core cycles. Every word must
be written before it is read, so

``PLAY_LEAD P >= 2 + 262 + L + max over m of (2 br7(m) - m P) + pop jitter``.

The maximum is at m = 7 (p = 225), and the bound grows as P shrinks: 173.7 cycles of the maximum
at the line rate (P = 7.19), 178.3 at 35.2 MHz (P = 6.53) and 181.5 at P = 777 / 128 = 6.07, the
fastest rate at which blocks keep up with the samples (rx_clk at 37.89 MHz). The count is derived
there, so it holds at every rate from the line rate up and across a change of rate. With L = 273
the bound is 718.5 cycles plus the jitter, or 118.4 sample periods of 6.07 cycles. The design uses
PLAY_LEAD = 120, about 6 cycles above the bound with its jitter at that rate and 148 cycles above
it at the line rate. The sequencer refuses PLAY_LEAD outside 2 to 127 at elaboration, since the
count runs in block 1 and arms on the arrival before the first push. A word is overwritten two
blocks later, more than 500 cycles after its push.

The bound takes arrivals P cycles apart, which holds while core_clk runs without a stop.

The rx side starts reading the DAC FIFO only once it holds at least 2 samples, after every
reset, and then reads one sample per two rx_clk cycles without a gap. A push can arrive up to
one core cycle later against rx_clk than the block schedule suggests, because ADC samples
cross into the core with one cycle of uncertainty. Starting at a level of 1 would turn such a
late push into an empty slot, a sample lost and every later sample sent one period late
while the history addressing stays the same. At 6 MHz this is a phase error of 135 degrees in
the learned coefficient. The level of 2 gives one sample period (62.5 ns) of slack and costs
that much latency. If the FIFO is ever empty at a read slot, the rx side sends a zero sample,
sets STATUS.DAC_UNDERFLOW, which stays set until the host clears it, and waits again for a
level of 2.


Latency budget
==============

The limit is 26 us from ADC pin to DAC pin, set by the guard interval of the single-frequency
network. The rows follow sample x[128n], the first new sample of a block, at the line rate.
Cycle figures are core cycles of 8.696 ns.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Part
     - At DELAY = 0 (us)
     - At DELAY = 31 (us)
   * - capture, assembly and ADC FIFO into the core (estimate)
     - 0.15
     - 0.15
   * - wait for the other 127 samples, 127 x 62.5 ns
     - 7.94
     - 7.94
   * - the 128 samples of the next block, 128 x 62.5 ns
     - 8.00
     - 8.00
   * - PLAY_LEAD, 120 x 62.5 ns, to the pop of y[128n]
     - 7.50
     - 7.50
   * - DAC FIFO start level of 2 samples
     - 0.06
     - 0.06
   * - DAC FIFO crossing, launch and pad (estimate)
     - 0.14
     - 0.14
   * - delay ramp, d x 62.5 ns
     - 0
     - 1.94
   * - total (estimate)
     - 23.79
     - 25.73

The three core rows add up to 375 samples (23.44 us) and follow from the playback rule, so they
hold in samples at every rate. The port rows are estimates. The bypass run (DELAY = 0, line rate)
measures 23,750 ns from pin to pin, the same for every compared sample, so the port rows take
about 0.31 us together and about 0.3 us of margin remains at DELAY = 31 (25.69 us, or 25.72 us
at 380.5 samples). The FIGURE latency_ns lines of the workload and max_delay runs replace the
total. In samples, the pin-to-pin latency at DELAY = 0 is D0 = 380 samples, or 380.5 when the
DAC's I cycles start one rx_clk cycle later against the ADC's, which each reset sets anew.


Parameter changes
=================

Host writes go to a shadow set. A write to COMMIT copies the whole shadow set in one core cycle
into a pending set and sets STATUS.COMMIT_PENDING. At the next block start the pending set
becomes that block's set, APPLIED_BLOCK takes the block number and the flag clears. The framer
applies BULK_DELAY at that block's T2 and the canceller the rest at that block's first bin, each
by the block number that travels with the data. The sequencer keeps two slot copies of the
active set, indexed by the block number's least significant bit. The slot of block n is loaded
one cycle after its start and holds until block n + 2 starts, which is after the last canceller
write of block n (about cycle 1,060). So a later take never changes a block in flight and a
block never mixes two parameter sets. Same-cycle cases are specified in the Maewo-OCR interface
document, section Ordering where requests meet.

The canceller's read-modify-write of W and P for bin k in block n is written back long before
block n + 1 reads bin k, because blocks are at least S cycles apart and the loop is 8 cycles
deep (read at the pins one cycle after the engine output, write-back 9 cycles after it). An
assertion checks this for every bin.


Memories
========

All nine memories are IHP kit macros behind wrappers that tie A_DLY and B_DLY to 1 and give
the BIST inputs to the memory self-test (section Memory self-test). Every SRAM output is registered directly at the macro, because its
clock-to-output takes about 5.3 ns (two-port) or 6.5 ns (history_ram) of the 8.7 ns period
at the slow corner. A read is therefore two cycles from address to data. A two-port macro
has no collision handling, and the Maewo-OCR interface document states per RAM why a read and
a write never meet on one address.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Instance
     - Macro
     - Unit
     - Contents
   * - rx_block_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - framer
     - the last 256 received samples, circular, address i mod 256
   * - delay128_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - fft_engine
     - delay-feedback line of stage 0, 128 words
   * - delay64_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - fft_engine
     - delay-feedback line of stage 1, 64 words
   * - spectrum_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - canceller
     - received spectrum X of the current block, stream order p
   * - reorder_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - canceller
     - output spectrum Y, written at bin k, read in natural order by T3
   * - out_half_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - framer
     - two halves of 128 output samples, ping-pong on the block number
   * - coef_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - canceller
     - complex coefficient W per bin, Q2.14 per rail
   * - power_ram
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - canceller
     - smoothed reference power P per bin
   * - history_ram
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - framer
     - sent samples y[j] at address j mod 512, 32 us

The canceller reads coef_ram and power_ram only for bins that update, and spectrum_ram only for
those and for bypassed bins. A bin in no channel reads nothing and runs with zero in place of
X, Wc and P, which its gain of 0 leaves unused (section Bin classes).

Accesses per block
------------------

The table gives the cycles in which each port is enabled, per block and in the clearing pass. They
follow from the per-block schedule and the Maewo-OCR interface, section Two-port SRAMs. U is the
number of bins that update, those in channel 0 or channel 1 (192 with the default bins), and 0 in
bypass. The clearing pass writes with its 9-bit address, so a 256-word memory is written twice
over. While the datapath reset is held, no port is enabled.

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - RAM
     - Writes per block
     - Reads per block
     - Clearing pass
   * - rx_block_ram
     - 128, one per new sample
     - 256, T1
     - 512 writes
   * - delay128_ram, delay64_ram
     - 768, three transforms
     - 768
     - none
   * - spectrum_ram
     - 256, the output of T1
     - U, or 256 in bypass
     - 512 writes
   * - coef_ram, power_ram
     - U
     - U
     - 512 writes
   * - reorder_ram
     - 256, every bin of T2
     - 256, T3
     - 512 writes
   * - out_half_ram
     - 128, the kept half of T3
     - 256, 128 for playback and 128 for the history copy
     - 512 writes
   * - history_ram (one port)
     - 128, the history copy
     - 256, T2
     - 512 writes

A block's accesses run from cycle 1 to cycle 1,055, past the start of the next block at the
line rate, so these counts hold per block and not between two block starts. The ADC samples
written into rx_block_ram between the clearing pass and block 0 come on top of its 512 writes.

The timing figures of the macros come from the kit's Liberty models, which are abstract, so
every SRAM figure here is an estimate.


Memory self-test
================

Release 3.0 adds a memory built-in self-test (MBIST) that tests all nine macros at speed on
core_clk through their own BIST ports. The host or the tester starts it over SPI, waits about
0.45 ms and reads the result from four registers (Maewo-OCR interface, section Registers). The
pins are those of release 2.0. One controller (mbist_controller) steps the test, and a small
collar in each SRAM wrapper (mbist_collar) registers the controller's command next to the macro,
drives the macro's BIST inputs and compares the registered read data.

Algorithm
---------

Each macro gets March C- twice, first on a solid data background and then on a checkerboard.
The six elements run back to back, and every address of every element takes one cycle for each
operation, so a macro of N words takes 10N cycles per background.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Element
     - Order
     - Operations at each address
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

"Up" runs from address 0 to N - 1, "down" from N - 1 to 0. A read and the write that follows it
at one address take two consecutive cycles. On the solid background, 0 is the all-zero word and
1 the all-one word. On the checkerboard, 0 at address a is the word whose bit j is
(j + a) mod 2, so 0xAAAAAAAA at even addresses and 0x55555555 at odd ones (0xAAAA and 0x5555
in power_ram), and 1 is its complement. The two backgrounds together put every bit next to a
neighbour of the other value in the word and in the next address, and March C- itself finds
stuck-at, transition, coupling and address decoder faults. The checkerboard alternates between
logical neighbours (bits j and j + 1, addresses a and a + 1). The kit does not document the
physical order of rows and columns, so we claim nothing about physical neighbours. Two
addresses that alias in the decoder that both ports share are reported at the second of them
that the test reads, at bit 0. A fault in the decoder of one port alone is found, but which
address, element and bit it is reported at depends on the fault.

A two-port macro is written through port A's BIST inputs and read through port B's, the
directions that the function uses. history_ram uses its one port for both. The byte mask
inputs are held at all ones, A_BIST_REN and B_BIST_WEN of the two-port macros at 0, and each
port's BIST_WEN or BIST_REN is driven from the same register as its BIST_MEN. The data inputs
take only two values in any word, one for the even and one for the odd bits, so the collar
drives them from two registers, and one address register serves both ports. That leaves 12
timed nets per two-port collar and 14 for history_ram, about 110 in all, which each need hold
padding as the functional inputs do (up to 1.02 ns at the slow corner, 0.38 ns at the fast one).

Order and run time
------------------

The macros are tested one at a time, in index order, with no gap between them. Only one macro
is accessed in any cycle, so the test draws one macro's access current on top of the idle
logic, well below the functional workload, in which the engine's delay lines, the framer and
the canceller access several macros at once. The fixed order also fixes which fault the
first-fail registers report when several macros fail.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 20

   * - Index
     - Macro
     - Words
     - Access cycles
   * - 0
     - rx_block_ram
     - 256
     - 5,120
   * - 1
     - delay128_ram
     - 256
     - 5,120
   * - 2
     - delay64_ram
     - 256
     - 5,120
   * - 3
     - spectrum_ram
     - 256
     - 5,120
   * - 4
     - reorder_ram
     - 256
     - 5,120
   * - 5
     - out_half_ram
     - 256
     - 5,120
   * - 6
     - coef_ram
     - 256
     - 5,120
   * - 7
     - power_ram
     - 256
     - 5,120
   * - 8
     - history_ram
     - 512
     - 10,240

The kit's datasheet asks for one idle clock edge, with MEN and BIST_MEN at 0, before and
after every change of a port's BIST_EN, and the Liberty models have no timing check on that
pin. So BIST_EN changes only twice per test, at all nine collars together, and each change has
idle cycles around it. The macro under test is selected by its BIST memory enables alone.
Counting the first cycle of the hold state as cycle 0, the controller's command register
holds:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Command
   * - 0
     - BIST_EN on, no access
   * - 2 to 51,201
     - the 51,200 accesses, macro 0 first
   * - 51,204
     - BIST_EN off
   * - 51,206
     - the last read's result is recorded, DONE is set at the end of this cycle

The sequence leaves the hold state at the end of cycle 51,207 (if CONTROL reads 0), so the
macros have seen BIST_EN at 0 for three clock edges before the clearing pass makes its first
functional access. The datapath reset holds every functional memory enable at 0 from the first
cycle of the hold state to the end of it. The test therefore holds the sequence in the hold
state for 51,208 cycles (445.3 us at 115 MHz). Seen from the host, a test runs from the write
of START through the fence (a few rx_clk cycles), the test itself, the clearing pass (512
cycles) and the rx side's restart, about 0.45 ms in all.

What the chip does meanwhile
----------------------------

A test runs inside the soft reset sequence (section Resets). A write of START makes the
sequence leave the idle state as a non-zero CONTROL does. The test starts in the first cycle of
the hold state, in which the datapath is in reset and the FIFO pointers are clear, and the
sequence leaves the hold state only when the test has ended and CONTROL reads 0. If the START
write finds the sequence already in the hold state (under a non-zero CONTROL), the test starts
in the cycle after the write. The wake state
then runs the clearing pass, which writes every memory that the datapath reads before it writes
it, and the rx side restarts. So during a test the ports behave as in a datapath reset: ADC
samples are dropped, the DAC data and frame lanes are 0 while dac_clk runs, STATUS.DP_IN_RESET
reads 1, and the FIFO events are not recorded. After it the first sample accepted is x[0], and
BLOCK_COUNT, BLOCK_CYCLES and BLOCK_CYCLES_MAX start again from 0. The register file stays
accessible throughout. A test needs rx_clk running to pass the fence and resume states, as
every soft reset does.

Results
-------

A read compares all bits of the registered read data with the expected word. The collar reports
a mismatch and the lowest failing bit to the controller, which sets the macro's bit in
MBIST_RESULT. Only one collar has a result in any cycle, so the nine result outputs are
combined by OR into one bus of six lines (mismatch and bit). The controller also keeps the first failing read of the test: its macro, address,
bit, element, background and the expected value of that bit. The test always runs to its end,
so MBIST_RESULT names every failing macro. STATUS of the self-test (MBIST_STATUS) has BUSY from
the START write until the test ends and DONE from the end of the test until the next START or
rst_n. A result reads 0 until the test finds a fault and is final when DONE is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step of one access
   * - c
     - the controller's command register holds the access
   * - c + 1
     - the collar's command register holds it at the macro's BIST inputs, and the macro takes
       it at the edge that ends this cycle
   * - c + 2
     - the macro took it at the edge that started this cycle, and its read data settles
       before the read register takes it at the edge that ends this cycle
   * - c + 3
     - the wrapper's read register holds the data, the collar compares it
   * - c + 4
     - the collar's result register holds the mismatch and the failing bit
   * - c + 5
     - the controller has recorded the result

Size
----

The controller and the nine collars add about 2,200 cells with 380 registers: the controller 398
cells (154 registers), a two-port 32-bit collar 207 (25), power_ram's 119 (24) and history_ram's
212 (27), from a synthesis of the self-test alone. Seven wrappers also keep the 8 bits of their
read register above the function's 24, which synthesis dropped in release 2.0 and the compare
needs. Those 56 bits take the collar's gated clock, so they stay still outside a test. Hold
padding of the BIST inputs adds about 110 to 190 cells. The placed utilization of the core
rises from 57.2% to about 58.5%, inside the outline of release 1.0.

Clocks, timing and scan
-----------------------

The BIST clock pins (A_BIST_CLK, B_BIST_CLK) are tied to the macro's clock net in the wrapper,
so they are sinks of the same clock tree leaf as the functional clock pins and count in the
skew figure. Inside the macro, BIST_EN selects between the BIST and the functional pins,
clock included. Both clock pins carry the same edge, so the switch does not glitch, and the
collar switches BIST_EN only in the idle cycles before the first access and after the last.
The Liberty models give the read data's timing only from the functional clock pin, which here
is the same net.

Every path of the test runs between registers on core_clk in one period and has no timing
exception: from the controller to the collars (up to about 1.8 mm across the core, about 2 ns
of the 7.6 ns left after uncertainty, skew and derate), from each
collar to its macro's BIST inputs, from the macro to the wrapper's read register (the functional
read path), from that register through the compare to the collar's result register, and from
there back to the controller. The controller stands in the upper band beside the register file,
so that its result registers are near the registers that the host reads. The command bus (18
lines) and the result bus (6 lines) reach the lower band through the mouths of the spine gap. The comparator loads only the read register, never the macro's
outputs, so history_ram's long clock-to-output path is unchanged. Only the collar's command
and result registers and the controller switch during a test. Behind clock gates that open
only while a test runs, they stay still in the functional workload. Their reset value and the
last command of a test have every BIST memory, write and read enable at 0, because the Liberty
charges the BIST clock pin on every edge at which BIST_WEN or BIST_REN is 1, whatever BIST_EN
is (up to 0.9 mW for the nine macros). The comparator sees the read register through AND
gates that only the test opens, so functional reads do not toggle it.

In shift mode, scan_en forces every collar's BIST_EN and its BIST memory, write and read enables
to 0, so the macros see their functional pins. When scan_en falls for capture, the collar registers hold shifted
data, and capture cycles can access a macro through its BIST inputs. Memory contents are
undefined after a scan test, as they are after power-up, and rst_n with its clearing pass
prepares the chip for functional use.

Floorplan
=========

Size
----

The macro area is 0.811 mm2: seven 702.83 x 136.97 um two-port macros (0.674 mm2), one 419.95 x
136.97 um (0.058 mm2) and one 416.64 x 191.34 um (0.080 mm2). The floorplan script takes the
standard-cell area after the scan swap (a scan flop takes 64 against 49 um2), adds the macros
and divides by the starting utilization of 56%. At W = 12 synthesis gives about 34,950 standard
cells and 0.623 mm2 after the swap, so

``core area = (0.623 + 0.811) / 0.56 = 2.56 mm2``, a square core of 1,600 um,

which rounds up to 424 rows of 3.78 um, a core of 1,602.72 um a side (3,339 sites of 0.48 um).
The core sits 362.88 um inside the die edge (70 um seal ring, 70 um bond pads, 180 um pad cells
and 42.88 um for the core ring and pad wires), so the die is 2,328.48 um a side. Placement
repair adds buffers, and the placed design stands at 57.2% (run record 02).

Macro rows
----------

Two 702.83 um macros leave less than 200 um of a 1,602.7 um row, so no row can take a third.
The macros stand in four rows of two, and the logic lies in two bands between them.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Row, north to south
     - Macros, west to east
     - Pins face
   * - north edge
     - delay128_ram, delay64_ram
     - south, into the upper band
   * - upper band
     - engine, framer input side, ADC FIFO at the west end, SPI and register file under the
       north gap
     -
   * - spine, upper half
     - rx_block_ram, history_ram
     - north, into the upper band
   * - spine, lower half
     - spectrum_ram, reorder_ram
     - south, into the lower band
   * - lower band
     - power_ram alone at the west end, canceller, output side of the framer, DAC FIFO at
       the east end
     - power_ram north, into the lower band
   * - south edge
     - coef_ram, out_half_ram
     - north, into the lower band

Every macro keeps its pins on one long horizontal edge (Metal2 shapes at the bottom edge in
R0), so macros are placed R0 when their pins face south and MX when they face north. The two
spine rows stand back to back, so no pins face each other. Each row leaves a gap of about 197
um at the centre of the die, and the gaps line up. The north gap lies under the clock, reset
and SPI pins and takes the SPI and register file logic, the spine gap carries the signals
between the bands (engine output, reorder write, history read, channel parameters, clocks, scan
and control) and holds no standard cells, and the south gap takes the test and control logic
under the test pins. The column of macro heights is 137 + 191 + 137 + 137 = 602 um, which
leaves about 1,000 um of the core height for the two bands and the halos. The bands come out
about 500 um high each. Each macro has a hard halo of 30 um on its pin edge and 5 um on the
others, and beyond the pin halo a 30 um channel at 50% placement density takes the hold buffers
on every SRAM input. A hard placement blockage covers the spine gap.

Congestion is judged at global routing. The tightest places are the mouths of the spine gap,
where about 280 signals cross between the bands, and the corner east of power_ram where the
canceller meets the power_ram channel.

Pins
----

The ADC lanes and rx_clk are on the west edge at the height of the upper band, with rx_clk in
the middle of its group. The DAC lanes and dac_clk are on the east edge at the height of the
lower band, with dac_clk in the middle of its group. Host, clock and reset pins are on the
north edge with core_clk at its centre, and the test pins are on the south edge. The
Maewo-OCR integration notes list the pads per edge. The floorplan script places macros and
pins by query from these rules, and a check in CI holds the placed design to them
(utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers).


Power grid
==========

The requirements allow Metal1 to Metal5 for signals. The router uses Metal2 to Metal5, since
Metal1 holds the cell pins and rails, and only Metal5 crosses a macro, whose obstructions cover
Metal1 to Metal4. A core ring of TopMetal1 and TopMetal2, 8 um wide with 5 um spacing, is fed
from the VDD and VSS pads of all four edges. Straps of 4 um run on TopMetal1 at a 30 um pitch
and on TopMetal2 at a 60 um pitch. Over every SRAM, Metal5 stripes of 2 um at a 20 um pitch
cross its Metal4 supply pins (VDD!, VDDARRAY! and VSS!), with via stacks up to TopMetal1, so
every macro is fed from the grid above it.

The static IR drop must stay at or under 3% per rail (36 mV at 1.2 V). An early estimate at the
slow corner, with an input activity of 0.2 (225 mW including 22 mW of pads) and the sources at
the four VDD and four VSS pads, gave about 4% on VDD with TopMetal1 straps at a 60 um pitch and
about 2% at 30 um, so the grid uses 30 um. The sign-off run with the activity of the workload
run decides.


Clocking
========

Trees and limits
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 14 14

   * - Clock
     - Root
     - Sinks
     - Insertion
     - Skew
   * - core_clk
     - north centre pad
     - about 6,000 registers and 34 SRAM clock pins (17 functional, 17 BIST)
     - 3.5 ns or less
     - 0.6 ns or less
   * - rx_clk
     - west pad
     - capture registers at the west edge, launch registers at the east edge, FIFO rx sides
     - 3.5 ns or less, 2.5 ns or less at the launch registers
     - 0.5 ns or less
   * - spi_clk
     - north pad
     - SPI frame logic near the north gap
     - no limit
     - no limit

Insertion is measured from the pad at both corners. Setup uncertainty is 0.3 ns on core_clk,
0.5 ns on rx_clk, 3 ns on spi_clk and 0.05 ns on dac_clk, whose source jitter is common to
the clock and the lanes. Hold uncertainty is 0.05 ns on every clock. Setup is checked at the
slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV derates.

The clock report of the flow (make clock-report) gives insertion and skew per clock and edge at
both corners, and the run records keep its figures. Until a tree of the flow meets these
limits, the open items of the sign-off list the best figures.

ADC capture and delay chains
----------------------------

Each ADC lane passes a matched delay chain of kit delay cells before its two capture
registers. A falling-edge register captures the bits launched at the rising edge (bits 11 to
6), and a rising-edge register the bits launched at the falling edge (bits 5 to 0). The ADC
changes the lanes 0.6 to 5.9 ns after each rx_clk edge at the pins, and every lane must keep
0.8 ns of setup and of hold slack, so the constraints use input delays of -0.2 and 6.7 ns.

The hold case is the falling-edge register against a rising data lane, because the input pad
falls much slower than it rises. The constraints give every input a 0.5 ns board edge, and the
pad arcs from the kit's Liberty at that edge are

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sg13g2_IOPadIn, pad to core, 0.5 ns edge
     - Slow corner (ns)
     - Fast corner (ns)
   * - rise
     - 0.10
     - 0.04
   * - fall
     - 0.85
     - 0.56

The falling-edge register sees rx_clk through the pad's slow fall and the whole tree, while a
rising data lane has only its pad's rise. The chain is built from sg13g2_dlygate4sd3_1 cells,
about 0.60 ns each at the slow corner and 0.24 ns at the fast. These cells slow down far more
than the pad and the tree between the fast and the slow corner, so the hold case binds at the
fast corner. There, with about 0.95 ns of tree (estimate), hold with the 0.8 ns margin, the
hold uncertainty and derates needs

``-0.2 + 0.04 + 0.95 chain >= 1.05 x (0.56 + 0.95) + 0.05``, so a chain of at least 1.9 ns
at the fast corner plus the register's hold time, which is about 8 cells.

The setup case is the rising-edge register against a falling lane, half a period later, at
the slow corner. With n cells and about 1.9 ns of tree it needs

``6.7 + 0.85 + 1.05 x 0.60 n <= 15.63 + 0.10 + 0.95 x 1.9 - 0.5``, so about 15 cells at
most.

A timing run on the synthesized rx_port cells without wires, with the tree modelled by
buffers, gives these slacks beyond the 0.8 ns margin (estimates):

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - rx_clk insertion at the rising registers, slow (early / late)
     - Cells
     - Hold, falling register, fast (ns)
     - Setup, rising register, slow (ns)
   * - 1.89 / 2.12 ns
     - 8
     - -0.005
     - 4.22
   * - 1.89 / 2.12 ns
     - 12
     - 0.914
     - 1.73
   * - 2.59 / 2.91 ns
     - 10
     - 0.084
     - 3.68
   * - 2.59 / 2.91 ns
     - 12
     - 0.543
     - 2.44

The design uses 12 cells per lane, about 7.2 ns at the slow corner and 2.8 ns at the fast,
which keeps both sides clear of the margin with room for the real tree and the wires. This is
longer than the 3.8 ns first estimated at the slow corner, because the chain must be sized at
the fast corner. The chains are identical, each capture pair sits next to its pad, and the
data-minus-clock pin-to-flop delay may spread by at most 0.5 ns across the seven lanes. The
per-lane table from the routed database shows every lane's setup and hold slack and the spread
at both corners.

Every ddr_in and ddr_out lane cell has its own clock inverter (sg13g2_inv_2) next to its
registers for the falling edge, and so has the register that switches the DAC lanes off. With
one shared inverter for all 16 falling-edge registers, a trial clock tree put them about 3 ns
behind the rising ones (4.9 ns at the slow corner), and the fall-capture hold then needed 14
delay cells while the rise-capture setup allowed 13, so no chain length met the ADC window.
With local inverters the falling-edge registers are still clocked about 0.75 ns later than the
rising ones at the slow corner, counted from the pad edge that clocks them, because the pad
falls slower. The rx_clk insertion at the rising registers must therefore stay at or under
about 2.6 ns (late, slow corner), or the falling ones pass the 3.5 ns insertion limit.

DAC launch
----------

Each DAC lane, dac_frame and dac_clk is launched by a pair of registers and an XOR
(``ddr_out``). rise_q is loaded on the rising edge and fall_q on the falling edge, and the pin
is rise_q XOR fall_q. Each register loads its new pin value XOR the other register, so only one
XOR input changes at a time. The pin takes bits 11 to 6 at a rising edge and bits 5 to 0 at a
falling edge. dac_clk uses the same structure with the pin value 1 on the rising edge and 0 on
the falling edge, so it is edge-aligned with the lanes. One launch cell sits at each pad with
equal stubs.

The window is -0.5 to +1.5 ns between each lane's switching and its dac_clk edge at the pins,
with 8 pF on every pin. Because the forwarded clock and the lanes are launched alike from the
same rx_clk tree, the timer removes the pessimism of the shared tree, and the derates act only
on the unshared part (the last clock branch, the registers, the XOR, the stub and the 16 mA
pad), about 4.8 ns at the slow corner and 2.0 ns at the fast (estimates). With a clock-select
mux instead, rx_clk would be data at the mux, no common-path credit would apply, and the
derates on the whole 7 ns path from the rx_clk pin would leave a range only about 0.2 ns wide
for the lane delay. The rx_clk insertion at the launch registers is still kept at or under
2.5 ns and matched.

An identical lane and clock path is still centred on zero, and the window is not. A lane that
falls while dac_clk rises is early by the pad's fall-minus-rise gap (about 0.20 ns at the
slow corner and 0.34 ns at the fast into 8 pF), by the XOR's own gap and by the derates, and a
lane that rises while dac_clk falls is late by the same amounts. The early side misses
-0.5 ns, so the seven data and frame lanes carry an added delay that dac_clk does not. Each
launch cell is a kit XOR (sg13g2_xor2_1), then a chain of DELAY_STAGES sg13g2_dlygate4sd2_1
cells (2 for the lanes, 0 for dac_clk), then a sg13g2_buf_8 that drives the pad. A timing run
on the synthesized launch cells without wires or clock tree gives these worst slacks against
the window (estimates):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Launch path after each XOR
     - Slow corner (ns)
     - Fast corner (ns)
   * - straight into the pad
     - -0.73
     - -0.26
   * - buffer, no added delay
     - -0.35
     - -0.11
   * - buffer, lanes with about 0.4 ns added (slow corner)
     - +0.13
     - +0.085

A second trial with a 0.4 ns lane delay on the placed design and a first, untuned clock tree
gave early offsets of -0.42 to -0.59 ns on rising edges and late offsets up to +1.35 ns on
falling edges at the slow corner (-0.43 to -0.55 and up to +0.87 ns at the fast). Five lanes
still missed the early edge by up to 0.14 ns, because that tree clocked the lane launch cells
0.1 to 0.45 ns after the dac_clk pair, and later still on the falling edge. The eight launch
cells must therefore be matched in the clock tree. The RTL has DELAY_STAGES = 2 on the lanes,
about 0.36 ns a cell at the slow corner and 0.15 ns at the fast (Liberty, estimate). The final
count is set from the slow-corner timing run on the placed design with the flow's own tree, and
the per-lane table from the routed database gives every lane's offset at both corners. The flow
must keep every launch cell and every ADC and DAC delay cell as synthesis wrote it, with no
removal or resizing, because a placement that treated the delay cells as buffers once removed
the ADC chains.


Port clock leaves
-----------------

The tree builder clusters sinks by place and depth, and left to itself it hung the dac_clk
launch pair on an earlier branch of the rx_clk tree than the lane pairs (0.17 ns on the rising
edge and 0.25 ns on the falling edge at the slow corner, run record 03). The clock stage
therefore gives each port group one leaf buffer per rx_clk edge before the tree is built:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Leaf
     - Drives
   * - adc_rise_leaf
     - the seven rising-edge capture registers
   * - adc_fall_leaf
     - the clock inverters of the seven capture pairs
   * - dac_rise_leaf
     - the rising-edge register of dac_clk, and a second buffer that drives the seven rising-edge
       lane registers
   * - dac_fall_leaf
     - the clock inverters of the seven lane pairs, and a second buffer that drives the clock
       inverter of dac_clk

The builder balances each leaf as a single sink, so every register of one group and edge is
clocked from one net. The leaves, the two offset buffers and the nets of every launch and
capture cell are kept out of timing repair. The repair runs in a session with both corners, where
the generated dac_clk gets the slow corner's latency at the fast corner, and it once padded the
lanes between their launch registers and the XOR for hold misses that no single corner has.

The two offset buffers come from the output pads, which rise slower than they fall into 8 pF. A
lane that falls while dac_clk rises is early in its window, most at the fast corner, and a lane
that rises while dac_clk falls is late, most at the slow corner. With one clock arrival for the
whole group, a trial routed layout of run 06, before the offset buffers, had rising-edge offsets of
-0.37 to -0.28 ns at the fast corner and falling-edge offsets of up to +1.35 ns at the slow corner
for the lanes whose launch cells sat at their pads, which left about 0.09 and 0.1 ns of slack.
One buffer behind the rising leaf makes the lanes' rising edges later than dac_clk's, and one
behind the falling leaf makes dac_clk's falling edge later than the lanes'. A buffer slows down
with the corner as the pad does, so both binding sides gain at the corner where they bind, while
the other two sides (rising edge late, falling edge early) have about 0.4 ns to give.

Each launch cell, with its two registers and its clock inverter, is placed next to its pad at
the core edge after global placement, in the same order from the edge inwards for every lane,
and the other loads of each launch register sit behind one buffer, so that every lane's
register drives the same load. The spine macros (reorder_ram and history_ram) reach the east
edge from 964 to 1,325 um, which is the height of the dac_data5 and dac_frame pads, so those two
launch cells sit just below the spine, about 150 and 240 um along the edge from their pads. In
run 06 dac_frame is therefore the latest lane on both late rows (0.170 and 0.178 ns of slack at
the slow corner, against 0.206 to 0.284 ns for the others).

Lane table
----------

The per-lane table (make lane-table, and the hand-off view lane_table.txt) reports, from the
latest stage with a clock tree, the setup and hold slack of every ADC lane beyond the 0.8 ns
margin, the data-minus-clock spread, and every DAC lane's offset from its dac_clk edge at both
edges, at the slow and fast corners, each row marked met or missed. The windows must be met on
the routed layout before the ECO.


Scan and clock gates
--------------------

The logic has clock gates (sg13g2_slgcp_1 behind a wrapper) wherever registers hold their value
for most cycles. The table lists them. Every gate opens through its test input, which scan_en
drives.

.. list-table::
   :header-rows: 1
   :widths: 30 9 39 22

   * - Gates
     - Number
     - Open for
     - Per block, and in the clearing pass
   * - canceller pipeline
     - 1
     - a T2 word, the clearing pass, and until the last bin has drained and its write-back is
       done
     - 267 (256 words and CANCEL_LATENCY = 11), 513
   * - canceller spectrum write
     - 1
     - a T1 word or the clearing pass, and one more cycle to drop the write enable
     - 257, 513
   * - words of the register delay lines
     - 62
     - the cycle in which the write pointer selects the word
     - one word of each line in every cycle, in turn
   * - words of the ADC and DAC FIFOs
     - 16
     - a write into that word
     - one for each write into the word
   * - shadow, pending and active parameter sets
     - 3
     - a shadow write, a commit, a take at a block start
     - one for each such event
   * - parameter slots of the sequencer
     - 2
     - the load of that slot at a block start
     - 1 for the slot of the block's parity, 0
   * - SCRATCH, BLOCK_COUNT, read answer, block number, BLOCK_CYCLES_MAX
     - 5
     - a write, a block start or the datapath reset, a read request, every block start after
       the first, a new maximum or a clear
     - one for each such event, so 1 for BLOCK_COUNT and the block number
   * - memory self-test: controller and the nine collars
     - 10
     - a START until the end of the test, and the core reset
     - 0, 0
   * - framer: rx_block_ram and out_half_ram write registers, T2 base, history write data
     - 4
     - a new sample, a kept output word, the first T3 slot of a block, a history copy, and the
       clearing pass for all but the T2 base
     - 128, 128, 1, 128. In the clearing pass 512 (the rx_block_ram register also for each
       new sample), 512, 0, 512

The gates of the shadow and pending sets, the slots and the canceller are also open while their
reset is asserted. The gates added in release 2.0 are not (BLOCK_COUNT's only through the
datapath reset, which it clears on): their enables are known from the reset on. A bench that
releases the reset itself at a clock edge would otherwise let a register behind an open gate
load its data in that edge, where the chip releases every reset from a register. In a two-state
simulation that starts with the reset already low, a register behind such a gate keeps its
random start value until its gate first opens, since neither a clock nor a reset edge reaches it. Full scan uses four chains from
scan_in[3:0] to scan_out[3:0], stitched by location after the first global placement. They
cover every register of the core_clk, rx_clk and spi_clk domains, about 1,400 registers each at
W = 12. Within a chain the registers of one clock branch (core_clk, or rx_clk or spi_clk behind
its test mux) and edge stay together, with the falling-edge registers at the head, so the
falling-to-rising step needs no latch. Where a chain passes from one branch to another on the
same edge, a lockup latch (sg13g2_dllrq_1, transparent while the launching clock is low) holds
the bit for half a period. The four chains hold four such latches. Neither a chain nor a group
ahead of a lockup latch ends on the first stage of a synchronizer. scan_en reaches the
registers through a buffer tree. Each scan_out passes an AND with test_mode, so the scan
outputs stay low in the functional mode and the 16 mA pads stay quiet. In the RTL, scan_out is
tied low until the chains are stitched.

In shift the test muxes give the rx_clk and spi_clk registers core_clk. Taken straight from the
pad, it reached them up to 0.8 ns before the core registers at the slow corner, since their own
trees are shallower than the core_clk tree. Every functional path from those registers into the
core, such as a synchronizer's first stage or a FIFO word, then missed hold in shift, because
the kit's scan flops check hold at D whatever SCE selects. In run 05 the ECO bought this back
with 800 hold buffers on 106 such D pins, and those buffers also slow the functional crossings.
The clock stage now feeds each test mux through a chain of clock buffers, grown one buffer at a
time until the median arrival of the branch's registers in shift meets that of the core
registers at the slow corner. Buffers slow down with the corner as the tree does, so the branches
stay together at the fast corner too. The chain links themselves need no such care, because
each change of branch passes a lockup latch.

Constraints by mode
-------------------

The constraints are arranged by clock and interface, one file per mode, and every reader takes
the same file: synthesis, each layout stage, sign-off and the hand-off. Placement times the
functional mode, and from the clock tree on every stage times and repairs both modes at the slow
and fast corners, so shift hold is repaired in shift and never by leaving scan_en free in
``func``. dac_clk is a generated
clock at its port that pairs rising rx_clk edges with rising dac_clk edges and falling with
falling, so the timer credits the shared tree. In ``func`` the DAC lanes carry an output delay
of -1.5 ns maximum and 0.5 ns minimum against dac_clk at both edges, the SPI inputs 40 ns after
the falling edge and spi_miso 5 ns before the rising edge. test_mode and scan_en are
case-analysis constants (0). scan_in stays timed in ``func`` at 30% of the core_clk period, while scan_out is constant
low there, held by its AND with test_mode. Each
DAC lane is compared only with the dac_clk edge that comes from the same rx_clk edge (a
multicycle of 0 for setup and -1 for hold), and the opposite-edge pairs are dropped. This
exception inside one clock rests on the testbench check that every DAC lane transition falls on
a dac_clk edge, at both edges. The crossings between rx_clk, spi_clk and core_clk, and rst_n,
get a maximum delay of one core_clk period without clock latency and no hold check. In ``shift``
every clock is core_clk at 40 ns. scan_in and scan_out take 30% of the period with 8 pF loads,
and the other data ports are false paths there, because scan_en selects the scan input of every
register and the tester watches only scan_out. Every exception has its reason written next to
it.


Derivative maewo_ocr14
======================

maewo_ocr14 is a second part built from the same RTL with 14-bit transform rails. Its design
description defines OCR_RAIL_WIDTH as 14, which the package takes as RAIL_WIDTH, and
OCR_LEVEL_14, which gives the top module the name ``maewo_ocr14``. The function, pins, pads and
registers are those of release 3.0, and so are the nine SRAMs at their sizes, core_clk at
115 MHz (8.695 ns), the modes func and shift and every target, block time and latency among
them. What changes is the rail width, the outline that the larger netlist needs at 56%, and what
the wider words need on the way. Everything else in this specification holds for both parts, with
W = 14 wherever it says W. The ID register reads 0x4F4E on maewo_ocr14 and 0x4F43 on maewo_ocr.

The figures of the layout below come from the first full pass of maewo_ocr14 (run record 35)
and from its later layouts with the power_ram channel and the finer fill (run record 36) and the
power floor per width (run record 37). The fill's smallest metal square is the kit's minimum
filler width of 1.0 um; the record runs of both parts with it gave the figures of their layouts
unchanged (run record 42). None is a release.

Headroom at 14 bits
-------------------

The ADC sample enters the engine at its least significant bit (section Input and output
scaling), so the two added bits are headroom above the ADC's full scale. Every word inside the
transform can grow four times larger (12 dB) before ``sat_W`` clamps it, and the rounding error
stays that of W = 12. The ADC has not grown, though. It clips every sample to -2048 to 2047, and
at 14 bits that clip comes before the transform's for noise.

We count clamps as in section Signal level, with Gaussian noise in both default channels and
200,000 forward transforms at each level. The model check that ``make LEVEL=maewo_ocr14
model-check`` builds prints this table when it runs with ``+level_table +table_step=0.5
+table_transforms=200000`` (about 24 minutes). The last column feeds the transform with samples
clipped to 14 bits instead of 12, as if the converter had the rail's width, which shows where the
transform alone would limit.

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 23 23

   * - Noise, rms per rail
     - LSB rms
     - Transforms whose input holds an ADC-clipped sample
     - Transforms with a clamped value, behind the ADC
     - Transforms with a clamped value, 14-bit samples
   * - -15 dBFS
     - 364
     - 1 in 50,000
     - none
     - none
   * - -14.5 dBFS
     - 386
     - 1 in 33,000
     - none
     - none
   * - -14 dBFS
     - 409
     - 1 in 3,200
     - none
     - none
   * - -13.5 dBFS
     - 433
     - 1 in 980
     - none
     - none
   * - -13 dBFS
     - 458
     - 1 in 240
     - none
     - none
   * - -12 dBFS
     - 514
     - 1 in 29
     - none
     - none
   * - -11 dBFS
     - 577
     - 18 in 100
     - none
     - none
   * - -10 dBFS
     - 648
     - 54 in 100
     - none
     - none
   * - -8 dBFS
     - 815
     - nearly every one
     - none
     - none
   * - -7 dBFS
     - 915
     - nearly every one
     - 1 in 200,000
     - 1 in 100,000
   * - -6 dBFS
     - 1026
     - every one
     - 1 in 10,000
     - 1 in 3,300
   * - -5.5 dBFS
     - 1087
     - every one
     - 1 in 3,700
     - 1 in 680
   * - -5 dBFS
     - 1152
     - every one
     - 1 in 1,200
     - 1 in 200
   * - -4 dBFS
     - 1292
     - every one
     - 1 in 210
     - 1 in 24
   * - -2 dBFS
     - 1627
     - every one
     - 1 in 24
     - 63 in 100

Nothing clipped or clamped from -20 to -15.5 dBFS, and the steps left out here lie between their
neighbours. With the rule of section Signal level (a clamp or clip rarer than one transform in
1,000, stated in steps of 0.5 dB), Gaussian noise in both channels clips at the ADC from
-14 dBFS rms per rail (409 LSB rms). At -13.5 dBFS the rate is already at the limit, one in 980
in this table and one in 900 in a second run that starts at ``+table_from=-14.5`` with the same
options and so draws other seeds. The transform behind the ADC stays below one clamp in 1,000 up to
-5 dBFS, because the clip has already cut the highest peaks. Fed with samples clipped to 14 bits
it would limit at -6 dBFS, 12 dB above the -18 dBFS of the 12-bit rails. So for noise the ADC
limits, and the usable level rises by 4 dB against maewo_ocr, not by 12 dB. The same program at
W = 12 gives the same ADC column, because neither the noise nor the clip depends on W, and its
transform column is the table of section Signal level.

A carrier is different, because its peak is only 3 dB above its rms. The last stage holds 16 A
as before, and at the worst phase it clamps once 16 A passes 8191. The ADC clips a carrier only
at 2047.5 LSB of amplitude (0 dBFS). The model gives these thresholds over 8 bins and 32 phases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Carrier, amplitude per rail at which the transform clamps
     - maewo_ocr14
     - maewo_ocr
   * - on a bin centre, worst phase
     - 511.5 LSB (-12.05 dBFS)
     - 127.5 LSB (-24.12 dBFS)
   * - on a bin centre, best phase
     - 724.8 LSB (-9.02 dBFS)
     - 181.7 LSB (-21.04 dBFS)
   * - half a bin off, worst phase
     - 803.5 LSB (-8.13 dBFS)
     - 200.5 LSB (-20.19 dBFS)
   * - half a bin off, best phase
     - 1124.1 LSB (-5.21 dBFS)
     - 281.6 LSB (-17.24 dBFS)

A single carrier therefore saturates the transform from -12.0 dBFS of amplitude per rail
(-15.1 dBFS rms) at the worst phase, 12 dB below the ADC's clip and 12 dB above maewo_ocr. For a
carrier the transform limits. In rms, a carrier saturates the transform about 1 dB below the
level at which noise clips at the ADC, where on maewo_ocr the gap to noise was 9 dB. A carrier on
top of noise leaves less room for both, as before, and this mix was not computed.

The stated levels of maewo_ocr14, which the model check holds, are -14.0 dBFS rms per rail for
noise, limited by the ADC, and -12.0 dBFS of amplitude per rail for a carrier, limited by the
transform.

Note that the chip records no ADC clip. A clipped sample reaches it as a full-scale one, and
RX_SAT and REF_SAT report only the transform's clamps. On maewo_ocr14 RX_SAT therefore tells of
a carrier above about -12 dBFS, or of noise far into the ADC's clip, and the board must keep noise
below the ADC's full scale by its own means. The testbench's levels of about -26 dBFS per channel
stay far below both limits.

The canceller's power pw is ``|R|^2 >> (2W - 24)`` (section Steps), a shift of 4 at 14 bits and
none at 12, so it stays below 2^24 on both parts and the power word's mantissa and exponent cover
the whole range of either. The floor ``F = 2^(35-2W)``, 128 at W = 14, stands for the same
``|R|`` of 45 LSB as 2,048 at W = 12, so a weak reference learns at the same rate on both parts.
The model check shows both. Its learning case at 12 LSB rms per channel (about -45 dBFS), where
the reference of most bins lies below the floor, leaves a residual of -11.6 dB against the signal
over the last six of 44 blocks at both widths. Its tracking case holds the mean of P over all bins
within 0.92 to 1.02 of the mean pw at every level from the floor to full scale, at both widths.
The lowest ratio, 0.943, is at the floor of W = 14, where the floor shift of step 4 leaves P about
7.5 units below the mean.

Output path
-----------

The inverse transform ends in a 14-bit word per rail whose least significant bit is the DAC's.
The framer passes each kept word through ``sat_12`` alone, with no rounding and no shift, and
writes the 12-bit pair into out_half_ram, where both the playback and the history copy read it.
The DAC lanes and the transmitted-sample history therefore hold exactly the same clamped value,
and the reference of a later block sees what was sent. OUT_SAT is set whenever the clamp changes
a kept sample (section Saturation flags). The output monitor is built only for W above 12, so on
maewo_ocr14 OUT_SAT is live, and on maewo_ocr it stays 0.

The reference model does the same. Its ``output_sample()`` returns ``sat_12`` of the kept word,
counts every sample that the clamp changes and marks the block's OUT_SAT flag, and the model's
history takes the clamped samples.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Inverse output word
     - 14-bit word
     - DAC sample
     - OUT_SAT
     - Lanes, rising then falling edge
   * - +2047
     - 0x07FF
     - 0x7FF (+2047)
     - no
     - 011111, 111111
   * - +2048
     - 0x0800
     - 0x7FF (+2047)
     - set
     - 011111, 111111
   * - +8191
     - 0x1FFF
     - 0x7FF (+2047)
     - set
     - 011111, 111111
   * - -2048
     - 0x3800
     - 0x800 (-2048)
     - no
     - 100000, 000000
   * - -2049
     - 0x37FF
     - 0x800 (-2048)
     - set
     - 100000, 000000
   * - -8192
     - 0x2000
     - 0x800 (-2048)
     - set
     - 100000, 000000

A word beyond 12 bits comes from a gain above 1 on a loud channel, from feedback that is not yet
cancelled, or from the rounding of the transform pair. For example, in bypass an ADC sample at
+2047 can leave the inverse a few LSB higher, because the transform pair is not exactly
transparent (section Signal level). maewo_ocr14 then sends +2047 and sets OUT_SAT, where maewo_ocr
clamps inside its inverse transform and sets INV_SAT.

Word layout of the memories
---------------------------

The memories keep their macros and sizes. Four of them hold engine words of two W-bit rails,
which take 28 of the 32 bits at 14 bits. The others hold 12-bit samples, coefficients or powers,
which do not depend on W. Unused upper bits are written as zero.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Instance
     - Word
     - maewo_ocr14
     - maewo_ocr
   * - rx_block_ram
     - received sample {I, Q}, 12 bits each
     - [23:0]
     - [23:0]
   * - delay128_ram, delay64_ram
     - engine word {re, im}, W bits each
     - [27:0]
     - [23:0]
   * - spectrum_ram
     - received spectrum X {re, im}, W bits each
     - [27:0]
     - [23:0]
   * - reorder_ram
     - output spectrum Y {re, im}, W bits each
     - [27:0]
     - [23:0]
   * - out_half_ram
     - output sample {I, Q} after ``sat_12``, 12 bits each
     - [23:0]
     - [23:0]
   * - history_ram
     - sent sample {I, Q}, 12 bits each
     - [23:0]
     - [23:0]
   * - coef_ram
     - coefficient {Wc.re, Wc.im}, Q2.14 each
     - [31:0]
     - [31:0]
   * - power_ram
     - smoothed power P, exponent [15:12] and mantissa [11:0] (section Steps)
     - [15:0] of 16
     - [15:0] of 16

The memory self-test writes and compares all 32 (or 16) bits whatever W is. The wrappers keep the
read register bits above the function's width on the collar's clock for the self-test's compare,
which makes 4 such bits in each of the four engine-word wrappers and 8 in each of the
three sample wrappers, 40 bits in all against 56 on maewo_ocr.

Multipliers and adders at 14 bits
---------------------------------

The wider rails widen every adder and multiplier of the datapath by two bits per operand. The
butterflies add 15-bit sums instead of 13-bit ones. Each twiddle multiplier forms three real
products of a 15-bit pre-add and a 14-bit twiddle, against 13 by 12 bits. In the canceller the
estimate multiplies the 16-bit coefficient by the 14-bit reference, the gradient and the power
take 14 by 14 bit products, and the step takes the 8-bit STEP times a 29-bit gradient.

No pipeline stage is added. TMUL_LATENCY (3), CANCEL_LATENCY (11) and ENGINE_LATENCY (273) are
the same constants at every W, so S = 777 and PLAY_LEAD = 120 stand, and the block schedule, the
history copy window and the playback of the 12-bit design apply unchanged. Runs 35, 37 and 41
timed it on the layout:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Setup and hold
     - maewo_ocr14, run 35
     - maewo_ocr14, run 37
     - maewo_ocr14, run 41
     - maewo_ocr, run 40
   * - core_clk setup after placement, slow corner, ideal clocks, scan flops, derates and
       uncertainty in
     - +0.17 ns
     - +0.56 ns
     - +0.39 ns
     - +0.84 ns
   * - setup after the clock tree, slow and fast corner
     - +0.18 ns, +0.70 ns
     -
     -
     -
   * - setup after routing, slow and fast corner
     - +0.18 ns, +0.69 ns
     - +0.16 ns, +0.71 ns
     - +0.05 ns, +0.62 ns
     - +0.15 ns, +0.67 ns
   * - sign-off, every mode and corner, extracted parasitics, setup and hold
     - +0.265 ns, +0.050 ns
     - +0.238 ns, +0.056 ns
     - +0.189 ns, +0.039 ns
     - +0.233 ns, +0.062 ns

After placement the worst core_clk path of run 35 ends in the canceller's clamp monitor and that
of run 37, with the power floor per width, in the canceller's twiddle multiplier, 6% of the
period. After routing and at sign-off the worst paths are the DAC lanes' output budgets. At
sign-off the core_clk register paths have +0.601 ns in run 37 and, with the power word, whose
normaliser spans 24 bits, +0.398 ns in run 41 (+0.429 ns on maewo_ocr in run 40), from the
normaliser's bit length to the canceller's clamp monitor. The testbench at 14 bits measures a
block time of 837 cycles and, with playback on a sample count, latencies of 23.751 us (workload)
and 25.688 us (max_delay) in run 41, which equal maewo_ocr's against the limits of 840 cycles and
26 us.

Size and outline
----------------

Synthesis first gave 45,183 standard cells with 6,412 registers (run 35), against 38,564 and
5,931 for maewo_ocr, close to the 45,000 planned. The power floor per width (section Steps)
added 233 cells and 12 registers, to 45,416 and 6,424 (run 37), and the power word and the
playback count 437 cells and 39 registers more, to 45,853 and 6,463 (run 41). After the scan swap
in run 37 the cells take
781,986 um2 and the macros the same 811,107 um2, so at 56%

``core area = (0.782 + 0.811) / 0.56 = 2.845 mm2``, a square core of 1,687 um, or 447 rows.

447 rows (1,689.66 um) are not a whole number of 0.48 um sites, so the floorplan takes 448 rows,
1,693.44 um, which is exactly 3,528 sites. The core is 2.868 mm2, and with the same 362.88 um to
the die edge the die is 2,419.20 um a side (5.853 mm2). The starting utilization is 55.6%, 57%
after placement and 58% after routing. The floorplan script holds each part's row count (424 and
448) with its RTL, so a later netlist keeps the outline.

The RTL of maewo_ocr14 is frozen at the power floor per width (45,416 cells, run 37), with this
outline: a core of 1,693.44 um a side (2.868 mm2) in a die of 2,419.20 um a side (5.853 mm2),
from 55.6% starting utilization on the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - maewo_ocr14
     - maewo_ocr
   * - rows, core side
     - 448, 1,693.44 um
     - 424, 1,602.72 um
   * - core, die area
     - 2.868 mm2, 5.853 mm2
     - 2.569 mm2, 5.422 mm2
   * - height of each logic band
     - about 545 um
     - about 500 um
   * - gap at the centre of the north and south rows
     - about 287 um
     - about 197 um
   * - spine gap, between spectrum_ram and reorder_ram
     - about 219 um
     - about 128 um

The same script builds the floorplan of both parts from the same rules (section Floorplan), with
one channel added for maewo_ocr14 alone (below). The macros stand in the same four rows and
orientations, the engine lies in the upper band and the canceller in the lower one, and
power_ram stands alone at the west end of the lower band. The spine's east macros stand
68.64 um back from the core edge for the DAC launch column, as on maewo_ocr. The extra 90.7 um
of core side widen both bands and every gap, and the spine gap is the one that grows most in
proportion. The pads keep their cells, order and sides. Each edge of
the pad ring is 90.7 um longer, and the script centres the same anchor pads as before (core_clk
and test_mode at the die centre, rx_clk at the height of the upper band and dac_clk at that of the
lower band), so the pad positions and the pin list of maewo_ocr14 are its own. The global route
of run 35 overflowed by 10 tracks on 9 gcell edges, 7 of them at the east end of power_ram, where
the wires between coef_ram's pins and the canceller turn north. maewo_ocr14 therefore has a
30 um channel at half density along that end. Run 36 then overflowed by 5 tracks, one at each of
the spine gap's mouths and at the corners of the DAC launch column, and run 37 by 1 track at
history_ram's corner there, against 4 tracks on maewo_ocr. The detailed router clears them.

Power and IR drop
-----------------

We estimated the power from release 3.0's breakdown by cell group on the workload run, with the
macros and pads unchanged and the registers, the clock tree and the logic grown with the rail.
Registers and the clock tree scale at most by 14/12 and the logic between 14/12 (adders) and
(14/12)^2 (multipliers), which gives about 72 mW. The breakdown of release 3.0 is the sign-off
command's power check on its layout (the final DEF of run 32) and the workload run at the typical
corner, with the configured access energy of history_ram, as run again in run 36. The same check
gave 70.20 mW in run 35, 70.30 mW in run 36 and 70.15 mW in run 37.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group, mW
     - maewo_ocr 3.0
     - Scale
     - Estimate
     - maewo_ocr14, run 37
   * - SRAM macros
     - 22.24
     - 1
     - 22.2
     - 22.27
   * - pads
     - 14.11
     - 1
     - 14.1
     - 14.09
   * - clock tree and gates
     - 5.98
     - 14/12
     - 7.0
     - 6.42
   * - registers
     - 15.86
     - 14/12
     - 18.5
     - 17.44
   * - other logic
     - 8.15
     - 14/12 to (14/12)^2
     - 9.5 to 11.1
     - 9.93
   * - total
     - 66.34
     -
     - 71.3 to 72.9
     - 70.15

The registers rose by 10% and the logic by 22%, less than the scale, because the control, the
FIFOs, the register file, the SPI and the self-test do not widen (the register count rose by 8%).
Every power measure of release 2.0 is kept, because the RTL is the same: the gated register
delay lines with split write buses, the SRAM enables limited to the accesses that a block needs,
the gated canceller, FIFO words and rarely loaded registers, and the DAC launch row. The workload
run passes against the model at 14 bits in run 37, but 70.15 mW is not a release figure, and the
level's limits hold no power goal.

The power grid is that of section Power grid over the larger core, with the same rings, straps
and pitches. Runs 35 and 36 give a static IR drop of at most 0.33% on the worst rail (VDD) with the
workload's activity, against the limit of 3% and 0.30% on maewo_ocr.


Limitations
===========

* The usable input level ends where the forward transform starts to saturate (section Signal
  level). That is -18 dBFS rms per rail for Gaussian band-limited noise in both channels, and
  -24 dBFS of amplitude per rail (128 LSB, -27 dBFS rms) for a single carrier. From release 1.1
  STATUS.RX_SAT and REF_SAT show when it happens (section Saturation flags).
* On maewo_ocr14 the ADC's clip limits noise, from -14 dBFS rms per rail, and the transform
  limits a single carrier, from -12 dBFS of amplitude per rail (section Derivative maewo_ocr14).
  The chip records no ADC clip, so no STATUS bit shows the noise limit.
* BYPASS passes the band through the transform pair, not bit for bit. The error stays within a
  few LSB below these levels (section Signal level).
* The 16 DAC launch registers are never reset (section Resets), so a four-state simulation
  from an unknown start keeps dac_clk, dac_data and dac_frame unknown. The four-state runs
  therefore start these registers, and only these, at random two-state values. This is a listed
  exception of the reset check.
* A datapath or rx reset, and a self-test, need rx_clk running. Without it the sequence waits
  until rx_clk runs again, or until rst_n.
* A gap in the ADC stream delays the output of the samples received in the 375 before it by the
  gap's length, so at DELAY = 31 the latency limit holds for gaps of up to 4 sample periods
  (section Playback).


Verification
============

The reference model implements the arithmetic and schedule above on arrays and is the
testbench's scoreboard. The testbench drives and watches the pins only. In every run it
compares every DAC sample with the model exactly, from the first block after each reset, and
checks every DAC lane transition against its dac_clk edge. At the line rate a block comes
every 920 cycles, so the block time of at most 840 cycles is shown by the fast_rate run. The
runs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it shows
   * - workload
     - sustained two-channel workload at the line rate with a feedback path that the
       canceller must learn, prints FIGURE latency_ns, gives the activity for power
   * - fast_rate
     - rx_clk at 35.2 MHz (a block every 836 cycles) plays out with no gap or wrong sample,
       BLOCK_CYCLES read over SPI matches, prints FIGURE block_cycles. Before playback, the
       samples of block 1 come at 38.2 MHz, in about 770 cycles, and BLOCK_CYCLES still reads
       S = 777. At that rate the condition of the Maewo-OCR interface, section Samples faster
       than the block spacing, holds only at some clock phases. At the run's phases x[256] is
       taken in cycle 2 of block 1, and at others y[128] or y[129] can come out a few LSB off.
       At 35.2 MHz, a gap of four sample periods before playback after a datapath reset
       (adc_frame low) and after rst_n (rx_clk stopped)
   * - bypass
     - BYPASS = 1, output within 10 LSB of the input, latency of the plain transform path.
       Then GAIN = 1023 outside bypass, first with a lone carrier in bin 20, which lifts the
       smoothed power P of its bin above 2^22 (``|R|`` of one rail's full scale), then with
       full-scale noise, which saturates the input of the inverse transform while that P
       normalises the step of bin 20
   * - max_delay
     - DELAY = 31 on both channels, latency measured at that maximum
   * - commit_sweep
     - commits at many points of the block schedule, each applied at APPLIED_BLOCK
   * - reset_rst_n
     - rst_n in mid-traffic, a write during rst_n ignored, a write in the first frame after
       release, adc_frame low for four sample periods between the starts of block 1 and
       playback, and once playing a stop of rx_clk and adc_frame low
   * - reset_dp
     - datapath reset in mid-traffic, DAC zeros from the fence on, exact restart. Ends with a
       memory self-test in traffic: BUSY and DP_IN_RESET during it, a second START ignored,
       DONE no sooner than 51,208 core cycles after START and within 8 us more, every result
       register 0, DAC zeros from the fence on, prints FIGURE mbist_start_ns and mbist_end_ns.
       rx_clk stops for four sample periods before playback after the datapath reset, and
       adc_frame stays low as long after the self-test
   * - reset_rx
     - rx reset in mid-traffic, same checks but the self-test. adc_frame low before playback
       after the rx reset, and rx_clk stopped after a self-test under an rx reset
   * - spi
     - register access, reset values, unmapped addresses, W1C, short and long frames, a
       write in the first frame after reset, DAC_UNDERFLOW from missing ADC samples, and
       BLOCK_CYCLES_MAX holding the block that lost them. Ends with
       test_mode = 1 and scan_en = 0: an SPI read of ID shifted on core_clk, dac_clk following
       core_clk, and MISO at 0 while spi_cs_n is high and the frame logic runs
   * - quiet_to_full
     - a channel off air and then back at full level, W stays bounded
   * - phase_sweep
     - several starting phases of rx_clk against core_clk, gapless playback and constant
       latency, two of them after rst_n with rx_clk stopped or adc_frame low for four sample
       periods before playback. Then core_clk stalls for four sample periods late in a block, a
       case outside the documented use (integration notes, Clocks): zero samples while the DAC
       FIFO is empty, DAC_UNDERFLOW, and afterwards every sample in order from a FIFO that holds
       five or six
   * - saturation
     - from release 1.1: a single carrier 0.2 dB under the -24.1 dBFS level (no saturation
       bit set) and 0.2 dB over it (RX_SAT alone, kept after a write of 0, set again after a
       host clear in mid-traffic), the bits across a datapath reset, an rx reset and rst_n,
       and each bit alone: the review's T1 twiddle clamp at position 255, an INV_SAT clamp in
       stage 3 only, CANCEL_SAT from GAIN = 1023, REF_SAT from a carrier at 45 degrees, and
       the edges of the clamp tests: a ramp product below the rail minimum on either rail, a
       difference of 4093 in a halving stage that does not clamp and one of 4095 that does
       (stage 6, and stage 4 in a 16-word group other than the first), a clamp of stage 5 in
       such a group alone, and an error just below the rail and one just above it. Its five
       cases run in sequence, each from rst_n

Each gap case checks that the gap fell between x[255] and x[375] and compares every sample with
the model. The pin latency of every sample, less any gap between its arrival and its output, must
stay constant to 0.01 ns within each reset and within one rx_clk cycle of the run's first reset
(D0 or D0 + 0.5 samples). DAC_UNDERFLOW must stay clear for a gap before playback.

The run echo_step128 is too long for the sign-off and runs with ``make echo-cancel``, once for
each echo lag A of 20, 50 and 80 samples. The ADC carries white Gaussian noise of 100 LSB rms per
rail over the whole band plus an echo of the DAC output, A samples after the DAC pins, through
taps 0.5+0.1j, 0.2-0.15j and -0.05+0.05j at A, A + 1 and A + 2 samples. One commit sets
BULK_DELAY = D0 + A - 352 - 4 and STEP 128 on both channels. After 500 blocks the DAC output less
the model's output for the same input without the echo must lie at least 10 dB below the echo at
the ADC pins over the last six blocks, on both parts.

From release 1.1 every run compares every STATUS read with the model's clamps of each block,
inside the cycles in which the interface description lets each bit be set. A unit bench of the
register file (tests/unit/periphery, saturation_status_tb) drives the flag inputs cycle by
cycle: a clear and a set at one clock edge, flags at the first and last edge of the masking, and
a read in the first cycle after each reset ends.

Assertions in the RTL check that each bin's coefficient write-back for block n comes before
the read of that bin for block n + 1, that every T3 read of reorder_ram follows the write of
the same bin, that no two-port SRAM sees a read and a write of one address in one cycle, that
every history write follows the out_half_ram write of the same word, that the history copy
never meets a T2 read, that no block starts after its 128th sample has been overwritten, and
that the engine input keeps the 256-sample framing.

The four-state runs start the 16 DAC launch registers at random two-state values and
everything else unknown (section Limitations). The sign-off command repeats every run on the
synthesized and the final netlist from random and all-ones starts.

Model check
-----------

The model check (make model-check) runs the reference model alone. It compares both transform
directions with a floating-point DFT and checks bypass within 8 LSB. It runs the learning of a
feedback path twice, with the two channels at 100 LSB rms each and at 12 LSB (about -45 dBFS),
where the reference of most bins lies below the power floor, and each must lower the residual by
more than 6 dB from blocks 4 to 9 to the last six of 44 blocks. It checks the power word against
the examples of section Steps and a round trip of 64 values at every bit length from 1 to 24.
It drives every bin with a Gaussian reference (X = 0) at levels 3 dB apart from ``|R|`` of 45 LSB
to 2^(W-1) and requires the mean of P over all bins and 128 blocks, after 100 blocks, to lie
within 0.92 to 1.02 of the mean pw. The lower bound allows for the floor shift of step 4, which
leaves P about 7.5 units below the mean, 6% at the floor of W = 14. Steps of 12 dB up and down, at
the floor and at the top, must go 0.644 +- 0.05 of the way in 16 blocks, a time constant of 13.5
to 17.7 blocks. It checks the saturation levels
that it holds as its stated levels for its rail width, those of section Signal level at W = 12
and those of section Derivative maewo_ocr14 at W = 14. It fails at any other width. It clips
every sample to 12 bits as the ADC does, and counts the transforms whose input holds a clipped
sample and those in which the model's own forward transform clamps:

* Noise. With Gaussian band-limited noise in both default channels, 2,000 forward transforms at
  1 dB below the stated level see no clipped sample and clamp no value. At 1 dB above it the
  stated limit acts at least once and the other never. That limit is the transform at W = 12 and
  the ADC's clip at W = 14.
* Carrier. A carrier on a bin centre 0.2 dB below the stated level clamps nothing in any of
  8 bins at 32 phases, and one 0.2 dB above it clamps at phase 0 in each of those bins.

A carrier level off by more than 0.2 dB, or a noise level that names the wrong limit, fails the
check. The noise case is coarser, because 2,000 transforms can't resolve rates near one in
1,000. It passes stated noise levels from -19.5 to -17.0 dBFS at W = 12 and from -14.5 to
-12.5 dBFS at W = 14, and fails 0.5 dB beyond either end, so the 0.5 dB of the stated level
rests on the tables of 200,000 transforms. make model-check-bad-input runs the check with both
levels stated 3 dB too high and then 3 dB too low, with the level's own cases, and passes only
when both level checks fail both times. CI runs both targets on maewo_ocr, and
``make LEVEL=maewo_ocr14`` runs them at W = 14. With ``+level_table`` the same program prints
the clamp rates over a range of levels and the carrier's thresholds instead of checking.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic. The high-gain
part of the bypass run, the core_clk stall of phase_sweep and the test-mode part of the spi run
catch mutants of the default draw and of seeds 2 and 3 that the other runs miss. So do block 1
of the fast_rate run, whose samples come faster than S allows (the block-spacing condition
inverted), and two cases of the saturation run: the ramp product below the rail minimum on the
real rail, and the difference 4095 in stage 6 of T3 (the two clamp-monitor faults of release
1.1, which test only that rail and that sign). The draws with seeds 2 and 3 of this RTL left
four more that change a pin, which these catch: the clamps of stages 4 and 5 of T3 at stream
positions 128 to 143 (bit 7 of a difference in the monitor of stage 4, and bit 4 of the
position of stage 5 stuck at 0), the error just above the rail on the imaginary rail, and
BLOCK_CYCLES_MAX after the block that lost 24 samples in the spi run (bit 12 of BLOCK_CYCLES
stuck at 1 in the test for a new maximum).

Some faults change no output, and one shows only after 8,192 blocks. They are caught outside
the twelve runs. The sign-off's mutant check runs only those twelve, so a draw that takes one of
these faults still counts it as a survivor.

* make schedule runs the workload run with a probe bound into the design. For every block it
  counts the enabled cycles of each SRAM port and the openings of each clock gate, compares
  them with the tables of sections Accesses per block and Scan and clock gates, and fails on
  an SRAM port enabled while the datapath reset is held. make schedule-bad-input shows that it
  fails on five such faults, kept as edits in tests/cases: the read window of delay64_ram
  started at read_wait == 0 (920 reads a block instead of 768), the canceller pipeline gate
  without valid[1] to valid[4] and the write enables ('pipeline_busy || valid[stage]' stuck at
  0 at stage 4, which leaves reorder_ram writing 910 times a block instead of 256), the gates
  of the history write data and of the shadow set held open, and the out_half_ram write enable
  without its reset. The last two are survivors of the draw with seed 2 as well, and the three
  survivors of the draw with seed 3 keep the read port of delay128_ram or delay64_ram enabled
  beyond its window, which the check also reports (920 reads a block).
* The testbench run high_block_number (make high-block-number) commits just before block 8,195
  and reads APPLIED_BLOCK, which catches block_number[13] stuck at 0. It simulates about 6.9
  million core cycles, which take about 90 s in Verilator, more than the 40 s that the
  sign-off allows the twelve runs together.

The survivors in the table below have no test. None of them changes a pin, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Reason
   * - q of u_rx_port.u_adc_fifo.u_write_gray_sync never reset
     - q loads stage1 on every core_clk edge, and the same reset holds stage1 at zero. The
       core_clk reset synchronizer needs two edges to release, so q is zero before the read
       side leaves reset. Before the first edge the reset has already raised the fence, which
       stays up through the clearing pass, and the framer pops nothing while it is up.
   * - condition of the out_tag load inverted in u_core.u_engine.g_pair[3].u_bf2ii.u_control
     - out_tag then follows in_tag in every cycle but the first of a transform. The engine
       output register takes it only one cycle after that first cycle, and in_tag, the tag of
       stage 6, has held the new transform's tag since two cycles before it, so the output
       register gets the same tag.
   * - '(reset_state_next == RESET_HOLD) && control[1]' stuck at 0 in u_spi_regs.rx_reset_n
     - An rx reset then only fences the rx side. The fence has stopped the rx side before the
       hold state, where the reset would begin: rx_running is low, lanes_off holds q_next at 0
       and the DAC lanes at zero, and both FIFO pointers on the rx side are held clear. Every
       rx_clk register that the reset clears therefore holds its reset value already, or takes
       it within two rx_clk edges as the core side clears its own pointers in the hold state,
       except the two event toggles, which keep their level. The core side reacts only to an edge of
       a toggle, and the edge that the reset would make comes while the fence masks both
       events. After the release the lanes restart from the fence in both cases, with the
       same I and Q phase, and RX_IN_RESET is set by its own term.
