Run 03: routing, timing ECO and the final layout
================================================

The whole chip from synthesis to the filled GDS with ``make signoff THREADS=8``, on the RTL and
floorplan of commit 0a17b03 with the routing, ECO and final-stage scripts that commit 051be4b
holds, except the DAC launch delay (see below). The build took 11 minutes, nine of them in the
density fill. The sign-off command then ran every check in both modes at the three corners, in
30 minutes, and the project's own scripts followed on the final layout.

.. image:: 03-route.png
   :width: 400

Routing
-------

The routing stage repairs timing once more on global routes, puts antenna diodes in while the
routes are still global, and then routes in detail on Metal2 to Metal5 with Metal1 for pin access.
Global routing left 2 tracks of overflow on 2 gcell edges, and the tightest gcell is the mouth of
the spine gap at 78% of what detailed routing can fill. The router needed four passes::

    [INFO GRT-0015] Inserted 4 diodes.
    [INFO DRT-0199]   Number of violations = 235.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0302] Inserted 89 jumpers for 87 nets.
    Total wire length = 2265178 um.

The antenna cure at the end of the route used metal jumpers on 87 nets and one more diode, and
check_antennas found nothing after it.

Timing ECO
----------

The first sign-off timing run on the routed layout passed every functional path and failed hold
in shift mode::

    fail hold/shift/slow_1p08V_125C: -0.22461 ns (at least 0), u_spi_regs.u_spi_slave.command[4]$_DFFE_PP0P_/Q
         to u_core.source_kind[0][0]$_DFF_P_/SCD; 20 of 11014 endpoints miss, by 3.116 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.11547 ns ... 34 of 11014 endpoints miss, by 1.986 ns in all

In shift mode the test muxes put the spi_clk and rx_clk registers on core_clk, so a chain that
runs from an spi_clk register into a core register crosses from the mux branch to the main tree,
which arrives 0.78 ns later at the slow corner. The flow timed only the functional SDC, where that
crossing has no hold check, so nothing repaired it. The ECO stage now reads both modes
(``read_sdc -mode`` with a scene for each corner), repairs setup and hold in both, takes the wires
off every net whose pins changed or moved (1,756 nets), routes them again incrementally and
detail-routes the result to 0 violations. It inserted 932 hold buffers for 120 endpoints.

The same run found the core_clk pad driving 9 pins against the fanout limit of 8: the root of the
tree and the test inputs of eight test clock muxes, six of them copies that the tree builder made.
The ECO moves those test inputs behind one buffer, which only shift mode uses. The miss appeared
once the clock stage gave the copies their test inputs back, after the first timing run.

Final layout
------------

Fill cells without decaps go into the rows, since decap cells break Metal1 spacing. The first
sign-off routing check then failed on the ports::

    error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm adc_data[0]
    fail top_layer: 32 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 1309.000 um ...

The pad ring gives every port a TopMetal2 pin on its pad and another on its bond pad. The final
stage now gives each signal port a single Metal5 pin over its bond pad, whose metal stack joins
every layer. The GDS is merged from the kit's cell, pad, bond pad and SRAM layouts by KLayout, then
the kit's seal ring script adds the seal ring. The density fill is our own: Activ tiles crossed by
GatPoly tiles in the free area between instances, and Metal1 to Metal5 squares in three sizes
between the wires. The first fill used one square size, and every 800 um window over the core
stayed below the 25% rule on Metal2 to Metal5 (18.8% to 24%), since the routed core has few gaps
that large. Squares placed off the 5 nm grid by the fill placement gave 550,000 off-grid markers,
so each fill unit is now snapped to the grid.

========= ================ ============ ===============
layer     drawn            with fill    rule (global)
========= ================ ============ ===============
Activ     31.1%            40.5%        35 to 55%
GatPoly   9.2%             17.6%        at least 15%
Metal1    29.2%            43.2%        35 to 60%
Metal2    16.3%            42.3%        35 to 60%
Metal3    35.3%            47.0%        35 to 60%
Metal4    34.4%            48.5%        35 to 60%
Metal5    30.5%            48.1%        35 to 60%
========= ================ ============ ===============

Results
-------

Sign-off ran every check on the final layout. Of 34 checks 28 passed and five had nothing to judge,
among them record, which wrote the first ``runs/signoff.csv``. The one
failure is logic, not layout::

    FAIL  rtl          4 of 6 items passed, 924 s
            fail registers: 1118 of 5418 registers' next states differ from the RTL: u_core.u_canceller.coef_write_enable, ...
            note: 1 registers of the final netlist have no partner: u_core.u_canceller.valid[10]
    PASS  lvs          26 of 26 items passed, 1679 s
    PASS  drc          3 of 3 items passed, 1774 s
    SIGNOFF FAIL maewo_ocr (not signed off): 28 passed; failed: rtl

Every register that the check reads as differing sits behind the canceller's clock gate or feeds
its enable, and the netlist's gate enable reads ``valid[1]`` to ``valid[10]`` as the RTL's
``pipeline_busy`` does. Reading the RTL as the check does shows the cause: the reader turns
``valid [1:FINAL_STAGE]`` into a 10-bit vector indexed 0 to 9 in reverse stage order, so the
RTL's ``valid[1]`` is its ``valid[9]``, and it leaves the registers of the ``bin`` pipeline
without names. Synthesis names both by stage, so the check pairs each register with another
stage. A trial with the arrays declared from index 0 kept the reverse order (1,120 differing
registers) and was dropped. Declaring ``valid`` as a packed vector ``[FINAL_STAGE:1]`` gives the
reader the synthesis names, and so does a packed ``[FINAL_STAGE:1][7:0] bin``. The equivalence
check, which does not pair registers by name, proves the final netlist equal to the RTL
(``make equiv EQUIV_STAGE=final``: EQUIVALENT, exit 0), and stood in on the pending list until
commit c4cd15f made both pipelines packed vectors. The rtl check then passed on the placed
netlist, and run 04 repeats the sign-off.

=============================== ================== ================== ================== ==================
figure                          routed, before ECO first ECO          final, this run    final, 051be4b
=============================== ================== ================== ================== ==================
setup slack, worst mode/corner  +0.057 ns          +0.044 ns          +0.045 ns          +0.216 ns
hold slack, worst mode/corner   -0.225 ns (shift)  +0.116 ns          +0.116 ns          +0.116 ns
endpoints missing hold          34 (shift, fast)   0                  0                  0
fanout over 8                   0                  pad_core_clk 9     0                  0
router violations               0                  0                  0                  0
DRC markers (main rules)        not run            not run            0                  0
LVS                             not run            not run            pass               pass
static IR drop                  not run            not run            0.38%              0.38%
power (workload)                not run            not run            76.7 mW            76.7 mW
DAC windows missed              not run            not run            3                  0
=============================== ================== ================== ================== ==================

On the final layout of commit 051be4b the clock report passes at both corners. At the slow
corner core_clk reaches its registers 1.895 to 2.038 ns after the pad (skew 0.142 ns), and
rx_clk reaches its rising-edge registers at 1.502 to 1.729 ns (skew 0.227 ns) and its
falling-edge registers at 2.294 to 2.591 ns (skew 0.297 ns). The scan shift simulation and the
four-state reset run pass on the final netlist.

The lane table met every ADC window (spread of data minus clock at most 0.33 ns) and missed three
DAC windows at the slow corner, by up to 0.042 ns of setup slack::

    dac_data[0]  fall      0.057     1.483     0.507    -0.033       2.317       2.072  MISS
    dac_data[5]  rise     -0.031     1.458     0.419    -0.008       1.616       1.338  MISS
    dac_frame    fall     -0.011     1.492     0.439    -0.042       2.374       2.072  MISS

The last two columns show the cause: the dac_clk launch registers are clocked 0.17 ns (rising)
and 0.25 ns (falling) before the lane registers, since they hang on an earlier branch of the
rx_clk tree. Taking the hold buffers off the lane paths, which the clock stage had added for
misses that only the mixed-corner session shows, was tried first and left three falling lanes
missing by up to 0.048 ns. The ECO now puts a delay cell (sg13g2_dlygate4sd1_1) in front of
each clock pin of the dac_clk pair. On the final layout of commit 051be4b the lane table meets
every window at both corners, with at least 0.130 ns of setup slack at the slow corner and
0.108 ns of hold slack at the fast one:

=================== ======================== =========================
DAC lanes           before the delay cell    with the delay cell
=================== ======================== =========================
late offset, slow   1.35 to 1.49 ns          1.16 to 1.32 ns
early offset, fast  -0.29 to +0.06 ns        -0.34 to -0.05 ns
worst setup slack   -0.042 ns                +0.130 ns
worst hold slack    +0.156 ns                +0.108 ns
=================== ======================== =========================

Not checked or open
-------------------

The figures rest on the kit's Liberty views of the SRAMs at all three corners, so they are not
estimates. Sign-off's extra DRC rules were not run (``[decks] extra_rules = false``), as a
release of a design this size leaves them out. A first run with them had not finished after
40 minutes and was stopped. The density fill keeps 0.5 um from drawn metal, and its coupling
is not in the extracted parasitics, which come from the DEF. The output pads drive the 8 pF board
load above their Liberty limit, as listed in the sign-off configuration. 
A second full run on commit 051be4b, with the delay cell, ended with SIGNOFF OPEN: every check
passed but rtl, which stands on the pending list. Its worst setup slack rose to +0.216 ns, since
the DAC lanes had been the worst paths, and DRC and LVS passed again.
