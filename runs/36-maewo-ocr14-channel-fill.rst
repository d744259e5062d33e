Run 36: maewo_ocr14 with the power_ram channel and the finer fill
===================================================================

Run 35 left two layout faults on maewo_ocr14: single-track overflow of the global route at three
macro corners, and one 800 um window of Metal2 under its 25% coverage (M2Fil.h). This run
rebuilt the layout from commit aefe4de, which changes the floorplan and the fill for both, and ran
the sign-off command with every check on it (``make LEVEL=maewo_ocr14 final`` at 6 threads, then
``signoff run signoff/maewo_ocr14.toml -j 6``). The RTL and constraints are those of run 35.

Global route
------------

Of the 10 overflowing tracks of run 35, seven sat at the east end of power_ram (x 785 to 885 um,
y 554 to 800 um), all vertical, on nets between coef_ram's pins and the canceller, for example
``step_product_re[33]`` with a capacity of 5 and a demand of 6. These wires leave coef_ram's pin
channel, turn north past power_ram's east end and meet the canceller's cells, which placement had
packed up to the macro's 5 um side halo. A 30 um channel at half density along that end, from
the top of coef_ram's pin channel to the top of power_ram's pin halo, leaves them room. The other
macro corners were not changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - run 35
     - run 36
   * - Overflow
     - 10 tracks on 9 gcell edges
     - 5 tracks on 5 gcell edges
   * - east end of power_ram
     - 7 tracks
     - none
   * - left
     - spine gap mouths, DAC launch column corner
     - spine gap mouths (x 1274 and 1332 um), the corners of reorder_ram and history_ram at the
       DAC launch column (x 1987 to 2001 um), one track each

The detailed router again finished with no violation. The five tracks that are left lie where a
macro edge cuts a 7.2 um gcell, which lowers that gcell's capacity, and each is one track over.

Metal2 coverage
---------------

The window that failed (800 to 1600 um in x, 1200 to 2000 um in y, reported at its centre) is
logic north of the core's centre, not the pad ring. In 100 um tiles there, Metal2 is drawn at 6
to 10% and the fill added only 8 to 16%. The vertical Metal2 wires stand about 2.5 um apart on
average, and with the 0.5 um margin on each side the gaps are too narrow for the fill's smallest
square of 1.2 um. A last pass of 0.7 um squares on a 1.2 um pitch raised the window from 24.5% to
26.4%, measured by our own windowing of run 35's sealed GDS in steps of 400 um, and the whole die
from 41.3% to 42.2% Metal2. The fill change applies to maewo_ocr too. Its final DEF is unchanged
(SHA-256 48f7d4dcaea8f1d9, that of run 32), and ``signoff run signoff/maewo_ocr.toml --only
drc,power`` on it passed drc with the new fill and gave 66.339 mW.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1313 s
          fail pending/rule/M2Fil.h: nothing fails under the pending row maewo_ocr14:drc:rule/M2Fil.h: remove the row
    PASS  lvs          25 of 25 items passed, 1336 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  ir           2 of 2 items passed, 766 s
    OPEN  bench        12 of 15 items passed, 724 s
    OPEN  gatesim      18 of 24 items passed, 771 s
    SIGNOFF FAIL maewo_ocr14 (not signed off): 24 passed; failed: drc; open: bench, coverage, mutants, gatesim, record

The drc check found no marker and failed only because the pending row of M2Fil.h no longer held
a miss. The row is removed with this record. The bench, gatesim, coverage and mutants rows are
the testbench's 12-bit expectations of run 35, unchanged, and record has no row yet. The bench
was built from a working copy into which the model check's change at both widths was being
copied during the run, so its results here are not a record of that change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 35
     - run 36
   * - core_clk setup after placement, slow, ideal clocks
     - +0.17 ns
     - +0.035 ns (engine's last BF2II output)
   * - Routed setup, slow and fast (flow)
     - +0.18 ns, +0.69 ns
     - +0.11 ns (dac_data[5]), +0.65 ns
   * - Routed hold, slow and fast, after the ECO stage (flow)
     - +0.14 ns, +0.08 ns
     - +0.16 ns, +0.08 ns
   * - Hold buffers in the final netlist
     - not counted
     - 875
   * - Sign-off setup, hold (all modes and corners)
     - +0.265 ns, +0.050 ns
     - +0.263 ns (dac_data[5]), +0.067 ns
   * - Sign-off clock skew, core_clk
     - 0.84 ns
     - 0.83 ns
   * - Utilization, routed (sign-off)
     - 58%
     - 58.2%
   * - Power, workload run, typical
     - 70.20 mW
     - 70.30 mW
   * - Static IR drop, VDD and VSS
     - 0.33%
     - 0.33%, 0.25%
   * - DRC markers (sign-off)
     - 1 (M2Fil.h)
     - 0

The placed figure of run 35 was taken with another query, so the two are not strictly
comparable. This run's is the worst setup slack over core_clk's register-to-register paths with
placement parasitics, scan flops and the constraints' uncertainty and derates in, 0.4% of the
period. The core_clk register paths are met by 0.266 ns at sign-off (the canceller's clamp
monitor), so the worst sign-off slack is a DAC lane's output budget.

The power by cell group (``make LEVEL=maewo_ocr14 power-by-unit`` on this run's power table, 69.19
mW before the history_ram setting adds 1.11 mW): macros 21.16, sequential 17.51, pads 14.07,
combinational 9.67, clock tree 6.33, clock gates 0.23, hold buffers 0.23. The same script on the
3.0 layout gives 21.13, 15.86, 14.11, 8.12, 5.56, 0.23 and 0.22 (65.23 mW, 66.34 with history_ram).

Not run on this layout: the project's scan shift, four-state reset, lane table, clock report and
utilization scripts.

.. image:: 36-final.png
   :width: 400
   :alt: final layout of maewo_ocr14, run 36
