Run 11: the status ECO of release 1.1 and its sign-off
======================================================

``make eco-signoff THREADS=8 SIGNOFF_ARGS=--record`` built the ECO of release 1.1 on the final
database of release 1.0 (layout sources of commit c79745b) and ran the ECO's sign-off
configuration with every check. This is the ``--record`` run that wrote the configuration's
figures into ``runs/signoff.csv``. Every check passed but rebuilt, whose committed pin list and
lane table still named the layout commit before c79745b in their header; the tables themselves
were equal. The renamed copies were committed, and the release run compares them.

.. image:: 11-eco.png
   :width: 300
   :alt: ECO layout of release 1.1, added cells in red

The ECO layout, drawn by ``make eco-picture``: the memories in grey, the pad ring in blue, the
cells of release 1.0 as a green density and the 561 added cells in red. Most sit in the engine's
band in the north, where the clamp flags of the eleven stages are, and a few in the south band
beside the canceller and the register file.

The ECO
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - synthesis of the patched RTL
     - 35,135 standard cells (34,811 in 1.0), 33 new registers, none of 1.0 lost
   * - cones copied into the database
     - 518 gates; 366 nets of 1.0 reused, each proved by the solver, which refuted 30
       candidates; 49 gates of the old read-answer cones swept
   * - placement of the new cells
     - new registers 15 um (median) and 27 um (worst) from their clock leaf's buffer; 12
       gates legalized more than 12 rows from their start, the farthest 233 um
   * - routing of the patch
     - 1,141 nets, router violations 0
   * - timing repair
     - 10 buffers for fanout on nets of 1.0 that gained loads; no setup or hold repair was
       needed; 37 nets routed again; router violations 0
   * - fillers
     - 63,989 of 1.0 restored under their names, 911 under new cells, the gaps filled anew

Sign-off figures against release 1.0, each from its configuration's sign-off run (run 09 for
1.0):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal or limit
     - Release 1.0
     - Release 1.1
   * - cells added
     - at most 4,000
     - n/a
     - 561
   * - cells removed
     - listed under frozen
     - n/a
     - 49
   * - cells resized, cells moved
     - 0
     - n/a
     - 0, 0
   * - nets rerouted
     - at most 6,000
     - n/a
     - 1,368
   * - worst setup slack, both modes, three corners
     - 0
     - +0.234 ns
     - +0.234 ns (the same dac_frame output path)
   * - worst setup slack on a new path
     - 0
     - n/a
     - +0.293 ns, twiddle 0's product register to its clamp flag
   * - worst hold slack
     - 0
     - +0.082 ns
     - +0.090 ns
   * - clock slew, typical corner
     - 150 ps
     - 59 ps
     - 103 ps, at a new flag register
   * - power on the workload run
     - n/a
     - 76.25 mW
     - 76.56 mW
   * - static IR drop
     - 3%
     - 0.38%
     - 0.38%
   * - utilization
     - n/a
     - 58.3%
     - 58.5%

The verdict lines::

    PASS  lock         1 of 1 items passed, 0 s
    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail doc/pin_list_1_1.txt: differs from build/status_eco/handoff/pin_list.txt
            fail doc/lane_table_1_1.txt: differs from build/status_eco/handoff/lane_table.txt
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  frozen       7 of 7 items passed, 310 s
    PASS  coverage     7 of 7 items passed, 427 s
    PASS  gatesim      24 of 24 items passed, 631 s
    PASS  rtl          7 of 7 items passed, 814 s
    PASS  mutants      2 of 2 items passed, 964 s
    PASS  lvs          26 of 26 items passed, 1657 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL maewo_ocr-eco (not signed off): 30 passed; failed: rebuilt

The project's own checks on the ECO layout all passed: the scan shift simulation through the
four chains (5,427 registers, the 33 new ones in them, with 5 lockup latches as in 1.0), the
four-state reset run on the ECO netlist, the lane table (every row meets its window) and the
clock report (insertion and skew within the limits).

Equivalence
-----------

equiv proved all 5,427 registers of the ECO's netlist equal to the resynthesized patched RTL,
with the scan enable held at 0. The datapath modules only pass signals out, so synthesis built
the products of 1.0 as before and the proof closed (run 10 gives the case where it did not). rtl
compared the netlist with the patched Verilog: 4,950 registers proved, and 477 compare points
(the canceller's products, 467 in release 1.0) rest on 64 random runs of 20,000 cycles with no
difference. The
bench passed on the synthesized and the final netlist from three random starts and from all
ones (gatesim).

Lanes and clocks
----------------

The ECO touched no lane register, but its routing and the new sinks moved the rx_clk leaves by a
few picoseconds. ADC setup slack beyond the 0.8 ns moved from 0.582 to 0.584 ns, the data minus
clock spread stayed 0.154 ns, and the DAC offsets stayed at -0.216 to +1.280 ns with margins of
0.147 ns early and 0.170 ns late (dac_frame). The clock report gives, at the slow corner:

::

    clock     edge  sinks      count       min       max      skew
    core_clk  rise  register    5030     2.023     2.228     0.204
    core_clk  rise  macro         17     1.844     2.123     0.279
    rx_clk    rise  register     303     1.300     1.523     0.223
    rx_clk    fall  register      16     2.179     2.308     0.129

Two clock figures of the sign-off report look far above these: clock_skew_ns (0.953 ns here,
0.948 ns for release 1.0) and port_skew_ns (0.674 ns, 0.676 ns for 1.0). They span other sets of
registers. clock_skew_ns is the largest spread of clock arrival over every sink of one clock in
one mode and corner. Here it is rx_clk in func at the slow corner: from the earliest rising-edge
ADC capture register (u_adc_lane3.rise_q, 1.255 ns) to the latest falling-edge sink, a lockup
latch of the scan chains on the falling branch (2.208 ns), beside the falling-edge DAC launch
register u_dac_clock.fall_q (2.20 ns). The falling-edge registers come about 0.75 ns later,
because the input pad passes rx_clk's falling edge later than its rising one, and the DAC
launch cells sit behind the two offset buffers that centre the lanes in their window. The
specification holds skew within one edge and one clock, and the falling-edge registers are
listed under ``[[timing.offset]]`` for this reason. port_skew_ns is the largest distance of a
port register's arrival from its clock's mean, over every clock: here the falling-edge SPI
register u_spi_slave.miso_q against the 48 spi_clk port registers (1.733 ns against a mean of
1.059 ns), within its limit of 3 ns (3% of spi_clk's 100 ns). The per-clock limits of 0.6 ns
(core_clk) and 0.5 ns (rx_clk) hold the registers of one edge, which the clock report gives.

Mutants and coverage
--------------------

Mutants: 26 of 30 caught (86.7%, bar 85%), and 19 of 20 in control logic (95%). Three survivors
lay in the new monitors: the ramp multiplier's clamp below the rail minimum in the canceller's
monitor stuck at 0, an inverted rounding constant of the halving test of the seventh butterfly
stage (a clamp there needs the exact difference 4095), and a bit of the canceller's X tap stuck
at 1 (only the monitor's error test reads it). The fourth is one of release 1.0's. The commit
after the release adds a fifth case to the run saturation for the three. Each of its checks
fails on a copy of the RTL with that fault made by hand, but in CI's mutant run on that commit
only the X tap's mutant is caught (27 of 30): the sign-off's other two mutants still survive,
where the new cases don't reach them, and still need a test. Coverage: 99.8% of lines and 99.9% of branches; the two lines not covered set
OUT_SAT, which 12-bit rails never do.

Not run
-------

The kit's extra DRC rules are left out here as in the release configuration; they run on this
layout from their own configuration (run 12). Power is the sign-off command's estimate on the
workload run at the typical corner.
