# Maewo-OCR

Maewo-OCR is the feedback-canceling repeater processor of a two-channel on-channel TV
translator, built as its own chip in IHP SG13G2. It takes a 16 MS/s complex band from a 12-bit
ADC over a DDR port, removes the transmit-to-receive antenna feedback bin by bin in the
frequency domain (overlap-save, one shared 256-point radix-2^2 transform engine, normalized LMS
per bin), and sends the band on to a DAC over a second DDR port with a forwarded clock. A host
sets the two channels' bins, step sizes, gains and delays over SPI. The chip is one flat level,
`maewo_ocr`, with its pad ring, about 35,000 cells and nine SRAMs, and its core clock runs at
115 MHz.

<img src="runs/07-final.png" width="300" alt="final layout of maewo_ocr">

The final layout of run 07, which the release run rebuilt to the byte: the nine SRAMs in their
four rows, the logic in the two bands between them, and the pad ring with the ADC lanes on the
west edge and the DAC lanes on the east.

**Release 1.0 (commit a3c094d, tag v1.0): signed off.** The release run 09 rebuilt the chip
from a clean checkout with an empty `build/` (`make signoff-release THREADS=8`) and ended
SIGNOFF PASS under the sign-off command's release bars, in modes func and shift at the slow,
typical and fast corners. The project's scan shift, four-state reset, lane table and clock report
scripts passed on the same layout, and `make handoff` built every view.

## Targets and measured results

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

## What is signed off and what is open

The sign-off command (`signoff`, installed on the build machine) is the project's sign-off, and
only its SIGNOFF PASS counts. The release run passed every check with nothing open, and
`signoff/pending` is empty.

Known weaknesses, none of which a check of the sign-off fails:

- The kit's extra DRC rules are left out at this size (`[decks] extra_rules = false`). A first
  run with them had not ended after 40 minutes (run 03).
- dac_data5 and dac_frame face the spine macros, which reach the east edge, so their launch
  cells sit 150 and 240 um along the edge from their pads. dac_frame is the latest lane, with
  0.170 ns of late-side slack against 0.213 ns in run 05, where an ECO delay cell set the window.
- The 12-bit rails leave the forward transform no headroom. Noise-like signals in both channels
  saturate it above about -18 dBFS rms per rail and a single carrier above -24.1 dBFS of
  amplitude per rail (worst phase), so the board must keep the input below both, feedback
  included ([runs/08-bench.rst](runs/08-bench.rst)). The testbench drives about -23 dBFS.
- Three mutants that change the pins have no test: block_number[13] (shows only after 8,192
  blocks), an inverted block-spacing condition (only outside the specified sample rate) and the
  rx reset reduced to a fence (only the DAC I/Q phase after release, which the specification
  leaves free). Five more are argued equivalent in the specification.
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

The RTL is frozen, with the outline that the 56% starting utilization gave: a square core of
1602.72 um (424 rows) inside a die of 2328.48 um, which the locked limits now hold. A later
RTL change needs a reason from a report, a review or a failing test. The last one, commit
c4cd15f, made the canceller's valid and bin stage pipelines packed vectors, because the
sign-off rtl check of run 03 paired their registers with the wrong stages.

## Using it

The tools that the build needs are the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, the IHP
SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`), and the `signoff` command, which is this
project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's function checks (configuration lock, design, testbench, coverage
and mutants), synthesis and the flow through detailed placement, the floorplan check
(`make check-floorplan`) and its failure on a bad input, the equivalence check of the placed
netlist against the RTL, the sign-off command's early run on the placed DEF, and the hand-off
completeness check on a folder with a missing and an empty view. It takes about five minutes.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `clock`, `global_route`, `route`, `eco`, `final` | one stage each, from the database of the stage before; a stage reruns only when the content of its inputs changes |
| `make signoff` | every stage to the filled GDS, the hand-off views, the sign-off command with every check, then the scan shift, reset, lane and clock scripts on the final layout (about 45 minutes on 8 threads from an empty build) |
| `make signoff-release` | the same with the sign-off command's release bars |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of both modes, pin list, chain report and lane table, in one folder, checked for missing or empty views |
| `make handoff-docs` | copies the pin list and the lane table into `doc/`, where the sign-off compares them with the built ones |
| `make bench`, `make bench-sim` | every testbench run in Verilator, and in the four-state simulator |
| `make model-check` | the reference model alone against a DFT and a learned feedback path |
| `make lane-table`, `make clock-report` | per-lane ADC and DAC windows, clock insertion and skew, at both corners |
| `make scan-shift`, `make xcheck` | scan shift simulation of the stitched netlist, four-state reset simulation |
| `make equiv` | equivalence of the placed netlist (or `EQUIV_STAGE=final`) with the RTL |

`build/` holds every result. Make it a link to a folder outside the checkout before a long run
(`ln -s /var/cache/maewo/build build`). A release run starts from a clean checkout with an
empty `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module a file, with wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| tb/ | top-level testbench and the bit-accurate reference model |
| constraints/ | SDC for the functional and shift modes, read alike by synthesis, the flow, sign-off and the hand-off |
| flow/ | the Tcl flow library: setup, floorplan, scan, power grid, placement, clock tree, routing, ECO, final layout, hand-off |
| scripts/ | floorplan check, lane table, clock report, pin list, hand-off check, scan shift and reset simulations |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface, integration notes, design review table, and the generated pin list and lane table |
| runs/ | run table, records and the sign-off figures |
| tests/ | unit benches, scan and reset simulation benches, bad-input cases |
| tools/ | tool commands, versions and which tool runs each step |
