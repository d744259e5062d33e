Run 37: maewo_ocr14 with the power floor per width, and the project's checks of its layout
============================================================================================

The review of the derivative (design review, rows D1 to D5) found that the canceller's power
floor of 16 stood for a reference of 181 LSB at 14 bits instead of 45, so weak bins learned up to
16 times slower than on maewo_ocr (D3). The floor now follows the width, ``max(1, 2^(28-2W))``,
in the specification, the RTL and the model (commits 1334eb7, 6ecb1e4, 94e2245). At 12 bits
synthesis gives the same netlist byte for byte, and maewo_ocr's final DEF is still that of run 32
(SHA-256 48f7d4dcaea8f1d9). This run rebuilt maewo_ocr14 from commit a2a6240 and ran
``make LEVEL=maewo_ocr14 signoff THREADS=6``: every stage, the hand-off, the sign-off command with
every check, and the project's own checks of the routed layout with their bad inputs.

Synthesis gives 45,416 cells and 6,424 registers (run 36: 45,183 and 6,412). The step product
keeps its full width at the smaller shift, which adds 4 bits to each rail, and the 4 low bits of
the reference power are now read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 36
     - run 37
   * - Cells, registers at synthesis
     - 45,183, 6,412
     - 45,416, 6,424
   * - core_clk setup after placement, slow, ideal clocks
     - +0.035 ns
     - +0.560 ns (canceller's twiddle multiplier)
   * - Global route overflow
     - 5 tracks on 5 edges
     - 1 track (history_ram's corner at the DAC launch column)
   * - Detailed route violations
     - 0
     - 0
   * - Routed setup, slow and fast (flow)
     - +0.11 ns, +0.65 ns
     - +0.16 ns, +0.71 ns
   * - Routed hold, slow and fast, after the ECO stage (flow)
     - +0.16 ns, +0.08 ns
     - +0.15 ns, +0.08 ns
   * - Hold buffers in the final netlist
     - 875
     - 896
   * - Sign-off setup (all modes and corners)
     - +0.263 ns (dac_data[5])
     - +0.238 ns (dac_data[5]); core_clk registers +0.601 ns
   * - Sign-off hold
     - +0.067 ns
     - +0.056 ns (out_half_ram's BIST input, fast)
   * - Utilization, routed
     - 58.2%
     - 58.3%
   * - Power, workload run, typical
     - 70.30 mW
     - 70.15 mW
   * - Static IR drop, VDD
     - 0.33%
     - 0.33%

The sign-off command's verdict::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    OPEN  bench        12 of 15 items passed
          fail run/test=spi: BENCH FAIL: ID: register 0x00 reads 0x4f4e, expected 0x4f43
    OPEN  gatesim      18 of 24 items passed
    SIGNOFF OPEN maewo_ocr14 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, record

Nothing failed outside tb/pending. The bench at 14 bits, with the new floor in the RTL and the
model, passes every run of 3.0 except the three that still hold 12-bit expectations (bypass,
spi and saturation), so coverage and mutants still did not run.

The project's checks of the routed layout, each of which also failed on its bad input:

* scan shift: PASS at both input timings, 4 chains;
* four-state reset: PASS on the final netlist;
* lane table: every ADC and DAC lane met at both corners;
* clock report at the slow corner: core_clk insertion 1.823 to 2.210 ns over 6,061 sinks with
  the SRAM and BIST clock pins, skew 0.387 ns; rx_clk rising 1.585 to 1.840 ns, falling 2.416
  to 2.557 ns. At the fast corner core_clk has 0.152 ns of skew;
* floorplan check on the routed layout: 58.3% (861,312 um2 of cells, 811,107 um2 of macros in a
  core of 1693.4 um square), with outline, keep-outs, the power_ram channel, pin sides, macro
  orientation, chains and layers as planned.

The power by cell group (``make LEVEL=maewo_ocr14 power-by-unit`` on this run's table, 69.04 mW
before the 1.11 mW of history_ram's setting): macros 21.16, sequential 17.44, pads 14.09,
combinational 9.91, clock tree 5.99, clock gates 0.23 and hold buffers 0.22.

.. image:: 37-final.png
   :width: 400
   :alt: final layout of maewo_ocr14, run 37
