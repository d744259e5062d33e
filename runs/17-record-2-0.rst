Run 17: record run of release 2.0
=================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 4a72fb7: the flow of run 16 with the
SRAM clock lead cut to 0.20 to 0.26 ns and the skew budget to 0.30 ns on the clock stage's
estimate, and the power goal listed as open. This run wrote the figures of ``runs/signoff.csv``.
The pin list and the lane table of its layout were then committed in ``doc/`` (header: DEF
SHA-256 80d8aaf77df11ec5).

.. image:: 17-final.png
   :width: 300
   :alt: final layout of run 17

Verdict: SIGNOFF FAIL, 28 checks passed; failed rebuilt, since the committed views were still
those of 1.0; open: goals (power, listed in tb/pending). With this run's views committed (commit
dee140e), ``signoff run signoff/maewo_ocr.toml --only lock,rebuilt`` on the same layout passed
both checks (4 of 4 views equal). The scan shift simulation at both tester timings, the four-state reset
check, the lane table (every row met) and the clock report passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 17
     - Run 16
     - Release 1.1
   * - Power, workload run, typical corner
     - 73.56 mW
     - 73.56 mW
     - 76.56 mW; 83.44 mW counted as here (run 16)
   * - Setup, worst
     - +0.204 ns
     - +0.194 ns
     - +0.234 ns
   * - Hold, worst
     - +0.063 ns
     - +0.052 ns
     - +0.090 ns
   * - Skew, all core_clk sinks, slow corner
     - 0.275 ns
     - 0.717 ns
     - 0.279 ns
   * - Hold buffers: all, at SRAM inputs
     - 658, 560
     - 510, 436
     - 855, 526
   * - Cells after synthesis; cell area
     - 36,791; 713,023 um2
     - 36,791; 710,051 um2
     - 35,167; 692,622 um2
   * - Static IR drop
     - 0.35%
     - 0.35%
     - 0.38%
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Clock report, extracted, slow corner: registers of core_clk 1.896 to 2.154 ns, its SRAM clock
pins 1.879 to 2.097 ns, skew over all sinks 0.275 ns; rx_clk rising 0.176 ns and falling 0.133
ns; fast corner 0.111 ns over all core_clk sinks. The budget now holds, but the macros keep
almost none of the lead that met part of their input hold in run 16, and 560 hold buffer chains
reach SRAM inputs again (436 in run 16).

Power by group: macros 21.73, registers 21.46, pads 14.12, combinational 9.30, clock tree 6.47,
hold buffers 0.30 and clock gates 0.17 mW. By unit (clock shares included): stage pairs 12.82,
canceller 8.74, delay128_ram and delay64_ram with their wrappers 6.00 and 6.01, register delay
lines 5.83 (13.93 in 1.1, 13.95 for the 1.1 RTL counted as here).

Activity of the workload run on the RTL of 2.0 (``make activity``, 57 whole blocks): each delay
SRAM enables its write and read ports 768 times a block, as many as the transforms need (920
each in 1.1). The register delay lines clock 132,475 word-bit events a block (one word of each
line a cycle), against 1,391,000 in 1.1; 57% of them leave the bit unchanged, as before.

What each measure gained against its estimate, on the restated basis (the 1.1 RTL with each
two-port access on one enable, 83.44 mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measure
     - Expected
     - Gained
     - Note
   * - M1, circular register delay lines
     - -8 to -9 mW (with F1)
     - -8.1 mW with their clock share
     - the word flops' data pins still see the shared write bus
   * - M2, delay SRAM enables
     - -2.3 mW
     - -2.5 mW with the wrappers
     - the control counters add 0.4 mW
   * - M3, stage pair gating
     - -0.4 to -0.9 mW
     - not built
     - its mutants survive the locked bench
   * - F2, SRAM clock taps
     - -130 to -200 hold buffers
     - -100 in run 16, little in run 17
     - the skew budget took the lead back
   * - F3, smaller cells with slack
     - -0.1 to -0.3 mW
     - -0.14 mW (run 15)
     -
   * - Stage pairs, engine and delay controls
     -
     - +0.8 mW
     - larger after synthesis of the new RTL

DAC lanes: every lane meets its window at both corners; least slack 0.151 ns early (dac_data[3]
rising, fast corner) and 0.142 ns late (dac_data[0] rising, slow corner; its falling edge 0.168
ns), both under the 0.170 ns of 1.1; the other lanes keep 0.227 ns and more at the late end. ADC lanes: least slack beyond the 0.8 ns 0.756 ns (adc_frame rising, slow
corner), data-minus-clock spread at most 0.273 ns.

Not run for 2.0: the kit's full DRC deck with its extra rules. The release run from a clean
checkout is run 18.
