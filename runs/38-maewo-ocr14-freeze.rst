Run 38: maewo_ocr14 at RTL freeze, sign-off with the testbench at 14 bits
=========================================================================

Run 37 left only the testbench's 12-bit expectations open on maewo_ocr14. The testbench now takes
each level's ID, scales its bypass and saturation cases to the rail, and at 14 bits runs the
derivative's own cases inside the saturation run (commit 9af8d99). This run is
``make LEVEL=maewo_ocr14 signoff THREADS=6`` at that commit, on the layout of run 37, which the
keyed stages left as it was (the testbench is no input of the layout). Its RTL is the frozen one.

::

    PASS  bench        15 of 15 items passed, 892 s
    PASS  coverage     7 of 7 items passed, 991 s
    PASS  gatesim      24 of 24 items passed, 1109 s
    PASS  drc          3 of 3 items passed, 1161 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  lvs          25 of 25 items passed, 1359 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN maewo_ocr14 (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but record, whose pending row stood until the figures file has a row for the
level. Coverage is 99.144% of lines (1,505 of 1,518) and 99.356% of branches, and the mutant
draw caught 27 of 30 and 18 of 20. The five survivors are those of release 3.0 (README, its
weaknesses): a bit of the self-test controller's fail trail, delay64_ram's read-start constant,
the ADC FIFO synchronizer without its reset, and two collar gate enables. Every bench run passes
on the synthesized and the final netlist from three random starts and all ones.

The new cases of the saturation run at 14 bits print, on the RTL:

* a carrier 3 dB under the new level, 9 dB over the old one, and noise at -15 dBFS rms per rail,
  with no STATUS bit set, no ADC sample clipped and the output equal to the model's;
* noise at -10 dBFS, which clips ADC samples and sets no engine bit, and a carrier 1 dB over the
  level, which sets RX_SAT alone;
* kept output words of 2047 and -2048, which pass, and of 2048 and -2049, which set OUT_SAT, on
  both rails, a word of 2300 at a position that is not kept, which sets nothing, and noise at
  GAIN 1023, whose 42 clamped samples equal the model's.

The testbench named maewo_ocr14's noise level as -13.0 dBFS in this run, the level before the
level table moved to Gaussian noise. Commit 4f63a08 renames it to the specification's -14.0 dBFS
and keeps the same inputs (-15 and -10 dBFS), so the cases are unchanged.

The figures equal run 37's: setup +0.238 ns, hold +0.056 ns, 70.15 mW, IR drop 0.33%, block time
837 cycles, latency 22.563 us in the workload and 24.501 us in max_delay. The project's scan
shift, four-state reset, lane table, clock report and floorplan check passed again, each failing
on its bad input. The layout picture is that of run 37.
