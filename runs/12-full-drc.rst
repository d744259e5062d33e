Run 12: the kit's full DRC deck on the layout of release 1.1
============================================================

The release configurations leave the kit's extra DRC rules out, as the sign-off command does
for a release of over 10,000 cells, and a run with them had not ended after 40 minutes in
run 03. ``signoff/maewo_ocr_eco_full_drc.toml`` runs them on the ECO layout of run 11 (layout
commit c79745b), with the same locked limits and a patience of 10, which lets each part of the
deck run up to 30 hours:

::

    signoff run signoff/maewo_ocr_eco_full_drc.toml --only drc -j 4 --out build/signoff-fulldrc

    PASS  drc          3 of 3 items passed, 3592 s
            note: not counted: 664 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The command ran 863 KLayout rules with the density rules, against 591 in the release
configurations. The main deck ran in tiles, as it does for a die of over 1 mm2, and the extra
rules in six parts, four at a time. Each part ended with ``Number of DRC errors for maximum
rule set: 0``. The longest part took 54 minutes and the main deck's three parts 7 to 11
minutes each. The whole check took 60 minutes, beside the other runs of this session on the same
machine.

There is no marker to fix. The 664 markers that the command leaves out lie inside the kit's
own cells, where the kit's bond pad abuts its I/O cell; the command names this case of the kit
and leaves it out of the count, as it did in every release run of 1.0.

The same deck on the final layout of release 1.0, from a copy of its configuration with the
extra rules switched on (not kept in the project), passed too: 863 rules, 0 markers, 3,285 s.

The extra rules are not part of the release runs 09 and 13, whose configurations keep
``extra_rules = false``.
