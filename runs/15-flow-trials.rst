Run 15: flow measures of release 2.0 on the RTL of release 1.1
================================================================

Before the RTL of 2.0, the flow measures of the plan (Maewo-OCR release 2.0, section Measures:
F2, F3 and F4) and a fix that the new RTL needed were tried on the RTL of 1.1 from commit
f03bd92 on. Each trial is a clone with its own build, taken from synthesis to routing with
``THREADS=4`` and judged with ``signoff run signoff/maewo_ocr.toml --only power,slack -D
stage=route``: power on the workload run at the typical corner, and slack over both modes and
the three corners, from the routed DEF. Hold buffers are counted by ``make power-by-unit`` on the
routed netlist. Figures at routing run about 0.05 mW above those of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Trial
     - Power mW
     - Clock tree mW
     - Setup ns
     - Hold ns
     - Hold buffers
     - at SRAMs
   * - e4: flow of 1.0 with the DAC launch row
     - 76.62
     - 7.89
     - +0.163
     - +0.048
     - 787
     - 528
   * - e0: e4 with smaller cells on paths with slack (F3)
     - 76.48
     - 7.89
     - +0.158
     - +0.066
     - 787
     - 528
   * - e1: e0 with the SRAMs set 0.4 ns early before the tree is built
     - 79.91
     - 11.40
     - +0.141
     - +0.069
     - 567
     - 328
   * - e2: e0 with the SRAMs tapped higher up the built tree (F2)
     - 76.46
     - 7.90
     - +0.160
     - +0.079
     - 627
     - 402

DAC launch row (F4)
-------------------

The spine's east macros, history_ram and reorder_ram, now stand 68.6 um from the core's east
edge: one launch row of dac_frame's cells side by side (54.2 um) and the macro halo. Placement
puts every lane's launch cells beside its pad; none is moved along the edge (in release 1.0,
dac_data5 by 150 um and dac_frame by 240 um). At routing, slow corner, the rising edges of the
seven lanes lie between -0.263 and -0.202 ns of dac_clk's, and the falling edges between -0.098
and -0.013 ns; dac_frame and dac_data5 are no longer the outliers. The per-lane table of the
final layout is in the records of 2.0.

SRAM clock arrival (F2)
-----------------------

A tree built with the macros' clock pins given an insertion delay of -0.4 ns (the tree builder's
latency-as-skew) clocks the macros 0.35 to 0.41 ns ahead of the median register, and cut the hold
buffers at SRAM inputs from 528 to 328. The builder makes that room by delaying every register:
median register insertion rose from 2.12 to 2.32 ns at the slow corner, the clock tree from 944
to 1,049 cells, and its power by 3.5 mW. It was taken back (commits 333c2bb and 3100d84).

The tree is now built balanced, and each macro then takes its clock from higher up: its pins move
to a tap buffer (sg13g2_buf_8) of their own, placed beside a tree buffer one level further up at a
time and fed from that buffer's input, until the macro comes 0.30 ns ahead of the median register;
where a level overshoots 0.36 ns, clock buffers in series take it back. The nine macros came
0.26 to 0.35 ns ahead, with 2 or 3 levels and up to 2 series buffers, for 15 cells in all. On the
final layout of e2 (extracted, ``make clock-report``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Registers
     - SRAM clock pins
     - All sinks
     - Limit
   * - slow
     - 1.883 to 2.058 ns
     - 1.486 to 1.705 ns
     - 0.572 ns
     - 0.6 ns
   * - fast
     - 0.732 to 0.816 ns
     - 0.589 to 0.659 ns
     - 0.228 ns
     - 0.6 ns

The skew limit, which counts the macros' clock pins, leaves no room for a larger lead at the
slow corner. Hold buffers on the final layout of e2: 644.

Smaller cells on paths with slack (F3)
--------------------------------------

``repair_timing -recover_power 100`` with a setup margin of 0.1 ns, after the last setup repair
at global routing and before hold repair: combinational power 8.65 to 8.52 mW, the chip 76.62 to
76.48 mW, worst setup +0.163 to +0.158 ns.

Scan chains between rx_clk and spi_clk
--------------------------------------

With the RTL of 2.0, the chain that holds the spi_clk registers ran rx_clk rise, spi_clk rise,
core_clk, and its lockup latch on rx_clk fed the scan input of an spi_clk register. The two
clocks have no functional crossing, so the constraints time that path at the nearest edges, 3.125
ns apart, with 3 ns of spi_clk uncertainty: it missed setup by 1.844 ns at the slow corner
(``scan_lockup_3_0/Q`` to ``u_spi_regs.u_spi_slave.write_toggle/SCD``). Stitching now puts the
core_clk group between any two other branches, whose crossings with core_clk the constraints
bound; the trial of the 2.0 RTL then met setup by +0.152 ns at routing.

Trials on the RTL of 2.0
------------------------

The RTL of 2.0 (measures M1 and M2: circular register delay lines with a clock gate a word, and
delay SRAM ports enabled for transform words only) was taken through the flow above (m20, the
whole sign-off: every check passed but rebuilt, whose committed views are still those of 1.0, and
record; 65.10 mW, hold buffers 1,022). Its hold buffers were then cut in two trials at 4
threads, each to the final layout:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Trial
     - SRAM inputs
     - Scan inputs
     - Other
     - All, routing
     - All, final
   * - m20: flow as above
     - 445
     - 393
     - 168
     - 1,006
     - 1,022
   * - e5: flops behind one clock gate kept together in their chain
     - 431
     - 27
     - 164
     - 622
     -
   * - e6: e5, SRAM lead 0.36 to 0.42 ns, hold margin 0.05 ns before routing
     - 377
     - 4
     - 62
     - 443
     - 519

In m20 the chains linked neighbours behind different word gates at almost every step, and
shift-mode hold across those links took 393 buffers; with the flops of one gate kept together
there are 27. The clock and routing stages padded hold to 0.1 ns on placement and global-route
estimates, and the repair on the extracted layout padded again; with 0.05 ns before routing the
extracted repair (still at 0.1 ns) added 76 and sign-off read +0.073 ns of hold. e6 on its final
layout: 64.58 mW, setup +0.101 ns, hold +0.073 ns, and skew over all core_clk sinks 0.559 ns at
the slow corner (registers 0.203 ns, SRAM clock pins 1.674 to 1.814 ns against registers 2.031 to
2.234 ns) and 0.231 ns at the fast corner. The repair on the extracted layout now aims at 0.08 ns.
