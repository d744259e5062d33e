Run 10: the status ECO, first trials
====================================

These runs built the ECO of release 1.1 on the final database of release 1.0, first with a
stand-in change of the register file and then with the first RTL change of the saturation flags
(83 new registers). None of them is a release candidate. They set the method that the ECO
stages in ``eco/`` now follow. Every figure below comes from the ECO's sign-off configuration
run with ``--only`` on these layouts, or from the stage logs.

Stand-in change
---------------

Ten new registers in the register file and new cones of STATUS bits 6 to 10 took four minutes
from the final database of 1.0 to the GDS. The cone copy added 148 gates and swept 49 gates of
the old read-answer cones. The router ended with no violation, and timing met in both modes.
The frozen check failed only on the swept gates (placement) and the new clock sinks
(clock_tree)::

    FAIL  frozen       4 of 6 items passed, 99 s
            fail placement: 49 changes: _58810_ (removed), _58863_ (removed), ...
            fail clock_tree: 10 changes: u_spi_regs.flag_in[0]$_DFF_PP0_ (added), ...

Fillers removed and restored around the new cells are not counted by the check. The frozen
table is now generated from the ECO's own lists (``make eco-frozen-table``), and with it the
check passed. Equivalence with the resynthesized stand-in passed (6 of 6 items).

First RTL change
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Trial
     - Result
     - Cause and fix
   * - Full cones copied
     - 5,478 gates, against the 4,000 planned
     - The clamp cones end in the adders and products of the datapath, which 1.0 has
       already. The copy now stops at nets of 1.0 with the same function.
   * - Matching by simulation of the synthesized netlist of 1.0
     - 1,887 gates; equiv: 19 registers differ (``transform_running``, ``clamp_kind``)
     - Repair of 1.0 rebuffered nets through inverter pairs, so a gate's output net no
       longer carries its synthesized function. The final netlist of 1.0 is simulated now.
   * - Matching by simulation of the final netlist
     - equiv: 12 registers differ (``clamp_kind`` of the first butterflies)
     - 1,024 random states took a comparison against MAX for one against MAX - 1. Every
       candidate is now proved by an SMT solver; it refuted 14 of them.
   * - Proved matching
     - 1,915 gates copied, 249 nets of 1.0 reused; equiv: 0 differ, 98 undecided
     - See below.
   * - New registers at clock leaves
     - clocks: slew 242 ps at ``u_spi_regs.saturation_flags[4]`` (limit 150), 28 pins over
     - 89 leaf slots have room, and 83 registers used most of them, some in channels
       between memories where the legalizer moved a register 528 um from its leaf. The RTL
       now has 33 new registers.

Slack after the repair stage was +0.151 ns (setup) and +0.094 ns (hold) over both modes and
all three corners, with 495 repair buffers and 6 hold buffers.

The undecided registers are products of release 1.0: ``gradient_re``, ``gradient_im`` and
``sample_power`` in the canceller, and ``second_2`` and ``third_2`` of the last twiddle
multiplier. Their logic in the ECO layout is that of 1.0, while synthesis built them anew for
the patched RTL, because a module whose text gains logic has its multipliers restructured, and
so do the modules inside it. A count over every register of 1.0 with a cone of over 150 nets
shows how far a netlist is from 1.0's (the share of cone nets with no net of the same function
in 1.0):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist
     - registers over 20%
     - equiv
   * - stand-in change of the register file
     - 0 (worst 16%)
     - proved
   * - first RTL change
     - 288 (worst 88%)
     - 98 undecided
   * - canceller with new output ports only, new logic beside it
     - 0 (worst 20%)
     - not run
   * - RTL change with 33 registers, logic inside the stages
     - 318 (worst 88%)
     - not run

The RTL change is therefore built so that the canceller and the twiddle stages only pass
existing signals out through new ports, and the flag logic sits in new modules beside them.
