# Maewo-OCR

Maewo-OCR is the feedback-canceling repeater processor of a two-channel on-channel TV
translator, built as its own chip in IHP SG13G2. It takes a 16 MS/s complex band from a 12-bit
ADC over a DDR port, removes the transmit-to-receive antenna feedback bin by bin in the
frequency domain (overlap-save, one shared 256-point radix-2^2 transform engine, normalized LMS
per bin), and sends the band on to a DAC over a second DDR port with a forwarded clock. A host
sets the two channels' bins, step sizes, gains and delays over SPI. The chip is one flat level,
`maewo_ocr`, with its pad ring, about 35,000 cells and nine SRAMs, and its core clock runs at
115 MHz.

<img src="runs/03-route.png" width="300" alt="routed maewo_ocr">

The picture shows the routed chip of run 03 (run 05 has the same floorplan): the nine SRAMs in their four rows, power_ram alone
at the west end of the lower band, the logic in the two bands between them, and the pad ring
with the ADC lanes on the west edge and the DAC lanes on the east.

**Status: signed off.** The full sign-off run 05 (commit 9db32b2, `make signoff`) ended
SIGNOFF PASS: every check of the sign-off command passed in both modes at the slow, typical and
fast corners, and the project's own scripts (scan shift, four-state reset, lane table, clock
report) passed on the same layout. `signoff/pending` is empty.

## Targets and measured results

All figures below come from run 05 on commit 9db32b2 (`make signoff THREADS=8`), recorded in
[runs/04-signoff.rst](runs/04-signoff.rst) and `runs/signoff.csv`, unless the row says otherwise.

| Target | Limit | Measured |
|---|---|---|
| Core clock, slow corner with 5% OCV | 8.695 ns (115 MHz) | +0.244 ns worst setup slack over both modes and three corners |
| Hold, every mode and corner | met | +0.119 ns worst (fast corner) |
| Block time | at most 840 core cycles | 837 (BLOCK_CYCLES read over SPI, bench run fast_rate) |
| Latency, ADC pin to DAC pin | at most 26 us | 22.563 us at delay 0, 24.501 us at the maximum delay of 31 samples |
| Cells | about 32,000 | 34,946 after synthesis at RAIL_WIDTH = 12 (41,080 at 14 bits, run 01) |
| Core utilization at the start | 56%, square core | core 1602.72 um square, die 2328.48 um; 58.8% after routing and repair |
| Clock insertion from the pad | at most 3.5 ns | 1.98 ns on core_clk, 2.60 ns on rx_clk (falling-edge registers), slow corner |
| Clock skew | 0.6 ns core_clk, 0.5 ns rx_clk | 0.158 ns core_clk registers (0.313 ns to the SRAMs), 0.267 ns rx_clk, slow corner |
| ADC lanes: setup and hold slack | at least 0.8 ns each | met on all 14 lane edges at both corners; least slack beyond the 0.8 ns is 0.581 ns (setup, slow) |
| ADC lanes: data minus clock spread | at most 0.5 ns | 0.299 ns (slow corner) |
| DAC lanes: edge offset from dac_clk | -0.5 to +1.5 ns | -0.354 to +1.287 ns over both corners |
| Static IR drop | at most 3% per rail | 0.38% |
| DRC, LVS | clean, no waivers | 0 markers (main and density rules), LVS clean |
| Testbench coverage | 90% of lines and branches | 100% of lines and branches, three reasoned exclusions |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 |

Power on the workload run is 76.4 mW at the typical corner.

## RTL freeze

The RTL is frozen, with the outline that the 56% starting utilization gave: a square core of
1602.72 um (424 rows) inside a die of 2328.48 um. The floorplan script holds that outline for
later netlists. A later RTL change needs a reason from a report, a review or a failing test.
The last one, commit c4cd15f, made the canceller's valid and bin stage pipelines packed vectors,
because the sign-off rtl check of run 03 paired their registers with the wrong stages.

## Open items and known weaknesses

- The kit's extra DRC rules are left out at this size (`[decks] extra_rules = false`), as a
  release run leaves them out.
- At 12-bit rails the forward transform saturates on band-limited noise above about -16 dBFS.
  The testbench drives about -23 dBFS with both channels present.
- The DAC launch registers have no reset by design (they are zeroed synchronously). The
  four-state simulations start them at random two-state values, a listed exception.
- The four-state testbench runs fit 40 s only in the simulator's fast two-state pace (28.5 s).
  The plain pace takes 46 s.
- BLOCK_CYCLES saturation at 65,535 cycles is not exercised (a coverage exclusion).
- Two mutants survive the default draw: the ADC FIFO write-pointer synchronizer without reset,
  and a redundant term of the canceller's clock-gate enable. A second draw (seed 2) catches 25
  of 30, one short of the bar.
- The DAC window is held by a delay cell that the ECO stage puts in front of the dac_clk launch
  registers, rather than by the clock tree itself.
- The density fill's coupling is not in the extracted parasitics, and the hand-off SPEF of the
  slow and fast corners scales the extracted capacitance by +12% and -12% only.

## Using it

The tools that the build needs are the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, the IHP
SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`), and the `signoff` command, which is this
project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's function checks (configuration lock, design, testbench, coverage
and mutants), synthesis and the flow through detailed placement, the floorplan check
(`make check-floorplan`) and its failure on a bad input, the equivalence check of the placed
netlist against the RTL, and the sign-off command's early run on the placed DEF. It takes about
five minutes.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `clock`, `global_route`, `route`, `eco`, `final` | one stage each, from the database of the stage before; a stage reruns only when the content of its inputs changes |
| `make signoff` | every stage to the filled GDS, the hand-off views, the sign-off command with every check, then the scan shift, reset, lane and clock scripts on the final layout (about 50 minutes on 8 threads) |
| `make handoff` | GDS, netlist, SDC by mode, SPEF and Liberty for each corner, LEF abstract |
| `make bench`, `make bench-sim` | every testbench run in Verilator, and in the four-state simulator |
| `make model-check` | the reference model alone against a DFT and a learned feedback path |
| `make lane-table`, `make clock-report` | per-lane ADC and DAC windows, clock insertion and skew, at both corners |
| `make scan-shift`, `make xcheck` | scan shift simulation of the stitched netlist, four-state reset simulation |
| `make equiv` | equivalence of the placed netlist (or `EQUIV_STAGE=final`) with the RTL |

`build/` holds every result. Make it a link to a folder outside the checkout before a long run
(`ln -s /var/cache/maewo/build build`).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module a file, with wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| tb/ | top-level testbench and the bit-accurate reference model |
| constraints/ | SDC for the functional and shift modes |
| flow/ | the Tcl flow library: setup, floorplan, scan, power grid, placement, clock tree, routing, ECO, final layout |
| scripts/ | floorplan check, lane table, clock report, scan shift and reset simulations |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface, integration notes, design review table |
| runs/ | run table, records and the sign-off figures |
| tests/ | unit benches, scan and reset simulation benches, bad-input cases |
| tools/ | tool commands, versions and which tool runs each step |
