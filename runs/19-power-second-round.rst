Run 19: second round of power measures, flow trials at routing
==============================================================

Run 17 left release 2.0 at 73.56 mW against the goal of 66.0 mW. The measures M4 to M9 of the
second round (Maewo-OCR release 2.0: the power plan, section Second round) were tried one after
another on the RTL of commit 3e4ed42. Each trial is a clone with its own build, taken from
synthesis to routing with ``THREADS=6`` and judged with ``signoff run signoff/maewo_ocr.toml
--only power,slack -D stage=route``. Power by unit and hold buffers come from ``make
power-by-unit`` on the routed netlist. Routing figures have stayed within 0.05 mW of the final
layout's (run 15, and e9 against run 17 below).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Trial
     - Power mW
     - Clock tree mW
     - Setup ns
     - Hold ns
     - Hold buffers
   * - e9: M4 and M5, the canceller
     - 69.14
     - 5.88
     - +0.186
     - +0.027
     - 645
   * - e10: e9 with M6 (FIFO words) and the active set's gate
     - 67.86
     - 5.67
     - +0.015
     - +0.043
     - 694
   * - e11: e10 with M8 in groups of four words, and M9
     - 65.71
     - 5.80
     - +0.081
     - +0.034
     - 572
   * - e12: e11 with M8 in pairs and the rest of M7
     - 64.32
     - 5.21
     - +0.136
     - +0.012
     - 548
   * - e13: e12 without M9, the RTL of commit 57a59fb
     - 65.54
     - 5.72
     - +0.098
     - -0.000
     - 631

Setup at routing is the late end of the DAC window (dac_data[1] in e10), which the ECO stage
sets with the lanes' delay cells; hold at routing is met by the ECO stage too.

Power by unit
-------------

The canceller had its gate open for 56.7% of core cycles, for T1 as well as T2 (Maewo-OCR run
record 14). With the pipeline clock closed through T1 it opens for 28.8% (``make activity`` on
the RTL of e13, 58 blocks), and its datapath no longer works on the received transform:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit, mW with its clock share
     - Run 17, final
     - e9
     - e13
   * - canceller logic
     - 8.74
     - 4.95
     - 5.01
   * - coef_ram, power_ram, spectrum_ram with wrappers
     - 5.59
     - 4.99
     - 5.03
   * - register delay lines
     - 5.83
     - 5.87
     - 4.05
   * - rx_port
     - 2.28
     - 2.25
     - 1.23
   * - spi_regs
     - 1.36
     - 1.39
     - 0.38
   * - sequencer and framer
     - 1.62
     - 1.63
     - 1.38
   * - stage pairs
     - 12.82
     - 12.83
     - 12.98
   * - clock tree in all
     - 6.47
     - 5.88
     - 5.72

The register delay lines' words that are not written still took 2.5 uW each in run 17 from
their data pins. With the write bus split per pair, the cells of the 32-word line take 0.40 mW
in e13 where they took 1.68 mW in run 17, and those of the 16-word line 0.36 mW against 0.93 mW
(clock tree not counted). What is left is the written word (about 7 uW a flip-flop), its pair
partner, the read multiplexer and the AND gates of the split.

The clock tree moves between layouts of almost the same netlist: e12 built 1,220 clock cells for
5.21 mW and e13 1,419 cells for 5.72 mW, with 216 more sinks on the free tree (the SRAM read
registers that M9 had gated) and otherwise the same registers. The tree builder's clustering
gives these steps; no setting was changed for it.

M9 and the mutant draw
----------------------

The sign-off's mutant check on the RTL of e12 (``signoff run ... --only
lock,design,bench,mutants,coverage``) caught 25 of 30, one under the bar. The new survivor was
``u_core.u_framer.rx_block_ram.read_done`` stuck at 1. That read register then loads in every
cycle, and since the macro holds its output from one read to the next it holds the same word, so
no output changes. The check's proof cuts the macro out and cannot show that, and the locked
bench cannot catch it. M9 was taken out (e13); on the RTL of e13 the check caught 26 of 30 and
19 of 20, with the survivors of run 17.

What was not checked
--------------------

The trials ran no DRC, LVS, equivalence or gate-level simulation; the record run of this RTL
does. The synthesis clock gating that was tried first is described in the plan; it was not
taken to layout.
