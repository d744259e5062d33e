=========================
Maewo-OCR design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across clock domains and
corners, and the design's own hazards. Each row is a fault that such a case showed, with the
fix that the Maewo-OCR specification now carries and the bench run, assertion or flow script
that would fail if the fault came back. A row says what covers the case, not whether it passes
today.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After rst_n, T1(0) reads an unwritten half of rx_block_ram, T3(-1) plays an unwritten
       reorder_ram, T2(0) reads unwritten history, and W and P start from the macros'
       power-up contents. With P = 0 the first update is unbounded, and no bench can predict
       the output of a netlist that starts from random memory.
     - serious
     - A clearing pass of 512 cycles after rst_n and after every soft reset writes zeros,
       W = 0 and P = 16, and the datapath counts as in reset meanwhile.
     - bench runs reset_rst_n, reset_dp and reset_rx, which match the model exactly from the
       first block after each reset. The sign-off command repeats every run on the netlists
       from random and all-ones starts.
   * - R2
     - The framer took the bulk delay at the next T2 and the canceller the rest at its next
       first bin, about L cycles later. A commit in between split one block between two
       parameter sets, and a later shadow write could slip into the commit.
     - serious
     - A commit copies the shadow set into a pending set at once. The next block start takes
       it and tags the block, and both units apply it by block number. STATUS has a
       commit-pending bit.
     - bench run commit_sweep: commits at twelve points around block starts, each applied by
       the model at APPLIED_BLOCK, COMMIT_PENDING read after each commit, and a second
       commit that replaces the first
   * - R3
     - Macros of 0.811 mm2 and cells of about 0.6 mm2 give a core of about 1,587 um at 56%.
       A row of spectrum_ram, reorder_ram and power_ram is 1,826 um wide.
     - serious
     - power_ram stands alone at the west end of the lower band, and the other eight macros
       stand in four rows of two.
     - floorplan check in CI (make check-floorplan): nine macros in their rows and
       orientations, square core, 56% utilization
   * - R4
     - With a clock-select launch, rx_clk is data at the mux and gets no common-path credit.
       The 5% derates on the 7 ns path from the rx_clk pin leave a lane delay range of 0.39
       to 0.59 ns at 2.5 ns of insertion, none at 3.35 ns, and uneven stubs use most of it.
     - serious
     - Lanes and dac_clk are launched alike by a rising and a falling register and an XOR,
       which earns common-path credit. One launch cell sits at each pad with equal stubs,
       insertion at the launch cells is at most 2.5 ns, and the lanes carry a matched
       added delay.
     - per-lane table (make lane-table), first on the placed design with a clock tree, then
       from the routed database, at both corners
   * - R5
     - The input pad falls 0.57 ns slower than it rises. A falling-edge capture register
       against a rising lane with a 3 ns chain has -0.39 ns of hold slack at the slow corner
       and -0.34 ns at the fast, against the 0.8 ns needed.
     - moderate
     - Delay chains sized at the fast corner, where this pair binds, with the window stated
       with the pad's rise and fall arcs: 12 cells per lane, about 7.2 ns at the slow corner
       and 2.8 ns at the fast.
     - per-lane table (make lane-table) from the routed database at both corners
   * - R6
     - A history copy starting at cycle 768, when the T2 reads end, reads out_half_ram word 15
       at cycle 783. At L = 285 that is the cycle of its write, and beyond it the word is
       stale.
     - moderate
     - The copy starts after T3's last kept write.
     - framer assertion in every run that each out_half_ram read of the copy finds the
       sample it expects, and bench run workload with the model's reference blocks
   * - R7
     - A two-flop reset synchronizer on spi_clk needs two rising edges, which come only
       inside the first frame after reset, so that frame loses two bits.
     - moderate
     - The frame logic is cleared asynchronously by spi_cs_n high or rst_n with no
       synchronizer, the write toggle by rst_n alone, and spi_cs_n is high while rst_n is
       released.
     - bench run spi (write in the first frame after rst_n, frames cut short by spi_cs_n)
       and reset_rst_n (write in the first frame after release)
   * - R8
     - A datapath reset cleared the core write pointer while the rx side still compared its
       old read pointer through the synchronizers. It saw up to 13 entries and sent a stale
       sample while the datapath was in reset.
     - moderate
     - Both sides are fenced and the rx side acknowledges before the core side clears its
       pointers and the reset is asserted. Each side resumes on the other side's ready.
     - bench runs reset_dp and reset_rx: DAC lanes zero from 400 ns after the CONTROL write,
       then an exact restart against the model
   * - R9
     - An asynchronous clear of the DAC launch registers 9 ns after a dac_clk edge moves a
       lane at +9 ns, outside the -0.5 to +1.5 ns window, and the DAC can latch half a
       sample.
     - moderate
     - The launch registers load zero synchronously and the dac_clk launch pair is never
       reset. The four-state runs start these 16 registers at random values, a listed
       exception of the reset check.
     - the bench's lane monitor in every run (each DAC lane transition within 1.5 ns after a
       dac_clk edge), with resets in reset_rst_n, reset_dp, reset_rx and phase_sweep
   * - R10
     - At the line rate a block comes every 920 cycles, so the ports never show the
       840-cycle block time, and a playback count derived at 920 cycles reads kept word 7
       about 4.6 cycles too early at 836.
     - moderate
     - A run at rx_clk = 35.2 MHz (a block every 836 cycles) must play out exactly,
       PLAY_OFFSET is derived for both periods, and BLOCK_CYCLES comes from the sequencer's
       counter.
     - bench run fast_rate: exact playback, BLOCK_CYCLES and BLOCK_CYCLES_MAX read over SPI
       against 128 sample periods and the 840-cycle limit, FIGURE block_cycles

Second review
=============

The normalisation, the rx reset, the delay ramp and the DAC FIFO start were changed or added
after the plan review, so they were reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 9 24 20

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - S1
     - A channel goes off air and P in a bin decays to 100. It comes back with a power of
       60,000 and STEP = 128. Divided by the stored P the normalised step is about 300, and
       about 8 after smoothing, so W saturates and the repeater adds feedback.
     - serious
     - fixed
     - The update divides by the next power of two above max(Pn, pw, 16), so the effective
       step stays below STEP/256, which is below 1.
     - bench run quiet_to_full
   * - S2
     - An rx reset alone clears the rx side and the FIFO pointers only. The DAC sends zeros
       that the history never records, and the next sample is stored as if it followed the
       last one before the reset, so history and coefficients no longer match the air.
     - serious
     - fixed
     - Every rx reset includes the datapath reset and its clearing pass.
     - bench run reset_rx
   * - S3
     - The phase ramp had no range. An advance of 4 samples fills the end of every kept half
       from the oldest samples, and a delay of 60 samples adds 3.75 us, above 26 us in all.
     - moderate
     - fixed
     - DELAY allows delays of 0 to 31 samples only (DELAY_MAX). The latency budget carries
       the ramp, about 24.6 us at the maximum.
     - bench run max_delay
   * - S4
     - The rx side read the DAC FIFO from the first non-empty slot. Depending on the phase
       of rx_clk against core_clk, a push one core cycle late misses its slot, and every
       later sample leaves one period late, a 135 degree error at 6 MHz.
     - serious
     - fixed
     - The rx side starts reading at a level of 2 samples after every reset. The latency and
       playback budgets carry the extra 62.5 ns, and an underflow sets a sticky status bit.
     - bench run phase_sweep (four starting phases, exact playback, constant latency)

Release 1.1 review
==================

The plan of release 1.1, which adds saturation bits to STATUS as a functional ECO on the routed
layout of release 1.0, was reviewed in the same way before the ECO was built, against the RTL
and the final layout of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 9 24 20

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Fix
     - Covered by
   * - E1
     - A twiddle multiplier decides a clamp two cycles after its sample's position at the
       input, when the stage's tag may already be the next transform's. A T1 that clamps
       only in twiddle 0 at position 255 (x[63] = (1024, -1024), x[191] = (-1023, 1023),
       x[127] = (-1024, -1024), x[255] = (1023, 1023)) set INV_SAT and not RX_SAT, and the
       same pattern in T2 was dropped.
     - moderate
     - fixed
     - The multiplier's clamp is registered with its output sample and classified there,
       with the validity and tag of the butterfly stage that takes that sample.
     - bench run saturation_kinds, the review's T1 pattern (RX_SAT) and the same pattern in
       T2 (REF_SAT)
   * - E2
     - In the fill half of each butterfly window the scalers still add the delay line and
       the input, and the result is thrown away. Counting it set REF_SAT on a T2 of one
       sample of 1000 after a T3 that left 1600 in the delay line, with no value clamped, and
       on noise gave 10 to 100 times more reports than real clamps.
     - serious
     - fixed
     - A butterfly counts a clamp only in its butterfly half and at the 256 input positions
       of a transform.
     - bench run saturation_under (no bit set 0.2 dB under the single-carrier level) and
       the STATUS checks of every bench run against the model
   * - E3
     - With 12-bit rails the framer passes the inverse transform's 12-bit word to the DAC,
       so its clamp can never act and OUT_SAT stays 0.
     - moderate
     - specified
     - The Maewo-OCR interface description says so. A clamp on the way to the DAC shows as
       INV_SAT. The flag is built for wider rails.
     - bench runs over the single-carrier level, which expect OUT_SAT = 0
   * - E4
     - "A host that reads STATUS once a block sees every clamp of the blocks before" is
       false: T2 and canceller clamps of block n set their bits up to cycle 1,056, inside
       block n + 1.
     - minor
     - fixed
     - The interface description gives the cycles in which each bit can be set, and the
       integration notes tell the board to wait two blocks after a gain change.
     - bench checks of STATUS against the model at block-relative read times
   * - E5
     - 410 of 444 leaves of the main core_clk tree hold eight sinks, and none with room lies
       above y = 1500 um, where the engine is. New registers on leaves 400 to 1,100 um away
       would load those leaves and cut hold at their released sinks (0.11 pF cut one by
       65 ps).
     - moderate
     - fixed
     - The RTL keeps 33 new registers. Each sits at the leaf with room nearest to its logic,
       and leaves in channels between memories are avoided.
     - clocks and slack checks of the ECO's sign-off; clock report on the ECO layout
   * - E6
     - The canceller's clamp sources lie up to 1.4 mm apart, and one flag register behind
       all of them could miss setup.
     - moderate
     - fixed
     - The flag's tests read the canceller's registers and sums of the same stage, and the
       ECO reuses the canceller's own product of error and gain, so the flag's logic is a
       few gates past them.
     - slack check of the ECO's sign-off at the slow corner
   * - E7
     - Copying the full cones takes about 5,500 cells against the 4,000 planned.
     - minor
     - fixed
     - The ECO stops each cone at nets of 1.0 with the same function, proved by the
       equivalence check.
     - goal cells_added of the ECO's sign-off; equiv check
   * - E8
     - Register outputs of 1.0 that feed the new cones exceed the fanout limit of 8.
     - minor
     - fixed
     - Repair buffers them. The buffers are new cells and count under cells_added.
     - electrical check of the ECO's sign-off
   * - E9
     - Fillers put back before timing repair would be removed again by its buffers and break
       the frozen placement.
     - minor
     - fixed
     - The fillers of 1.0 are restored once, after the last placement change.
     - frozen check of the ECO's sign-off

Release 2.0 review
==================

The plan of release 2.0 (Maewo-OCR release 2.0: the power plan) and the RTL that implements its
measures M1 and M2 were reviewed before that RTL was committed, by working the cases below
through the plan, the RTL and the flow scripts: resets of the circular delay lines, pointer
wrap and the first block after each reset, read-before-write on one word through its gate, scan
shift through gated registers, hold on gated branches and skew against free leaves, and the SRAM
enables against the flush of the last transform. The review ran the bench runs in both
simulators, the unit benches, an old-against-new comparison of the delay line for every depth
with random resets in three simulators, the flow to the final layout of both RTL versions, the
clock report, power and slack of the sign-off, the scan shift and four-state reset simulations,
and the equivalence check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 9 24 20

   * - Id
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - P1
     - The sign-off's power figure for a macro counts an access by its Liberty condition, such
       as A_MEN and A_WEN high, from each pin's share of high time, as if the pins were
       independent. The wrappers drove A_MEN and A_WEN (and B_MEN and B_REN) from one net, so
       an access on a share p of the cycles was counted as p squared: delay128_ram at 4.60 mW
       where 0.811 of 54,007 cycles at 59.46 pJ give 5.55 mW, and rx_block_ram at 0.34 mW
       against 1.37 mW in 1.0 and 1.1 already. The goal of 66.0 mW was set on that figure.
     - serious
     - fixed for the two-port macros; open for history_ram
     - Port A of every two-port wrapper only writes and port B only reads, so A_WEN and B_REN
       are tied high and each access hangs on its port's MEN alone, which the power check
       then counts at p. The 1.1 RTL with the same wrappers gives the restated baseline of the
       goal (run 16). history_ram's single port needs WEN and REN from two nets, so its figure
       stays low by the same effect; the run records give its access arithmetic beside it.
     - power check of the sign-off; the access counts of ``make activity`` against the macro
       power of ``make power-by-unit`` in the run records
   * - P2
     - The SRAM clock lead (F2) was set against the median register, but the skew limit, which
       counts the macros, binds against the latest register: the same scripts gave 0.611 ns over
       all core_clk sinks on a 1.1 final layout and 0.608 ns at a 2.0 clock stage, at the slow
       corner, against 0.6 ns.
     - serious
     - fixed
     - After the taps the clock stage holds the earliest macro to 0.52 ns before the latest
       register on its estimate, adding a buffer in series to the earliest macro until it does.
     - ``make clock-report`` on the final layout, part of ``make signoff``
   * - P3
     - A series buffer after a tap can move a macro by up to 0.4 ns, and only the upper bound
       of the lead's window was checked: spectrum_ram ended 0.02 ns behind the median register.
     - moderate
     - open
     - A macro below the window is safe for skew and costs hold buffers only; the record
       lists each macro's lead.
     - clock stage log; hold-buffer count of the run records
   * - P4
     - The target of 500 hold buffers is out of reach with the plan's measures: 735 on a 1.1
       layout with the taps, 1,022 on the 2.0 layout, where chain links between the new gated
       words took 417.
     - moderate
     - fixed in part
     - Stitching keeps the flops of one gate together (scan-input hold buffers 393 to 27),
       hold is padded to 0.05 ns before routing and 0.08 ns on the extracted layout, and the
       lead is 0.36 to 0.42 ns (run 15); the release layout's count is in its record.
     - hold-buffer count of ``make power-by-unit`` in the run records
   * - P5
     - M1 with its clock share saves 7.8 mW, not 9 to 10.5: the 1,488 word flops still take 3.9
       mW, since every word's data pins sit on the line's write bus, which changes every cycle.
     - moderate
     - accepted
     - The plan budgets M1 at the measured figure. Splitting each line's write bus by groups
       of words is not done.
     - per-unit power of the run records
   * - P6
     - The engine's unit bench did not build (no clock gate or cell models in its file list),
       and with them it left the new test_enable port open, which in four-state simulation
       spoiled 4,414 of 5,120 samples.
     - moderate
     - fixed
     - The bench script adds the wrapper and the kit's cell models, and the bench ties
       test_enable low.
     - ``tests/unit/fft_engine/run.sh`` (``make unit``, in CI); a four-state run of that bench
       is not added
   * - P7
     - ``make activity`` no longer elaborated on the 2.0 RTL: it bound the delay lines' old
       shift register.
     - moderate
     - fixed
     - The probe counts each word on its gated clock.
     - ``make activity`` and ``make activity-bad-input``
   * - P8
     - No test of the chip bench fails when a saving is lost: a delay SRAM port enabled on
       every cycle, as in 1.1, passes every bench run.
     - moderate
     - fixed in the unit bench
     - The engine's unit bench counts each delay SRAM port's enables, exactly 256 a transform.
       The mutant draw of the sign-off uses the locked chip bench, where such a mutant survives.
     - ``tests/unit/fft_engine/run.sh``; the mutant survivors listed in the README
   * - P9
     - M3 (gating of the stage pair registers) was in the plan but not in the RTL, and needs
       windows that include each stage's drain after the last input.
     - moderate
     - closed
     - M3 was built and taken out: every gate of it only saves power, so its stuck-open
       mutants survive the locked bench and the draw fell to 24 of 30 (80%).
     - the mutant check of the sign-off
   * - P10
     - The M3 estimate used the engine input's idle share; the stages stay busy while they
       drain, so the bound is about 0.9 mW, not 1.4.
     - minor
     - closed
     - The plan quotes -0.4 to -0.9 mW; M3 is not built.
     - none (estimate)
   * - P11
     - The plan's table of large items counted the clock tree twice and left out 8.4 mW.
     - minor
     - fixed
     - The table marks the clock shares as included and adds the remaining units.
     - none (document)

Cases worked and found sound: the pointer's asynchronous clear with the datapath reset (word 0
is rewritten during reset, every word within DEPTH cycles after it, and the first transform
comes after the 512-cycle clearing pass); no glitch on a gated clock when the pointer resets in
either clock phase; wrap and the first block for every depth, by the comparison; read-before-
write in RTL and zero-delay gate-level simulation, and as ordinary hold checks through the gate
(fast corner: pointer to word +0.518 ns, word to butterfly register +0.004 ns after repair);
scan shift with scan_en opening every gate, and the chains' exact lengths in the scan shift
simulation; the M2 windows for back-to-back transforms, the last transform before a gap, the
9-cycle gap, a datapath reset in mid-transform, the clearing pass and STATUS bits 6 to 8; the
four-state reset check with all gates known after reset; equivalence of the final netlist.
Not checked by the review: the capture cycle of scan, glitch power, and the sign-off's other
checks on the 2.0 layout, which the run records give.

Review of the second round
==========================

The measures M4 to M9 of the second round (Maewo-OCR release 2.0: the power plan, section Second
round) were reviewed on their RTL before it was committed, in two parts. The canceller's measures
M4 and M5 were worked through its unit bench, which was extended for them from the specification:
both gates' edges counted cycle by cycle, the RAM reads per bin class, blocks with empty and
overlapping channels, and random start values. Each new check was seen to fail on a deliberately
broken copy of the RTL (sixteen faults, among them the old pipeline enable and reads on valid[1]).
The other measures were run side by side with the RTL of release 2.0 on the same random inputs,
with every output compared in every cycle, in the two-state and the four-state simulator:
sequencer, spi_regs and framer with random resets and datapath resets (400,000 to 2.4 million
cycles each), both FIFO directions with clears, the three SRAM wrappers, and the delay lines at
every depth. Three deliberate faults were caught by that comparison. The core and periphery unit
benches, the four-state reset check of the RTL and the scan shift simulation of the placed netlist
were run as well.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 9 24 20

   * - Id
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - Q1
     - M9's read register clocked in every cycle holds the same word, since the macro holds its
       output between reads, so its mutant read_done stuck at 1 changes no output. No bench can
       catch it, the sign-off's proof cuts the macro out, and the default draw took it: 25 of
       30 caught, one under the bar.
     - serious
     - closed
     - M9 is not adopted (Maewo-OCR run record 19).
     - the mutant check of the sign-off on the RTL of trials e12 and e13
   * - Q2
     - The first power and mutant runs of the complete RTL were built before the last edit of
       spi_regs and sequencer (the reset terms of their new gates), so they did not cover the
       RTL under review.
     - moderate
     - fixed
     - Trial e13 and the record run are built from the committed RTL.
     - Maewo-OCR run records 19 and 20
   * - Q3
     - The specification said that the parameter sets' gates stay open in reset; the active
       set's new gate does not, and BLOCK_COUNT's opens through the datapath reset.
     - minor
     - fixed
     - The specification names which gates stay open in reset.
     - none (document)
   * - Q4
     - In a two-state simulation that starts with the reset already low, a register behind a
       new gate keeps its random start value until the gate first opens (core unit bench with
       random start values: block 0 started with number 56041). The four-state simulator and
       silicon reset it.
     - minor
     - accepted
     - The specification states it. The chip bench and the unit benches drive a reset edge.
     - the core unit bench, four-state runs
   * - Q5
     - The rx_port unit bench pushed DAC samples from a process at the clock edge. Verilator let
       the FIFO's write pointer see that push in the same edge and the gated word one edge
       later, so a sample was skipped in the bench only.
     - minor
     - fixed
     - The bench drives its pushes 0.1 ns after the edge. With register-driven enables the
       gated word and the pointer act on the same edge in all three simulators.
     - ``tests/unit/periphery/run_unit.sh``
   * - Q6
     - The specification's survivor entry for pipeline_busy stuck at 0 said the next request
       reopens the canceller's gate; T1 no longer does, so T3 reads the word that the drained
       pipeline keeps rewriting.
     - minor
     - fixed
     - The entry says what the closed T1 clock changes; the canceller unit bench now catches
       that mutant.
     - ``tests/unit/canceller/run.sh``
   * - Q7
     - The canceller's comment said that its pipeline holds through T1. At the shortest block
       spacing the 11-cycle drain overlaps the first two T1 words, which then enter the first
       stage (no bin is valid).
     - minor
     - fixed
     - The comment says the pipeline holds once it has drained.
     - the canceller unit bench at the design's block spacing
   * - Q8
     - The history write data's gate stuck open is invisible at the framer's outputs (no
       mismatch in the side-by-side run), like M9's, so that mutant would survive if drawn.
     - minor
     - accepted
     - Not drawn by the default draw; listed among the weaknesses.
     - none

Cases worked and found sound: each new enable against the old load condition, including a
BLOCK_CYCLES_MAX clear in the cycle of a new maximum, BLOCK_COUNT under the datapath reset and
the block number at the first start after each reset; a FIFO write into the word that the read
side selects, pointer clears, full and empty; zero-delay races with register-driven enables,
where gated registers take the values from before the edge in all three simulators; scan shift,
with all gates' test inputs traced to scan_en; no new clock-domain crossing (the SCRATCH and
BLOCK_CYCLES_MAX gates decode the held SPI address as the shadow set's gate does, under the same
max-delay constraint). Not checked by the review: the full chip bench and the sign-off, which the
run records give.


Review of the memory self-test plan
===================================

The plan of the memory self-test of release 3.0 (Maewo-OCR specification, section Memory
self-test, and the self-test's registers and cases in the Maewo-OCR interface) was reviewed
before its RTL was written, against the requirements and the plan alone. The reviewer took the
BIST pins' setup and hold tables, access energies and pin positions from the kit's Liberty,
datasheet and LEF views, the macro positions from the layout of release 2.0, and worked the
March algorithm through a small simulation of its own for stuck-at and alias faults. The plan
was then fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 9 24 20

   * - Id
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - S1
     - BIST_EN has no timing check in any Liberty model, while the datasheet asks for an idle
       edge before and after each change. Switched per macro at the end of the test, the
       history_ram deselect left exactly one idle edge before the clearing pass's first write
       to word 0. One more register stage would lose that write, and no simulation shows it,
       since both clock pins share a net.
     - moderate
     - fixed in the plan
     - BIST_EN changes twice per test at all collars, with two idle cycles after the raise and
       after the last access, and the sequence leaves hold three edges after the fall. The
       datapath reset holds the functional enables at 0 throughout.
     - the wrappers' assertions on BIST_EN changes; the self-test's unit bench, which finds
       BIST_EN rising at edge 1 and falling at edge 51,205 on all 17 ports, no functional enable
       in the hold state, and the memory contents after the clearing pass as after rst_n
   * - S2
     - The BIST inputs have the same setup and hold tables as the functional ones (hold up to
       1.02 ns at the slow corner). With one register per pin, 460 timed pins would need about
       570 to 600 hold cells at macro edges that are already 65% to 84% full.
     - moderate
     - fixed in the plan
     - data from two registers (even and odd bits), one address register for both ports, unused
       enables tied to 0: about 110 timed nets
     - run 28: 189 hold buffers at BIST inputs, more than estimated, since repair padded the
       branches of the data nets' buffer trees
   * - S3
     - The Liberty charges the BIST clock pin on every edge at which BIST_WEN or BIST_REN is 1,
       whatever BIST_EN says. Tie-offs copied from the functional wrappers would cost 0.88 mW
       idle, a frozen last read 0.32 mW, and comparators on the functional read registers about
       0.1 mW, against an aim of 0.3 mW.
     - moderate
     - fixed in the plan
     - zero reset value and zero last command for every BIST enable, forced to 0 by scan_en too;
       comparator inputs gated by the test's enable
     - run 28: the nine wrappers and the controller 0.08 mW over release 2.0, by unit
   * - S4
     - The result pipeline table put the macro's capture one cycle late. An expected-value
       pipeline built to it fails every checkerboard read.
     - minor
     - fixed in the plan
     - row c + 2 restated
     - the unit bench's 40 cases, each result checked in cycle c + 5
   * - S5
     - The controller's place was not given. Timing holds (about 2 ns of 7.6 ns over 1.8 mm),
       but 23 to 106 more lines would cross the spine gap's mouths, which carry about 280.
     - minor
     - fixed in the plan
     - controller in the upper band beside the register file, one shared result bus of six lines
     - runs 27 and 28: placement put the controller in the upper band (x 740 to 1,048 um, y
       1,391 to 1,531 um); the global route's overflow in run 28 is 4 tracks
   * - S6
     - The size, the clock sink count (17 to 34) and the chain lengths were not updated.
     - minor
     - fixed in the plan
     - figures updated
     - runs 27 and 28
   * - S7
     - The alias rule predicts the report only for a fault common to both ports. A fault in one
       port's decoder reports other addresses and elements, in one power_ram case a bit taken
       from the contents before the test.
     - minor
     - fixed in the plan
     - the rule is stated for the shared decoder, and only detection for one port's decoder
     - the unit bench's ten shared-decoder and four one-port alias cases
   * - S8
     - The datasheet's address map makes words a and a + 4 neighbouring rows, which the
       checkerboard gives equal data. The datasheet contradicts itself on the map.
     - minor
     - open
     - the claim is limited to logical neighbours
     - none: the physical map is not documented


Review of the derivative maewo_ocr14
====================================

The plan of maewo_ocr14 (Maewo-OCR specification, section Derivative maewo_ocr14) was reviewed
against the requirements, the RTL at W = 14 and the layout that followed run 35, which differs from
it by the half-density channel east of power_ram and the finer fill (commit aefe4de). We reran
``make LEVEL=maewo_ocr14 model-check`` (MODEL PASS) and its ``+level_table`` mode, which reproduced
every entry of both tables of the section, and the same table at W = 12. With copies outside the
project we ran the model's learning case at 100, 25 and 12 LSB rms per channel at both widths, and
compared the level table's noise source with Gaussian noise of the same spectrum. On the final DEF
of that layout we ran the lane table and the clock report with the hand-off's parasitics, and a
timing run at the slow corner with those and with the flow's nominal ones. The flow's stage reports
and the sign-off report of that layout were read as they stand.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The gain loop of the integration notes raises the ADC gain while RX_SAT, REF_SAT and
       INV_SAT stay clear. On maewo_ocr14 that settles where the transform first clamps
       noise, near -6 dBFS rms per rail (5 of 20,000 transforms clamp there and none at
       -7 dBFS). The ADC clips from about -13 dBFS, so at -6 dBFS every transform holds
       clipped samples, 4.5% of all rail samples are clipped and the clip adds distortion
       only 20 dB below the signal. The notes also still give maewo_ocr's levels (-18 and
       -24.1 dBFS) and say that OUT_SAT is never set, while on maewo_ocr14 a GAIN above 256
       shows as OUT_SAT. The plan leaves the ADC's clip to the board but gives it nothing
       from the chip to find it.
     - serious
     - The register map stays that of release 3.0, as the derivative keeps its function, so
       no clip bit is added. The integration notes give both parts' levels, OUT_SAT as the
       sign of a high GAIN on maewo_ocr14, and a loop that on maewo_ocr14 also lowers the
       gain on the ADC's own over-range output and keeps noise below -14 dBFS by the board's
       means. A clip bit is left to a later release of the part.
     - the model check's noise level case at W = 14, which fails unless the ADC's clip is
       the limit that acts 1 dB above the stated level; no chip test, since the chip has no
       clip indication
   * - D2
     - The level table's noise is uniform white noise through a 64-tap lowpass, whose tails
       are lighter than those of Gaussian noise: a kurtosis of 2.86 per rail against 3.0, and
       a peak of 4.86 sigma against 5.39 sigma over 2.56 million samples. With Gaussian noise
       of the same spectrum, the usual model of a multiplex, a window of 256 samples holds an
       ADC-clipped sample 1 in 233 times at -13 dBFS (the table gives 1 in 5,000), 1 in 1,000
       at -13.5 dBFS and 1 in 2,500 at -14 dBFS. By the plan's own rule the noise level is
       then about -13.5 dBFS, not -13.0, and the model check's cases 1 dB either side of
       the level can't see an error of 0.5 dB.
     - moderate
     - The level checks and the level table draw Gaussian noise through the same filter at
       both widths, and the stated noise levels, the specification's tables and the
       integration notes follow the table that this gives, at 200,000 transforms a level.
       maewo_ocr's level stays -18.0 dBFS, and maewo_ocr14's becomes -14.0 dBFS, since the
       ADC clips 1 transform in 980 at -13.5. The check's cases 1 dB either side still accept
       a level 0.5 dB off, so that precision rests on the table.
     - the model check's noise level case at both widths, and make model-check-bad-input
   * - D3
     - POWER_FLOOR = 16 counts in units of the power word, which is ``|R|^2 >> 11`` at
       14 bits, so the floor stands for ``|R|`` of 181 LSB instead of 45. Every bin below it
       runs with sb = 5 and a step 16 times smaller than on maewo_ocr. The model's learning
       case (two taps, 362 samples, BULK_DELAY 8) over 120 blocks ends at -12.7 dB (W = 12)
       and -12.0 dB (W = 14) at 100 LSB rms per channel. At 25 LSB (-38 dBFS) maewo_ocr14
       needs about 80 blocks for the -11 dB that maewo_ocr reaches by block 24, and at 12 LSB
       (-45 dBFS) it ends at -5.9 dB against -14.5 dB, which fails the model's own 6 dB
       criterion. The derivative gains 5 dB of input range at the top and loses 12 dB of
       full-speed learning at the bottom.
     - moderate
     - The floor follows the width, ``F = max(1, 2^(28-2W))`` (16 at W = 12, 1 at W = 14),
       in the specification (section Steps), the canceller and the model. The clearing pass
       writes P = F and sb counts from F's bit length, so the step's shift is the same at
       both widths for every ``|R|``. maewo_ocr's netlist is unchanged.
     - the model check's learning case at 12 LSB rms per channel, at both widths, which
       fails at W = 14 with the old floor; every testbench run compares the canceller's
       output with the model's
   * - D4
     - No pipeline stage is added, and the worst core_clk path is the canceller monitor's
       Wn test (``shift_excess[8]`` to ``u_canceller_monitor.clamped``). On this layout it has
       +0.19 ns in the flow at nominal extraction and +0.266 ns in sign-off, but -0.06 ns on
       the hand-off's slow parasitics, the flow's extraction with its capacitance times 1.12:
       launch clock 2.10 ns through the canceller's gate, capture clock 1.80 ns, uncertainty
       0.30 ns, reconvergence +0.08 ns, setup 0.36 ns and 7.89 ns of logic in 8.695 ns.
       ``estimate_re[27]`` keeps +0.07 ns there. The flow's extraction holds 511.5 pF against
       445.1 pF in sign-off at the nominal corner, so the hand-off applies the corner factor
       to wires 15% heavier. The worst path into the same monitor has +0.42 ns on maewo_ocr.
     - moderate
     - None in the RTL. Sign-off times the path at +0.266 ns on its own extraction, and
       moving the test a stage later would move CANCEL_SAT's window, which the interface of
       release 3.0 fixes. The hand-off's parasitics scale the flow's extraction and so time
       every wire about 15% heavier than sign-off does. That stays open for both parts, and
       the README lists it.
     - the sign-off's slack check at the slow corner (+0.266 ns on its own extraction);
       none yet for the hand-off's parasitics, whose core_clk slack needs a run record
   * - D5
     - Section Derivative maewo_ocr14, Size and outline, says that both floorplans follow
       the same rules and quotes run 35's overflow of 10 tracks on 9 gcell edges. The script
       now adds, for maewo_ocr14 alone, a 30 um channel at half density east of power_ram
       (x 787.8 to 817.8 um, y 559.9 to 870.1 um), and the current layout's global route ends
       at 5 tracks on 5 edges. Sections that hold for both parts keep 12-bit figures: the
       monitor's gain limits 2047.5 x 256 and -2048.5 x 256 (8191.5 x 256 and -8192.5 x 256
       at W = 14, which the RTL derives from W) and about 5,000 core_clk registers (6,015
       on maewo_ocr14). The rerun at W = 12 gives 105 of 20,000 transforms at -17 dBFS, 1 in
       190, where the section quotes 1 in 204.
     - minor
     - The section describes the channel and its reason and quotes run 36's overflow. The
       monitor's limits are given in terms of W and the clock tree's sinks for both parts.
     - none (document). The floorplan check does not look at partial blockages.

Cases worked and found sound: no stage is added at 14 bits (CANCEL_LATENCY is checked at
elaboration, the multiplier keeps its three stages at every W, and the sign-off of this layout
measures a block time of 837 cycles and latencies of 22,563 and 24,501 ns, with every DAC sample
matching the model from the first block after each reset and through commit_sweep); the output
clamp at full scale of each sign, where the framer, the output monitor and the model's
``output_sample()`` agree with every row of the table, lane bits included, and the history takes
the clamped sample; the word layout, with 28 functional and 4 collar-clocked read bits in the four
engine-word wrappers and 8 in the three sample wrappers (40 in all), zero upper bits on every write
and a 32-bit compare; the canceller's widths at W = 14 (estimate 31 bits, gradient 29, step product
37, shifted step 28, and the sum that forms Wc + rnd in one step); the outline (447 rows at 56%,
448 for a square of 1,693.44 um, 55.6%, bands of 545.6 um, gaps of 287.8 and 218.8 um); the DAC
launch cells beside their pads, dac_data5 and dac_frame in the 68.64 um column east of the spine,
with offsets of -0.17 to +1.26 ns at the slow corner and -0.29 to +0.76 ns at the fast one; the ADC
capture, whose spread is 0.147 ns although the capture cells of adc_data5 and adc_frame sit up to
155 um south of their pads under delay128_ram, as on maewo_ocr; core_clk insertion of at most 2.32
ns and skew of 0.41 ns, rx_clk insertion of 1.80 ns (rising) and 2.43 ns (falling) with skew of
0.22 and 0.18 ns, at the slow corner; the self-test, whose farthest collar (coef_ram) lies 1.2 mm
from the controller and whose run in reset_dp ends 448.6 us after START; the power estimate (71.5
to 73.1 mW, against 70.30 mW by the sign-off of this layout) and the IR drop (0.331% on VDD and
0.252% on VSS, close to 0.30% scaled by 70.3 / 66.34). Not checked by the review: coverage and
mutants at 14 bits, a bench run that sets OUT_SAT, the bypass and saturation runs at the new
levels, hold on the hand-off's fast parasitics, scan shift and four-state reset on this layout, and
a carrier on top of noise.

Review of the playback and power word repairs
=============================================

The two repairs of the plan, playback tied to a sample count (Maewo-OCR specification, section
Playback, PLAY_LEAD = 120) and the power word in floating point (section Steps), were reviewed
against the requirements and the three documents alone, without the RTL, the testbench or the
model. The review recomputed the playback bound at every m from 0 to 127 and at every rx_clk rate
from 32 to 37.9 MHz, the overwrite and copy windows, the latency budget and BULK_DELAY's range,
and for the power word the encode and decode at every bit length from 1 to 24, the step size
bound, the shifts at W = 12 to 16, the floors and clearing words, and a simulation of the
smoothing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The documents allowed rx_clk up to 37.9 MHz. Blocks keep up only while 128 samples take
       at least S = 777 cycles, up to 37.889 MHz. At 37.9 MHz each block start falls 0.22
       cycles further behind its samples, so T1 reads an overwritten word after about 14
       blocks and playback reads y[128n+7] early after about 26.
     - moderate
     - The integration notes allow 32 to 37.8 MHz, which leaves room for both clocks'
       tolerance, and the documents give 37.89 MHz as the limit of the block spacing. PLAY_LEAD
       stays derived at P = 777 / 128.
     - none (document). The testbench runs 32 and 35.2 MHz.
   * - G2
     - A gap of G sample periods delays the output of the samples received in the 375 before
       it by G periods, since their pushes wait for later arrivals. At DELAY = 31 and
       D0 + 0.5 a gap of 5 periods gives 26.03 us for those samples. Playback said only that
       the latency is constant once running.
     - moderate
     - Playback and Limitations state the delay and that the 26 us limit holds for gaps of up
       to 4 sample periods; a longer gap counts as a loss of input. The Verification section
       states that the gap cases judge each sample's latency less any gap between its arrival
       and its output.
     - the gap cases of fast_rate, reset_rst_n, reset_dp, reset_rx and phase_sweep, which
       hold that latency constant to 0.01 ns
   * - G3
     - The playback bound takes arrivals P cycles apart. After a core_clk stall the ADC FIFO's
       backlog drains at one sample every one or two cycles, and at 37.8 MHz a stall of 4
       sample periods early in a block moves the later pops 16 to 20 cycles ahead, past the
       7.8 cycles of margin, so y[128n+7] goes out stale.
     - minor
     - The integration notes (Clocks) state that core_clk must not stop while the datapath
       runs and that after a stop the host restarts the datapath (CONTROL = 1). Playback takes
       arrivals P cycles apart, which holds while core_clk runs without a stop.
     - none: a rule of use. The stall of phase_sweep is a case outside the documented use
   * - G4
     - The canceller section listed P as 16 bits unsigned, and Normalisation said that step 4
       moves P only where pw differs from it by 16 units or more, which holds only upward:
       P = 2,000 with pw = 1,999 gives Pn = 1,999.
     - minor
     - P is listed as a power word worth up to 2^24, and Normalisation says that P moves up
       only by 16 units or more and down by at least one, so it settles up to 16 units below a
       steady pw.
     - the model check's tracking case (mean P within 0.92 to 1.02 of the mean pw)

Cases worked and found sound: the maximum of the bound at m = 7 at every rate (173.7, 178.3 and
181.5 cycles), the bound of 718.5 cycles or 118.4 sample periods (119.0 with 4 cycles of jitter),
the margin of 5.9 cycles at P = 777 / 128, 64.8 at 35.2 MHz and 147.8 at the line rate, a margin
that is never negative for any m at P of 6.0703 or more, a word overwritten at least 539 cycles
after its pop, the history copy ending near cycle 950 before the next T2 read at S + 513, the
latency rows (375 samples, 23.44 us, 25.69 us at DELAY = 31 and 25.72 us at 380.5 samples), a
board path of at most 119 samples, the power word's largest value 0xC800 with e never above 12,
exact round trips, the examples 0x04C9 and 0xB989, the clearing words 0x0800 and 0x0080, step 7's
shift from 6 at every W, the largest effective step 0.996 at STEP 255, the dead band of 0.78%,
the Normalisation example (Pn 492,000, sb 23, step 0.458) and the 16-block time constant. Not
checked by the review: the size of the pop jitter beyond the crossing's 2 cycles, the DAC's I and
Q phase after an underflow restart, and the cycle in which block 1's x[256] is taken at 38.0 MHz.
