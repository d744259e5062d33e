Run 22: the late end of the DAC lanes, flow trials
==================================================

Run 20 met every DAC window, but dac_data[0] kept only 0.024 ns at the late end (rising, slow
corner), where release 1.1 kept 0.170 ns, and lanes 0 to 2 left about 0.07 ns later than lanes 3
to 5 from the same launch clock arrival. Lane 0's path held two inverter pairs (rebuffer cells,
0.18 ns at the slow corner) between its XOR and its delay cells and between the delay cells and
the pad driver. The clock stage marks every net of the lanes' launch and capture cells as kept
out of repair, so the search was for the step that put them in before that.

Each trial is a clone of commit 085a303 with its own build at ``THREADS=6``, taken to the final
layout and judged with ``signoff run signoff/maewo_ocr.toml --only power,slack`` and the lane
table of ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Trial
     - Result
     - What it showed
   * - e14a: DAC lanes out of the setup repair of the routing and ECO stages (an in-session
       false path)
     - not judged
     - the inverter pairs were still there; they come before routing
   * - e14b: DAC lanes out of the clock stage's setup repair
     - 65.25 mW, setup +0.017 ns
     - the inverter pairs were still there; they come before the clock stage
   * - e14c: lane nets kept out of placement's slew repair
     - stopped in the clock stage, then pairs still there
     - marking the clock inverters' nets took rx_clk's net out of the tree builder's reach, and
       marking the launch registers' outputs stopped the clock stage's load buffers; with both
       left out, the pairs were still there
   * - e14d: the same marks set before global placement
     - 65.44 mW, setup +0.227 ns, hold +0.065 ns
     - no inverter pair in any lane; timing-driven global placement had put them in

Lane table of e14d (slow corner for the late end, fast corner for the early end):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 20
     - e14d
     - Release 1.1
   * - DAC late end, least slack
     - 0.024 ns (dac_data[0])
     - 0.164 ns (dac_data[5]); lanes 0 to 4 and frame 0.176 to 0.217 ns
     - 0.170 ns
   * - DAC early end, least slack
     - 0.161 ns
     - 0.174 ns
     - 0.147 ns
   * - ADC least slack beyond 0.8 ns
     - 0.330 ns
     - 0.767 ns
     - 0.584 ns
   * - ADC data-minus-clock spread
     - 0.460 ns
     - 0.147 ns
     - 0.154 ns

The fix of e14d is in commit 886172b. The record run of that commit is run 23.
