# Maewo-OCR

Maewo-OCR is the feedback-canceling repeater processor of a two-channel on-channel TV
translator, built as its own chip in IHP SG13G2. It takes a 16 MS/s complex band from a 12-bit
ADC over a DDR port, removes the transmit-to-receive antenna feedback bin by bin in the
frequency domain (overlap-save, one shared 256-point radix-2^2 transform engine, normalized LMS
per bin), and sends the band on to a DAC over a second DDR port with a forwarded clock. A host
sets the two channels' bins, step sizes, gains and delays over SPI, reads in STATUS whether the
transforms, the canceller or the output clamped a value (from release 1.1), and starts and reads
a self-test of the nine SRAMs (from release 3.0). The chip is one flat level, `maewo_ocr`, with
its pad ring, about 39,000 cells and nine SRAMs, and its core clock runs at 115 MHz.

<img src="runs/40-final.png" width="300" alt="final layout of maewo_ocr on main, run 40">

The final layout of maewo_ocr on main (run 40): the nine SRAMs in their four rows, the pad ring
with the ADC lanes on the west edge and the DAC lanes on the east, where the spine's east macros
stand back from the edge for the DAC launch row, and the routing.

**Main (figures from the record runs 42 and 43 at commit d6a39bc, on the layouts of runs 40 and
41): both parts signed off, neither released.** Main repairs two faults of release 3.0 and of
maewo_ocr14 that reach the pins, and both parts were laid out again from the repaired RTL; it
also repairs the density fill of both parts' GDS:

- Playback now starts on a sample count (PLAY_LEAD = 120 samples after x[255]) instead of a core
  cycle count after block 1 (commit 4280877). An ADC gap of three sample periods or more between
  the start of block 1 and the first push, after any reset or a self-test, used to make playback
  read words 3 and 7 of every block before they were written, until the next reset, with no
  status bit; a change of rx_clk rate while running did the same. The latency is now fixed in
  samples at every rate from 32 to 37.8 MHz, and rx_clk may change rate while the datapath runs.
  It costs 19 samples: 23.751 us at DELAY = 0 and 25.688 us at DELAY = 31 (was 22.563 and
  24.501 us), against the limit of 26 us, and BULK_DELAY aligns a board path of up to 119
  samples (was 138).
- The canceller's smoothed reference power P is stored in floating point, a 4-bit exponent and a
  12-bit mantissa (commit 9e57b71). As a 16-bit linear word it stuck near its floor on
  maewo_ocr14, whose weak echo was cancelled by only 3.6 to 4.2 dB (14.1 to 14.7 dB now), and at
  the bottom of maewo_ocr's range.
- The density fill's smallest metal square is 1.0 um, the kit's minimum width of metal filler
  (commit 329317a), and both levels' sign-off runs the kit's extra DRC rules, which hold the
  filler widths, in every run (commit 985f2f9,
  [runs/42-fill-widths.rst](runs/42-fill-widths.rst)). The layouts and every other figure are
  those of runs 40 and 41.

The tests that failed before and pass now are ten ADC gap cases in five of the testbench's twelve
runs, a case of rx_clk rate steps from 32 to 37.8 MHz in fast_rate, the weak-echo run
(`make echo-cancel`, 500 blocks at STEP 128, at least 10 dB of cancellation required on both
parts) and the model check's tracking of P from the floor to full scale. The record runs 42
(maewo_ocr) and 43 (maewo_ocr14), on the layouts of runs 40 and 41 with the new fill and the
kit's extra DRC rules, ended SIGNOFF PASS, and the project's scan shift, four-state reset, lane
table, clock report and floorplan checks passed on both layouts. Neither is a release
run, and release 3.0 stays the last release of maewo_ocr; `make release-3.0` rebuilds it from
its own commit.

| Target, record runs 42 and 43 | Limit | maewo_ocr (run 42) | maewo_ocr14 (run 43) | Release 3.0 |
|---|---|---|---|---|
| Setup, both modes, three corners | met | +0.233 ns (dac_data[5]; core_clk registers +0.429 ns) | +0.189 ns (dac_data[0]; core_clk registers +0.398 ns) | +0.247 ns |
| Hold, every mode and corner | met | +0.062 ns | +0.039 ns | +0.061 ns |
| Block time; latency at DELAY = 0 and 31 | 840 cycles, 26 us | 837 cycles; 23.751 and 25.688 us | the same | 837 cycles; 22.563 and 24.501 us |
| Power, workload, typical corner, history_ram from its access energies | maewo_ocr's goal at most 67.5 mW | 66.90 mW | 70.38 mW | 66.34 mW |
| ADC lanes, both corners | 0.8 ns setup and hold, 0.5 ns spread | met; spread 0.243 ns | met; spread 0.217 ns | met; spread 0.175 ns |
| DAC lanes, each end, both corners (lane table, hand-off parasitics) | inside -0.5 to +1.5 ns | met; 0.174 ns late, 0.171 ns early | met; 0.114 ns late, 0.160 ns early | 0.189 ns late, 0.164 ns early |
| Clock insertion, core_clk, slow corner | at most 3.5 ns | 2.10 ns | 1.94 ns | 2.06 ns |
| Skew over all core_clk sinks, macros included (clock report) | at most 0.6 ns | 0.351 ns | 0.356 ns | 0.279 ns |
| Static IR drop, workload | at most 3% | 0.31% | 0.33% | 0.30% |
| DRC, LVS | clean | clean, the kit's extra rules included | clean, the kit's extra rules included | clean; the extra rules in run 29 |
| Weak echo after 500 blocks at STEP 128 (`make echo-cancel`, lags 20, 50, 80) | at least 10 dB below the echo | 14.2, 15.0, 14.6 dB | 14.1, 14.5, 14.7 dB | 14.0, 13.3, 12.8 dB; maewo_ocr14 before the repair 4.2, 3.6, 3.9 dB |
| Coverage; mutants caught | 90% of lines and branches; 85% of 30, 70% of 20 | 99.14%, 99.36%; 27 of 30, 18 of 20 | 99.28%, 99.49%; 27 of 30, 18 of 20 | 99.14%, 99.36%; 27 of 30, 18 of 20 |
| Cells (sign-off's count), hold buffers | recorded | 39,062; 965 | 45,826; 865 | 38,596; 798 |

**Release 3.0 (commit 5e44887, tag v3.0): signed off.** Release 3.0 adds an at-speed memory
self-test (MBIST) of the nine SRAMs through their own BIST ports: March C- on a solid and a
checkerboard background over every address and bit, one macro at a time, 51,208 core cycles in
the hold state of the soft reset sequence (445.3 us). The host or the tester starts it and reads
the result over SPI through five new registers (0x09 to 0x0D). The pins, pads, outline and
function are those of release 2.0, and so are its targets, with the power goal restated on the
corrected count of history_ram and the self-test's own targets added
([doc/release_3_0.rst](doc/release_3_0.rst)). The release run 33 from a clean checkout of commit
5e44887 with an empty `build/` (`make signoff-release THREADS=6`, 23 minutes) ended SIGNOFF
PASS under the sign-off command's release bars, 31 checks passed. It rebuilt the layout of the
record run 32 to the byte (final DEF SHA-256 48f7d4dcaea8f1d9), found every figure of run 32
equal, and the project's scan shift, four-state reset, lane table and clock report scripts
passed on it ([runs/33-release-3-0.rst](runs/33-release-3-0.rst)). The record run 32
(`make signoff THREADS=6 SIGNOFF_ARGS=--record`, commit 44744a4) renewed the figures file in a
run of its own ([runs/32-record-3-0.rst](runs/32-record-3-0.rst)).

The self-test's plan is in the specification (section Memory self-test) and the interface
(registers, and the outcome wherever a test meets other traffic), reviewed before its RTL
(findings S1 to S8 in [doc/design_review.rst](doc/design_review.rst)). The integration notes
give the board and test teams the test sequence and its expected result. What tests it:

- the unit bench `tests/unit/mbist` (in CI) runs the whole chip with faulty macro models of its
  own against a reference model written from the specification: 42 cases, among them a stuck
  bit and an alias pair in each of the nine macros, each reported with the right macro, address
  and bit, bridges of neighbouring bits, two failing macros, every cycle of the command
  schedule, START in each of the five states of the reset sequence,
  rst_n and CONTROL during a test, and the memories after the clearing pass;
- the chip testbench runs every case of 2.0 on this RTL and the interface's cases at the ports:
  self-tests from idle, under a held reset, with CONTROL changed, with a second START, a commit
  and cut SPI frames during the test, and rst_n in the middle, each self-test register read
  against the reference model, and the output after a test in traffic against the model;
- the scan shift simulation of the stitched netlist watches the 17 BIST_EN pins of the nine
  SRAMs at 0 through the shift;
- the schedule check of the workload run expects every collar's clock gate shut.

Figures below are from the record run 32 on the 3.0 layout unless a row says otherwise; the
release run 33 found the same figures.

| Target of release 3.0 | Limit | Release 3.0 | Release 2.0 |
|---|---|---|---|
| Power, workload run, typical corner, history_ram counted from its access energies, self-test idle (sign-off goal) | at most 67.5 mW | 66.34 mW | 66.55 mW (run 25's count; 65.44 mW on the old count, against its goal of 66.0 mW) |
| Setup, both modes, three corners | met | +0.247 ns | +0.227 ns |
| Hold, every mode and corner | met | +0.061 ns | +0.065 ns |
| Block time, latency | 840 cycles, 26 us | 837 cycles; 22.563 to 24.501 us | the same |
| ADC lanes, both corners | 0.8 ns setup and hold, 0.5 ns spread | met; spread 0.175 ns | met; spread 0.147 ns |
| DAC lanes, each end, both corners | at least 0.15 ns inside the window | 0.164 ns early (dac_data[3] rising, fast corner), 0.189 ns late (dac_data[0] falling, slow corner) | 0.174 ns early, 0.164 ns late |
| Clock insertion | at most 3.5 ns | 2.06 ns core_clk, slow corner | 2.26 ns |
| Skew over all core_clk sinks, SRAM and BIST clock pins and gated leaves included | at most 0.6 ns | 0.279 ns (34 macro clock pins) | 0.345 ns |
| Outline, pads, pad order and sides | as 2.0 | as 2.0; the pin list differs only in its header | |
| Static IR drop, workload | at most 3% | 0.30% | 0.31% |
| Power and IR drop while the self-test runs | no more than the workload | 35.53 mW with history_ram counted from its access energies; IR drop 0.20% (run 34, after commit 5e44887; run 30 read 35.12 mW without the correction) | |
| DRC, LVS | clean | 0 markers, LVS clean; the kit's extra rules clean on the same layout (run 29) | clean |
| Hold buffers, functional | no more than 2.0's 694 | 609, and 189 at the BIST inputs (798 in all) | 694 |
| Self-test size | recorded | 2,036 cells, 380 registers, 39,737 um2 (`make selftest-size`) | |
| Self-test idle power by unit | about 0.3 mW at most | 0.08 mW (wrappers over 2.0, and the controller; run 28, same layout) | |
| Self-test run time | recorded | 51,208 core cycles in the hold state, 445.3 us (unit bench); DONE read 448.6 us after START (testbench, run 32) | |
| Cell area, synthesis cells | recorded | 759,858 um2; 38,596 cells | 714,157 um2; 36,821 cells |
| Mutants caught, self-test in the draw | 85% of 30, 70% of 20 | 27 of 30 and 18 of 20 | 26 of 30 and 19 of 20 |
| Coverage | 90% of lines and branches | 99.14% of lines and 99.36% of branches | |

Release 3.0 is built with `THREADS=6`, since the flow repeats exactly only at a fixed thread
count; `make release-3.0` rebuilds it from its commit.

Since release 2.0 the project also has tests for the mutant survivors that 2.0 listed (new cases
of the saturation and fast_rate runs, `make high-block-number`, and `make schedule`, a check of
SRAM accesses and clock gate openings per block against the specification's schedule), and
history_ram's power counted from its access energies (run 25). On that count release 2.0 draws
66.55 mW, 0.55 mW over its goal of 66.0 mW, which its release run passed at 65.44 mW on the old
count. The layout's thread count is pinned in the Makefile, no stage is rebuilt under a running
sign-off, and `make release-2.0` rebuilt release 2.0 to the byte (run 26).

**Release 2.0 (commit 2d51ec2, tag v2.0): signed off.** Release 2.0 is the next base-layer
version: the function of release 1.1, the same pins, pads, registers and targets, and a new
implementation that recovers power. The release run 24 from a clean checkout of commit 2d51ec2
with an empty `build/` (`make signoff-release THREADS=6`, 22 minutes) ended SIGNOFF PASS under
the sign-off command's release bars, 31 checks passed, with the power goal met at 65.44 mW
against at most 66.0 mW. It rebuilt the layout of run 23 to the byte (final DEF SHA-256
b8f566b969d24157), found every figure of run 23 equal, and the project's scan shift, four-state
reset, lane table and clock report scripts passed on it
([runs/24-release-2-0.rst](runs/24-release-2-0.rst)).

The record run 23 (`make signoff THREADS=6 SIGNOFF_ARGS=--record` on commit 53fc098) ended
SIGNOFF PASS with 30 checks, the power goal met at 65.44 mW against at most 66.0 mW, and the
project's scan shift, reset, lane and clock scripts passed. A layout picture drawn from the same
build folder during that run rebuilt the flow under it at another thread count, so run 23 is not
a clean record; the release run 24 from a clean checkout found every one of its figures equal
(run 23's record says what happened). Release 2.0 is built with `THREADS=6`: the flow repeats
exactly at a fixed thread count. An earlier layout of the same RTL, without the lane fix of run 22, was signed off by the
release run 21 on commit 085a303 (65.54 mW, but 0.024 ns at the late end of dac_data[0]).

The goal of 66.0 mW was set on the 76.56 mW of release 1.1, which counted each SRAM access from
two enable pins of one net as two independent events and read the memories low by about 7 mW;
2.0 ties one of the two pins, and the RTL of 1.1 with the same wrappers takes 83.44 mW. Against
that, 2.0 saves 18.0 mW (21.6%). Figures below are from run 23 on commit 53fc098 unless a row
says otherwise.

| Target of release 2.0 | Limit | Run 23 | Release 1.1 |
|---|---|---|---|
| Power, workload run, typical corner (sign-off goal) | at most 66.0 mW | 65.44 mW; 66.55 mW with history_ram counted from its access energies (run 25): missed by 0.55 mW on that count | 76.56 mW; 83.44 mW counted as in 2.0 (run 16) |
| Setup, both modes, three corners | met | +0.227 ns | +0.234 ns |
| Hold, every mode and corner | met | +0.065 ns | +0.090 ns |
| Block time, latency | 840 cycles, 26 us | 837 cycles; 22.563 to 24.501 us | the same |
| ADC lanes, both corners | 0.8 ns setup and hold, 0.5 ns spread | met; least slack beyond 0.8 ns 0.767 ns, spread 0.147 ns | met |
| DAC lanes, both corners | -0.5 to +1.5 ns; no less slack than 1.1 | met; least slack 0.174 ns early, 0.164 ns late (dac_data[5]): late side missed by 6 ps | 0.147 ns early, 0.170 ns late |
| Clock insertion | at most 3.5 ns | 2.26 ns core_clk, 2.50 ns rx_clk falling, slow corner | 2.23 ns, 2.31 ns |
| Skew over all sinks, SRAM clock pins and gated leaves included | 0.6 ns core_clk, 0.5 ns rx_clk | 0.345 ns core_clk, 0.212 ns rx_clk, slow corner | 0.279 ns, 0.223 ns |
| Outline, pads, pad order and sides | as 1.1 | as 1.1; the pin list differs only in its header | |
| Static IR drop | at most 3% | 0.31% | 0.38% |
| DRC, LVS | clean | 0 markers (with density), LVS clean | clean |
| Hold buffers (project's count) | at most 500 | 694 (552 reach SRAM inputs): missed | 855 |
| Cell area | recorded | 714,157 um2 | 692,622 um2 |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30 and 19 of 20 | 26 of 30, 19 of 20 |

Power by group, before and after, on the same workload at the typical corner:

| Group | 1.1 (run 14) | 1.1 RTL, accesses on one enable (run 16) | 2.0 first round (run 17) | 2.0 (run 23) |
|---|---|---|---|---|
| Registers | 28.44 | 28.53 | 21.46 | 15.73 |
| SRAM macros | 17.20 | 24.28 | 21.73 | 21.13 |
| Pads | 14.11 | 14.11 | 14.12 | 14.12 |
| Combinational and hold buffers | 8.74 | 8.66 | 9.60 | 8.42 |
| Clock tree and clock gates | 8.06 | 7.86 | 6.64 | 6.05 |
| Total | 76.56 | 83.44 | 73.56 | 65.44 |

The measures ([doc/release_2_0.rst](doc/release_2_0.rst), the reviews in
[doc/design_review.rst](doc/design_review.rst), runs 14 to 23). First round: the engine's
register delay lines became circular buffers with a clock gate on every word; the two delay SRAMs
enable their ports only for the 768 accesses a block that transforms need instead of 920; smaller
cells on paths with slack after the last setup repair; SRAM clocks tapped from higher up the tree
within a skew budget; scan chains that keep each gate's flops together; and the DAC launch row,
which puts every lane's launch cells beside its pad. Second round: the canceller's pipeline clock
stays closed through T1, with a gate of its own for the spectrum write (the canceller and its
RAMs from 14.33 to 9.94 mW); its RAMs are read only for bins that use them; each word of both
FIFOs and the rarely loaded registers (parameter sets, counters, status) have gates; and each
register delay line's write bus is split per pair of words, so that words that are not written
see no data move (5.83 to 4.05 mW). Gating the SRAM read registers saved about 0.5 mW and was not
adopted: its mutant cannot be caught and the draw took it (run 19). Last, the data nets of the DAC
and ADC lanes are kept out of repair from before global placement, whose timing-driven
buffering had put two inverter pairs into dac_data[0]'s path (run 22).

**Release 1.1 (commit 82672ef, tag v1.1): signed off.** It adds five sticky saturation
bits to STATUS as a functional ECO on the routed layout of release 1.0, which keeps its ports,
pins, outline, placement and clock tree. The release run 13 rebuilt release 1.0 and
then the ECO from a clean checkout with an empty `build/` (`make eco-signoff-release
THREADS=8`, 73 minutes) and ended SIGNOFF PASS under the release bars on the ECO's sign-off
configuration, whose frozen table holds the layout of 1.0. The project's scan shift, reset, lane
table and clock report scripts passed on the ECO layout, and the kit's full DRC deck passed on it
too (run 12). The ECO's stages, patches and configurations are in the tree of commit 82672ef
(and of 4e72879, the last commit that holds them).

**Release 1.0 (commit a3c094d, tag v1.0): signed off.** The release run 09 rebuilt the chip
from a clean checkout with an empty `build/` (`make signoff-release THREADS=8`) and ended
SIGNOFF PASS under the sign-off command's release bars, in modes func and shift at the slow,
typical and fast corners. The project's scan shift, four-state reset, lane table and clock report
scripts passed on the same layout, and `make handoff` built every view.

Every release rebuilds from its own commit: `make release-1.0`, `make release-1.1`, `make
release-2.0` and `make release-3.0` clone the release commit beside this checkout (`RELEASE_DIR`, default `..`), link its
`build/` to `RELEASE_BUILD/VERSION` (default `/var/cache/maewo/releases`) and run that commit's
release target at the thread count that built it, `make signoff-release` for 1.0, 2.0 and 3.0 and
`make eco-signoff-release` for 1.1, which rebuilds 1.0 first. `make release-2.0` gave SIGNOFF PASS with
the final DEF of run 24 to the byte (run 26). The locked files now hold only the limits, so the
lock check of 1.0 and 1.1 judges other files than it did at their release. Today the lock also
holds the limits of maewo_ocr14, which no release commit has. The release target copies every
limits file of this checkout that the release commit lacks into the clone, and prints each copy,
so the lock check of any release compares maewo_ocr's limits of that release with today's lock and
finds the derivative's file equal. Every other check gives the release's own verdict. At commit
5e44887 the lock check passes with the copy and fails without it (the other checks of a whole
release run have not been rerun since the copy was added).

## Release 1.1: the ECO

In release 1.1 the RTL, testbench and scripts of release 1.0 were unchanged. The change was a
patch of the RTL and one of the testbench and model in `eco/` (at commit 82672ef; main now
holds both applied), and the ECO is a script on the
final database of 1.0: synthesis of the patched RTL, the fan-in cones of the 33 new registers
and of the five changed STATUS bits copied into the database (stopping at 366 nets of 1.0 that
an SMT solver proved to compute the same), the dead gates swept, the new cells placed with every
cell of 1.0 locked and routed, timing repaired on new cells only, the fillers of 1.0 restored,
and the GDS streamed ([doc/release_1_1.rst](doc/release_1_1.rst),
[runs/10-status-eco.rst](runs/10-status-eco.rst)). The figures come from the ECO's sign-off
configuration on the layout of run 11 ([runs/11-eco-signoff.rst](runs/11-eco-signoff.rst)),
which the release run 13 rebuilt and signed off with the same figures
([runs/13-release-1-1.rst](runs/13-release-1-1.rst)).

| ECO figure | Target of the plan | Measured |
|---|---|---|
| Cells added | at most 4,000 | 561 (518 copied gates, 33 registers, 10 repair buffers) |
| Cells removed | listed in the frozen table | 49 gates of the old read-answer cones |
| Cells moved, cells resized | 0 | 0, 0 |
| Nets rerouted | at most 6,000 | 1,368 |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged but for the listed cells |
| Worst setup slack | 0 | +0.234 ns (+0.234 ns in 1.0; worst new path +0.293 ns) |
| Worst hold slack | 0 | +0.090 ns (+0.082 ns in 1.0) |

Targets of the release 1.1 layout, from runs 11 and 13:

| Target | Limit | Measured |
|---|---|---|
| Core clock, slow corner with 5% OCV | 8.695 ns (115 MHz) | +0.234 ns worst setup slack over both modes and three corners |
| Hold, every mode and corner | met | +0.090 ns worst (fast corner) |
| Block time, latency | 840 core cycles, 26 us | 837 cycles; 22.563 us at delay 0, 24.501 us at 31 samples |
| Die area | at most 5,422,000 um2 | 5,421,819 um2, as 1.0; 58.5% utilization |
| Clock skew | 0.6 ns core_clk, 0.5 ns rx_clk | 0.204 ns core_clk registers (0.279 ns at the SRAMs), 0.223 ns rx_clk, slow corner |
| Clock insertion from the pad | at most 3.5 ns | 2.23 ns on core_clk, 2.31 ns on rx_clk (falling-edge registers), slow corner |
| ADC lanes | 0.8 ns setup and hold, 0.5 ns spread | met on all 14 lane edges; least slack beyond 0.8 ns 0.584 ns; spread 0.154 ns |
| DAC lanes: edge offset from dac_clk | -0.5 to +1.5 ns | -0.303 to +1.280 ns; least slack 0.147 ns early, 0.170 ns late |
| Static IR drop | at most 3% per rail | 0.38% |
| DRC, LVS | clean, no waivers | 0 markers (main and density rules), LVS clean; the kit's extra rules in run 12 |
| Testbench coverage | 90% of lines and branches | 99.8% of lines, 99.9% of branches (OUT_SAT's set is never reached at 12-bit rails) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 and 19 of 20 (default draw); 27 of 30 with the tests of commit 452b323 |

Power on the workload run is 76.56 mW (76.25 mW in 1.0). The sign-off report's clock_skew_ns
(0.953 ns) and port_skew_ns (0.674 ns) span the rising and falling registers of rx_clk and the
falling-edge SPI output register; run 11 says which registers each spans and why only the
per-clock figures above are held to the limits. The pin list and the lane table of release 1.1
are `doc/pin_list_1_1.txt` and `doc/lane_table_1_1.txt` at commit 82672ef.

## Release 1.0: targets and measured results

Every figure comes from the release run 09 on commit a3c094d, recorded in
[runs/09-release.rst](runs/09-release.rst) and `runs/signoff.csv`, unless the row says otherwise.

| Target | Limit | Measured |
|---|---|---|
| Core clock, slow corner with 5% OCV | 8.695 ns (115 MHz) | +0.234 ns worst setup slack over both modes and three corners |
| Hold, every mode and corner | met | +0.082 ns worst (fast corner) |
| Block time | at most 840 core cycles | 837 (BLOCK_CYCLES read over SPI, bench run fast_rate) |
| Latency, ADC pin to DAC pin | at most 26 us | 22.563 us at delay 0, 24.501 us at the maximum delay of 31 samples |
| Cells | about 32,000 | 34,843 after synthesis at RAIL_WIDTH = 12 (41,080 at 14 bits, run 01) |
| Die area | at most 5,422,000 um2 | 5,421,819 um2: core 1602.72 um square, die 2328.48 um; 58.3% utilization after routing |
| Clock insertion from the pad | at most 3.5 ns | 2.22 ns on core_clk, 2.30 ns on rx_clk (falling-edge registers), slow corner |
| Clock skew | 0.6 ns core_clk, 0.5 ns rx_clk | 0.203 ns core_clk registers (0.277 ns at the SRAMs), 0.222 ns rx_clk, slow corner |
| ADC lanes: setup and hold slack | at least 0.8 ns each | met on all 14 lane edges at both corners; least slack beyond the 0.8 ns is 0.582 ns (setup, slow) |
| ADC lanes: data minus clock spread | at most 0.5 ns | 0.154 ns (slow corner) |
| DAC lanes: edge offset from dac_clk | -0.5 to +1.5 ns | -0.303 to +1.280 ns over both corners; least slack 0.147 ns early, 0.170 ns late |
| Static IR drop | at most 3% per rail | 0.38% |
| DRC, LVS | clean, no waivers | 0 markers (main and density rules), LVS clean |
| Testbench coverage | 90% of lines and branches | 100% of lines and branches, three reasoned exclusions |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30 and 19 of 20 (default draw); 29 and 15 (seed 2), 30 and 20 (seed 3), run 08 |

Power on the workload run is 76.25 mW at the typical corner. Hold repair uses 855 buffers
(11,189 um2), against 1,723 in run 05, and the DAC window is met by the clock structure from the
routed layout on, before the ECO ([runs/06-closure.rst](runs/06-closure.rst)). The pin list and
the lane table of the release layout are kept in `doc/`.

## maewo_ocr14: the derivative with 14-bit rails (SIGNOFF PASS, not released)

`maewo_ocr14` is a second level beside `maewo_ocr`, sold as its own part, with the transform
engine's rails at 14 bits instead of 12. The function, pins, pads, SRAMs, clocks, modes, register
map and targets are those of release 3.0. Both levels build from the same sources: the level's
design description (`designs/maewo_ocr14.json`) defines `OCR_RAIL_WIDTH=14`, which the package
reads as RAIL_WIDTH, and `OCR_LEVEL_14`, which names the top module `maewo_ocr14`. The ID
register reads 0x4F4E on this level. `make LEVEL=maewo_ocr14 TARGET` runs any target for it,
in `build/flow14` for the layout and `build/bench14` for the testbench. The plan is in the
specification (section Derivative maewo_ocr14) and its review in the design review (rows D1 to
D5).

<img src="runs/41-final.png" width="300" alt="final layout of maewo_ocr14, run 41">

What the wider rails give, by the reference model (the model check's level table, 200,000
forward transforms a level, Gaussian noise in both channels):

| Input, per rail | maewo_ocr | maewo_ocr14 |
|---|---|---|
| Noise in both channels, rms | -18.0 dBFS, where the transform clamps | -14.0 dBFS, where the 12-bit ADC clips; the transform only from about -5 dBFS |
| Single carrier, amplitude, worst phase | -24.1 dBFS | -12.0 dBFS |

So a carrier gains 12 dB and noise 4 dB, since the ADC's own clip then limits noise. The chip has
no clip indication, so the integration notes send the board's gain loop to the ADC's over-range
output on this part (review D1). The review also found that the canceller's power floor of 16
made weak bins learn up to 16 times slower at 14 bits (D3); the floor then followed the width.
The smoothed power itself still stuck near that floor at 14 bits, since its 16-bit linear word
moved up only in steps of 16, so main stores it in floating point (commit 9e57b71), with the
floor 2^(35-2W) standing for the same reference at both widths.

Figures of the latest layout, run 41 (commit caa26ad,
[runs/41-maewo-ocr14-repairs.rst](runs/41-maewo-ocr14-repairs.rst)), with run 37, the layout before
the repairs of main ([runs/37-maewo-ocr14-power-floor.rst](runs/37-maewo-ocr14-power-floor.rst)),
and run 35 for the first pass ([runs/35-maewo-ocr14-first-pass.rst](runs/35-maewo-ocr14-first-pass.rst)):

| Figure | Run 35 (first pass) | Run 37 | Run 41 (repairs) |
|---|---|---|---|
| Cells, registers at synthesis | 45,183, 6,412 | 45,416, 6,424 | 45,853, 6,463 |
| Core, die (448 rows, square) | 1693.44 um (2.868 mm2), 2419.20 um (5.853 mm2) | the same | the same |
| Utilization at start, placed, routed | 55.6%, 57%, 58% | 55.6%, 57%, 58.3% | 56%, 57%, 58.4% |
| Global route overflow, detailed route violations | 10 tracks, 0 | 1 track, 0 | 3 tracks, 0 |
| Routed setup slow/fast, hold slow/fast (flow) | +0.18/+0.69, +0.14/+0.08 ns | +0.16/+0.71, +0.15/+0.08 ns | +0.05/+0.62, +0.17/+0.08 ns |
| Sign-off setup, hold, all modes and corners | +0.265, +0.050 ns | +0.238, +0.056 ns | +0.189, +0.039 ns |
| DRC markers (main and density rules; the kit's extra rules were not run) | 1 (M2Fil.h) | 0 | 0 |
| Power, workload, typical (history_ram from its access energies) | 70.20 mW | 70.15 mW | 70.38 mW |
| Static IR drop | 0.33% | 0.33% | 0.33% |
| Block time, latency (testbench) | 837 cycles, 22.563 to 24.501 us | the same | 837 cycles, 23.751 to 25.688 us |
| core_clk insertion, skew over all sinks, slow corner | not run | 1.823 to 2.210 ns, 0.387 ns | 1.805 to 2.161 ns, 0.356 ns |

Between runs 35 and 37, run 36 added a half-density channel at power_ram's east end, which took
the overflow from 10 to 5 tracks, and a finer density fill, which cleared the Metal2 coverage
window. The fill's smallest square is now the kit's minimum filler width of 1.0 um, and that
window holds 26.1% of Metal2 against the 25% minimum (run record 42). The routed flow's setup of
+0.05 ns in run 41 is that of the DAC lanes' output budget at the flow's parasitics, which
sign-off reads as +0.189 ns. The project's scan shift, four-state reset, lane table, clock report
and floorplan check pass on run 41's layout, each failing on its bad input.

The testbench runs at both widths against the reference model of each. At 14 bits its ID, bypass
and saturation cases take the derivative's values, and the saturation run (the sign-off takes at
most twelve runs) goes on with maewo_ocr14's own cases: a carrier 3 dB under the new level (9 dB
over the old one) and noise at -15 dBFS with no STATUS bit set and the output equal to the
model's; noise over the level, which clips at the ADC and sets no engine bit, and a carrier 1 dB
over it, which sets RX_SAT alone; and kept output words of 2047 and -2048, which pass, against
2048 and -2049, which the output clamp limits with OUT_SAT set, on both rails. The workload run
drives the same stimulus at both levels and gives the same block time and latency. In run 38
([runs/38-maewo-ocr14-freeze.rst](runs/38-maewo-ocr14-freeze.rst), commit 9af8d99) every run
passed on the RTL and on the synthesized and final netlists, coverage reached 99.14% of lines
and 99.36% of branches, and the mutant draw caught 27 of 30 and 18 of 20, the survivors being
those of release 3.0. The sign-off ended SIGNOFF OPEN with 29 checks passed and only record
open.

The record run 39 (commit c925f19, [runs/39-maewo-ocr14-record.rst](runs/39-maewo-ocr14-record.rst))
signed off the layout before the repairs. The record run 41 of the repaired RTL
(`make LEVEL=maewo_ocr14 signoff THREADS=6 SIGNOFF_ARGS=--record`, commit caa26ad) ended SIGNOFF
PASS with 29 checks passed, wrote the level's figures into runs/signoff.csv, and the project's scan
shift, reset, lane, clock and floorplan checks passed on the same layout. The record run 43
(commit d6a39bc) signed off the same layout with the 1.0 um fill and the kit's extra DRC rules,
with the figures of run 41 (run record 42). Nothing stands in `tb/pending`. The part is not
released: no run with the release bars has been made, and the lock does not yet hold its outline,
which the RTL freeze below states. Weaknesses:

- The chip records no ADC clip, so no STATUS bit shows the noise limit (review D1, left to a
  later release since the register map stays that of 3.0).
- The hand-off's SPEF is the router's extraction scaled per corner, whose wire capacitance is
  511 pF where the sign-off's extraction of the same layout gives 445 pF. The hand-off views
  therefore time every wire about 15% heavier than sign-off. On run 36's layout the canceller
  monitor's path, +0.266 ns in sign-off, read about -0.06 ns on them (review D4); run 37 has
  not been timed on them. This holds for maewo_ocr's views too.
- The model check's noise cases 1 dB either side of the stated level accept a level 0.5 dB off,
  so that precision rests on the level table (review D2).
- The core unit bench, which `make unit` builds at 12 bits only, failed its bypass tolerance
  (3 LSB against 2) when built at 14 bits by hand, with the RTL before and after the power floor;
  it has not been built at 14 bits with the repairs.
- On run 41's layout the lane table, which uses the hand-off's parasitics, gives dac_data[0]'s
  falling edge 0.114 ns at the late end of its window at the slow corner, where sign-off's own
  extraction gives 0.189 ns (the D4 difference above).

## What is signed off and what is open

The sign-off command (`signoff`, installed on the build machine) is the project's sign-off, and
only its SIGNOFF PASS counts. Releases 1.0 and 1.1 passed their release runs with nothing open.
Release 2.0 passed its release run 24 and release 3.0 its release run 33, each with nothing
open. On main, with the repairs of playback and of the power word, maewo_ocr passed its record run
42 and maewo_ocr14 its record run 43, on the layouts of runs 40 and 41 with the fill repaired and
the kit's extra DRC rules run; neither has been released. A run with the sign-off command's
release bars leaves the extra rules out for a design of over 10,000 cells, so a release of either
part would be checked against them by its record run alone. Open items go in
`tb/pending`, the one list of open items that the sign-off command reads (it refuses a second
list in `signoff/pending`). It lists nothing today.

Weaknesses of main's repairs (runs 40 and 41), none of which a check of its sign-off fails:

- The latency at DELAY = 31 keeps 0.31 us of margin to 26 us (25.688 us measured, 25.72 us when a
  reset starts the DAC's I cycles one rx_clk cycle later). An ADC gap delays the output of the
  375 samples received before it by its length, so a gap of 5 sample periods or more takes those
  samples over 26 us at DELAY = 31 (design review, G2); the old playback did the same for gaps
  once playing.
- core_clk must not stop while the datapath runs; after a stop the host restarts the datapath
  (integration notes, Clocks; design review, G3). A stop's backlog reaches the core one or two
  cycles apart, which the rx_block_ram ordering and the DAC FIFO's 8 samples do not allow for
  (interface, Ordering where requests meet; DAC FIFO). The four-period stall of phase_sweep is
  a case outside the documented use.
- The rate-step case of fast_rate steps rx_clk at the rising edge of an I cycle, instantly, and
  only after a reset that came up with the latency of 380.5 samples; other phases of a step and
  gradual changes of rate are not tested.
- The weak-echo run covers three lags at one seed. The model check's tracking case fails the old
  power arithmetic at W = 12 only at the bottom of the range (``|R|`` of 45 to 91), and that trial
  was made in copies outside the tree, not as a bad input in CI.
- maewo_ocr's new layout has 965 hold buffers against release 3.0's 798, and its power, 66.90 mW,
  keeps 0.6 mW to the goal.
- The testbench's rst_n pulses in reset_rst_n and phase_sweep last 187 ns, shorter than the 1 us
  that the integration notes now ask of every pulse, so those cases go beyond the documented use.
- The fast_rate run takes block 1's samples at 38.2 MHz, where the interface's condition on the
  next sample holds only at some clock phases; at the run's phase x[256] comes in cycle 2 of
  block 1.

Weaknesses of release 3.0, none of which a check of its sign-off fails:

- The chip testbench sees no failing memory, so the collar's and controller's fail recording is
  tested only by the unit bench. The sign-off's bench rules keep the chip testbench at the pins,
  with no reach into the design, and it runs the kit's macro models, which hold no fault. The unit
  bench's macro models are the project's own behavioural ones, with stuck bits, aliased
  addresses and bridges of neighbouring bits, and no transition, coupling between words or
  read-disturb faults. START meets a fence only as a sequence follows an earlier test's, since
  a fence from idle lasts 10 to 13 core cycles, far shorter than an SPI frame. A bit of the controller's fail trail
  (`failed[14]` inverted, the lowest bit of the failing macro's number) survives the sign-off's
  mutant draw for this reason. Made by hand in a copy of the RTL, the same fault fails 35 of the
  unit bench's 40 cases of the release commit.
- Two inversions of a collar's gate enable survive the control draw: they leave the gate open
  outside a test, which changes power but no output. The schedule check expects those gates
  shut in the workload and so catches such a fault, beside the testbench rather than in it: with
  the enable inverted, a fault case of `make schedule-bad-input`, coef_ram's collar gate opens
  920 times a block against none.
- The other survivors of run 32's draw are two of 2.0's listed below: the read-start constant
  of delay64_ram's window, which the schedule check catches, and the ADC FIFO synchronizer that
  loses its reset.
- The soft reset sequence leaves its fence state before the DAC lanes are off. The
  specification's table of the sequence says the fence ends when the rx side reports that it
  has stopped and its lanes are off, but the rx side reports as soon as it stops. In the unit
  bench the hold began 113 ns after the fence rose and the lanes were 0 at the pins at 153 ns.
  Nothing differs at the pins, since the DAC FIFO is no longer read and the lanes send only
  zeros, and no check fails on it. This holds for release 2.0 as well.
- The checkerboard alternates between logical neighbours only; the kit does not document its
  physical cell order (design review S8).
- Hold repair placed 189 buffers on the BIST inputs, branch by branch behind repair's buffer
  trees of the two data nets of each collar, where the reviewed plan estimated 110 to 150 (the
  specification now gives 110 to 190).
- The wrappers drive the read register's top 8 bits from the collar's gated clock and the rest
  from the macro's clock, which Verilator reports as two clocks on one signal; the canceller's
  unit bench waives that warning.
- The power check reads history_ram low in the self-test's window as in the workload (0.39 mW
  where its accesses give 0.89 mW, run 30), so the self-test's power configuration adds the
  difference by hand (run 34), as the main configuration does for the workload.

Targets of release 2.0 that the sign-off does not judge, and weaknesses, from run 23:

- Hold buffers: 694 against the 500 aimed for (855 in 1.1); 552 of the chains reach SRAM inputs.
  Four layouts tried it: run 16's SRAM clock taps gave 510 but 0.717 ns of skew, over the budget;
  run 17's taps within a 0.30 ns budget gave 658, run 20 647 and run 23 694. What limits it is
  the SRAMs' input hold (about 0.9 ns at the fast corner) against a macro clock that the skew
  budget keeps within 0.3 ns of the registers'.
- The DAC lanes' late end keeps 0.164 ns at the least (dac_data[5] rising, slow corner), 6 ps
  under the 0.170 ns of 1.1; the other lanes keep 0.176 to 0.217 ns. Run 17 had 0.142 ns and run
  20 0.024 ns, before run 22 found the inverter pairs that placement put into lane 0.
- The power goal is met by 0.56 mW. Between layouts of almost the same netlist the clock tree
  moved by 0.5 mW (run 19), so a change that rebuilds the tree can cross the goal.
- Run 23, the record run, had the flow rebuilt under it by a picture drawn from the same build
  folder at another thread count. The release run 24 rebuilt the layout from a clean checkout and
  found every figure of run 23 equal.
- The power figure of history_ram: its single port needs WEN and REN from two nets, so the
  sign-off still counts its accesses as independent events, 0.73 mW where its access energies
  give 1.83 mW. The two-port wrappers tie one pin of each port so that their figures are right.
- Measures left out for their mutants: gating of the engine's stage pair registers (M3, 0.4 to
  0.9 mW), whose stuck-open mutants survive the locked testbench (24 of 30 caught), and gating
  of the SRAM read registers (M9, about 0.5 mW), whose read_done stuck at 1 changes no output
  and was drawn (25 of 30).
- The gate of the framer's history write data, stuck open, changes no output either; it was not
  drawn. In a two-state simulation that starts with the reset already low, a register behind one
  of the gates added in the second round keeps its random start value until the gate opens
  (design review Q4).

Mutant survivors of release 2.0 (run 23's draw, 26 of 30 and 19 of 20 caught, the same as run
17's), and the tests that the testbench, no longer locked, now has for them:

- the clamp of the canceller's ramp below the rail minimum stuck at 0, and an inverted rounding
  constant of the halving test of the seventh butterfly stage: caught by new cases of the
  saturation run (a carrier at 135 degrees, and a difference of 4,095);
- the read-start constant of delay64_ram's window (`read_wait == 1` made `== 0`), which changes
  power but no output: caught by the schedule check (`make schedule`, 920 reads a block against
  the specified 768), which reads the design's SRAM enables and clock gates and so runs beside
  the testbench, not in it;
- a write-pointer synchronizer of the ADC FIFO that loses its reset: still no test, and no pin
  differs for rst_n pulses of 1 to 100 ns at three phases (the specification's table of survivors);
- in the control draw, the canceller's pipeline-busy term stuck at 0: caught by the schedule check
  (reorder_ram written 910 times a block against 256), not by the testbench.

With these tests the default draw on the RTL of 2.0 catches 28 of 30 and 19 of 20, seed 2 29 of 30
and 18 of 20, seed 3 29 of 30 and 18 of 20. The sign-off's mutant check runs only the twelve
testbench runs, so it still counts the survivors that only the schedule check catches.

Known weaknesses of release 1.1, none of which a check of its sign-off fails:

- Two mutants in the new clamp monitors survive and need a test: the ramp multiplier's clamp
  below the rail minimum stuck at 0, and an inverted rounding constant of the halving test of
  the seventh butterfly stage. The tests added after the release (commit 452b323) fail on these
  faults made by hand, but not on the sign-off's mutants, and caught only the third survivor of
  run 11, a bit of the canceller's X tap (runs 11 and 13).
- OUT_SAT is never set with 12-bit rails, where the inverse output already fits the DAC. Its
  monitor is built only for wider rails, and the lines that set the bit are not covered.
- The ECO holds only while synthesis of the patched RTL builds the products of 1.0 as it did:
  the datapath modules pass signals out through new ports and gain no logic. A later change that
  adds logic there can make the equivalence check undecided (run 10).
- The ECO's cone copy proves each reused net of 1.0 with the SMT solver z3 (Debian package z3),
  which the ECO needs on the build machine.
- The ECO scripts in `eco/` (commit 82672ef) repeat parts of the flow scripts of 1.0.
- The canceller's unit bench stopped at once with an error when run with no width argument
  under a POSIX shell, so release 1.1's `make eco-unit` failed there, after the other unit benches
  had passed. On main the script shifts its argument list only when it has one, and `make unit`,
  part of CI, runs it.

Known weaknesses of release 1.0, which release 1.1 keeps (release 2.0 keeps all but the second):

- The kit's extra DRC rules are left out of the release configurations at this size
  (`[decks] extra_rules = false`). They passed on the layout of 1.0 in 55 minutes, run from a
  configuration of their own outside the record, and on 1.1 in run 12.
- dac_data5 and dac_frame face the spine macros, which reach the east edge, so their launch
  cells sit 150 and 240 um along the edge from their pads. dac_frame is the latest lane, with
  0.170 ns of late-side slack against 0.213 ns in run 05, where an ECO delay cell set the window.
  Release 2.0 puts every lane's launch cells beside its pad (run 15).
- The 12-bit rails leave the forward transform no headroom. Noise-like signals in both channels
  saturate it above about -18 dBFS rms per rail and a single carrier above -24.1 dBFS of
  amplitude per rail (worst phase), so the board must keep the input below both, feedback
  included ([runs/08-bench.rst](runs/08-bench.rst)). The testbench drives about -23 dBFS.
- Three mutants of 1.0 change the pins. block_number[13] is caught by the run
  `make high-block-number` (8,195 blocks, 87 s, outside the testbench's 40-second budget), the
  inverted block-spacing condition by a case of the fast_rate run at 38.2 MHz (the outcome above
  the rate is now specified in the interface), and the rx reset reduced to a fence by none: the
  fence holds the DAC launch counter as the reset does, so no pin differs (the specification's
  table of survivors, corrected). Five more are argued equivalent in the specification.
- The DAC launch registers have no reset by design (they are zeroed synchronously). The
  four-state simulations start them at random two-state values, a listed exception.
- The eleven four-state testbench runs (`make bench-sim`) take 33 s in the simulator's fast
  two-state pace and 57 s in the plain one, measured on the release commit on the build machine.
  The added tests of run 08 lengthened them from 28.5 s and 46 s.
- BLOCK_CYCLES saturation at 65,535 cycles is not exercised (a coverage exclusion).
- The SRAM arrays are untested by any pattern of the design (their BIST ports are tied off),
  and 526 of the hold buffers serve the SRAMs' 0.9 ns input hold time.
- The density fill's coupling is not in the extracted parasitics, and the hand-off SPEF of the
  slow and fast corners scales the extracted capacitance by +12% and -12% only.

## RTL freeze

maewo_ocr14's RTL was frozen at the sources of commit 6ecb1e4 (the power floor per width), which
runs 37 to 39 built. The repairs of playback and of the power word (commits 4280877 and 9e57b71)
changed it for two faults that failing tests show, and runs 40 and 41 built both parts from them.
Its outline is that of its first floorplan: 448 rows, a square core of
1693.44 um (2.868 mm2) inside a die of 2419.20 um (5.853 mm2), which 55.6% starting utilization
gave for the 45,183 cells of the first synthesis (56% asked for 447 rows, and 448 make the core
square on both grids). The floorplan script and the floorplan check hold it. Later RTL changes
need a reason from a report, a review or a failing test. The lock does not yet hold this outline,
so it stands here and in the specification (section Derivative maewo_ocr14).

For maewo_ocr, the outline that the 56% starting utilization gave stays: a square core of
1602.72 um (424 rows) inside a die of 2328.48 um, which the locked limits hold. An RTL change needs a reason from
a report, a review or a failing test. Release 2.0 changed the engine's delay lines and SRAM
enables and the two-port SRAM wrappers for power (commit d7aa388), from the breakdown of run 14
and the plan of 2.0, and its second round gated the canceller, the FIFO words and the rarely
loaded registers and split the delay lines' write buses (commits e3327ff and 57a59fb), from the
breakdown of run 17; the function is that of release 1.1, and the locked testbench passes
unedited. Main's repairs change the playback start and the canceller's power word at both
widths, for the failing tests of runs 40 and 41.

## Using it

The tools that the build needs are the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, the IHP
SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`), the SMT solver z3 for rebuilding the ECO of
release 1.1, and the `signoff` command, which is this project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

CI covers both levels, `maewo_ocr` and `maewo_ocr14`, in three chains that run side by side.
Each level's chain takes synthesis and the flow through detailed placement, the floorplan check
(`make check-floorplan`) and its failure on bad inputs (a flipped macro, a core a row short, and
for maewo_ocr14 a missing channel at power_ram), the equivalence check of the placed netlist
against the RTL, the sign-off command's early run on the placed DEF, the reference model check
and its failure on levels stated 3 dB off, the hand-off completeness check on a folder with a
missing and an empty view, and last the sign-off command's function checks (configuration lock,
design, testbench, coverage and mutants). The unit benches with the self-test's and its failure
on a wrong expectation, the schedule check of the workload run and its failure on one of its six
faults (delay64_ram's read window), and the power table's refusal of an instance that the netlist
lacks read no level's defines, so they run once, in a third chain. Each level's chain gets 3
threads and the shared chain 2, while synthesis and placement keep their 6 threads, so that CI
places the layout that sign-off builds. The long run that reaches block 8,195 (`make
high-block-number`) is left out, since its build takes about 20 minutes, and so is the weak-echo
run (`make echo-cancel`). CI took 824 s from a clean clone of commit 7ae3434 with an empty HOME,
maewo_ocr14's chain being the longest.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `clock`, `global_route`, `route`, `eco`, `final` | one stage each, from the database of the stage before; a stage reruns only when the content of its inputs changes |
| `make signoff`, `make LEVEL=maewo_ocr14 signoff` | every stage of the level to the filled GDS, the hand-off views, the sign-off command with every check (into `build/signoff-full` or `build/signoff-full14`), then the scan shift, reset, lane, clock and floorplan scripts on the final layout, each followed by its bad input (about 55 minutes from an empty build: with the layout built, the record runs 42 and 43 took 50 and 43 minutes, the drc check with the kit's extra rules being the longest). Synthesis and the layout stages always run at six threads (`LAYOUT_THREADS`), since the layout repeats exactly only at a fixed thread count, and no stage is rebuilt while a sign-off run reads the build folder |
| `make signoff-release` | the same with the sign-off command's release bars |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of both modes, pin list, chain report and lane table, in one folder, checked for missing or empty views |
| `make handoff-docs` | copies the pin list and the lane table into `doc/`, where the sign-off compares them with the built ones |
| `make bench`, `make bench-sim` | the twelve testbench runs in Verilator, and in the four-state simulator |
| `make unit` | the unit benches of the transform engine, the canceller, the core and the periphery |
| `make release-1.0`, `make release-1.1`, `make release-2.0`, `make release-3.0` | rebuild an earlier release from its commit in a clone beside this checkout, with its release target |
| `make schedule`, `make schedule-bad-input` | the workload run with a probe that counts each SRAM port's enables and each clock gate's openings per block against the specification's schedule, and its failure on six faults that change no output, the inverted enable of the self-test's collar gates among them |
| `make high-block-number` | one long run that commits at block 8,192 and later and checks APPLIED_BLOCK |
| `make echo-cancel` | the weak-echo run (500 blocks of white noise with an echo at STEP 128) at echo lags of 20, 50 and 80 samples side by side, about a minute, outside CI and the sign-off |
| `make model-check` | the reference model alone against a DFT, a learned feedback path, the power word and the smoothed power's tracking from the floor to full scale |
| `make activity` | the workload run with a probe that counts SRAM enables against the accesses needed, the engine's cycles, and register clock events that leave the bit unchanged |
| `make power-by-unit` | power of the final layout by cell group and by unit from the sign-off's power table, and the hold buffers by the pins their chains reach |
| `make selftest-size` | cells, registers and area of the memory self-test's controller and nine collars in the final netlist, with the flat-named logic cells shared out as in the power table by unit; it fails on a netlist without the self-test |
| `make lane-table`, `make clock-report` | per-lane ADC and DAC windows, clock insertion and skew, at both corners |
| `make scan-shift`, `make xcheck` | scan shift simulation of the stitched netlist, which also watches the 17 BIST_EN pins of the nine SRAMs at 0 through the shift (the interface's scan case of the self-test); four-state reset simulation. `make scan-shift-bad-input` cuts one chain, bypasses a flop of another and drives one BIST_EN pin from scan_in[0], and passes only if all three fail |
| `make equiv` | equivalence of the placed netlist (or `EQUIV_STAGE=final`) with the RTL |

`build/` holds every result. Make it a link to a folder outside the checkout before a long run
(`ln -s /var/cache/maewo/build build`). A release run starts from a clean checkout with an
empty `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module a file, with wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| tb/ | top-level testbench and the bit-accurate reference model, and the list of open items |
| constraints/ | SDC for the functional and shift modes, read alike by synthesis, the flow, sign-off and the hand-off |
| flow/ | the Tcl flow library: setup, floorplan, scan, power grid, placement, clock tree, routing, ECO, final layout, hand-off |
| scripts/ | floorplan check, lane table, clock report, pin list, hand-off check, scan shift and reset simulations; a window cut out of a GDS (`cut_gds.py`), a DRC report's markers listed by rule (`drc_report.py`) and a picture of a few layers (`layer_picture.py`), for looking at one place of the layout |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review table, the plans of releases 1.1 and 2.0, the targets of release 3.0, and the generated pin list and lane table |
| runs/ | run table, records and the sign-off figures |
| designs/ | the design description of maewo_ocr14 with its defines (maewo_ocr's is `design.json`) |
| tests/ | unit benches, scan and reset simulation benches, the activity probe and the schedule check of the workload run, bad-input cases |
| tools/ | tool commands, versions and which tool runs each step |
