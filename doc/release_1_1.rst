=====================================
Maewo-OCR release 1.1: the ECO plan
=====================================

Release 1.0 gives the host no sign when the datapath clamps, so a board's gain control can't
tell that the input has passed the levels in the integration notes. Release 1.1 adds sticky
saturation bits to STATUS. The change goes in as a functional ECO on the routed database of
release 1.0, and the layout of 1.0 is kept apart from the new logic and its wires.

Function
========

Five spare bits of STATUS become sticky saturation flags, one for each place where the datapath
clamps a value.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Bit
     - Name
     - Set when
   * - 6
     - RX_SAT
     - a butterfly scaler or a twiddle multiplier of the engine clamps a sample of T1, the
       received transform
   * - 7
     - REF_SAT
     - the same for a sample of T2, the reference transform
   * - 8
     - INV_SAT
     - the same for a sample of T3, the inverse transform of the cleaned spectrum
   * - 9
     - CANCEL_SAT
     - the canceller clamps an error, a gained output or a coefficient update of a bin in a
       channel, or its delay ramp multiplier clamps a bin
   * - 10
     - OUT_SAT
     - the framer clamps a kept output sample to the 12 bits of the DAC

Each bit behaves like DAC_UNDERFLOW and ADC_OVERFLOW. It is set by the first clamp after it was
cleared and stays set. Writing 1 to it clears it, and a clamp that reaches the register file in
the cycle of that write wins, so the bit stays 1. A clamp is not recorded while the fence is up
or the clearing pass runs. rst_n clears the bits. A datapath or rx reset keeps them, and clamps
that reach the register file during its sequence are dropped. STATUS still resets to 0x0002.

Only samples that belong to a transform count. The engine pipeline shifts through idle cycles
and its butterflies then work on stale data, so a butterfly counts a clamp only in its
butterfly half and at the 256 input positions of a transform, and each clamp takes the kind of
the transform whose word it clamps.

The exact number of core cycles from a clamp to the bit is fixed by the pipeline below and is
given in the Maewo-OCR interface description, section Saturation bits. A clamp of block n can
set its bit up to cycle 1,056 of that block, inside block n + 1.

Pipeline to the register file
=============================

The engine occupies the north band of the core (its stage pairs lie between x = 370 and
1960 um, y = 1340 and 1920 um), the canceller and the framer are spread over the middle, and
the register file sits near the core's centre (x = 1210 to 1520 um, y = 870 to 1490 um). A flag
from stage pair 2 to the register file crosses about 1,200 um. A flag register for each of
the eleven stages takes the stage's clamp, the engine ORs them by kind into one registered
three-bit vector, the canceller and the framer register one flag each, and the register file
registers the five flags once more at its input before it sets the sticky bits. Each hop then
spans at most about 700 um, which a buffered wire crosses in well under 2 ns at the slow
corner.

The flag logic sits in modules of its own beside the engine, the canceller and the framer,
which pass out the signals that it tests through new ports and gain no logic. Synthesis
rebuilds the multipliers of a module whose text gains logic, and those of the modules inside
it, and the equivalence check could not prove such rebuilt products against the layout of
1.0 (run 10).

All of it is core_clk logic, so no crossing is added.

The ECO
=======

The RTL, tests and scripts of release 1.0 stay as they are, and the rebuild of 1.0 is the
start of the ECO. The change to the RTL, the reference model and the testbench is a patch in
``eco/``, which make applies to a copy. The ECO script then works on the routed and filled
database of 1.0.

1. Synthesis of the patched RTL, with the settings of 1.0.
2. The registers of the new netlist are compared by name with the database. A register that
   the database lacks is added. Of the existing registers only the STATUS bits of the read
   answer change (``u_spi_regs.read_data[6]`` to ``[10]``), and the script names them.
3. The fan-in cone of each added or changed register is copied from the new netlist into the
   database, back to the outputs of registers, macros, ports and tie cells, which keep their
   names. Much of a clamp's cone is the adder or product that the datapath of 1.0 already
   computes, so the copy stops at any net of 1.0 that carries the same function, or its
   complement through a new inverter. Such nets are found by simulating both netlists over
   1,024 random states of the registers, memories and pads, and only nets that the final layout
   of 1.0 still has, and whose values are not almost constant, are taken. The equivalence check
   of the patched layout against the new netlist proves every match. Gate and net names of the
   copy are new. The old cone of each changed register is unhooked, and every gate left
   without a load is removed, repeatedly.
4. The added registers are scan flops. A leaf of the clock tree drives at most eight sinks, and
   few leaves near the engine have room, so each new register goes to the leaf with room that
   is nearest to the centre of its data pins and sits beside that leaf's buffer. A leaf in a
   channel between the memories is taken only where no other has room, since a register finds
   no free site there. Each new register is stitched into the chain of its nearest released
   register on the same clock net, and as all are core_clk registers outside the test clock
   multiplexers, no lockup latch is needed.
5. Filler cells are removed. The new gates start at the centre of their connections, the placer
   spreads them with every cell of 1.0 locked and the new registers held at their leaves, and
   the legalizer gives them sites.
6. Every net with a new, moved or removed pin loses its wires and is routed again by the
   incremental global route and the detailed router.
7. Timing repair of both modes at both corners, with every cell of 1.0 dont_touch and locked.
   Repair sizes the new cells and buffers new nets and the nets of 1.0 that gained loads, on
   which the fanout limit of 8 would otherwise be broken. Its buffers are new cells and count
   as such. Antenna repair and the detailed route follow.
8. The fillers of 1.0 that no new cell covers go back under their own names, once the last
   cell is placed, and the gaps are filled anew. The GDS, the seal ring and the density fill
   follow as in the final stage of 1.0.

Sign-off of the ECO
-------------------

The ECO has its own sign-off configuration with the same locked limits, whose frozen table
starts from the final layout of release 1.0 and keeps its ports, pins, pin order, outline,
placement and clock tree. The exceptions are listed there, with their reasons: the gates of
the old read-answer cones that the ECO removes, and the new registers that join the clock
tree's leaves. The table is generated from the ECO's own lists of both. Fillers are not part
of the placement that the check compares. The equivalence checks compare the ECO's netlist with
the resynthesized patched RTL and with the patched Verilog.

Targets of the ECO, estimated before its first run:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - At most
     - Estimate
   * - cells added
     - 4,000
     - about 1,600 in the scalers' copied adders, 600 in the twiddle sums, 300 in the
       canceller and framer, 60 flops, and repair buffers
   * - cells moved
     - 0
     - every cell of 1.0 is locked
   * - cells resized
     - 0
     - every cell of 1.0 is dont_touch
   * - nets rerouted
     - 6,000
     - the new nets and about 600 register outputs of 1.0 that gain a load

The scan shift simulation, the chain report, the four-state reset simulation, the lane table
and the clock report run on the ECO layout too.
