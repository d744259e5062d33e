#!/usr/bin/env bash
# Four-state reset check: scripts/xcheck.sh [--bad-input | --rtl] NETLIST
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
mode=netlist
case "${1:-}" in
  --bad-input) mode=bad_input; shift ;;
  --rtl) mode=rtl; shift ;;
esac
netlist=${1:-}
build=${CHECK_BUILD:-$root/build/testsim}/xcheck_$mode
rm -rf "$build"
mkdir -p "$build"

fail() {
  echo "xcheck FAIL: $*"
  exit 1
}

for variable in CHECK_SIM CHECK_SIM_TOP CHECK_SIM_RANDOM CHECK_SIM_RANDOM_SCOPE CHECK_SIM_RANDOM_MODULE; do
  [ -n "${!variable:-}" ] || fail "$variable not set, run it through make"
done
[ -f "$netlist" ] || fail "no netlist '$netlist'"
echo "netlist $netlist"

# The control registers to watch are those the netlist gives a reset pin,
# plus the launch controls and the clock gates. The 16 DAC launch registers
# have no reset by design, since an asynchronous clear would move a DAC lane
# outside its window, and are zeroed synchronously. They are the only
# registers that start at random two-state values, as in silicon.
if [ $mode = rtl ]; then
  python3 "$root/tests/xcheck/watch_list.py" "$netlist" "$build/watch.svh" --rtl || fail "no watch list"
  sources=${RTL_FILES:-}
  [ -n "$sources" ] || fail "RTL_FILES not set"
  sources=$(for file in $sources; do echo "$root/$file"; done)
  random_start="$CHECK_SIM_RANDOM $CHECK_SIM_RANDOM_MODULE ddr_out"
  echo "random start: the registers of module ddr_out"
else
  python3 "$root/tests/xcheck/watch_list.py" "$netlist" "$build/watch.svh" --random-scopes "$build/random.txt" \
    || fail "no watch list"
  sources=$netlist
  random_start=$CHECK_SIM_RANDOM
  while read -r scope; do
    random_start="$random_start $CHECK_SIM_RANDOM_SCOPE $scope"
  done < "$build/random.txt"
  echo "random start: $(wc -l < "$build/random.txt") DAC launch registers"
fi

run() {
  local name=$1
  shift
  timeout 600 $CHECK_SIM -F "$root/tests/scan/gate_models.f" -I "$build" $random_start "$@" \
    "$root/tests/xcheck/xcheck_tb.sv" $CHECK_SIM_TOP xcheck_tb > "$build/$name.log" 2>&1
  local status=$?
  grep -E '^(xcheck|checked|dac_clk|SPI)' "$build/$name.log" | sed "s/^/$name: /"
  grep -E '^(ERROR|FATAL)' "$build/$name.log" | head -12 | sed "s/^/$name: /"
  [ $status = 124 ] && echo "$name: timed out"
  grep -q '^checked' "$build/$name.log" || tail -n 3 "$build/$name.log" | sed "s/^/$name: /"
  [ $status = 0 ] && grep -q '^xcheck PASS' "$build/$name.log"
}

# Bad inputs: the reset pin of one register tied off. SCRATCH shows only
# inside, CONTROL also at the pins.
if [ $mode = bad_input ]; then
  detected=0
  for register in "u_spi_regs.scratch[0]" "u_spi_regs.control[0]"; do
    name=no_reset_$(echo "$register" | tr -c 'A-Za-z0-9_\n' '_')
    python3 "$root/tests/xcheck/drop_reset.py" "$netlist" "$build/$name.v" --register "$register" \
      || fail "bad input not written"
    if run "$name" "$build/$name.v"; then
      echo "$name: not detected"
    elif grep -qF ": $register unknown at" "$build/$name.log"; then
      detected=$((detected + 1))
    fi
  done
  if [ $detected = 2 ] && grep -q 'ERROR: .*spi_miso unknown' "$build/no_reset_u_spi_regs_control_0_.log"; then
    echo "xcheck: bad inputs detected"
    exit 0
  fi
  fail "bad inputs not detected, logs in $build"
fi

run "$mode" $sources || fail "logs in $build"
echo "xcheck PASS ($mode)"
