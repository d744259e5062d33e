Runs
====

Every run that decided something, newest last. Slacks are at the slow corner with 5% derates
unless the record says otherwise; hold is the worst over the corners that the run timed.

===== ============================ =========== ========== ========= ========= ========= ========== ====== =========== ========
run   stage reached                commit      WNS (ns)   TNS (ns)  hold (ns) hold bufs overflow   DRC    core (um)   record
===== ============================ =========== ========== ========= ========= ========= ========== ====== =========== ========
01    synthesis, 12 and 14 bits    ded3efb     n/a        n/a       n/a       n/a       n/a        n/a    n/a         `01 <01-rail-width.rst>`_
02    detailed placement           d94a807     +0.43 (a)  0 (a)     -0.59 (b) n/a       n/a        n/a    1602.7 sq.  `02 <02-placement.rst>`_
03    final GDS, full sign-off     051be4b     +0.216 (c) 0         +0.116    (e)       2 tracks   0      1602.7 sq.  `03 <03-route.rst>`_
04    sign-off, stopped (d)        c561e9f     met        0         met       n/a       n/a        n/a    1602.7 sq.  `04 <04-signoff.rst>`_
05    SIGNOFF PASS                 9db32b2     +0.244     0         +0.119    1,723     6 tracks   0      1602.7 sq.  `05 <04-signoff.rst>`_
06    SIGNOFF PASS (f)             8ddde8e     +0.234     0         +0.033    840       1 track    0      1602.7 sq.  `06 <06-closure.rst>`_
07    final GDS, slack only (g)    f381d82     +0.234     0         +0.082    855       1 track    n/a    1602.7 sq.  `07 <06-closure.rst>`_
08    mutant draws, bench          e00c3f1     n/a        n/a       n/a       n/a       n/a        n/a    n/a         `08 <08-bench.rst>`_
09    release 1.0, PASS (h)        a3c094d     +0.234     0         +0.082    855       1 track    0      1602.7 sq.  `09 <09-release.rst>`_
10    ECO trials of 1.1 (i)        31180c4     +0.151     0         +0.094    6         n/a        n/a    1602.7 sq.  `10 <10-status-eco.rst>`_
11    ECO of 1.1, sign-off (j)     c79745b     +0.234     0         +0.090    0         n/a        0      1602.7 sq.  `11 <11-eco-signoff.rst>`_
12    full DRC deck of 1.1 (k)     c79745b     n/a        n/a       n/a       n/a       n/a        0      1602.7 sq.  `12 <12-full-drc.rst>`_
13    release 1.1, PASS (l)        82672ef     +0.234     0         +0.090    0         n/a        0      1602.7 sq.  `13 <13-release-1-1.rst>`_
14    power of 1.1, FAIL (m)       4e72879     +0.234     0         +0.090    855       n/a        0      1602.7 sq.  `14 <14-power-1-1.rst>`_
15    flow trials, routing (n)     f03bd92     +0.160     0         +0.079    627       n/a        n/a    1602.7 sq.  `15 <15-flow-trials.rst>`_
16    sign-off of 2.0, FAIL (o)    50a2f66     +0.194     0         +0.052    510       n/a        0      1602.7 sq.  `16 <16-signoff-2-0.rst>`_
17    record of 2.0, OPEN (p)      4a72fb7     +0.204     0         +0.063    658       n/a        0      1602.7 sq.  `17 <17-record-2-0.rst>`_
18    release run of 2.0, FAIL (q) dee140e     +0.204     0         +0.063    658       n/a        0      1602.7 sq.  `18 <18-release-run-2-0.rst>`_
19    flow trials, routing (r)     3e4ed42     +0.098     0         -0.000    631       n/a        n/a    1602.7 sq.  `19 <19-power-second-round.rst>`_
20    record of 2.0, FAIL (s)      40cff6e     +0.094     0         +0.065    647       n/a        0      1602.7 sq.  `20 <20-record-2-0.rst>`_
21    release 2.0, PASS (t)        085a303     +0.094     0         +0.065    647       n/a        0      1602.7 sq.  `21 <21-release-2-0.rst>`_
22    DAC lane trials (u)          085a303     +0.227     0         +0.065    n/a       n/a        n/a    1602.7 sq.  `22 <22-dac-lanes.rst>`_
23    record of 2.0, PASS (v)      53fc098     +0.227     0         +0.065    694       n/a        0      1602.7 sq.  `23 <23-record-2-0.rst>`_
24    release 2.0, PASS (w)        2d51ec2     +0.227     0         +0.065    694       n/a        0      1602.7 sq.  `24 <24-release-2-0.rst>`_
25    2.0 power, corrected (x)     bcaa51b     n/a        n/a       n/a       n/a       n/a        n/a    1602.7 sq.  `25 <25-history-power.rst>`_
26    release 2.0 rebuilt (y)      2d51ec2     +0.227     0         +0.065    694       n/a        0      1602.7 sq.  `26 <26-release-2-0-rebuilt.rst>`_
27    3.0 flow trials (z)          1ee21fe     +0.237     0         +0.062    858       144 tracks 0      1602.7 sq.  `27 <27-selftest-layouts.rst>`_
28    3.0 read bits, lanes (aa)    1ee21fe     +0.247     0         +0.061    798       4 tracks   0      1602.7 sq.  `28 <28-selftest-read-bits.rst>`_
29    full DRC of e5 (ab)          1ee21fe     n/a        n/a       n/a       n/a       n/a        0      1602.7 sq.  `29 <29-full-drc-3-0.rst>`_
30    self-test power (ac)         217a21a     n/a        n/a       n/a       n/a       n/a        n/a    1602.7 sq.  `30 <30-selftest-power.rst>`_
31    sign-off of 3.0 tree (ad)    7b35ae7     +0.247     0         +0.061    798       n/a        0      1602.7 sq.  `31 <31-signoff-selftest-branch.rst>`_
32    record run of 3.0 (ae)       44744a4     +0.247     0         +0.061    798       4 tracks   0      1602.7 sq.  `32 <32-record-3-0.rst>`_
33    release run of 3.0 (af)      5e44887     +0.247     0         +0.061    798       4 tracks   0      1602.7 sq.  `33 <33-release-3-0.rst>`_
34    3.0 self-test power (ag)     c918e97     n/a        n/a       n/a       n/a       n/a        n/a    1602.7 sq.  `34 <34-selftest-power-corrected.rst>`_
35    maewo_ocr14 first pass (ah)  4f1f5c9     +0.265     0         +0.050    n/a       10 tracks  1 (ai) 1693.4 sq.  `35 <35-maewo-ocr14-first-pass.rst>`_
36    maewo_ocr14 channel (aj)     aefe4de     +0.263     0         +0.067    875       5 tracks   0 (ap) 1693.4 sq.  `36 <36-maewo-ocr14-channel-fill.rst>`_
37    maewo_ocr14 floor (ak)       a2a6240     +0.238     0         +0.056    896       1 track    0 (ap) 1693.4 sq.  `37 <37-maewo-ocr14-power-floor.rst>`_
38    maewo_ocr14 freeze (al)      9af8d99     +0.238     0         +0.056    896       1 track    0 (ap) 1693.4 sq.  `38 <38-maewo-ocr14-freeze.rst>`_
39    maewo_ocr14 record (am)      c925f19     +0.238     0         +0.056    896       1 track    0 (ap) 1693.4 sq.  `39 <39-maewo-ocr14-record.rst>`_
40    maewo_ocr repairs (an)       caa26ad     +0.233     0         +0.062    965       6 tracks   0 (ap) 1602.7 sq.  `40 <40-maewo-ocr-repairs.rst>`_
41    maewo_ocr14 repairs (ao)     caa26ad     +0.189     0         +0.039    865       3 tracks   0 (ap) 1693.4 sq.  `41 <41-maewo-ocr14-repairs.rst>`_
42    maewo_ocr fill (aq)          d6a39bc     +0.233     0         +0.062    965       6 tracks   0      1602.7 sq.  `42 <42-fill-widths.rst>`_
43    maewo_ocr14 fill (ar)        d6a39bc     +0.189     0         +0.039    865       3 tracks   0      1693.4 sq.  `43 <42-fill-widths.rst>`_
===== ============================ =========== ========== ========= ========= ========= ========== ====== =========== ========

(a) core_clk with ideal clocks. The DDR port groups are not judged before the tree.
(b) before the clock tree and hold repair.
(c) sign-off's, over both modes and all three corners; SIGNOFF OPEN with the rtl check on the
    pending list. Without the ECO's dac_clk launch delay the run before gave +0.045 ns.
(d) crossing check failed on a synchronizer's first stage ahead of a lockup latch; stopped
    during DRC and LVS.
(e) not counted; the ECO of that run inserted 932.
(f) layout sources of commit a87b680, run in a clone without the locked limits beside it, so
    the lock check had nothing to compare.
(g) ``signoff --only slack,electrical`` on the final layout; the full sign-off of the same
    layout is the release run.
(h) ``make signoff-release`` from a clean checkout with an empty build, under the sign-off
    command's release bars; the layout of run 07.
(i) the first RTL change with 83 registers on the final database of 1.0; the ECO's sign-off
    with ``--only``. Hold buffers are those that the ECO's repair added.
(j) the RTL change with 33 registers; figures from the ECO's sign-off configuration. Hold
    buffers are those that the ECO's repair added to the 855 of release 1.0.
(k) ``signoff run signoff/maewo_ocr_eco_full_drc.toml --only drc``: the kit's main, extra and
    density rules on the layout of run 11.
(l) ``make eco-signoff-release`` from a clean checkout with an empty build, under the sign-off
    command's release bars; the layout of run 11.
(m) ``make eco-signoff`` from a clean clone of 4e72879: rebuilt (hand-off headers) and lock (the
    testbench of 1.1 now locked) failed, every other check passed; the power breakdown of 1.1.
(n) the RTL of 1.1 with the flow measures of 2.0, ``--only power,slack`` on the routed DEF; the
    row gives trial e2, with the SRAM clock taps.
(o) ``make signoff SIGNOFF_ARGS=--record`` on main: rebuilt (views of 1.0 committed), goals
    (73.56 mW against 66.0) and the clock report (0.717 ns of skew over all core_clk sinks)
    failed.
(p) ``make signoff SIGNOFF_ARGS=--record``: 28 checks passed, rebuilt failed on the views of 1.0
    (it passes with run 17's views committed), the power goal open in tb/pending; the figures
    of runs/signoff.csv.
(q) ``make signoff-release`` from a clean checkout with an empty build: 30 checks passed, the
    layout of run 17 to the byte; the open power goal fails under the release bars.
(r) the measures of the second round on the RTL of 3e4ed42, ``--only power,slack`` on the routed
    DEF; the row gives trial e13, 65.54 mW, whose RTL is that of commit 57a59fb.
(s) ``make signoff THREADS=6 SIGNOFF_ARGS=--record``: 29 checks passed, the power goal among them
    (65.54 mW); crossings failed on the FIFO words' old names in the crossing list, and passed on
    the same layout once they were mended; the figures of runs/signoff.csv.
(t) ``make signoff-release THREADS=6`` from a clean checkout with an empty build: SIGNOFF PASS,
    31 checks passed, the layout of run 20 to the byte.
(u) four flow trials on the late end of the DAC lanes; the row gives e14d, the lane data nets kept
    out of repair from before global placement.
(v) ``make signoff THREADS=6 SIGNOFF_ARGS=--record``: 30 checks passed, the power goal at 65.44
    mW; the flow was rebuilt under the run by a picture drawn from the same build folder, and the
    release run checks its figures.
(w) ``make signoff-release THREADS=6`` from a clean checkout with an empty build: SIGNOFF PASS,
    31 checks passed, the layout of run 23 to the byte, every figure of run 23 equal.
(x) ``signoff run signoff/maewo_ocr.toml --only power`` on the layout of run 24 with history_ram
    counted from its access energies: 66.55 mW against 65.44 mW on the old count.
(y) ``make release-2.0`` on commit bed1872: release 2.0 rebuilt from its commit at six threads,
    SIGNOFF PASS with 31 checks, the final DEF of run 24 to the byte.
(z) flow trials e1 to e3 with the RTL of the memory self-test, before its commit; the row gives
    e1b. The overflow is the global route's; the detailed route had no violation.
(aa) flow trial e5: the self-test's read bits on the collar's clock and the DAC lanes' nets
    kept from synthesis on. Hold buffers 798, of which 189 at BIST inputs.
(ab) the kit's full DRC deck with its extra rules on the layout of e5: 863 rules, no marker.
(ac) the power check over the self-test's window of the reset_dp run on the layout of e5:
    35.12 mW (about 35.6 mW with history_ram counted right), IR drop 0.19%.
(ad) ``make signoff THREADS=6`` on the self-test's tree (branch selftest-3.0): SIGNOFF FAIL with
    29 checks passed; rebuilt and record compared with release 2.0's views and figures.
(ae) ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on the 3.0 tree: SIGNOFF PASS with 30
    checks, 66.34 mW; the figures file renewed. CI's equivalence proof decides with the stages.
(af) ``make signoff-release THREADS=6`` from a clean clone: SIGNOFF PASS with 31 checks, the DEF
    of run 32 to the byte and its 18 figures equal.
(ag) the power check over the self-test's window with history_ram's accesses counted from their
    energies: 35.53 mW, IR drop 0.20%.
(ah) maewo_ocr14, the derivative with 14-bit rails: the whole flow and ``signoff run`` with every
    check, SIGNOFF FAIL with 24 checks passed; three bench runs hold 12-bit expectations.
(ai) the sign-off's DRC: one Metal2 coverage window (M2Fil.h); the router reported none.
(aj) maewo_ocr14 with half density east of power_ram and 0.7 um fill squares: the whole flow
    and ``signoff run`` with every check, SIGNOFF FAIL with 24 checks passed, drc failing only on
    its stale pending row; the bench's 12-bit expectations still open.
(ak) maewo_ocr14 with the canceller's power floor per width: ``make LEVEL=maewo_ocr14 signoff``,
    SIGNOFF OPEN with 25 checks passed and nothing failed outside tb/pending; the project's
    scan, reset, lane, clock and floorplan checks passed, each failing on its bad input.
(al) ``make LEVEL=maewo_ocr14 signoff`` with the testbench at 14 bits on run 37's layout:
    SIGNOFF OPEN, 29 checks passed, only record open.
(am) ``make LEVEL=maewo_ocr14 signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS with 29 checks, the
    level's figures written to runs/signoff.csv; not a release run.
(an) maewo_ocr with playback on a sample count and the power word in floating point: a first
    sign-off failed electrical (fanout 15 on the rx_clk test clock chain), mended in the clock
    stage; then ``make signoff THREADS=6 SIGNOFF_ARGS=--record``, SIGNOFF PASS with 30 checks.
(ao) maewo_ocr14 with the same repairs: ``make LEVEL=maewo_ocr14 signoff THREADS=6
    SIGNOFF_ARGS=--record``, SIGNOFF PASS with 29 checks.
(ap) main, density and the router's rules only: the kit's extra rules were not run, and the GDS
    broke M1Fil.a1 to M5Fil.a1 with 0.7 um fill squares (run record 42).
(aq) the fill's smallest square 1.0 um and the kit's extra rules in every sign-off run: ``make
    signoff THREADS=6 SIGNOFF_ARGS=--record`` on the layout of run 40, SIGNOFF PASS with 30
    checks, every figure as in run 40.
(ar) the same for maewo_ocr14 on the layout of run 41: ``make LEVEL=maewo_ocr14 signoff
    THREADS=6 SIGNOFF_ARGS=--record``, SIGNOFF PASS with 29 checks, every figure as in run 41.
