Run 25: history_ram's power on the corrected count, release 2.0 restated
========================================================================

The power check of the sign-off takes the probability of each access condition of a macro from
the activity of its pins, as if the pins were independent. history_ram, the one single-port
macro, drives A_MEN from the framer's enable, A_WEN from its write enable and A_REN from
enable and not write. So the check counted its accesses far too low, 0.731 mW in run 23. The
two-port wrappers tie one pin of each port, so their counts are right.

We took the layout of release 2.0 (final DEF SHA-256 b8f566b969d24157, built by run 24's
flow at six threads) and ran the power check alone with the corrected configuration of commit
bcaa51b, ``signoff run signoff/maewo_ocr.toml --only power -j 6``.

Derivation
----------

The workload runs at the line rate, one block every 920 cycles of 8.695 ns (7,999 ns). The
framer writes 128 words (the copy of an output half) and reads 256 (T2) per block, so a
write comes in 128/920 = 0.139 of the cycles and a read in 256/920 = 0.278. The typical
Liberty of RM_IHPSG13_1P_512x32_c2_bm_bist gives these energies on A_CLK:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Condition
     - Energy (pJ)
     - True share
     - Share taken as independent
     - Power, independent (mW)
   * - A_MEN & A_WEN & !A_REN (write)
     - 42.32
     - 0.139
     - 0.042
     - 0.204
   * - A_MEN & !A_WEN & A_REN (read)
     - 36.01
     - 0.278
     - 0.100
     - 0.413
   * - A_MEN & A_WEN & A_REN
     - 47.61
     - 0
     - 0.016
     - 0.088
   * - !A_MEN & A_WEN & !A_REN
     - 0.54
     - 0
     - 0.059
     - 0.004
   * - !A_MEN & !A_WEN & A_REN
     - 0.32
     - 0
     - 0.139
     - 0.005
   * - !A_MEN & A_WEN & A_REN
     - 1.22
     - 0
     - 0.023
     - 0.003

With MEN at 0.417 of the cycles, WEN at 0.139 and REN at 0.278 taken as independent, the clock
pin counts 0.717 mW, and the address, data and output pins bring the check's figure to 0.731
mW. The true shares give (128 x 42.32 + 256 x 36.01) pJ / 7,999 ns = 1.830 mW on the clock
pin. The difference, 1.830 - 0.717 = 1.113 mW, is added to the macro in the power section of
the sign-off configuration (1.11 mW), which brings the check's figure for history_ram to 1.841
mW, 0.011 mW above the arithmetic, which leaves out the pin energies.

Result
------

.. code-block:: text

   figures: power_mw=66.552
   SIGNOFF PARTIAL maewo_ocr (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - run 23, old count
     - run 25, corrected
     - change
   * - total power (mW)
     - 65.44
     - 66.55
     - +1.11
   * - macros (mW)
     - 21.13
     - 22.24
     - +1.11
   * - history_ram (mW)
     - 0.73
     - 1.84
     - +1.11

On the corrected count release 2.0 draws 66.55 mW, 0.55 mW above its goal of 66.0 mW. Release
3.0's goal of 67.5 mW is that goal on the corrected count with room for the self-test's idle
cells. The correction is a constant, so it holds only while history_ram keeps 128 writes and
256 reads per block in the workload, and the power check of a run whose activity differs (the
self-test, for example) needs its own arithmetic. The other checks of the sign-off were not run.
