#!/bin/sh
# Core datapath unit test: line rate, fast rate, and a datapath reset in mid-traffic
# usage: run.sh [plusargs], for example +blocks=60 +phase=5000
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/core}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$work"
verilator --binary --timing --assert -DFUNCTIONAL -j 2 --Mdir "$work/obj" \
  --top-module ocr_core_tb -o ocr_core_tb \
  -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL \
  "$root/rtl/ocr_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/mbist_collar.sv" \
  "$root/rtl/sram_2p_256x32.sv" \
  "$root/rtl/sram_2p_256x16.sv" \
  "$root/rtl/sram_1p_512x32.sv" \
  "$root"/rtl/fft_*.sv \
  "$root"/rtl/canceller*.sv \
  "$root/rtl/sequencer.sv" \
  "$root/rtl/framer.sv" \
  "$root/rtl/ocr_core.sv" \
  "$root/tests/unit/core/ocr_core_tb.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

status=0
"$work/obj/ocr_core_tb" "$@" | tee "$work/line.log"
grep -q "^PASS" "$work/line.log" || status=1
"$work/obj/ocr_core_tb" +fast "$@" | tee "$work/fast.log"
grep -q "^PASS" "$work/fast.log" || status=1
"$work/obj/ocr_core_tb" +reset_at=6 "$@" | tee "$work/reset.log"
grep -q "^PASS" "$work/reset.log" || status=1
exit $status
