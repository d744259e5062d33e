Run 24: release run of 2.0 with the lane fix
============================================

A clean clone of commit 2d51ec2 beside the locked files, with an empty ``build/`` linked to a new
folder, ran ``make signoff-release THREADS=6``: every stage from synthesis to the filled GDS, the
hand-off views, the sign-off command under its release bars, and the project's scan shift,
four-state reset, lane table and clock report scripts. It took 22 minutes.

Verdict: SIGNOFF PASS, 31 checks passed; not applicable: frozen, levels and faults. The build
gave the final DEF of run 23 (SHA-256 b8f566b969d24157), so rebuilt found the committed pin list
and lane table equal to the built ones, and record found all 18 figures of ``runs/signoff.csv``,
written by run 23, equal to this run's. That settles the figures of run 23, under which the flow
had been rebuilt by a picture drawn from the same build folder. The scan shift simulation at both
tester timings, the four-state reset check, the lane table (every row met) and the clock report
passed.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  crossings    8 of 8 items passed, 208 s
   PASS  lvs          26 of 26 items passed, 843 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS maewo_ocr: 31 passed; not applicable: frozen, levels, faults

The figures are those of run 23: 65.44 mW on the workload run at the typical corner, setup +0.227
ns, hold +0.065 ns, 694 hold buffers, DAC late end 0.164 ns and early end 0.174 ns, ADC spread
0.147 ns, static IR drop 0.31%, DRC and LVS clean, mutants 26 of 30 and 19 of 20. Not run: the
kit's full DRC deck with its extra rules, which the release configuration leaves out at this size.
