Run 39: record run of maewo_ocr14
=================================

With run 38's only open check the missing row of the figures file, the pending row of record was
removed (commit c925f19) and ``make LEVEL=maewo_ocr14 signoff THREADS=6 SIGNOFF_ARGS=--record``
ran on the frozen RTL and the layout of runs 37 and 38, which the keyed stages kept. The sign-off
command wrote the level's 18 figures into runs/signoff.csv, which is committed as it wrote it::

    PASS  lvs          25 of 25 items passed, 1760 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS maewo_ocr14: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are run 38's: setup +0.238 ns, hold +0.056 ns, 70.15 mW, 45,389 cells by the
command's count, block time 837 cycles and latency 22.563 us. The project's scan shift, four-state
reset, lane table, clock report and floorplan check passed on the same layout, each failing on
its bad input. This is a record run, not a release run: the release bars (``make LEVEL=maewo_ocr14
signoff-release``) have not been run, and the lock does not yet hold the derivative's outline.
The layout picture is that of run 37.
