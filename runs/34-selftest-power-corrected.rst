Run 34: the self-test's power with history_ram counted right
============================================================

``signoff run signoff/maewo_ocr_selftest_power.toml --only power,ir -j 4`` (commit c918e97) on the final layout of
release 3.0 (DEF SHA-256 48f7d4dcaea8f1d9), with ``[power] macro_mw`` of that configuration adding
0.50 mW to history_ram. Run 30 derived the figure: the power check reads the macro at 0.39 mW over
the test's window, where its 5,120 writes at 42.3 pJ and 5,120 reads at 36.0 pJ give 0.89 mW.
The window is that of the testbench on the release commit, from the START write at 263,503 ns to
the read that found DONE at 712,099 ns (448.6 us).

.. code-block:: text

   PASS  power        3 of 3 items passed, 172 s
           note: activity is counted from 263503 to 712099 ns of the run's 803291
   PASS  ir           2 of 2 items passed, 241 s
           drop/VDD: 0.19692 % (at most 3)
   figures: power_mw=35.529

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW, typical corner)
     - functional workload (run 32)
     - self-test window, run 30
     - self-test window, run 34
   * - total
     - 66.34
     - 35.12
     - 35.53
   * - macros
     - 22.24
     - 3.05
     - 3.54
   * - static IR drop, VDD
     - 0.30%
     - 0.19%
     - 0.20%

The test draws 54% of the functional workload's power, at which the grid and the IR drop are
signed off, so the IR drop needs no sign-off of its own at the test's power. This run checked
power and IR drop alone.
