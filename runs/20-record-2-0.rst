Run 20: record run of release 2.0 after the second round
=========================================================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on commit 40cff6e: the RTL of the second round
(Maewo-OCR run record 19, trial e13), the hand-off views of its layout committed, and the power
goal no longer listed as open. The flow repeats exactly at a fixed thread count: this build gave
the final DEF of trial e13 (SHA-256 0c3991225316d08c), and release 2.0 is built with
``THREADS=6`` from here on. This run wrote the figures of ``runs/signoff.csv``.

.. image:: 20-final.png
   :width: 300
   :alt: final layout of run 20

Verdict: SIGNOFF FAIL, 29 checks passed, goals among them; failed: crossings. The crossing list
still named the FIFO words ``storage``, which are now ``g_word[i].word`` behind their own gates,
so 384 crossings from them were unlisted and the list's entry matched nothing. With the names
mended (commit b701bfc), ``signoff run signoff/maewo_ocr.toml --only crossings`` on the same layout
passed 8 of 8. The scan shift simulation at both tester timings, the four-state reset check, the
lane table (every row met) and the clock report passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 20
     - Run 17
     - Release 1.1
   * - Power, workload run, typical corner
     - 65.54 mW
     - 73.56 mW
     - 76.56 mW; 83.44 mW counted as here (run 16)
   * - Setup, worst
     - +0.094 ns
     - +0.204 ns
     - +0.234 ns
   * - Hold, worst
     - +0.065 ns
     - +0.063 ns
     - +0.090 ns
   * - Skew, all core_clk sinks, slow corner
     - 0.359 ns
     - 0.275 ns
     - 0.279 ns
   * - Hold buffers: all, at SRAM inputs
     - 647, 539
     - 658, 560
     - 855, 526
   * - Cells after synthesis; cell area
     - 36,794; 720,838 um2
     - 36,791; 713,023 um2
     - 35,167; 692,622 um2
   * - Static IR drop
     - 0.31%
     - 0.35%
     - 0.38%
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Power by group in mW, run 17 to run 20: macros 21.73 to 21.13, registers 21.46 to 15.70, pads
14.12 to 14.12, combinational 9.30 to 8.45, clock tree 6.47 to 5.72, hold buffers 0.30 to 0.22,
clock gates 0.17 to 0.21. By unit, with clock shares: canceller 8.74 to 5.01, its three RAMs 5.59
to 5.03, register delay lines 5.83 to 4.05, rx_port 2.28 to 1.23, spi_regs 1.36 to 0.38,
sequencer and framer 1.62 to 1.38; the stage pairs (12.98), the delay SRAMs (12.05 with their
wrappers) and the pads are as before. Hold buffers by the pins that their chains reach: 537 at
SRAM inputs, 86 at logic cells, 18 at register data, 4 at scan inputs, 2 at both SRAM and logic.

Clock report, extracted, slow corner: registers of core_clk 2.186 to 2.405 ns, its SRAM clock
pins 2.047 to 2.292 ns, skew over all sinks 0.359 ns; rx_clk rising 0.213 ns and falling 0.175 ns;
fast corner 0.132 ns over all core_clk sinks. Setup's worst path is the late end of dac_data[0]'s
window at the slow corner.

DAC lanes: every lane meets its window at both corners. Least slack at the early end 0.161 ns
(dac_data[3] rising, fast corner), above the 0.147 ns of 1.1. At the late end dac_data[0] keeps
0.024 ns (rising) and 0.043 ns (falling), dac_data[1] and [2] 0.115 to 0.151 ns, the other lanes
0.210 ns and more, against 0.170 ns in 1.1. Lanes 0 to 2 leave about 0.07 ns later than lanes 3 to
5 from the same launch clock arrival (1.439 ns), and the data paths of lanes 0 and 1 carry inverter
pairs that the flow's timing repair inserted around their delay cells (two pairs, 0.18 ns, on lane
0). ADC lanes: least slack beyond the 0.8 ns 0.330 ns (adc_frame rising, slow corner), data-minus-
clock spread at most 0.460 ns against the limit of 0.5 ns (0.273 ns in run 17).

Not run: the kit's full DRC deck with its extra rules. The release run from a clean checkout is
run 21.
