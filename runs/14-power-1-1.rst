Run 14: where the power of release 1.1 goes
===========================================

Release 1.1 rebuilt from commit 4e72879 in a clean clone with an empty ``build/`` and the
locked files beside it, ``make eco-signoff THREADS=8``: release 1.0 from synthesis to the filled
GDS, the status ECO, and the ECO's sign-off configuration with every check. The power figures
below are that run's (report.json and power/instances.tsv of the power check: the workload run of
the testbench, 469.6 us, typical corner, extracted parasitics). ``make power-by-unit`` sorts the
per-instance table by cell group and by unit: a flat cell (gate, clock or repair buffer) is
shared out over the units of the named cells that its output reaches first, so that a clock
buffer counts towards the registers it clocks.

Verdict: SIGNOFF FAIL on two checks, every other check passed with the figures of release 1.1
(setup +0.234 ns, hold +0.090 ns, 35,167 cells, 76.56 mW).

- ``rebuilt``: ``doc/pin_list_1_1.txt`` and ``doc/lane_table_1_1.txt`` differ from the built
  ones only in their header line, "run 11" against "run 12". The header took the last row of
  the run table that named the layout's commit, and run 12 (the full DRC deck on the same
  layout) was recorded after the release. The header now names the layout by the digest of its
  final DEF alone.
- ``lock``: the locked files now hold the testbench of release 1.1, which commit 4e72879 kept
  in a patch; tb/ of main now equals it.

Power by group
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - Cells
     - mW
     - Share
   * - Registers (sequential)
     - 5,432
     - 28.44
     - 37.2%
   * - SRAM macros
     - 9
     - 17.20
     - 22.5%
   * - Pads
     - 218
     - 14.11
     - 18.4%
   * - Combinational
     - 35,394
     - 8.41
     - 11.0%
   * - Clock tree buffers
     - 939
     - 8.04
     - 10.5%
   * - Hold buffers
     - 855
     - 0.33
     - 0.4%
   * - Clock gates
     - 7
     - 0.02
     - 0.0%
   * - Total
     -
     - 76.56
     -

The sign-off's own groups give 28.44 (sequential), 17.20 (macros), 14.11 (pads), 8.72
(combinational, hold buffers included) and 8.08 mW (clock, clock gates included).

Power by unit
-------------

Clock tree and combinational power are shared out as above.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - Unit
     - Total mW
     - Registers
     - Clock tree
     - Logic
     - Macro
   * - Pads (DAC lanes and dac_clk into 8 pF: 14.08)
     - 14.11
     -
     -
     -
     -
   * - Engine, register delay lines g_delay[2] to g_delay[7]
     - 13.93
     - 10.96
     - 2.38
     - 0.58
     -
   * - Engine, stage pairs (butterflies, twiddle multipliers)
     - 12.45
     - 6.94
     - 1.69
     - 3.82
     -
   * - Canceller
     - 8.76
     - 4.61
     - 1.24
     - 2.91
     -
   * - Engine, delay128_ram with its wrapper
     - 7.27
     - 0.22
     - 0.05
     - 0.07
     - 6.93
   * - Engine, delay64_ram with its wrapper
     - 7.28
     - 0.20
     - 0.05
     - 0.08
     - 6.94
   * - Engine, delay SRAM controls (u_delay128, u_delay64)
     - 0.89
     - 0.54
     - 0.14
     - 0.21
     -
   * - The seven other SRAMs with their wrappers
     - 5.08
     - 0.85
     - 0.57
     - 0.36
     - 3.33
   * - rx port, SPI registers, framer, sequencer, core top, engine other
     - 6.56
     - 4.09
     - 1.86
     - 0.60
     -
   * - Clamp monitor of the canceller, clock muxes, reset synchronizers, cells with no named load
     - 0.23
     -
     -
     -
     -

The register delay lines hold 1,512 flops (768, 384, 192, 96, 48 and 24 in the lines of 32 to 1
words), 7.2 uW each, since every word shifts on every core cycle; their lines take 5.48, 2.78,
1.43, 0.72, 0.37 and 0.18 mW with their own clock share. An SRAM access costs 33.4 pJ for a write
and 26.0 pJ for a read at the typical corner, and nothing on a cycle without an enable (the
macros' Liberty), so a 256x32 macro that writes and reads on every cycle at 115 MHz takes
6.84 mW.

Hold buffers
------------

``make power-by-unit`` also counts the hold buffers by the pins that each chain reaches: of the
855, 526 reach SRAM inputs (address, data and enables), 194 scan inputs (shift-mode hold between
chain links on different clock branches), 89 logic cells and 46 register data pins.

Activity of the workload run
----------------------------

``make activity`` builds the testbench with a probe bound into the design
(tests/power/activity_probe.sv) and runs the workload run. The bench passes as without the probe.
The window opens at block 0, the first block after the clearing pass, and the figures below are
per block over its 57 whole blocks (52,438 core cycles, 920 a block; 14,592 rx_clk cycles).

SRAM ports, cycles enabled against accesses needed, per block:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Writes enabled
     - Writes needed
     - Reads enabled
     - Reads needed
   * - delay128_ram
     - 920
     - 768
     - 920
     - 768
   * - delay64_ram
     - 920
     - 768
     - 920
     - 767
   * - rx_block_ram, out_half_ram, history_ram
     - 128, 128, 128
     - all
     - 256, 252, 256
     - all
   * - spectrum_ram, coef_ram, power_ram, reorder_ram
     - 256, 190, 190, 254
     - all
     - 254, 254, 254, 256
     - all (190 of the canceller's reads feed a bin of a channel)

A delay SRAM write is needed where its word belongs to a transform sample at that stage, and a
read where its word will be used by a valid output of the stage. Both delay SRAMs keep both ports
enabled on 152 cycles a block that need neither.

The engine's input carries 256 samples each of T1, T3 and T2 a block, and 152 cycles flush the
pipeline (input idle, earlier samples still inside). Since the gap is shorter than the engine's
latency of 273 cycles, the engine is never empty at the line rate.

Register bits clocked on a core or rx_clk edge, and the share of those events that left the bit
unchanged (the register held its value). The events are counted over the whole window and given
per 920-cycle block, rounded; the shares are the same over the whole blocks to 0.1%.

.. list-table::
   :header-rows: 1
   :widths: 50 12 18 20

   * - Group
     - Bits
     - Events a block
     - Unchanged
   * - Engine register delay lines (63 words of 24 bits)
     - 1,512
     - 1,391,000
     - 58.7%
   * - Engine, other registers (stage pairs, twiddle pipelines, input and output)
     - 1,071
     - 985,000
     - 69.0%
   * - SRAM wrappers' read-data registers
     - 272
     - 250,000
     - 86.1%
   * - Delay SRAM write-data registers
     - 64
     - 58,900
     - 71.8%
   * - Canceller (behind its gate, open 56.7% of core cycles)
     - 1,167
     - 609,000
     - 68.0%
   * - Framer (its two write gates open 13.9% of core cycles each)
     - 167
     - 103,000
     - 90.9%
   * - Sequencer
     - 264
     - 82,900
     - 97.5%
   * - rx port, rx_clk edges
     - 317
     - 81,200
     - 85.6%
   * - SPI register file
     - 357
     - 168,000
     - 100.0%

Every flop of the delay lines is clocked on every cycle, though a word holds a new sample only
as it passes; 59% of those clock events leave the bit as it was. The probe does not count the
reset synchronizers, the latches inside the clock gate cells or the SRAMs' own registers.

Re-implementation of the 1.1 RTL
--------------------------------

Main at commit fb06d2a holds the RTL of 1.1 directly. Taken through the flow of release 1.0 from
synthesis (``make final THREADS=8``, then ``signoff run signoff/maewo_ocr.toml --only
power,slack,clocks,electrical``), it gives 76.44 mW (sequential 28.40, macros 17.20, pads 14.11,
combinational 8.92, clock 7.80), setup +0.189 ns and hold +0.091 ns, with 721 hold buffers (529
of them at SRAM inputs). This is the starting point of release 2.0.
