Run 30: power and IR drop while the memory self-test runs
=========================================================

The power check took the activity of the testbench's reset_dp run from the START write of its
fault-free self-test (263,504 ns) to the SPI read that found DONE (712,303 ns), on the final
layout that main rebuilds (run 28's e5, DEF SHA-256 48f7d4dcaea8f1d9), with its own
configuration: ``signoff run signoff/maewo_ocr_selftest_power.toml --only power,ir -j 4``
(commit 217a21a).

.. code-block:: text

   PASS  power        3 of 3 items passed, 156 s
   PASS  ir           2 of 2 items passed, 229 s
   figures: power_mw=35.119
   note: activity is counted from 263504 to 712303 ns of the run's 722354

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW, typical corner)
     - functional workload (run 28)
     - self-test window
     - change
   * - total
     - 66.34
     - 35.12
     - -31.2
   * - macros
     - 22.24
     - 3.05
     - -19.2
   * - registers
     - 15.86
     - 17.96
     - +2.1
   * - clock tree
     - 5.98
     - 9.19
     - +3.2
   * - combinational
     - 8.15
     - 1.58
     - -6.6
   * - pads
     - 14.11
     - 3.34
     - -10.8
   * - static IR drop, VDD
     - 0.30%
     - 0.19%
     -

One macro is accessed at a time and the datapath is held in reset, so the macros, the logic and
the DAC pads draw far less. The registers and the clock tree draw more: the gates of the
parameter sets, the sequencer's slots and the canceller open while their reset is held, as the
specification's gate table says, so those registers are clocked through the test.

Each two-port macro shows 0.34 to 0.36 mW, close to its access energies over the window (2,560
writes at 33.4 pJ and 2,560 reads at 26.0 pJ in 448.8 us, 0.34 mW). history_ram shows 0.39 mW
where its 5,120 writes at 42.3 pJ and 5,120 reads at 36.0 pJ give 0.89 mW: its A_BIST_MEN,
A_BIST_WEN and A_BIST_REN come from three registers, and the check takes them as independent,
as it does for the functional pins (run 25). Counted right, the test draws about 35.6 mW, 54%
of the functional workload at which the grid and the IR drop are signed off, and its own IR drop
is 0.19%. No timing, DRC or function check was part of this run.
