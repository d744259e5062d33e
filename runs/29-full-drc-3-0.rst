Run 29: the kit's full DRC deck on the layout of e5
===================================================

The kit's full deck, extra rules included, ran once on the final layout of flow trial e5 (run 28,
final DEF SHA-256 48f7d4dcaea8f1d9) from its own configuration:
``signoff run signoff/maewo_ocr_full_drc.toml --only drc -j 4``. It took 1,575 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1575 s
   deck: ran 863 KLayout rules, density
   note: not counted: 664 markers inside black boxes, where a bond pad meets its I/O cell
         (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 664 markers lie inside the kit's bond-pad and I/O cells, as on the layouts of 1.0 and 1.1
(run 12). The release configuration leaves the extra rules out, as the sign-off command allows
above 10,000 cells. The layout that this run checked is the one that main rebuilds from the RTL
of the self-test; no record or release run of 3.0 had checked it then. The record run 32 and the
release run 33 later signed off this same layout (DEF 48f7d4dcaea8f1d9).
