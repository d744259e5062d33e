Run 23: record run of release 2.0 with the lane fix
===================================================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on commit 53fc098: the RTL of run 20 and the flow
with the DAC and ADC lanes' data nets kept out of repair from before global placement (run 22),
the hand-off views of its layout committed (final DEF SHA-256 b8f566b969d24157).

.. image:: 23-final.png
   :width: 300
   :alt: final layout of the release 2.0 flow

Verdict: SIGNOFF PASS, 30 checks passed; record not applicable, as it is in a run that writes
the figures. The scan shift simulation at both tester timings, the four-state reset check, the
lane table (every row met) and the clock report passed.

The run is not clean. While it ran, a picture of the layout was drawn with ``make pictures`` in
the same build folder at the default thread count, which rebuilt every stage from the floorplan
at eight threads under the running sign-off (20:19 to 20:29). The checks that read the layout
in that window may have read parts of another layout; the lane table's own run then found the
stage keys changed and rebuilt the flow at six threads, which gave the same DEF again
(b8f566b969d24157). The power table of this run matches that netlist instance for instance, and
its power, setup and hold figures equal those of flow trial e14d (run 22), built apart at six
threads. The release run 24 from a clean checkout rebuilds the layout and checks every figure of
``runs/signoff.csv`` against it. The layout picture was drawn again from the six-thread build,
with the thread count given.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 23
     - Run 20
     - Release 1.1
   * - Power, workload run, typical corner
     - 65.44 mW
     - 65.54 mW
     - 76.56 mW; 83.44 mW counted as here (run 16)
   * - Setup, worst
     - +0.227 ns
     - +0.094 ns
     - +0.234 ns
   * - Hold, worst
     - +0.065 ns
     - +0.065 ns
     - +0.090 ns
   * - Skew, all core_clk sinks, slow corner
     - 0.345 ns
     - 0.359 ns
     - 0.279 ns
   * - Hold buffers: all, at SRAM inputs
     - 694, 552
     - 647, 539
     - 855, 526
   * - Cell area
     - 714,157 um2
     - 720,838 um2
     - 692,622 um2
   * - DAC late end, least slack (slow corner)
     - 0.164 ns (dac_data[5] rising)
     - 0.024 ns (dac_data[0] rising)
     - 0.170 ns
   * - DAC early end, least slack (fast corner)
     - 0.174 ns (dac_data[3] rising)
     - 0.161 ns
     - 0.147 ns
   * - ADC: least slack beyond 0.8 ns; spread
     - 0.767 ns; 0.147 ns
     - 0.330 ns; 0.460 ns
     - 0.584 ns; 0.154 ns
   * - Static IR drop
     - 0.31%
     - 0.31%
     - 0.38%
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Power by group in mW: macros 21.13, registers 15.73, pads 14.12, combinational 8.20, clock tree
5.84, hold buffers 0.22, clock gates 0.21. Hold buffers by the pins that their chains reach: 547
at SRAM inputs, 78 at logic cells, 45 at register data, 18 at scan inputs, 5 at both SRAM and
logic, 1 at both register data and scan.

Clock report, extracted: core_clk registers 2.057 to 2.264 ns and SRAM clock pins 1.919 to
2.100 ns at the slow corner, skew over all sinks 0.345 ns (0.154 ns at the fast corner); rx_clk
rising 0.208 ns and falling 0.212 ns of skew, the latest falling-edge register at 2.499 ns.

Not run: the kit's full DRC deck with its extra rules.
