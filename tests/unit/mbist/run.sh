#!/usr/bin/env bash
# Memory self-test: reference model check, then the whole chip with faulty macro models
# usage: run.sh [bad-input | CASE...], RTL_DIR=path takes the RTL from another checkout.
# Exits 0 when every case passes, and in bad-input mode 1 when every case fails.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/mbist}
rtl=${RTL_DIR:-$root/rtl}
here=$root/tests/unit/mbist
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
jobs=${JOBS:-4}
mkdir -p "$work"

case_list=$root/tests/cases/mbist_faults.txt
selected=()
bad_input=0
if [ "${1:-}" = bad-input ]; then
  case_list=$root/tests/cases/mbist_wrong_expectation.txt
  bad_input=1
else
  selected=("$@")
fi

# reference model against results worked out by hand, and once against a wrong one
if ! verilator --binary -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module mbist_model_check \
    --Mdir "$work/model" "$root/tb/model/mbist_model_pkg.sv" "$here/mbist_model_check.sv" \
    > "$work/model.build.log" 2>&1; then
  grep -m 5 '%Error' "$work/model.build.log"
  echo "model check: build failed"
  exit 2
fi
"$work/model/Vmbist_model_check" > "$work/model.log" 2>&1
grep -E '^MODEL' "$work/model.log"
if ! grep -q '^MODEL PASS' "$work/model.log" || grep -q '^MODEL FAIL' "$work/model.log"; then
  echo "model check: FAIL"
  exit 2
fi
"$work/model/Vmbist_model_check" +bad_input > "$work/model.bad.log" 2>&1
if grep -q '^MODEL PASS' "$work/model.bad.log" || ! grep -q '^MODEL FAIL' "$work/model.bad.log"; then
  echo "model check: a wrong expectation was not detected"
  exit 2
fi
echo "model check: wrong expectation detected"

# Chip with the kit's cell and pad models and the bench's own SRAM models. Packages go first.
rtl_files=$(ls "$rtl"/*_pkg.sv; ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-ASSIGNIN -Wno-TIMESCALEMOD --timescale 1ps/1ps --top-module maewo_ocr_mbist_tb --Mdir "$work/obj" \
    $rtl_files \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$root/tb/model/mbist_model_pkg.sv" \
    "$here/sram_monitor_pkg.sv" \
    "$here/sram_fault_models.sv" \
    "$here/maewo_ocr_mbist_tb.sv" > "$work/build.log" 2>&1; then
  grep -m 10 '%Error' "$work/build.log"
  echo "bench: build failed, see $work/build.log"
  exit 2
fi
echo "bench: built from $rtl in $(( $(date +%s) - start )) s"

# One case a line: name, then plusargs. A case that places an access by a cycle that only a
# first run can measure prints RERUN with that cycle, and its second run decides.
mkdir -p "$work/cases"
rm -f "$work"/cases/*.log "$work"/cases/*.status
run_case() {
  name=$1
  shift
  log=$work/cases/$name.log
  timeout 300 "$work/obj/Vmaewo_ocr_mbist_tb" +case="$name" "$@" > "$log" 2>&1
  status=$?
  rerun=$(sed -n 's/^RERUN //p' "$log")
  if [ -n "$rerun" ]; then
    mv "$log" "$work/cases/$name.measure.log"
    timeout 300 "$work/obj/Vmaewo_ocr_mbist_tb" +case="$name" "$@" $rerun > "$log" 2>&1
    status=$?
  fi
  echo "$status" > "$work/cases/$name.status"
}
export -f run_case
export work

lines=$(grep -v -e '^#' -e '^[[:space:]]*$' "$case_list")
if [ ${#selected[@]} -gt 0 ]; then
  lines=$(echo "$lines" | awk -v names=" ${selected[*]} " 'index(names, " " $1 " ")')
fi
if [ -z "$lines" ]; then
  echo "no case to run"
  exit 2
fi
start=$(date +%s)
echo "$lines" | xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' run_case

passed=0
failed=0
for name in $(echo "$lines" | awk '{ print $1 }'); do
  log=$work/cases/$name.log
  status=$(cat "$work/cases/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ] && grep -q "^BENCH PASS: $name\$" "$log" && ! grep -q -e '^BENCH FAIL' -e '%Error' "$log"; then
    echo "$name: pass"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (exit $status)"
    grep -m 6 -e '^BENCH FAIL' -e '%Error' "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed 's/^FIGURE /  /'
done
echo "cases ran in $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"

# In bad-input mode every case must fail, and the script then exits 1.
if [ "$bad_input" = 1 ]; then
  if [ "$passed" -gt 0 ]; then
    echo "bad input: a wrong expectation passed"
    exit 3
  fi
  exit 1
fi
[ "$failed" = 0 ]
