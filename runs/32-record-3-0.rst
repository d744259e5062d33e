Run 32: record run of release 3.0
=================================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on commit 44744a4: the RTL of the memory
self-test, the flow of flow trial e5 (run 28) and the hand-off views of that layout committed
(final DEF SHA-256 48f7d4dcaea8f1d9). The build folder held the stages of e5 with the same keys,
so the sign-off read that layout again. No other make ran in the build folder meanwhile.

.. image:: 32-final.png
   :width: 300
   :alt: final layout of release 3.0

Verdict: SIGNOFF PASS, 30 checks passed; record not applicable, as it is in the run that writes
the figures. The scan shift simulation at both tester timings (now with the 17 BIST_EN pins
watched at 0 in 105,196 samples), the four-state reset check, the lane table (every row met) and
the clock report passed.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        3 of 3 items passed
           total: 66.34 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  goals        4 of 4 items passed
           power_mw: 66.339 (at most 67.5)
   PASS  mutants      2 of 2 items passed
           90 % (at least 85), 27 of 30 caught
           90 % (at least 70), 18 of 20 caught (1 set aside)
   PASS  coverage     7 of 7 items passed
           lines: 99.14 % (at least 90), 1498 of 1511 covered
           branches: 99.355 % (at least 90), 770 of 775 covered
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.30458 % (at most 3)
   SIGNOFF PASS maewo_ocr: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run 23)
     - Release 3.0 (run 32)
   * - Power, workload, typical corner
     - 65.44 mW; 66.55 mW on the corrected count
     - 66.34 mW (corrected count)
   * - Setup, hold
     - +0.227 ns, +0.065 ns
     - +0.247 ns, +0.061 ns
   * - Synthesis cells
     - 36,821
     - 38,596
   * - Cell area
     - 714,157 um2
     - 759,858 um2
   * - Hold buffers
     - 694
     - 798: 609 functional, 189 at BIST inputs
   * - DAC lanes, least margin early and late
     - 0.174 ns, 0.164 ns
     - 0.164 ns (dac_data[3] rising, fast corner), 0.189 ns (dac_data[0] falling, slow corner)
   * - Static IR drop
     - 0.31%
     - 0.30%

``runs/signoff.csv`` now holds the figures of this layout, with the two figures of the self-test
in the testbench's reset_dp run: START at 263,503 ns and the read that found DONE at 712,099 ns.

The self-test's size on this layout (``make selftest-size``): 2,036 cells and 39,737 um2, of
which the controller takes 463 cells (154 registers, 12,459 um2) and each collar 112 to 188
cells (24 to 27 registers, 2,384 to 3,237 um2). Logic cells with flat names are shared out by the
registers that they feed first. Not counted there are the 56 read-register bits above the
function's width that seven wrappers keep for the compare, and the hold buffers. The script
fails on the netlist of release 2.0, which has no self-test.

The timing exceptions are the 22 of release 2.0, but the endpoints under them rose from 716 to
838. A count of the func mode's setup paths under each exception on the two final netlists, at
the slow corner, puts the whole difference in the SPI-to-core crossing bound: 61 more pins, the
D pins of ``u_spi_regs.mbist_pending`` and of the controller's registers that a START loads or
clears, and the controller gate's enable. They are reached from the SPI's held address and data
through the decode of the synchronized write strobe, as every register write is. The same
crossing's hold false path covers the same pins, which would give the sign-off's 122 if it counts
a pin once under each exception. How the sign-off counts was not checked. Other exceptions
gained no pin, so the self-test's own paths on core_clk, from the controller to the collars and
macros and back, run under none.

The mutant survivors are those of run 31's draw: a bit of the controller's fail trail
(``failed[14]`` inverted), the delay64 read window, the ADC synchronizer's reset, and two
inversions of a collar's gate enable in the control draw. The README gives their causes.

Equivalence in CI. The project's own proof of the placed netlist (``make equiv``) had ended
undecided on this RTL (run 31). The synthesis stages that guide the proof still held the scan
outputs' pads, which the script takes off the netlist, so the proof left every stage out and
met the canceller's gradient products (``gradient_im[8]`` to ``[17]``, 1,800 to 3,500 gates
each) without help. With the same pads taken off the stages the proof served from them and ended
equivalent in 15 s, and CI passed from a clean clone of a4e657c in 612 s. Release 2.0's proof
had also run without the stages, and decided in about a minute.

Not checked in this run: the kit's extra DRC rules, which run 29 checked on the same layout.
