Run 09: release 1.0
===================

The release run starts from a clean checkout of commit a3c094d with an empty ``build/`` and runs
``make signoff-release THREADS=8``: every stage from synthesis to the filled GDS, the hand-off
views (``make handoff``), the sign-off command with its release bars, and then the scan shift
simulation, the four-state reset run, the lane table and the clock report on the final layout.
The checkout sits beside the locked limits, so the lock check compares them.

The layout is run 07's: the synthesized netlist and the DEF of every stage from placement to the
ECO are identical to the byte, so the pin list and the lane table that run 07 committed under
``doc/`` equal the ones that this run built, and the rebuilt check passed on them.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 759 s
    PASS  drc          3 of 3 items passed, 1490 s   (591 KLayout rules and density, 0 markers)
    PASS  lvs          26 of 26 items passed, 1471 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS maewo_ocr: 31 passed; not applicable: frozen, levels, faults

The project's own checks on the same layout::

    input_5ns: scan shift PASS
    input_25ns: scan shift PASS
    xcheck PASS (netlist)
    Every row meets its window.
    clock_report: insertion and skew within the limits

Worst rows of the lane table
----------------------------

======================= ====== ======== ======== ======== ======== ================================
lane                    edge   early    late     hold     setup    corner, side
======================= ====== ======== ======== ======== ======== ================================
dac_data[3]             rise   -0.302   +0.507   0.147    0.943    fast, early side
dac_frame               fall   -0.140   +1.281   0.310    0.170    slow, late side
dac_frame               rise   -0.142   +1.272   0.308    0.178    slow, late side
======================= ====== ======== ======== ======== ======== ================================

On the ADC side the least setup slack beyond the 0.8 ns margin is 0.582 ns (adc_frame, rising
edge, slow corner), the least hold slack beyond it 1.520 ns (fast corner), and the data-minus-clock
spread 0.154 ns at the slow corner.

Figures
-------

The command compares a release with the figures file and refuses to write it in the same run,
so ``runs/signoff.csv`` was renewed by a run of its own on this layout
(``signoff run ... --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc,
parasitics,corners,electrical,goals --record``), whose 13 checks passed. Its main figures:

================================ =====================
figure                           run 09
================================ =====================
cells after synthesis            34,843
setup slack, worst               +0.234 ns
hold slack, worst                +0.082 ns (fast)
cell area                        686,290 um2
die area                         5,421,819 um2
wire length                      2,243,020 um
power (workload, typical)        76.25 mW
================================ =====================

Run time
--------

From the empty build the flow took 15 minutes to the filled GDS on 8 threads, 10 of them in the
density fill, and the hand-off views about a minute more. A first call with
``SIGNOFF_ARGS=--record`` stopped once the views were built::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second call, ``make signoff-release THREADS=8``, reused the built stages and took 26 minutes
50 seconds for the sign-off command and the four scripts. DRC and LVS took 25 minutes of that.

Not run
-------

The kit's extra DRC rules were not run (``[decks] extra_rules = false``). They run on one core,
and a first run with them on this design had not ended after 40 minutes (run 03), so the release
of a design of this size leaves them out. The levels and faults checks had nothing to judge: no
macro is a hardened block of this project, and no fault of the project's own is listed.
