Runs 06 and 07: closure at the cause
====================================

Run 05 passed sign-off, but some of its margins came late: the DAC window from two delay cells
that the ECO put in front of the dac_clk launch registers, and shift-mode hold from 800 buffers
that the ECO added once it first timed the shift mode. The flow also timed a functional mode
with scan_en left free, unlike sign-off. Run 06 (``make signoff THREADS=8 SIGNOFF_ARGS=--record``
on commit 8ddde8e, layout sources of a87b680) rebuilds the chip from synthesis with the fixes
below and ends SIGNOFF PASS. Run 07 changes only the ECO's hold margin, and its full sign-off is
the release run.

One SDC per mode
----------------

``constraints/func.sdc`` now holds scan_en at 0 for every reader, so synthesis, each layout stage,
sign-off and the hand-off time the same functional mode. From the clock stage on, every stage
also reads ``constraints/shift.sdc`` as a second mode, with a slow and a fast scene, and repairs
both modes. The stage reports give setup and hold for each of the four scenes.

Hold buffers that served shift only
-----------------------------------

Timing the routed database of run 05 before its ECO in both modes showed where the 800 ECO
buffers went. In shift, 124 ends were under the 0.1 ns margin at the fast corner, and 107 of them
were in shift only::

    u_rx_reset_sync.stage1$_DFF_PP0_/SCD            -0.41 (VIOLATED)   scan_in[1] into chain 1
    u_spi_regs.u_request_sync.stage1[0]$_DFF_PP0_/D  -0.17 (VIOLATED)
    u_spi_regs.scratch[13]$_DFFE_PP0P_/D             -0.14 (VIOLATED)
    ...                                               106 D pins, 1 SCD pin

The chain links were not the cause: every change of clock branch passes its lockup latch, and no
link from one branch to another missed hold. The 106 D pins are functional crossings from
spi_clk and rx_clk registers into core registers. In shift the test muxes took core_clk
straight from the pad, so those registers were clocked up to 0.8 ns before the core registers at
the slow corner (spi_clk 1.15 ns against 2.37 ns for the core, rx_clk 1.67 ns). The kit's scan
flops check hold at D whatever SCE selects, so each crossing became a short same-clock path. The
remaining 17 ends were SRAM inputs, as in the functional mode.

The clock stage now feeds each test mux through a chain of sg13g2_buf_4 cells, grown one at a
time until the median shift arrival of its registers meets that of the core registers at the
slow corner::

    clock: spi_clock_mux branch 1.148 ns, core 2.368 ns, gap 1.220 ns after 0 buffers
    clock: spi_clock_mux branch 2.264 ns, core 2.302 ns, gap 0.038 ns after 9 buffers
    clock: rx_clock_mux branch 1.671 ns, core 2.358 ns, gap 0.687 ns after 0 buffers
    clock: rx_clock_mux branch 2.333 ns, core 2.359 ns, gap 0.026 ns after 5 buffers

After the tree, 10 ends are under the margin in shift alone (synchronizer first stages), against
107. The same chains take the eight test-mux inputs off the core_clk pad, which the ECO of run 03
had mended with a buffer of its own.

A second cause was the repair itself. Without ``-hold_missed_only`` it keeps slack in hand at
every narrow end: the ECO of a first trial of run 06 found 17 ends under 0.1 ns and inserted 866
buffers, 588 of them on scan links that met hold. Every stage now pads only the ends under its
margin. Hold buffers by the pins that they feed, counted from the final DEF (a buffer whose chain feeds
several kinds of pin counts once, in the first row that applies):

======================== ================ ================ ================
ends fed                 run 05           run 06           run 07
======================== ================ ================ ================
SRAM inputs              786              521              526
scan links (SCD)         504              198              204
register D pins          262              43               45
other logic              171              78               80
all hold buffers         1,723            840              855
their cell area          18,589 um2       11,041 um2       11,189 um2
inserted by the ECO      800              0                16
======================== ================ ================ ================

The SRAM inputs need most of the rest in every run, because the macros' hold time at A_DIN is
0.90 ns at the slow corner and their clock pins hang on the same tree as the registers that
drive them. The whole cell area fell from 699,732 to 686,135 um2 and the workload power at the
typical corner from 76.43 to 76.25 mW (sign-off's power check). Sign-off does not report the
hold buffers' own power.

DAC window by structure
-----------------------

The clock stage gives the DAC launch pairs and the ADC capture pairs one leaf buffer per rx_clk
edge before the tree is built, and keeps those leaves and the nets of every launch and capture
cell out of repair. The ECO's two delay cells are gone. The first trial layout showed that
structure alone was not enough, and why:

* The clock stage had padded the lanes between their launch registers and the XOR with 16
  buffers (dlygate4sd2 on the rising edge, buf_2 on the falling one). In a session with both
  corners, dac_clk, a generated clock, takes the slow corner's latency at the fast corner, and
  the repair saw hold misses that no single corner has. Those buffers pushed the lanes late;
  with the lane nets kept out of repair they are gone.
* dac_frame's launch cell sat 260 um along the edge from its pad, where the placer had pulled
  it, and its registers drove their partner and the scan chain over long wires. Placement now
  puts each launch cell at its pad, and each launch register's other loads sit behind a buffer.
  dac_data5 and dac_frame face the spine macros, which reach the east edge, so their cells sit
  just below the spine.
* With one arrival per edge, the rising edges were early at the fast corner and the falling
  edges late at the slow corner, because the output pads rise slower than they fall into 8 pF.
  One buffer behind the rising leaf delays the lanes' rising registers, and one behind the
  falling leaf delays dac_clk's falling register.

Offsets of the lanes from their dac_clk edge (window -0.5 to +1.5 ns) and the worst slack of
each side, from the lane table with each corner in a session of its own:

========================= ==================== ==================== =========== ===========
layout                    slow corner (ns)     fast corner (ns)     early side  late side
========================= ==================== ==================== =========== ===========
run 05 final, ECO cells   -0.354 to +1.287     (both corners)       0.146       0.213
run 06 clock stage (est.) -0.209 to +1.345     -0.273 to +0.795     0.177       0.105
run 06 routed, before ECO -0.216 to +1.281     -0.302 to +0.764     0.147       0.170
run 06 final              -0.216 to +1.280     -0.303 to +0.764     0.147       0.170
========================= ==================== ==================== =========== ===========

Per lane, the early and the late offset of each edge in ns, from the lane table of each stage
(the clock stage and the routed layout of runs 06 and 07 are the same, and the final layout is
that of the release run 09, equal to run 07's):

============ ===== =============== =============== =============== =============== =============== ===============
lane         edge  clock, slow     clock, fast     routed, slow    routed, fast    final, slow     final, fast
============ ===== =============== =============== =============== =============== =============== ===============
dac_data[0]  rise  -0.057 +1.260   -0.248 +0.549   -0.158 +1.233   -0.290 +0.523   -0.158 +1.232   -0.290 +0.523
dac_data[0]  fall  -0.154 +1.194   -0.047 +0.751   -0.194 +1.198   -0.050 +0.741   -0.194 +1.198   -0.050 +0.741
dac_data[1]  rise  -0.095 +1.207   -0.265 +0.526   -0.194 +1.183   -0.301 +0.508   -0.194 +1.183   -0.302 +0.508
dac_data[1]  fall  -0.175 +1.161   -0.058 +0.736   -0.208 +1.176   -0.055 +0.734   -0.208 +1.176   -0.055 +0.734
dac_data[2]  rise  -0.095 +1.206   -0.269 +0.522   -0.191 +1.187   -0.301 +0.508   -0.191 +1.187   -0.301 +0.508
dac_data[2]  fall  -0.184 +1.152   -0.065 +0.727   -0.208 +1.177   -0.055 +0.733   -0.208 +1.176   -0.055 +0.733
dac_data[3]  rise  -0.102 +1.199   -0.273 +0.518   -0.194 +1.183   -0.302 +0.507   -0.194 +1.183   -0.303 +0.507
dac_data[3]  fall  -0.209 +1.121   -0.086 +0.701   -0.216 +1.166   -0.060 +0.726   -0.216 +1.166   -0.060 +0.726
dac_data[4]  rise  -0.092 +1.216   -0.266 +0.529   -0.187 +1.193   -0.299 +0.511   -0.186 +1.193   -0.300 +0.511
dac_data[4]  fall  -0.183 +1.157   -0.072 +0.720   -0.186 +1.204   -0.050 +0.739   -0.186 +1.204   -0.050 +0.739
dac_data[5]  rise  -0.058 +1.272   -0.246 +0.558   -0.153 +1.244   -0.288 +0.527   -0.153 +1.244   -0.288 +0.527
dac_data[5]  fall  -0.163 +1.196   -0.058 +0.743   -0.174 +1.226   -0.045 +0.746   -0.174 +1.226   -0.045 +0.747
dac_frame    rise  -0.020 +1.345   -0.219 +0.600   -0.142 +1.272   -0.283 +0.536   -0.142 +1.272   -0.283 +0.536
dac_frame    fall  -0.105 +1.291   -0.023 +0.795   -0.140 +1.281   -0.033 +0.764   -0.140 +1.280   -0.033 +0.764
============ ===== =============== =============== =============== =============== =============== ===============

Every lane meets its window from the routed layout on, before any ECO. The early side keeps run
05's margin. The late side has 0.043 ns less, and dac_frame is the worst lane on both late rows
(0.170 and 0.178 ns, against 0.206 to 0.284 ns for the lanes whose cells sit at their pads),
because its cell sits about 240 um from its pad below the spine. The rising edge has about
0.32 ns of slack in all (0.147 early, 0.178 late), so a smaller rising offset would only move
slack from one side to the other.

The ADC lanes gained from their leaves: the data-minus-clock spread fell from 0.299 to 0.154 ns
at the slow corner, and the least slack beyond the 0.8 ns margin is 0.582 ns (run 05: 0.581).

Sign-off of run 06
------------------

::

    PASS  slack        36 of 36 items passed, 155 s
    PASS  crossings    8 of 8 items passed, 120 s
    PASS  rtl          7 of 7 items passed, 729 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  lvs          26 of 26 items passed, 1638 s
    SIGNOFF PASS maewo_ocr: 29 passed; not applicable: lock, frozen, levels, faults, record

The run was made in a clone outside the project's parent folder, so the lock check had nothing
to compare. The scan shift simulation (both tester timings), the four-state reset run, the lane
table and the clock report passed on the same layout. At the slow corner core_clk reaches its
registers 2.019 to 2.223 ns after the pad (skew 0.204 ns) and the SRAMs at 1.841 to 2.116 ns,
and rx_clk its rising-edge registers at 1.298 to 1.520 ns and its falling-edge registers at
2.175 to 2.303 ns.

================================ ================ ================
figure                           run 05 (9db32b2) run 06 (8ddde8e)
================================ ================ ================
cells after synthesis            34,946           34,843
setup slack, worst               +0.244 ns        +0.234 ns
hold slack, worst                +0.119 ns        +0.033 ns (fast)
hold buffers                     1,723            840
cell area                        699,732 um2      686,135 um2
power (workload, typical)        76.43 mW         76.25 mW
static IR drop                   0.38%            0.38%
DRC markers, LVS                 0, clean         0, clean
================================ ================ ================

Run 07: hold margin of the ECO
------------------------------

Run 06's ECO padded ends under 0.05 ns on its own extraction, and sign-off's fast corner, which
scales the wire capacitance by 0.88, left 0.033 ns. Run 07 raises the ECO's margin to 0.1 ns,
again for the ends under it only: 32 ends, 16 buffers and some resized cells. Its layout is
otherwise run 06's, and the lane table is unchanged to the last digit. The sign-off command's
slack and electrical checks on its final layout::

    PASS  electrical   19 of 19 items passed, 101 s
    PASS  slack        36 of 36 items passed, 102 s
    figures: period_ns=8.695 setup_slack_ns=0.23415 hold_slack_ns=0.08207

The full sign-off of this layout is the release run.

.. image:: 07-final.png
   :width: 400

The final layout of run 07: the nine SRAMs in their four rows, the spine pair reaching the east
edge at the height of dac_data5 and dac_frame, the logic in the two bands, and the pad ring.

Not run or open
---------------

The kit's extra DRC rules were not run (``[decks] extra_rules = false``). The hold buffers' own
power was not separated from the total.
