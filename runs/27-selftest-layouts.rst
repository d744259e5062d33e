Run 27: first layouts with the memory self-test, flow trials
============================================================

The RTL of the memory self-test (controller, nine collars, registers 0x09 to 0x0D) was taken
through the flow at six threads in clones of main with their own build folders, before it was
committed, to judge the floorplan, the clock taps and the hold repair with it. Each trial ran to
the final layout, or to the global route where that decided, and was judged with ``signoff run
signoff/maewo_ocr.toml --only slack,power,clocks,electrical`` (routing and IR drop as well for
e1), the lane table and the project's power table by unit.

Synthesis gives 38,433 cells and 5,931 registers against 36,821 and 5,494 for release 2.0. The
self-test alone is about 2,180 cells with 380 registers: the controller 398 cells (154 registers),
a two-port 32-bit collar 207 (25), power_ram's 119 (24) and history_ram's 212 (27). The other 57
new registers are the pending START and the 56 read-register bits above the function's 24 bits
in seven wrappers, which synthesis had dropped in 2.0 and the compare now needs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - Result
     - What it showed
   * - e1: the RTL as written, flow of main
     - setup +0.142 ns, hold +0.053 ns, 66.61 mW; two clock buffers at fanout 9; global route
       overflow 151 tracks on 145 gcell edges; detailed route clean
     - two SRAM clock taps climbed onto one tree net (reorder_ram and out_half_ram, delay64_ram
       and history_ram), which then drove nine loads. The overflow lies in the launch column
       east of the spine (x 1,900 to 1,965 um, y 900 to 1,200 um), among the DAC FIFO words,
       the stage 2 twiddle multiplier and reorder_ram's read register.
   * - e1b: a tap stops below a tree net that drives eight loads
     - setup +0.237 ns, hold +0.062 ns, 66.54 mW, every electrical item met, overflow 144
       tracks on 142 edges, detailed route clean
     - history_ram and out_half_ram stay one level lower (0.033 and 0.135 ns ahead of the
       median register). DAC lanes keep 0.170 ns at the early end and 0.179 ns at the late
       end. Hold buffers 858: 634 functional, 224 at BIST inputs.
   * - e2: global placement also routability-driven
     - the same placement and overflow as e1
     - the placer's own estimate (top 1% at 0.836 of its target) never sees the column, so the
       mode changes nothing
   * - e3: half density over the launch column beside the spine
     - overflow 44 tracks on 40 edges, dac_frame 0.26 ns late at the global route
     - the column also holds the launch cells of dac_data5 and dac_frame beside their pads, and
       the blockage pushed them away. Not adopted.

The overflow of e1b is 0.01% of the gcell edges, all in one column that the detailed router
cleared with no violation, and the lanes beside it meet their windows. We kept the flow of e1b
and looked at the self-test's idle power next.

Power by unit, release 2.0 (run 25's layout) against e1b, in mW: the nine wrappers 23.71 against
24.14, the controller 0.03. Of the 0.46 mW that the self-test adds at idle, about 0.2 mW is the
56 read-register bits clocked in every cycle, which the function never reads. They now take the
collar's gated clock (run 28).

Hold buffers by the pins that their chains reach, past the buffers that repair put after them
(release 2.0 counted the same way, 694, all functional):

.. code-block:: text

   hold buffers 858, by the pins that their chains reach
     SRAM inputs                                             601
     SRAM BIST inputs                                        217
     SRAM inputs and logic cells                              13
     SRAM BIST inputs and register data                        7
     scan inputs                                               7
     logic cells                                               6
     ...

The BIST inputs took 224 buffers where the plan estimated 110 to 150. The data nets fan out
through repair's buffer trees to 16 pins each, and hold repair padded the branches rather than
the root. Not judged in these trials: DRC, LVS, antenna and the function checks.
