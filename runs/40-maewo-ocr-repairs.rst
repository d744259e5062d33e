Run 40: maewo_ocr with the playback and power word repairs
==========================================================

Two faults reached the pins of release 3.0. An ADC gap of three sample periods or more between
the start of block 1 and the first playback push made playback read words 3 and 7 of every block
before T3 wrote them, until the next reset, because playback was armed at a fixed core cycle of
block 1 (PLAY_OFFSET) and each later pop followed an ADC arrival. And the canceller's smoothed
reference power, a 16-bit linear word that step 4 moves up only in steps of 16, stuck near its
floor at the bottom of the range. Playback is now armed on a sample count, y[j] going out with
x[255 + PLAY_LEAD + j] (commit 4280877), and the power word is a 4-bit exponent with a 12-bit
mantissa over a 24-bit power (commit 9e57b71). Both change the netlist at 12 bits, so maewo_ocr was
laid out again from synthesis with the unchanged floorplan and flow.

The first sign-off of the new layout (``make signoff THREADS=6`` at commit e8caa77) failed
electrical, six items over both modes and three corners::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst rx_clock_mux_test_clock_19444/X 15 (at most 8)

The tree builder had copied the rx_clk test mux 15 times, and the clock stage's chain of test clock
buffers drove all 15 test inputs from its last buffer. The clock stage now builds parallel chains
of at most eight muxes each (commit 7bf8146). With two chains of two buffers the second sign-off,
on the tree of that commit, passed every check but rebuilt, whose pin list and lane table were
still those of release 3.0, and record. The hand-off views were then committed from this layout
(commit caa26ad, final DEF SHA-256 f0bd2b452ac9ca0c), and the record run
``make signoff THREADS=6 SIGNOFF_ARGS=--record`` at that commit wrote the level's figures into
runs/signoff.csv::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        15 of 15 items passed, 827 s
    PASS  mutants      2 of 2 items passed, 1137 s
    PASS  lvs          26 of 26 items passed, 1208 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS maewo_ocr: 30 passed; not applicable: frozen, levels, faults, record

The project's scan shift, four-state reset, lane table, clock report and floorplan check passed
on the same layout, each failing on its bad input. The four-state testbench runs
(``make bench-sim``) passed 12 of 12, and the weak-echo run (``make echo-cancel``) left the echo
14.2, 15.0 and 14.6 dB down at lags of 20, 50 and 80 samples (release 3.0's RTL: 14.0, 13.3 and
12.8 dB).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 3.0 (run 32)
     - run 40
   * - Cells (sign-off's count), their area
     - 38,596, 759,858 um2
     - 39,062, 765,733 um2 (5,968 registers, 61.4% of the core with the macros)
   * - Global route overflow, detailed route violations
     - 4 tracks, 0
     - 6 tracks on 6 edges, 0
   * - Hold buffers in the final netlist
     - 798
     - 965
   * - Sign-off setup, all modes and corners
     - +0.247 ns
     - +0.233 ns (dac_data[5] output budget); core_clk registers +0.429 ns (the canceller's
       normaliser to its clamp monitor)
   * - Sign-off hold
     - +0.061 ns
     - +0.062 ns (reorder_ram's address, fast corner)
   * - Power, workload, typical, history_ram from its access energies (goal at most 67.5 mW)
     - 66.34 mW
     - 66.90 mW: macros 22.25, pads 14.14, clock 6.24, sequential 15.96, combinational 8.31
   * - Static IR drop
     - 0.30%
     - 0.31%
   * - core_clk insertion and skew over all sinks, slow corner (clock report)
     - 2.06 ns, 0.279 ns
     - 2.082 to 2.432 ns, 0.351 ns over 5,605 sinks
   * - ADC spread; DAC lanes' least margin, late and early end
     - 0.175 ns; 0.189 and 0.164 ns
     - 0.243 ns; 0.174 ns (dac_data[0] falling, slow) and 0.171 ns (dac_data[1] to [3]
       rising, fast)
   * - Block time; latency at DELAY = 0 and 31 (testbench)
     - 837 cycles; 22.563 and 24.501 us
     - 837 cycles; 23.751 and 25.688 us
   * - Coverage; mutants caught
     - 99.14% lines, 99.36% branches; 27 of 30, 18 of 20
     - the same, with the survivors of release 3.0

The latency grows by 19 samples because the playback lead is derived at the fastest rate at which
blocks keep up, 37.89 MHz, and holds in samples at every rate. The hold buffers grew from 798 to
965 with the new layout, which the power goal still allows by 0.6 mW. Not run: the release bars,
the kit's extra DRC rules and ``make high-block-number``.
