=========================================
Maewo-OCR release 2.0: the power plan
=========================================

Release 2.0 is the next base-layer version of the chip. It keeps the function of release 1.1,
its pins, pads, pad order and sides, its registers as the host sees them and its targets, and
it takes a new implementation from synthesis that recovers power. The testbench of release 1.1
is not edited.

Where the power goes
====================

Run 14 broke the 76.56 mW of release 1.1 (workload run, typical corner) down by group and by
unit. The large items and their causes:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Item
     - mW
     - Cause
   * - DAC lanes and dac_clk, pads into 8 pF
     - 14.08
     - the board's load; not changed
   * - Engine register delay lines, g_delay[2] to g_delay[7], with their clock share
     - 13.93
     - 1,512 flops that shift on every core cycle, whether their word moves a sample or not
   * - Engine delay SRAMs delay128_ram and delay64_ram
     - 13.87
     - both ports enabled on all 920 core cycles of a block, 33.4 pJ a write and 26.0 pJ a
       read; 768 writes and 768 reads a block belong to transform samples
   * - Engine stage pairs: butterfly and twiddle registers, logic, clock share
     - 12.45
     - the pipeline shifts every cycle; 152 of 920 input cycles a block carry no sample
   * - Canceller
     - 8.76
     - already behind a clock gate, which is open 56.7% of core cycles
   * - Seven other SRAMs with their wrappers
     - 5.08
     - enabled only for their accesses; their 32-bit read registers are clocked every cycle
   * - rx port, SPI registers, framer, sequencer, engine control, delay SRAM controls and the
       SRAM wrappers' registers
     - 8.36
     - registers clocked on every cycle while they hold their value (framer 91%, sequencer
       98%, SPI registers 100% of clock events)

The units' rows include their share of the clock tree (8.04 mW in all; 2.38 mW of it clocks
the register delay lines) and add up to the 76.56 mW.

Time of the engine per block in the workload run: 256 input cycles each for T1, T3 and T2, 152
cycles that flush the pipeline (the input is idle while earlier samples are still inside, since
the engine latency, 273 cycles, exceeds the gap), and no cycle in which the whole engine is
empty. Gating the engine as a whole on idle cycles therefore gains nothing at the line rate.

Measures
========

Each measure has the expected saving from the figures above. The records of 2.0 give what each
gained.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Id
     - Measure
     - Expected
     - Basis
   * - M1
     - Register delay lines of 32, 16, 8, 4 and 2 words as circular buffers: a write pointer, and
       each word behind its own gate from the clock-gate wrapper, so that only the written word
       is clocked. The output is the word at the pointer before it is overwritten, the input of
       exactly DEPTH cycles before, as the shift register gave. The line of one word stays a
       register.
     - -8 to -9 mW
     - 1,488 of 1,512 flops clocked once in DEPTH cycles instead of every cycle; against that,
       the 32:1 to 2:1 read multiplexers, 62 gates with their clock branches, and every word's
       data pins seeing the shared input bus
   * - M2
     - Delay SRAM ports enabled only for the accesses of transform samples: a write where the
       input word at that stage belongs to a transform, a read where the word read will be used
       by a valid output of the stage. Counters follow each stage's first markers; no flag line
       of DEPTH bits.
     - -2.3 mW
     - 152 of 920 writes and reads a block per macro carry no sample, at 6.84 mW for a macro
       with both ports enabled every cycle
   * - M3
     - Stage pair registers (butterfly outputs, twiddle pipeline) clocked only on cycles when
       the stage carries a sample or drains one.
     - -0.4 to -0.9 mW
     - a stage stays busy while it drains, so it idles 24 (stage 0) to 151 (stage 7) of 920
       cycles; about 13% of the gated bits' share of 8.6 mW, less the gates
   * - F1
     - Clock tree built for the gates: every gated word's registers sit under their gate, and
       the tree balances gated against free leaves.
     - -1 to -1.5 mW
     - the delay lines' share of the clock tree, 2.38 mW, shrinks to the gates' 62 inputs and
       the branches of the one word written a cycle
   * - F2
     - SRAM clocks taken from higher up the tree, each macro 0.30 to 0.36 ns ahead of the
       median register at the slow corner, for their input hold.
     - hold buffers -130 to -200
     - a tree built with the macros early delays every register and cost 3.5 mW of clock power
       (run 15), so the tree is built balanced and each macro is tapped higher up after it
   * - F3
     - Cells on paths with slack made smaller after the last setup repair of global routing.
     - -0.1 to -0.3 mW
     - combinational power is 8.4 mW; most of it is on paths with over 1 ns of slack
   * - F4
     - DAC launch row: the spine's east macros stand back from the east edge by one row of launch
       cells, so that dac_data5 and dac_frame launch beside their pads.
     - no power
     - the respin takes the floorplan fix of release 1.0's open item

M1, M2 and F1 together are expected at about -11 to -13 mW, which meets the goal of 66.0 mW.
M3 and F3 give margin.

After the review
----------------

The review of this plan (Maewo-OCR design review, section Release 2.0 review) changed it:

- M3 was built and taken out again. Each of its gates only saves power, so a stuck-open gate
  leaves every output as it was, the locked bench cannot see it, and the mutant draw fell to 24
  of 30 (80%, against a bar of 85%).
- F1 is not a step of its own: the tree builder balances the branches behind gates against the
  free tree, and scan stitching keeps the flops of one gate together.
- M1 came out at -7.8 mW with its clock share (the word flops' data pins share a write bus that
  changes every cycle), against -9 to -10.5 mW.
- The sign-off's power figure counted each SRAM access from two pins driven by one net as if
  they were independent, so an access on a share p of the cycles counted p squared. The goal of
  66.0 mW was set on the 76.56 mW of release 1.1 measured that way. The two-port wrappers now
  tie A_WEN and B_REN high, so that each access hangs on one enable, and the 1.1 RTL with the
  same wrappers gives the baseline on that basis (run 16). The goal in the sign-off
  configuration stays as it was set before the first layout.
- F2's lead is held by a skew budget against the latest register, not the median alone.

Second round
============

Run 17 left 73.56 mW against the goal of 66.0 mW. Its power by unit (run 17, Maewo-OCR run
record 17) pointed at three causes that the first round had not touched. The canceller's gate
was open for T1 as well as T2, so its whole datapath worked on the received transform for 256
cycles a block while only the spectrum write needed that clock. About 650 flip-flops with load
enables (FIFO words, parameter sets, counters and status registers) were clocked on every core
cycle, at about 4.6 uW each where a flip-flop that moves takes 7 to 8 uW. And the word flops of
the register delay lines, though gated, still took 2.5 uW each from their data pins, which saw
the line's write bus change every cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Id
     - Measure
     - Expected
     - Gained at global route (flow trials, Maewo-OCR run record 19)
   * - M4
     - Canceller pipeline gate closed through T1; a gate of its own for the spectrum write
     - -3.5 mW
     - -4.39 mW for M4 and M5 together, the canceller with its RAMs from 14.33 to 9.94 mW
   * - M5
     - coef_ram and power_ram read only for bins that update, spectrum_ram for those and for
       bypassed bins, zero in place of unread data
     - -0.6 mW
     - (with M4)
   * - M6
     - A clock gate per word of the ADC and DAC FIFOs
     - -0.9 mW
     - rx_port from 2.25 to 1.30 mW
   * - M7
     - Gates for the rarely loaded registers: active parameter set with APPLIED_BLOCK, SCRATCH,
       BLOCK_COUNT, read answer, block number, BLOCK_CYCLES_MAX, T2 base, history write data
     - -1.1 mW
     - spi_regs from 1.39 to 0.36 mW, sequencer and framer -0.27 mW
   * - M8
     - Write bus of each register delay line split per pair of words, held at zero outside the
       pair being written
     - -1.8 to -2.5 mW
     - register delay lines from 5.87 mW (trial e9) to 4.05 mW (trial e13); their clock tree
       share moves by up to 0.3 mW between layouts
   * - M9
     - SRAM read registers clocked only in the cycle after a read
     - -0.65 mW
     - about -0.5 mW; not adopted, see below

Two steps were tried and left out:

- Synthesis's own clock gating, which would have gated the load enables without an RTL change,
  put gates on 36 bits of the rx_clk domain only, where the same RTL synthesized as ocr_core
  alone got 58 gates for 271 bits. The cause in the chip was not found, so the gates of M6 and
  M7 are written in the RTL as the earlier ones were.
- M9 was built (flow trial e12, 64.32 mW at global route) and taken out. The macro holds its
  output from one read to the next, so a read register clocked in every cycle holds the same
  word, and its mutant ``read_done`` stuck at 1 changes no output. The sign-off's proof cuts the
  macro out and cannot show that, the locked bench cannot catch it, and the default draw took
  it (25 of 30 caught, against a bar of 26). The saving is listed as not taken.

Groups of four words were tried before pairs in M8 (flow trial e11); pairs gained another 0.45
mW for twice the AND gates (about 700 in all).

With both rounds, release 2.0 takes 65.44 mW on the final layout (Maewo-OCR run record 23), which
the release run 24 signed off: 18.0 mW (21.6%) under the 83.44 mW of the RTL of 1.1 counted the
same way, and 11.1 mW under the 76.56 mW that the goal was set on.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 2.0
     - Release 1.1
   * - Power, workload run, typical corner (sign-off goal)
     - at most 66.0 mW
     - 76.56 mW
   * - Setup and hold, both modes, every corner
     - met
     - +0.234 ns, +0.090 ns
   * - Block time, latency
     - 840 cycles, 26 us
     - 837 cycles, 22.563 us
   * - ADC and DAC windows, both corners
     - met; no DAC lane with less slack than 0.147 ns early and 0.170 ns late
     - met
   * - Clock insertion; skew with SRAM pins and gated leaves
     - 3.5 ns; 0.6 ns core_clk, 0.5 ns rx_clk
     - 2.23 ns; 0.204 ns among registers
   * - Outline, pads, pad order and sides
     - as 1.1
     - 1602.72 um core, 2328.48 um die
   * - Hold buffers (project's count)
     - at most 500
     - 855

Checks
======

The function does not change: the twelve bench runs in both simulators, the unit benches and
the model check pass on the RTL of 2.0 as on 1.1, and the equivalence check proves the placed
and final netlists against the RTL. The cases that the review of this plan raised, and the test
or run for each, are in the Maewo-OCR design review, section Review of the power plan.
