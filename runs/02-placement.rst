Run 02: first placement of the full chip
========================================

The whole chip at RAIL_WIDTH = 12, from commit d94a807, through synthesis, floorplan, scan
swap, power grid, global placement, scan stitching and detailed placement with `make ci-flow`
on four threads (1 min 19 s including the equivalence check). Timing is at the slow corner
with 5% derates and the specification's uncertainties, with ideal clocks, since no tree exists
at this stage.

.. image:: 02-placement.png
   :width: 400

What it shows
-------------

The floorplan script sized a square core of 1602.7 um from the synthesized area after the
scan swap (0.62 mm2 of cells and 0.81 mm2 of macros at 56%), inside a die of 2328.5 um. The
nine SRAMs sit in the four planned rows, power_ram alone at the west end of the lower band, and
the logic fills the two bands and the north and south gaps. The spine gap stays empty.
Placement ends at 57.2% after repair. The four chains hold 1349, 1349, 1349 and 1347 flops.

====================== ============== =======================================
path group             worst slack    note
====================== ============== =======================================
core_clk               +0.43 ns       history_ram read register, 8.695 ns period
spi_clk                +2.53 ns
crossings (max delay)  +3.06 ns       set_max_delay of one core_clk period
recovery               +4.10 ns
rx_clk                 -0.65 ns       ADC frame lane through its 12-stage delay line,
                                      against an ideal clock with no insertion
dac_clk                -4.44 ns       DAC lanes against a forwarded clock that has no
                                      insertion delay yet
hold, all              -0.59 ns       before the tree and hold repair
====================== ============== =======================================

Excerpt of the placement log::

    max_delay/setup group core_clk
    u_core.u_framer.history_ram.read_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.03    7.60    0.43 (MET)
    [INFO GPL-1019] Final overflow: 0.0991
    utilization 57.2% (cells 658141 um2, macros 811107 um2, core 1602.7 x 1602.7 um)
    check_floorplan: utilization, keep-outs, pin sides, macro orientation, scan chains and layers as planned

The core clock meets its period with 0.43 ns to spare, so the RTL needed no change for the
placement target of the plan (within 5% of the period). The worst core_clk path is the read of
history_ram, whose clock-to-output of about 6.5 ns leaves little for the wire to the wrapper's
register. The rx_clk and dac_clk figures only say that the port paths need the clock tree: the
DDR windows are judged on the lane table after the tree.

Not checked here: hold, clock skew and the lane windows (they need the tree), routing, and the
output pads' slew against their Liberty limit of 1.2 ns, which an 8 pF board load exceeds by
design (the pads' tables reach 15 pF).
