#!/usr/bin/env bash
# Builds and runs the periphery unit benches with Verilator; each bench must pass and must fail on +bad_input
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/periphery/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Kit models are read as libraries and kept out of the lint.
cat > "$build/kit.vlt" <<'VLT'
`verilator_config
lint_off -file "*/ihp-sg13g2/libs.ref/*"
VLT

rtl="$root/rtl/ocr_pkg.sv $root/rtl/sync_2ff.sv $root/rtl/reset_sync.sv $root/rtl/clock_gate.sv
     $root/rtl/clock_inverter.sv $root/rtl/delay_line.sv $root/rtl/ddr_in.sv $root/rtl/ddr_out.sv $root/rtl/async_fifo.sv
     $root/rtl/rx_port.sv $root/rtl/spi_slave.sv $root/rtl/spi_regs.sv"
models="$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v $cells/sg13g2_stdcell/verilog/sg13g2_udp.v"

status=0
benches=${*:-rx_port_tb spi_regs_tb saturation_status_tb}

for bench in $benches; do
  echo "== $bench"
  if ! timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
      --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
      "$build/kit.vlt" $rtl $models "$root/tests/unit/periphery/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $build/$bench.build.log"
    status=1
    continue
  fi

  if timeout 300 "$build/$bench/$bench" +seed=1 > "$build/$bench.log" 2>&1; then
    grep -E "^$bench" "$build/$bench.log"
  else
    tail -n 5 "$build/$bench.log"
    echo "$bench: FAIL"
    status=1
  fi

  # the same bench with a corrupted input must report a failure
  if timeout 300 "$build/$bench/$bench" +bad_input > "$build/$bench.bad.log" 2>&1; then
    echo "$bench: bad input was not detected"
    status=1
  else
    grep -m 1 -E "Error|Fatal" "$build/$bench.bad.log"
    echo "$bench: bad input detected"
  fi
done

exit $status
