Run 18: release run of 2.0 from a clean checkout
================================================

A clean clone of commit dee140e in /work/release20, beside the locked files, with an empty
``build/`` linked to a folder of its own, ran ``make signoff-release THREADS=8``: every stage
from synthesis to the filled GDS, the hand-off views, the sign-off command with the release bars,
then the project's scan shift, reset, lane and clock scripts. It took 42 minutes.

Verdict: SIGNOFF FAIL, 30 checks passed; failed: goals. Under the release bars the power goal, which
``tb/pending`` lists as open (73.556 mW against at most 66 mW), counts as failed.

Every other check passed, lock, rebuilt (4 of 4 views equal to the committed ones, so the layout
rebuilt to the same DEF digest, 80d8aaf77df11ec5) and record (18 of 18 figures as run 17
recorded them) among them; levels, faults and frozen are N/A. The scan shift simulation at both
tester timings, the four-state reset check, the lane table (every row met) and the clock report
(0.275 ns over all core_clk sinks at the slow corner) passed. Figures: 73.556 mW, setup +0.204
ns, hold +0.063 ns, 36,791 cells after synthesis, 713,023 um2 of cell area, block time 837
cycles, latency 22.563 us.

Release 2.0 is therefore not signed off: its layout, views and figures rebuild exactly from a
clean checkout, and the power goal is the one item that stops it.
