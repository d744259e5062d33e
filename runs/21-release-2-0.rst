Run 21: release run of 2.0
==========================

A clean clone of commit 085a303 beside the locked files, with an empty ``build/`` linked to a
new folder, ran ``make signoff-release THREADS=6``: every stage from synthesis to the filled GDS,
the hand-off views, the sign-off command under its release bars, and the project's scan shift,
four-state reset, lane table and clock report scripts. It took 44 minutes.

Verdict: SIGNOFF PASS, 31 checks passed; not applicable: frozen, levels and faults (a flat block
with no frozen table, no partitions and no fault list). The build gave the final DEF of run 20
to the byte (SHA-256 0c3991225316d08c), so rebuilt found the committed pin list and lane table
equal to the built ones, and record found every figure equal to ``runs/signoff.csv``. The
crossings check, which failed in run 20 on the FIFO words' old names, passed with 8 of 8 items.
The scan shift simulation at both tester timings, the four-state reset check, the lane table
(every row met) and the clock report passed.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 154 s
   PASS  lvs          26 of 26 items passed, 1930 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS maewo_ocr: 31 passed; not applicable: frozen, levels, faults

The figures are those of run 20: 65.54 mW on the workload run at the typical corner, setup
+0.094 ns, hold +0.065 ns, 647 hold buffers, static IR drop 0.31%, DRC and LVS clean, mutants 26
of 30 and 19 of 20. Not run: the kit's full DRC deck with its extra rules, which the release
configuration leaves out at this size.
