#!/bin/sh
# Build and run the transform engine unit testbench for each rail width given (default 14 12 16)
# CORRUPT=1 flips one golden bit in each vector set, and both testbenches must then fail
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/engine/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
widths=${*:-14 12 16}

for width in $widths; do
  python3 "$root/tests/unit/fft_engine/gen_vectors.py" --width "$width" --seed "$width" \
    ${CORRUPT:+--corrupt} --output "$build/vectors_w$width"

  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --timescale 1ns/1ps -Wno-SPECIFYIGN -GW="$width" --top-module tb_fft_engine \
    --Mdir "$build/obj_w$width" -o tb_fft_engine \
    "$root/rtl/ocr_pkg.sv" "$root"/rtl/fft_*.sv "$root/rtl/sram_2p_256x32.sv" "$root/rtl/clock_gate.sv" "$root/rtl/mbist_collar.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$root/tests/unit/fft_engine/tb_fft_engine.sv" > "$build/verilator_w$width.log" 2>&1 \
    || { cat "$build/verilator_w$width.log"; exit 1; }

  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GW="$width" --top-module tb_fft_twiddle \
    --Mdir "$build/obj_twiddle_w$width" -o tb_fft_twiddle \
    "$root/rtl/ocr_pkg.sv" "$root/rtl/fft_twiddle_rom.sv" "$root/rtl/fft_twiddle_mult.sv" \
    "$root/tests/unit/fft_engine/tb_fft_twiddle.sv" > "$build/verilator_twiddle_w$width.log" 2>&1 \
    || { cat "$build/verilator_twiddle_w$width.log"; exit 1; }

  "$build/obj_twiddle_w$width/tb_fft_twiddle" +vectors="$build/vectors_w$width"
  "$build/obj_w$width/tb_fft_engine" +vectors="$build/vectors_w$width"
done
