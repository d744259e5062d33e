#!/bin/sh
# Canceller unit test: golden vectors, then the Verilator testbench
# usage: run.sh [WIDTH] [+plusarg | generator option ...]
set -e
width=${1:-14}
if [ $# -gt 0 ]; then shift; fi
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/canceller}/unit_w$width
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

generator_options=""
plusargs=""
for word in "$@"; do
  case "$word" in
    +*) plusargs="$plusargs $word" ;;
    *) generator_options="$generator_options $word" ;;
  esac
done

mkdir -p "$work"
printf '%s\n' '`verilator_config' 'lint_off -rule WIDTHTRUNC -file "*/sg13g2_sram/*"' > "$work/kit_models.vlt"
python3 "$root/tests/unit/canceller/canceller_golden.py" --width "$width" --out "$work/vectors" $generator_options

# The wrappers load the read register's bits above the function's width on the self-test's
# gated clock, which Verilator reports as two clocks driving one signal.
verilator --binary --timing -DFUNCTIONAL -j 2 --Mdir "$work/obj" \
  --top-module canceller_tb -GW="$width" \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN "$work/kit_models.vlt" \
  "$root/rtl/ocr_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/mbist_collar.sv" \
  "$root/rtl/sram_2p_256x32.sv" \
  "$root/rtl/sram_2p_256x16.sv" \
  "$root/rtl/fft_twiddle_rom.sv" \
  "$root/rtl/fft_twiddle_mult.sv" \
  "$root/rtl/canceller.sv" \
  "$root/tests/unit/canceller/canceller_tb.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

# Registers and macro outputs start random, so that RAM data that is never read cannot pass
# for zero.
"$work/obj/Vcanceller_tb" +vectors="$work/vectors" +verilator+rand+reset+2 +verilator+seed+1 $plusargs
