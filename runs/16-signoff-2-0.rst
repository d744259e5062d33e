Run 16: first sign-off of release 2.0
=====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 50a2f66: the RTL of 2.0 (measures M1
and M2, the two-port SRAM accesses on one enable) and the flow of run 15 with the SRAM clock
taps, their skew budget of 0.52 ns on the clock stage's estimate, the hold margins of 0.05 ns
before routing and 0.08 ns on the extracted layout, and scan chains that keep the flops of one
clock gate together. Every stage from synthesis to the filled GDS, the hand-off views, the
sign-off command with every check, then the project's scan shift, reset, lane and clock scripts.

.. image:: 16-final.png
   :width: 300
   :alt: final layout of run 16

The final layout (``make pictures PICTURE_STAGE=final``): the nine SRAMs in their four rows, the
spine's east macros standing back from the east edge for the DAC launch row, and the routing.

Verdict: SIGNOFF FAIL, 28 checks passed; failed rebuilt (the committed pin list and lane table
were still those of 1.0) and goals (power). The scan shift simulation (both tester timings), the
four-state reset check and the lane table passed. The clock report failed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 16
     - Release 1.1 (run 14)
   * - Power, workload run, typical corner
     - 73.56 mW (goal 66.0: failed)
     - 76.56 mW, or 83.44 mW with the accesses counted as here
   * - Setup, worst over both modes and corners
     - +0.194 ns
     - +0.234 ns
   * - Hold, worst
     - +0.052 ns (fast corner)
     - +0.090 ns
   * - Hold buffers
     - 510
     - 855
   * - Cells after synthesis; cell area
     - 36,791; 710,051 um2
     - 35,167; 692,622 um2
   * - Static IR drop
     - 0.35%
     - 0.38%
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Skew, all core_clk sinks, slow corner
     - 0.717 ns (limit 0.6): failed
     - 0.279 ns

Power by group: macros 21.73, registers 21.47, pads 14.12, combinational 9.36, clock tree 6.47,
hold buffers 0.23 and clock gates 0.17 mW. By unit (``make power-by-unit``, clock shares
included): stage pairs 12.82, canceller 8.75, delay128_ram and delay64_ram 6.00 and 5.98 with
their wrappers, register delay lines 5.85 (13.93 in 1.1), the seven other SRAMs 12.19 with their
wrappers, rx port 2.28, SPI registers 1.36.

Hold buffers by the pins that their chains reach: 436 SRAM inputs, 59 logic cells, 9 register
data pins, 6 scan inputs.

The restated baseline
---------------------

The review of the plan (P1) found that the sign-off's power figure counted an SRAM access from
two enable pins of one net (A_MEN and A_WEN, B_MEN and B_REN) as two independent events, so an
access on a share p of the cycles counted as p squared. 2.0 ties A_WEN and B_REN high. To restate
1.1 on the same basis, trial e8 took the RTL of 1.1 with the same two wrappers through the same
flow (commit 39356f8 with the wrapper change, 4 threads) to the final layout: 83.44 mW (macros
24.28 against 17.20 mW, the rest within 0.2 mW of run 14), setup +0.206 ns, hold +0.060 ns, 362
hold buffers. history_ram, whose single port needs WEN and REN from two nets, still reads low in
both: 0.73 mW, where its 128 writes (42.3 pJ) and 256 reads (36.0 pJ) a block of 920 cycles come
to 1.83 mW by the Liberty's access energies. Both totals are low by that 1.1 mW.

On that basis 2.0 saves 9.9 mW (11.8%): the register delay lines 8.1 mW, the two delay SRAMs 2.6
mW (1.3 mW each, as the 152 accesses a block that M2 drops predict), less 0.8 mW for the larger
stage pairs, engine control and delay SRAM controls. The goal of 66.0 mW, set on 76.56 mW
counted the old way, is 7.6 mW away. It stays open (tb/pending).

Clock report
------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Slow corner, extracted
     - Registers
     - SRAM clock pins
     - All sinks
   * - core_clk
     - 1.889 to 2.204 ns
     - 1.486 to 1.805 ns
     - 0.717 ns
   * - rx_clk rising
     - 1.621 to 1.800 ns
     -
     - 0.179 ns

At the fast corner the skew over all core_clk sinks was 0.277 ns. The clock stage had held the
earliest macro to 0.513 ns before the latest register on its placement estimate. Extracted, the
registers came 0.14 ns and the tapped macros 0.34 ns earlier than estimated, the long wires from
the taps weighing less than the estimate gave them. The lead and the budget on the estimate are
cut by that difference for the next run (lead 0.20 to 0.26 ns, budget 0.30 ns).

DAC lanes
---------

Every lane meets its window at both corners. The least early slack is 0.153 ns (dac_data[3]
rising, fast corner; 0.147 ns in 1.1), and the least late slack 0.132 ns (dac_data[0] rising,
slow corner), which is less than the 0.170 ns of 1.1. dac_data[0]'s launch cells sit at its pad
beside the pin channel of out_half_ram, and its rising edge reaches the pin 0.132 ns inside the
late end of the window where the other lanes keep 0.2 ns and more. The target that no lane has
less slack than in 1.1 is missed on that lane's late side.
