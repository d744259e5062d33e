Run 35: first full pass of maewo_ocr14
=======================================

The derivative with 14-bit transform rails went from synthesis to the filled GDS and through the
sign-off command with every check, in both modes. The sources are those of commit 4f1f5c9 (the
engine's LSB input and clamp-only output, and the outline of 448 rows), built in a working copy
in which the top still took its name from a define. That form hid the top's file from the
mutant build, which is why it was replaced, and it gives the same module. The layout ran at
6 threads (``make LEVEL=maewo_ocr14 final``), and the sign-off ran as
``signoff run signoff/maewo_ocr14.toml -j 6``.

Synthesis gave 45,183 standard cells and 6,412 registers (maewo_ocr: 38,564 and 5,931), close
to the 45,000 that the derivative was planned at. The cell area after the scan swap is 781,986
um2 against 689,129 um2, and the macros are the same 811,107 um2. At 56% the floorplan asks for
447 rows, and 448 rows make the core exactly square on both grids.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - maewo_ocr14, run 35
     - maewo_ocr 3.0, run 32
   * - Core side, area
     - 1693.44 um, 2.868 mm2
     - 1602.72 um, 2.569 mm2
   * - Die side, area
     - 2419.20 um, 5.853 mm2
     - 2328.48 um, 5.422 mm2
   * - Utilization at start, placed, routed
     - 55.6%, 57%, 58%
     -
   * - core_clk setup at placement, slow, ideal clocks
     - +0.17 ns (canceller clamp monitor)
     -
   * - Setup after the clock tree, slow and fast
     - +0.18 ns, +0.70 ns
     -
   * - Global route overflow
     - 10 tracks on 9 gcell edges
     - 4 tracks
   * - Routed setup, slow and fast (flow)
     - +0.18 ns, +0.69 ns
     -
   * - Routed hold, slow and fast (flow, after the ECO stage)
     - +0.14 ns, +0.08 ns
     -
   * - Sign-off setup and hold, all modes and corners
     - +0.265 ns, +0.050 ns
     - +0.247 ns, +0.061 ns
   * - Power (sign-off command, workload run)
     - 70.20 mW
     - 66.34 mW
   * - Static IR drop, worst rail
     - 0.33%
     -

Placement ends with dac_data at -4.57 ns and the falling ADC frame register at -0.62 ns, as every
maewo_ocr run does before the clock tree, since the DDR port groups are timed with ideal clocks
there. The global route's overflow sits in single tracks at three macro corners: the east end
of power_ram, where the canceller meets its pin channel (x 785 to 885 um, y 554 to 800 um), the
south-east mouth of the spine gap next to reorder_ram, and the corner of the DAC launch column.
The detailed router cleared them with no violation, as it did the 4 tracks of run 32.

The power breaks down as macros 22.27 mW, pads 14.07, clock 6.59, sequential 17.50 and
combinational 9.75, so the 3.9 mW over 3.0 are in the registers (+1.6) and logic (+1.6) and
the clock tree (+0.6), close to the estimate of about 72 mW that 3.0's breakdown gave. The figure is the command's, with the configured access
energy of history_ram. The workload of the testbench has not yet been rerun at 14 bits with its
stimulus checked against the model, so it is not a release figure.

Sign-off: SIGNOFF FAIL, 24 checks passed, among them equivalence, LVS, slack, electrical,
routing, antenna, grid, IR and power. The misses stand in tb/pending under maewo_ocr14::

    FAIL  bench        12 of 15 items passed
          fail run/test=bypass: BENCH FAIL: the smoothed power reached only 15791, short of the upper half of its range
          fail run/test=spi: BENCH FAIL: ID: register 0x00 reads 0x4f4e, expected 0x4f43
          fail run/test=saturation: ... (carrier 0.2 dB over the level): RX_SAT reads 0, the model gives 0 where 1 is expected
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      18 of 24 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.00)
    ERROR record       runs/signoff.csv has no row for maewo_ocr14

The three bench misses are the testbench's 12-bit expectations (the ID value, the power word of
the bypass run and the saturation levels), so coverage and mutants did not run. The Metal2
coverage window lies over the north-east corner, where delay64_ram and the pad ring take most of
its area; its cause in the fill has not been analysed. The block time (837 cycles) and the
latency (22.563 us in the workload run, 24.501 us in max_delay) came from the bench at 14 bits
and equal maewo_ocr's, since no pipeline stage was added.

Not run on this layout: the project's scan shift, four-state reset, lane table, clock report
and utilization scripts, and CI's floorplan check at this level's settings.
