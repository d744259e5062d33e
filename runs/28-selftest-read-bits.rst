Run 28: the self-test's idle read bits and the DAC lanes through synthesis
=========================================================================

Two changes to the RTL of run 27, each judged on a full layout in its own clone at six threads
(``make final``, then ``signoff run signoff/maewo_ocr.toml --only
slack,power,clocks,electrical,routing,ir``, the lane table and the power table by unit).

e4: the 56 read-register bits above the function's 24 in seven wrappers take the collar's gated
clock, so that they stay still outside a test. The wrappers' power came down to 0.13 mW over
release 2.0, and the global route overflow to 9 tracks on 9 edges. But synthesis of this RTL
put an inverter pair (sg13g2_inv_2 and sg13g2_inv_4) between dac_frame's XOR and its first delay
cell, where no other lane has one. dac_frame then left 0.12 ns later than the other lanes and
kept only 0.069 ns at the late end of its window (rising, slow corner), under the 0.15 ns that
every lane must keep.

.. code-block:: text

   lane         edge      early      late      hold     setup  rx_at_lane rx_at_clock  window
   dac_data[5]  rise     -0.122     1.254     0.328     0.196       1.927       1.544  met
   dac_frame    rise     -0.024     1.381     0.426     0.069       1.927       1.544  met

The flow keeps the lane nets out of repair from global placement on (run 22), but this pair
came from synthesis, whose timing of the DAC outputs at that stage misses by 4 ns. e5 marks the
nets of the pin path in ddr_out and delay_line as taking no buffers, so every lane keeps the
XOR, its delay cells and the pad driver as written.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - e1b (run 27)
     - e4
     - e5
   * - setup, hold (ns)
     - +0.237, +0.062
     - +0.137, +0.062
     - +0.247, +0.061
   * - power (mW, history_ram corrected)
     - 66.54
     - 66.28
     - 66.34
   * - the nine wrappers and the controller over release 2.0 (mW)
     - 0.46
     - 0.15
     - 0.08
   * - DAC lanes, least slack early, late (ns)
     - 0.170, 0.179
     - 0.167, 0.069
     - 0.164, 0.189
   * - global route overflow (tracks on edges)
     - 144 on 142
     - 9 on 9
     - 4 on 4
   * - hold buffers, functional and at BIST inputs
     - 634, 224
     - 689, 277
     - 609, 189

The layout of e5 (final DEF SHA-256 48f7d4dcaea8f1d9) is the one that the record and release
runs of 3.0 rebuild. Its power by unit puts the nine wrappers 0.07 mW over those of release 2.0
and the controller at 0.01 mW. The differences between e1b, e4 and e5 in hold buffers and
overflow come from placements that move with any change of the netlist; what decided was the
DAC lane and the idle power. Not judged here: DRC, LVS, antenna and the function checks.
