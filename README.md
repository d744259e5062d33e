# Maewo-OCR

Maewo-OCR is the feedback-canceling repeater processor of a two-channel on-channel TV
translator, built as its own chip in IHP SG13G2. It takes a 16 MS/s complex band from a 12-bit
ADC over a DDR port, removes the transmit-to-receive antenna feedback bin by bin in the
frequency domain (overlap-save, one shared 256-point radix-2^2 transform engine, normalized LMS
per bin), and sends the band on to a DAC over a second DDR port with a forwarded clock. A host
sets the two channels' bins, step sizes, gains and delays over SPI. The chip is one flat level,
`maewo_ocr`, with its pad ring, about 35,000 cells and nine SRAMs, and its core clock runs at
115 MHz.

<img src="runs/02-placement.png" width="300" alt="placed maewo_ocr">

The picture shows the placed chip of run 02: the nine SRAMs in their four rows, power_ram alone
at the west end of the lower band, the logic in the two bands between them, and the pad ring
with ADC lanes on the west edge and DAC lanes on the east.

**Status: not signed off.** The chip is placed and timed through global routing. Detailed
routing, the GDS and the full sign-off run are open; see "Open items" below.

## Targets and measured results

Figures come from the run records in [runs/](runs/index.rst) and from `make bench`; the
column "from" names the run and the commit.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV | 8.695 ns (115 MHz) | +0.43 ns slack with ideal clocks after placement | run 02, d94a807 |
| Cells | about 32,000 | 35,006 at RAIL_WIDTH = 12 (34,710 in run 01; 41,080 at 14 bits) | synthesis at 28493c5; run 01 |
| Block time | at most 840 core cycles | 837 (BLOCK_CYCLES read over SPI) | bench run fast_rate, 28493c5 |
| Latency, ADC pin to DAC pin | at most 26 us | 22.563 us (delay ramp 0), 24.501 us (maximum delay of 31 samples) | bench runs workload and max_delay, 28493c5 |
| Core utilization at the start | 56%, square core | 56%, core 1602.7 um, die 2328.5 um; 57.2% after placement | run 02, d94a807 |
| Setup and hold, every mode and corner | met | not yet judged on a routed layout | open |
| Clock insertion / skew | 3.5 ns; 0.6 ns core_clk, 0.5 ns rx_clk | not yet measured on the final tree | open |
| ADC lane slack, DAC edge offset | 0.8 ns each side; -0.5 to +1.5 ns | not yet measured on the routed database | open |
| Static IR drop | at most 3% per rail | not yet measured by sign-off | open |
| DRC, LVS | clean, no waivers | not yet run | open |

## Using it

The tools that the build needs are the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for the
checks and pictures, Verilator, the IHP SG13G2 kit under `$PDK_ROOT` (default `/opt/pdk`), and
the `signoff` command, which is this project's sign-off: only its SIGNOFF PASS counts as signed
off.

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs the sign-off command's function checks (configuration lock, design, testbench and
mutants), synthesis and the flow through detailed placement with the floorplan check
(`make check-floorplan`), the equivalence check of the placed netlist against the RTL, and the
sign-off command's early run on the placed DEF.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `clock`, `global_route` | one stage of the flow each, from the database of the stage before; a stage reruns only when the content of its inputs changes |
| `make bench`, `make bench-sim` | every testbench run in Verilator, and in the four-state simulator |
| `make model-check` | the reference model alone against a DFT and a learned feedback path |
| `make lane-table`, `make clock-report` | per-lane ADC and DAC windows, clock insertion and skew, at both corners |
| `make scan-shift`, `make xcheck` | scan shift simulation of the stitched netlist, four-state reset simulation |
| `make pictures` | layout pictures of the placed design |

`build/` holds every result. Make it a link to a folder outside the checkout before a long run
(`ln -s /var/cache/maewo/build build`).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module a file, with wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| tb/ | top-level testbench and the bit-accurate reference model |
| constraints/ | SDC for the functional and shift modes |
| flow/ | the Tcl flow library: setup, floorplan, scan, power grid, placement, clock tree, routing, ECO |
| scripts/ | floorplan check, lane table, clock report, scan shift and reset simulations |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface, integration notes, design review table |
| runs/ | run table and records |
| tools/ | tool commands, versions and which tool runs each step |

## Open items

- Detailed routing, antenna repair, fill, seal ring, GDS and the full sign-off run in both
  modes.
- The per-lane table and the clock report on the routed database (`signoff/pending`).
- Coverage in CI.
- RTL freeze.

## Known limitations

- At 12-bit rails the forward transform saturates on band-limited noise above about -16 dBFS.
  The testbench drives about -23 dBFS with both channels present.
- The DAC launch registers have no reset by design (they are zeroed synchronously). The
  four-state simulations start them at random two-state values, a listed exception of the
  reset check.
