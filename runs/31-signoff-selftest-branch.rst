Run 31: full sign-off of the layout with the memory self-test
=============================================================

``make signoff THREADS=6`` on the tree of commit 7b35ae7 (then on the branch selftest-3.0), whose
flow stages were those of flow trial e5 (run 28, same keys, DEF SHA-256 48f7d4dcaea8f1d9). It
rebuilt the hand-off views, ran the sign-off command with every check and then the project's
scan shift, reset, lane and clock scripts.

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed
           fail doc/pin_list.txt: differs from build/flow/handoff/pin_list.txt
           fail doc/lane_table.txt: differs from build/flow/handoff/lane_table.txt
   FAIL  record       12 of 18 items passed
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_mbist_end_ns, bench_mbist_start_ns
           fail cell_area_um2: 7.5986e+05, recorded as 7.1416e+05 (within 1.43e+04)
           fail excepted_endpoints: 838, recorded as 716 (within 0.02)
   SIGNOFF FAIL maewo_ocr (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults
   scan shift PASS
   xcheck PASS (netlist)
   Every row meets its window.
   clock_report: insertion and skew within the limits

The two failures compare with the committed views and figures of release 2.0: the pin list
differs only in the header that names the layout, and the figures file holds 2.0's. Every other
check passed, equivalence of the final netlist with the RTL among them, the mutants (27 of 30
and 18 of 20) and the power goal (66.34 mW against 67.5 mW). The branch then committed the pin
list and lane table of this layout; the figures file was not renewed, since a record run was
stopped to keep the session's time.

The first run on this tree stopped in the hand-off: the chain tracer refused the rx_clk and
spi_clk test multiplexers, whose select now passes an inverter pair that repair put in. The
tracer was taught to follow inverter pairs (commit 7b35ae7).

CI (``.ci/run`` from a clean clone of 7b35ae7) did not pass: the project's equivalence check of
the placed netlist, which CI runs, ended undecided at its 900 s budget, with 17 compare points
open (registers of about 1,800 to 3,500 gates over 40 to 49 inputs) and the synthesis stages
unusable as hints because the scan-out pads have no partner. Release 2.0's placed netlist proves
in about a minute. The sign-off command's own equivalence check passed on the final netlist.
A second proof at a 3,600 s budget ended undecided at the same 17 points. So the self-test stays
on the branch until CI's proof decides.
Run 32 found the cause in the proof's use of the synthesis stages, and the tree joined main
in commit a4e657c.
