Run 08: mutant survivors and the input range of the 12-bit rails
================================================================

The RTL is that of commit 19af4c4 and did not change; the testbench work is commit e00c3f1. We ran the sign-off command's mutants
check three times (default draw, ``--seed 2``, ``--seed 3``, each ``-j 4`` with its own
``--out``) before and after the testbench work, and ``--only design,bench,coverage`` after it.

Survivors and the tests that now catch them
-------------------------------------------

The three draws left fourteen survivors. Six of them show at the pins in conditions that no run
had driven, and each got a check derived from the specification:

* power_ram read_data[15] stuck at 0 (seed 3). The smoothed power P never left the lower half
  of its 16-bit range in any run. The bypass run now goes on outside bypass at GAIN 1023 with a
  lone carrier in bin 20 and STEP1 = 0. The gain saturates that one bin, so the output is a clean
  carrier of the largest amplitude a bin can hold, R of bin 20 sits at full scale on both rails and
  P climbs to about 43,000. The run then commits STEP1 = 255, so the next updates are normalised by that P.
  A check fails the run if the model's P never passes 32768. Earlier tries with full-scale noise
  (14,756) and with a carrier of 400 LSB over the noise (22,253 and 24,150) failed that check,
  because the gain made the output loud enough to saturate T2 and smear R.
* bit 1 of the rounding constant in the stage 0 BF2I scaler (seed 2). It adds one LSB to the sum
  half of the first inverse stage, which lands only on time index 0 (discarded by overlap-save)
  unless the inverse transform clamps. Two blocks of full-scale noise at GAIN 1023 after the
  carrier saturate the canceller output in most bins. The mutant now fails in the first block
  at GAIN 1023, while noise is still in the input.
* u_dac_fifo.u_read_gray_sync.q[1] stuck at 1 (seed 2). It makes the core side see the FIFO
  full at a level of 5 or 7, and the level never passed 3. phase_sweep now ends with core_clk
  stopped for four sample periods, about 800 cycles into a block. The DAC FIFO runs dry (3 zero
  samples, DAC_UNDERFLOW), the core then takes the four waiting ADC samples at once and the FIFO
  refills to five or six. The judge accepts zero samples in that window only where the model has
  a non-zero one, and every later sample must follow in order. A first try with the stall about
  100 cycles into the block failed on the real design (``playback read y[899] found y[643]``),
  because the samples taken at once move the playback reads ahead of T3's writes in that block.
* both test clock multiplexers' core_clk input stuck at 1 (seeds 2 and 3), and ``~spi_cs_n``
  stuck at 1 in the MISO gate (seed 2). The spi run now ends with test_mode = 1 and scan_en = 0:
  an SPI read of ID shifted on core_clk must return 0x4F43, dac_clk must rise 32 times in 32
  core_clk periods, and with spi_cs_n high and the frame logic running MISO must stay 0.

Report lines of the mutants that these now catch::

    11,all,caught,test=bypass       MISMATCH y[3104] (block 24, position 160) ... expected (-1366, -243), got (-1367, -243)
    12,all,caught,test=phase_sweep  MISMATCH y[932] (block 7, position 164) ... expected (160, -71), got (-244, 219)
    16,all,caught,test=spi          BENCH FAIL: a read of ID on core_clk in test mode returned 0x0000
    104,control,caught,test=spi     BENCH FAIL: MISO is 1 at bit 17 of a read in test mode while spi_cs_n is high
    22,all,caught,test=bypass       MISMATCH y[6016] (block 47, position 128) ... expected (-242, -342), got (-242, -386)
    27,all,caught,test=spi          BENCH FAIL: dac_clk rose 0 times in 32 core_clk periods in test mode

The other eight survivors stay. Five are equivalent at the pins, and the specification, section
Verification (Mutants), gives the argument for each: the ADC FIFO write-pointer synchronizer's q
without reset, the canceller's ``pipeline_busy`` OR stuck at 0 at stage 4, the shadow clock
gate's enable stuck at 1, out_write_enable without reset in the framer, and the inverted load
condition of out_tag in the last engine stage. Three do change the pins but cannot be shown by a
short run against the specification: block_number[13] (8,192 blocks, 65 ms), the inverted
spacing condition (only when 128 samples come in fewer than S cycles, outside the range in which
rx_block_ram and playback timing are specified) and the rx reset reduced to a fence (only the
DAC I/Q phase after the release differs, which the specification leaves open). A draw of seed 2 on an earlier testbench had also left
``u_spi_regs.pending`` never reset; on this RTL and bench it is caught.

========= ====== ========================= =========================
draw      seed   before (all / control)    after (all / control)
========= ====== ========================= =========================
default   none   29/30 (96.7%) / 19/20     29/30 (96.7%) / 19/20
                 (95%)                     (95%)
seed 2    2      26/30 (86.7%) / 14/20     29/30 (96.7%) / 15/20
                 (70%)                     (75%)
seed 3    3      28/30 (93.3%) / 20/20     30/30 (100%) / 20/20
                 (100%)                    (100%)
========= ====== ========================= =========================

The bars are 85% and 70%. After the work::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        14 of 14 items passed, 118 s
    PASS  coverage     7 of 7 items passed, 121 s
    figures: bench_latency_ns=22563 bench_block_cycles=837, lines 100%, branches 100%

Simulated time over the eleven runs went from 3.70 to 4.02 ms (bypass 182 to 428 us,
phase_sweep 283 to 346 us, spi 739 to 740 us), and rtl_simulation_s is 6.75 s. In the
four-state simulator at its fast two-state pace (2 threads, a shared machine) the eleven RTL runs
took 42.9 s against 36.6 s for the same runs before.

Saturation levels of the forward transform
------------------------------------------

The specification gave about -16 dBFS rms per rail for noise and no figure for a carrier. From
the engine arithmetic, a carrier on a bin centre grows by 2 in every BF2I stage and keeps its
level in every BF2II stage, so the last stage holds 16 A, and a rail clamps once
``16 A max(|cos phi|, |sin phi|)`` passes 2047: A = 128 LSB (-24.1 dBFS of amplitude per rail,
-27.1 dBFS rms) at the worst phase, 181 LSB (-21.1 dBFS) at 45 degrees, and up to 3.9 dB more
half a bin off the centre. For noise in both channels the model gives, over 20,000 transforms
per level, 1 clamping transform in 20,000 at -19 dBFS, 1 in 7,000 at -18, 1 in 180 at -17 and
1 in 25 at -16. We defined the level as the input below which a clamp is rarer than one forward
transform in 1,000, which puts it at about -18 dBFS rms per rail (260 LSB). The old -16 dBFS
fails that definition: the check below reports 13 clamping transforms in 2,000 at -17 dBFS.

``make model-check`` now counts the values that the model's own forward transform clamps (a
counter added to the model, which changes none of its outputs). Noise at 1 dB below the stated
level must clamp nothing in 2,000 transforms and at 1 dB above must clamp; a carrier 0.2 dB below
must clamp in none of 8 bins at 32 phases and 0.2 dB above must clamp at phase 0 in every one::

    noise level: -19.0 dBFS rms per rail (230 LSB), 0 of 2000 forward transforms clamp a value, 0 values in all
    noise level: -17.0 dBFS rms per rail (289 LSB), 15 of 2000 forward transforms clamp a value, 15 values in all
    carrier level: -24.3 dBFS amplitude per rail (124.8 LSB), 0 carriers clamp a value, 256 do not
    carrier level: -23.9 dBFS amplitude per rail (130.7 LSB), 8 carriers clamp a value, 0 do not
    MODEL PASS

``make model-check-bad-input`` runs the same binary with the levels stated 3 dB high and 3 dB
low (two files in tests/cases) and passes only when both level checks fail each time::

    MODEL FAIL: noise 1.0 dB below the stated -15.0 dBFS already saturates the forward transform
    MODEL FAIL: a carrier 0.2 dB below the stated -21.1 dBFS already saturates the forward transform
    MODEL FAIL: noise 1.0 dB above the stated -21.0 dBFS does not saturate the forward transform
    MODEL FAIL: a carrier 0.2 dB above the stated -27.1 dBFS at the worst phase does not saturate the forward transform

We also ran that target with the true levels as its bad input, and it failed as it should
(``the noise level check passed``). The whole model check takes about 1.2 s after a 10 s build.

Netlists
--------

The sign-off command's gatesim check, run afterwards on the synthesized netlist and the final
netlist of run 07 (``--only design,bench,coverage,gatesim``), passed 22 of 22 items in 158 s.
The four-state simulator took 16 minutes for the spi run, with its test-mode part, on the
synthesized netlist on two threads.

What stays open
---------------

The three survivors that change the pins (block_number[13], the inverted spacing condition and
the rx reset reduced to a fence) have no test. Each needs a run far longer than the bench's, or
a condition outside the specified range.
