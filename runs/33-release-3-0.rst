Run 33: release run of 3.0
==========================

A clean clone of commit 5e44887 beside the locked files, with an empty ``build/`` linked to a new
folder, ran ``make signoff-release THREADS=6``: every stage from synthesis to the filled GDS, the
hand-off views, the sign-off command under its release bars, and the project's scan shift,
four-state reset, lane table and clock report scripts. It took 23 minutes (1,366 s).

Verdict: SIGNOFF PASS, 31 checks passed; not applicable: frozen, levels and faults. The build
gave the final DEF of run 32 (SHA-256 48f7d4dcaea8f1d9), so rebuilt found the committed pin list
and lane table of 3.0 equal to the built ones, and record found all 18 figures of
``runs/signoff.csv``, written by run 32, equal to this run's. The scan shift simulation at both
tester timings (the 17 BIST_EN pins at 0 in all 105,196 samples), the four-state reset check, the
lane table (every row met) and the clock report passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed, 904 s
           90 % (at least 85), 27 of 30 caught
           90 % (at least 70), 18 of 20 caught (1 set aside)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS maewo_ocr: 31 passed; not applicable: frozen, levels, faults

The figures are those of run 32: 66.34 mW on the workload run at the typical corner with
history_ram counted from its access energies, setup +0.247 ns, hold +0.061 ns, 798 hold buffers
(609 functional, 189 at the BIST inputs), DAC early end 0.164 ns and late end 0.189 ns, static IR
drop 0.30%, DRC and LVS clean, coverage 99.14% of lines and 99.36% of branches. The mutant
survivors are those of run 32. Not run: the kit's full DRC deck with its extra rules, which the
release configuration leaves out at this size; run 29 ran it on this layout, with no marker.
