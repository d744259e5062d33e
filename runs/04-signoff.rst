Runs 04 and 05: register names for the RTL check, a synchronizer before a lockup latch
======================================================================================

Both runs rebuild the chip from synthesis with ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
and run the sign-off command with every check, then the project's own scripts. Run 04 is on
commit c561e9f, run 05 on commit 9db32b2.

Canceller pipelines and the rtl check
-------------------------------------

Run 03 failed only the rtl check, on 1,118 canceller registers. Reading the RTL the way the check
does showed why: ``logic valid [1:FINAL_STAGE]`` became one 10-bit vector indexed 0 to 9 in
reverse stage order, and the registers of ``bin [1:FINAL_STAGE]`` lost their names, while
synthesis names both by stage number. Commit c4cd15f declares both as packed vectors
(``logic [FINAL_STAGE:1] valid``, ``logic [FINAL_STAGE:1][7:0] bin``), which gives the same
names in both. The function is unchanged, and all eleven testbench runs pass in both simulators.
On the placed netlist the rtl check then passed::

    PASS  rtl          (placed netlist of c4cd15f; 463 of 18683 compare points rest on 20000 random cycles)

Run 04: a synchronizer's first stage ahead of a lockup latch
------------------------------------------------------------

The new netlist placed a little differently, and the stitching put the first stage of an ADC
FIFO synchronizer last in the rx_clk group of chain 0, right before the lockup latch into the
core_clk group::

    FAIL  crossings    7 of 8 items passed, 115 s
            fail synchroniser/u_rx_port.u_adc_fifo.write_gray: ... stage 1 of 2
            (u_rx_port.u_adc_fifo.u_read_gray_sync.stage1[3]) must feed one flip-flop of its own
            clock and nothing else, and feeds scan_lockup_0_0, ...

The stitch script kept first stages off the chain ends only. Commit 9db32b2 applies the same
guard to every group that feeds a lockup latch. On the placed design the crossing check then
passed (8 of 8), as did the scan shift simulation and the floorplan check. Run 04 was stopped
during DRC and LVS, since its layout was about to be replaced. Of the 24 checks that had ended,
23 passed, among them slack, clocks, gatesim, coverage and IR drop. The rtl and mutants checks
had not ended.

Run 05
------

Run 05 rebuilt the layout with the new stitching and ended with every check passed::

    PASS  rtl          (4931 of 5394 registers proved, the rest on random cycles)
    PASS  crossings    8 of 8 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          (591 KLayout rules and density, 0 markers)
    SIGNOFF PASS maewo_ocr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts passed on the same final layout: the scan shift simulation at both tester
timings, the four-state reset run, the lane table (every ADC window with at least 0.581 ns
beyond the 0.8 ns margin, spread at most 0.299 ns, DAC offsets -0.354 to +1.287 ns) and the
clock report (core_clk 1.818 to 1.976 ns at its registers, rx_clk at most 2.598 ns, skew
0.158 ns and 0.267 ns at the slow corner).

================================ ================ ================
figure                           run 03 (051be4b) run 05 (9db32b2)
================================ ================ ================
cells after synthesis            34,800           34,946
setup slack, worst               +0.216 ns        +0.244 ns
hold slack, worst                +0.116 ns        +0.119 ns
global route overflow            2 tracks         6 tracks
router violations, DRC markers   0, 0             0, 0
static IR drop                   0.38%            0.38%
power (workload, typical)        76.7 mW          76.4 mW
verdict                          SIGNOFF OPEN     SIGNOFF PASS
================================ ================ ================

Not checked: the kit's extra DRC rules (``[decks] extra_rules = false``, as at a release of this
size). The figures rest on the kit's Liberty views of the SRAMs at all three corners.
