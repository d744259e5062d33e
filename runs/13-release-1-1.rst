Run 13: release 1.1
===================

The release run starts from a clean checkout of commit 82672ef with an empty ``build/`` and runs
``make eco-signoff-release THREADS=8``: every stage of release 1.0 from synthesis to the filled
GDS, then the ECO of release 1.1 on that final database (the patched sources, their synthesis,
the cone copy, placement and routing of the patch, repair, fillers and the GDS), the hand-off
views of 1.1, the ECO's sign-off configuration with the release bars, and the scan shift
simulation, the four-state reset run, the lane table and the clock report on the ECO layout. The
checkout sits beside the locked limits, so the lock check compares them. It took 73
minutes on this machine, beside the other runs of the session.

The layout is run 11's. The ECO copied the same 518 gates, reused the same 366 nets of 1.0 and
added the same 33 registers, and the pin list and the lane table that run 11 committed under
``doc/`` equal the ones that this run built, so the rebuilt check passed on them.

A first release run from commit 14f6cc1 was stopped during its sign-off: nothing made the
patched copy of the sources that the ECO's design description names, because synthesis had
begun patching a copy of its own, and the function checks found no files. Commit 82672ef makes
the sign-off target build that copy, and this run started anew from an empty build.

Verdict
-------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  slack        36 of 36 items passed, 341 s
    PASS  frozen       7 of 7 items passed, 388 s
    PASS  clocks       13 of 13 items passed, 589 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  coverage     7 of 7 items passed, 776 s
    PASS  rtl          7 of 7 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  lvs          26 of 26 items passed, 1936 s
    PASS  drc          3 of 3 items passed, 2047 s   (591 KLayout rules and density, 0 markers)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS maewo_ocr-eco: 32 passed; not applicable: levels, faults

The project's own checks on the ECO layout::

    input_5ns: scan shift PASS
    input_25ns: scan shift PASS
    xcheck PASS (netlist)
    Every row meets its window.
    clock_report: insertion and skew within the limits

Frozen figures
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Measured
     - Goal
   * - cells added
     - 561
     - at most 4,000
   * - cells removed
     - 49
     - listed under the frozen table's exceptions
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,368
     - at most 6,000

Slack before and after
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack, both modes, three corners
     - Release 1.0 (run 09)
     - Release 1.1 (this run)
   * - setup
     - +0.234 ns
     - +0.234 ns
   * - hold
     - +0.082 ns
     - +0.090 ns

What was not run
----------------

The kit's extra DRC rules are left out by the release bars; they passed on this layout in run 12.
The bench of this release commit has the saturation run with four cases; the fifth, which
tests the edges of three clamp tests whose mutants survived in run 11, came in the commit after
it, and CI runs it with the function checks of release 1.1.
