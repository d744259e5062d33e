Runs 42 and 43: metal fill at the filler's minimum width, and the kit's extra rules in sign-off
================================================================================================

The final GDS of both parts, from run 36 on, broke the kit's minimum width of metal filler,
1.00 um on Metal1 to Metal5 (rules M1Fil.a1 to M5Fil.a1 of the kit's extra DRC deck), and the
sign-off's drc check did not show it. The density fill (flow/fill.py) ended with a pass of
0.7 um squares on a 1.2 um pitch, added in commit aefe4de for the Metal2 coverage of one 800 um
window of maewo_ocr14 (run 36), and both levels' sign-off configurations left the extra deck out
(``[decks] extra_rules = false``), so the record runs 36 to 41 ran the main and density rules
only. Release 3.0's fill, whose smallest square was 1.2 um, passed the extra deck in run 29.

This record covers the fault, the new fill (commit 329317a), the extra deck in both levels'
sign-off (commit 985f2f9), and the record runs of both parts on the new fill: run 42 for
maewo_ocr and run 43 for maewo_ocr14. The final DEFs are those of runs 40 and 41 (SHA-256
f0bd2b452ac9ca0c and 58832b4dd6018e2c, rebuilt to the byte from an empty build folder); only the
fill in the GDS changed.

The fault
---------

The fill of commit 54c7daf was rerun on the sealed GDS of run 40's layout (the final stage's
``maewo_ocr.sealed.gds``) with the script of that commit. It placed 419,004 squares of 0.7 um on
maewo_ocr (Metal1 53,487, Metal2 84,276, Metal3 74,238, Metal4 107,073, Metal5 99,930) and
472,539 on maewo_ocr14. One of them lies at 41.65 to 42.35 um in x and 2265.05 to 2265.75 um in
y on each of the five layers, centred on (42.000, 2265.400) um, the first of the five places
where the kit's extra deck had been seen to mark M1Fil.a1 or M2Fil.a1: (42.000, 2265.400),
(686.405, 1068.715) and (1148.300, 1112.640) um on Metal1, and (42.000, 2265.400),
(626.425, 1418.285) and (998.605, 608.385) um on Metal2.

Windows were cut out of both GDS files with ``scripts/cut_gds.py`` (every top-level shape and
instance that touches the window, kept whole) and the kit's two decks run on them directly,
``klayout -b -r ihp-sg13g2.drc`` and ``klayout -b -r rule_decks/sg13g2_maximal.drc`` with
``-rd run_mode=deep -rd threads=2`` (4 on the first window). ``scripts/drc_report.py`` lists the
markers. The windows hold those five places (the first window three, the second and third
one each):

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Window (um)
     - old fill, extra deck
     - new fill, main and extra decks
   * - 560 to 1160 by 960 to 1560, core logic with spectrum_ram and rx_block_ram
     - M1Fil.a1 to M5Fil.a1 in the 0.7 um square cells; M2.c1 inside the kit's SRAM cell
       RM_IHPSG13_2P_ROWDEC6; M2.d, M3.d and M4.d at the window's edge
     - main: 0 markers of 591 rules. extra: the same M2.c1, M2.d, M3.d and M4.d markers, 11
       in all, no filler rule
   * - 0 to 300 by 2028 to 2328, north-west pad ring corner
     - M1Fil.a1 to M5Fil.a1
     - main 0, extra 0 of 272 rules
   * - 850 to 1150 by 460 to 760, core logic east of power_ram, with coef_ram's east end
     - M1Fil.a1 to M5Fil.a1; M2.d and M3.d at the window's edge
     - main 0; extra: the same M2.d and M3.d markers, 11 in all, no filler rule

The deck marks a rule once in the cell that breaks it, here the fill cell of the 0.7 um square
that every one of its instances repeats. The M2.d, M3.d and M4.d markers (minimum metal area)
lie on the window's edge, on pieces of wire that the cut keeps without the rest of their wire,
and the whole die has none (below). M2.c1 (Metal2 end cap over Via1) lies inside the kit's own
SRAM layout, which the sign-off takes as a black box and does not check inside. The extra deck
took 72 s on the corner window, 9 to 10 minutes on the 300 um logic window and about 18 minutes
on the 600 um one.

The new fill
------------

The last pass of each metal now places 1.0 um squares on a 1.45 um pitch, 0.45 um apart against
the filler space of 0.42 um (M1Fil.b to M5Fil.b), and no size falls under the 1.0 um minimum.
The fill still keeps 0.5 um from drawn metal. Pictures of Metal2 (blue) and its fill (orange)
over 30 um of maewo_ocr's logic at (610, 1405) um, near the marked place
(626.425, 1418.285), before and after (``klayout -zz -r scripts/layer_picture.py -rd box="610 1405 640 1435" -rd
layers="10/0 10/22"``):

.. image:: 42-fill-before.png
   :width: 300

.. image:: 42-fill-after.png
   :width: 300

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (fill script's log; least 800 um window in steps of 400 um, our own windowing)
     - 0.7 um squares
     - 1.0 um squares
   * - maewo_ocr, squares in the last pass, Metal1 to Metal5
     - 419,004 of 0.7 um
     - 174,583 of 1.0 um
   * - maewo_ocr, Metal1 to Metal5 over the die
     - 43.8, 42.8, 47.5, 48.8, 48.7%
     - 44.0, 42.7, 47.2, 48.5, 48.5%
   * - maewo_ocr, least window of Metal1 to Metal5 (at least 25%)
     - 30.50, 28.85, 28.84, 32.04, 32.44%
     - 30.90, 28.71, 28.41, 31.60, 32.32%
   * - maewo_ocr14, squares in the last pass
     - 472,539
     - 210,710
   * - maewo_ocr14, Metal1 to Metal5 over the die
     - 43.2, 42.1, 46.9, 48.3, 48.3%
     - 43.4, 42.0, 46.8, 48.1, 48.3%
   * - maewo_ocr14, least window of Metal2, at (800, 1200) um (at least 25%)
     - 26.33%
     - 26.13%
   * - maewo_ocr14, least window of Metal1, Metal3, Metal4, Metal5
     - 29.08, 27.53, 30.79, 31.66%
     - 29.45, 27.05, 30.30, 31.45%

Sign-off
--------

Both levels' configurations now run the extra deck (``extra_rules = true``); the configuration
that ran it alone on maewo_ocr (run 29) is removed. First, on the new fill,
``signoff run signoff/maewo_ocr.toml --only drc -j 4`` and the same for maewo_ocr14, side by
side::

    maewo_ocr    PASS  drc  3 of 3 items passed, 2074 s
    maewo_ocr14  PASS  drc  3 of 3 items passed, 2517 s
                 deck: ran 863 KLayout rules, density
                 note: not counted: 664 markers inside black boxes, where a bond pad meets its
                 I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Then the record run of maewo_ocr, run 42, ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` at
commit d6a39bc, 50 minutes with the layout already built::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        15 of 15 items passed, 819 s
    PASS  mutants      2 of 2 items passed, 1659 s
    PASS  lvs          26 of 26 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 2360 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS maewo_ocr: 30 passed; not applicable: frozen, levels, faults, record

The 18 figures it wrote are those of run 40 to the last digit, so runs/signoff.csv is unchanged:
setup +0.233 ns, hold +0.062 ns, 66.90 mW, IR drop 0.31%, 39,062 cells. The project's scan
shift, four-state reset, lane table, clock report and floorplan check passed on the same layout,
each failing on its bad input.

And the record run of maewo_ocr14, run 43, ``make LEVEL=maewo_ocr14 signoff THREADS=6
SIGNOFF_ARGS=--record`` at the same commit, 43 minutes::

    PASS  bench        15 of 15 items passed, 1031 s
    PASS  lvs          25 of 25 items passed, 1578 s
    PASS  mutants      2 of 2 items passed, 1773 s
    PASS  drc          3 of 3 items passed, 2247 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS maewo_ocr14: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 18 figures are those of run 41 to the last digit: setup +0.189 ns, hold +0.039 ns,
70.38 mW, IR drop 0.33%, 45,826 cells. The project's own checks passed on this layout too, each
failing on its bad input.

What this does not cover
------------------------

- The sign-off's release bars leave the extra deck out of a ``--release`` run of over 10,000
  cells, so a release of either part is checked against it by the record run before it, not by
  the release run itself.
- The windows' extra-deck markers at the cut edges and inside the SRAM cell were read, not
  rerun without the cut; the whole-die drc check above is what rules them out.
- The kit's extra deck marks M2.c1 inside its own SRAM cell RM_IHPSG13_2P_ROWDEC6 (first
  window), which the sign-off does not check inside the kit's macros.
- The old fill's markers were seen only in the three windows; their count over the die is that
  of the 0.7 um squares, not of a deck run.
