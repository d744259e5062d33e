Run 41: maewo_ocr14 with the playback and power word repairs
============================================================

The two repairs of run 40 apply to maewo_ocr14 as well, and its weak echo showed the power fault
most plainly: with 100 LSB rms of white noise per rail and an echo at STEP 128, the residual after
500 blocks stayed 3.6 to 4.2 dB below the echo, against 12.8 to 14.0 dB on maewo_ocr, because at
14 bits the linear power word held P near its floor of 1. With the floating-point power word
(commit 9e57b71) and playback armed on a sample count (commit 4280877) the level was laid out again
from synthesis with its unchanged floorplan and flow.

The first sign-off of the new layout (``make LEVEL=maewo_ocr14 signoff THREADS=6`` at commit
e8caa77) failed only record, on the new latency. The clock stage's chains of at most eight
test muxes (commit 7bf8146, from run 40) change nothing here, where five rx_clk muxes share one
chain, and the stages after it were rebuilt to the same slacks. The record run
``make LEVEL=maewo_ocr14 signoff THREADS=6 SIGNOFF_ARGS=--record`` at commit caa26ad (final DEF
SHA-256 58832b4dd6018e2c) wrote the level's figures into runs/signoff.csv::

    PASS  bench        15 of 15 items passed, 799 s
    PASS  gatesim      24 of 24 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1221 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS maewo_ocr14: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scan shift, four-state reset, lane table, clock report and floorplan check passed on
the same layout, each failing on its bad input, and the four-state testbench runs passed 12 of
12. ``make LEVEL=maewo_ocr14 echo-cancel`` left the echo 14.1, 14.5 and 14.7 dB down at lags of
20, 50 and 80 samples, within 1 dB of maewo_ocr's 14.2, 15.0 and 14.6 dB.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 37
     - run 41
   * - Cells (sign-off's count), registers at synthesis
     - 45,389, 6,424
     - 45,826, 6,463
   * - Global route overflow, detailed route violations
     - 1 track, 0
     - 3 tracks on 2 edges, 0
   * - Hold buffers in the final netlist
     - 896
     - 865
   * - Sign-off setup, all modes and corners
     - +0.238 ns (dac_data[5]); core_clk registers +0.601 ns
     - +0.189 ns (dac_data[0] falling, output budget); core_clk registers +0.398 ns (the
       canceller's normaliser to its clamp monitor)
   * - Sign-off hold
     - +0.056 ns
     - +0.039 ns (history_ram's write data, fast corner)
   * - Power, workload, typical, history_ram from its access energies
     - 70.15 mW
     - 70.38 mW: macros 22.28, pads 14.07, clock 6.51, sequential 17.60, combinational 9.91
   * - Static IR drop
     - 0.33%
     - 0.33%
   * - core_clk insertion and skew over all sinks, slow corner (clock report)
     - 1.823 to 2.210 ns, 0.387 ns
     - 1.805 to 2.161 ns, 0.356 ns over 6,100 sinks
   * - ADC spread; DAC lanes' least margin, late and early end (lane table)
     - not recorded
     - 0.217 ns; 0.114 ns (dac_data[0] falling, slow) and 0.160 ns (dac_data[3] rising, fast)
   * - Block time; latency at DELAY = 0 and 31 (testbench)
     - 837 cycles; 22.563 and 24.501 us
     - 837 cycles; 23.751 and 25.688 us
   * - Coverage; mutants caught
     - 99.14% lines, 99.36% branches; 27 of 30, 18 of 20
     - 99.28% lines, 99.49% branches; 27 of 30, 18 of 20

The lane table times the DAC lanes with the hand-off's parasitics, which are heavier than
sign-off's (design review, D4), so its late margin of 0.114 ns reads 0.189 ns in sign-off. The
worst core_clk register path moved into the canceller's normaliser, whose bit length now spans
24 bits, and keeps 0.398 ns. Not run: the release bars, the kit's extra DRC rules and
``make high-block-number``.
