==============================================
Maewo-OCR release 3.0: the self-test's targets
==============================================

Release 3.0 adds the memory self-test of the nine SRAMs (Maewo-OCR specification, section Memory
self-test) to the implementation of release 2.0. The function, the pads with their order and
sides, the outline and the layout's methods are kept, and so is every target of 2.0, with the
changes below. The goals were set in the sign-off configuration before the first layout of 3.0.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Target
     - Limit
     - Why
   * - Power, workload run, typical corner, self-test idle
     - at most 67.5 mW
     - 2.0's goal of 66.0 mW restated on the corrected count of history_ram (66.55 mW for
       2.0), with room for the self-test's idle cells
   * - Self-test idle power, by unit
     - about 0.3 mW at most
     - the Liberty charges a macro's BIST clock pin whenever BIST_WEN or BIST_REN is 1, so
       idle enables must be 0 (design review of the self-test plan, S3)
   * - Power while the self-test runs
     - no more than the workload's
     - the grid and the IR drop are signed off at the workload's power; otherwise the IR drop
       is signed off at the test's power too
   * - Hold buffers, functional endpoints
     - no more than 2.0's 694
     - the BIST inputs are counted apart, so that repair at the new pins does not hide a loss
       at the old ones
   * - DAC lanes, each end of the window, both corners
     - at least 0.15 ns inside
     - 2.0 kept 0.164 ns at the least; the self-test's cells must not take the lanes' margin
   * - Skew on core_clk
     - at most 0.6 ns
     - as in 2.0, now with the BIST clock pins among the macro clock pins
   * - Mutants, with the self-test's control logic in the draw; coverage
     - the sign-off's bars; 90% of lines and branches
     - as in 2.0

The self-test runs at speed on core_clk in the func mode's constraints, and none of its paths
gets a timing exception of its own. The kit's full DRC deck with its extra rules ran once on the
3.0 layout from a configuration of its own (run record 29), since the release configuration
leaves those rules out at this size. On main each level's sign-off configuration runs them in
every run.
