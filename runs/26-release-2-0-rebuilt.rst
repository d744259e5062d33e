Run 26: release 2.0 rebuilt by make release-2.0
===============================================

``make release-2.0`` on commit bed1872 cloned this repository at the release commit 2d51ec2 into
``../maewo_ocr-2.0``, linked its build folder to ``/var/cache/maewo/releases/2.0`` (empty) and ran
that commit's ``make signoff-release`` at six threads, the count that built release 2.0. It took
27 minutes, while other runs shared the machine.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS maewo_ocr: 31 passed; not applicable: frozen, levels, faults
   figures: ... power_mw=65.442 period_ns=8.695 setup_slack_ns=0.2266 hold_slack_ns=0.065364 ...
   scan shift PASS
   xcheck PASS (netlist)
   clock_report: insertion and skew within the limits

The final DEF has the SHA-256 b8f566b969d24157 of release run 24, so the target rebuilds the
released layout to the byte. The lock check passed: the locked files now hold only the limits,
which that commit keeps unchanged. The power figure is on the old count of history_ram, which
the configuration of that commit still has (66.55 mW on the corrected count, run 25).
