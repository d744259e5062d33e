#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist: scripts/scan_shift.sh [--bad-input] NETLIST CHAIN_REPORT
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bad_input=0
if [ "${1:-}" = "--bad-input" ]; then
  bad_input=1
  shift
fi
netlist=${1:-}
report=${2:-}
build=${CHECK_BUILD:-$root/build/testsim}/scan_shift
[ $bad_input = 1 ] && build=${build}_bad_input
rm -rf "$build"
mkdir -p "$build"

fail() {
  echo "scan shift FAIL: $*"
  exit 1
}

if [ -z "${CHECK_SIM:-}" ] || [ -z "${CHECK_SIM_TOP:-}" ]; then
  fail "no simulator command, run it through make"
fi
[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -f "$report" ] || fail "no chain report '$report'"
echo "netlist $netlist"
echo "chain report $report"

# Bad input: chain 1 cut and one flop of chain 2 bypassed. The expected
# lengths still come from the report, as they would for a netlist that no
# longer matches it.
trace=
if [ $bad_input = 1 ]; then
  python3 "$root/tests/scan/break_chains.py" "$netlist" "$report" "$build/broken.v" --cut 1 --bypass 2 --bist-enable \
    || fail "bad input not written"
  netlist=$build/broken.v
  trace=--report-order
  if python3 "$root/tests/scan/chains.py" "$report" "$netlist" > /dev/null 2> "$build/trace.log"; then
    echo "bad input: the netlist trace finds no fault"
    trace_found=0
  else
    grep '^chains:' "$build/trace.log"
    trace_found=1
  fi
fi

# Two tester timings. With scan_in changed 5 ns after the rising edge a chain
# led by falling-edge flops delivers a bit one cycle before its flop count,
# with scan_in changed after the falling edge it takes exactly its flop count.
# The second run also holds rst_n low, which shift mode must ignore.
passed=0
detected=0
for timing in "5 28" "25 35 +reset_low"; do
  set -- $timing
  name=input_${1}ns
  if ! lengths=$(python3 "$root/tests/scan/chains.py" $trace "$report" "$netlist" \
      --input-ns "$1" --strobe-ns "$2" 2> "$build/$name.chains.log"); then
    cat "$build/$name.chains.log"
    fail "the netlist's chains do not match the report or do not shift on core_clk"
  fi
  [ $1 = 5 ] && sed 's/^/  /' "$build/$name.chains.log"

  timeout 300 $CHECK_SIM -F "$root/tests/scan/gate_models.f" "$netlist" "$root/tests/scan/bist_off_monitor.sv" "$root/tests/scan/scan_shift_tb.sv" \
    $CHECK_SIM_TOP scan_shift_tb $lengths +input_ns=$1 +strobe_ns=$2 ${3:-} > "$build/$name.log" 2>&1
  status=$?
  grep -E '^(chain [0-9]|ERROR|FATAL|scan shift|BIST enable)' "$build/$name.log" | sed "s/^/$name: /"
  [ $status = 124 ] && echo "$name: timed out"
  grep -q '^chain [0-9]' "$build/$name.log" || tail -n 3 "$build/$name.log" | sed "s/^/$name: /"
  if [ $status -eq 0 ] && grep -q '^scan shift PASS' "$build/$name.log"; then
    passed=$((passed + 1))
  elif [ $status -ne 124 ] \
      && grep -q 'chain 0 pass' "$build/$name.log" && grep -q 'chain 1 FAIL' "$build/$name.log" \
      && grep -q 'chain 2 FAIL: the pattern arrives after' "$build/$name.log" && grep -q 'chain 3 pass' "$build/$name.log" \
      && grep -q 'BIST enables FAIL: [1-9][0-9]* of' "$build/$name.log"; then
    detected=$((detected + 1))
  fi
done

if [ $bad_input = 1 ]; then
  if [ $detected = 2 ] && [ $trace_found = 1 ]; then
    echo "scan shift: bad input detected, chains 1 and 2 fail at both timings and in the trace, and a BIST enable driven in shift fails"
    exit 0
  fi
  fail "bad input not detected, logs in $build"
fi
[ $passed = 2 ] || fail "logs in $build"
echo "scan shift PASS"
