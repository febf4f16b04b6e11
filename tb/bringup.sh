#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb/bringup
cases=$root/tests/cases
sims="verilator icarus"
case "${1:-}" in
  "") ;;
  --sim) sims=${2:-both}; [ "$sims" = both ] && sims="verilator icarus" ;;
  *) echo "usage: tb/bringup.sh [--sim verilator|icarus|both]" >&2; exit 2 ;;
esac
mkdir -p "$out"

# The passing cases run on the stand-in first, then one planted fault per
# check of the bench, each of which must be caught.
passed=0
failed=0

note() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "bringup: ok    $2"
  else
    failed=$((failed + 1))
    echo "bringup: FAIL  $2"
  fi
}

bench() {
  local sim=$1 stimulus=$2 trace=$3
  shift 3
  if [ "$sim" = verilator ]; then
    "$root/build/tb/loopback/verilator/router_tb" +stim="$stimulus" +trace="$trace" +verilator+seed+1 +verilator+rand+reset+2 "$@" > "$trace.log" 2>&1
  else
    vvp -n "$root/build/tb/loopback/icarus/router_tb.vvp" +stim="$stimulus" +trace="$trace" "$@" > "$trace.log" 2>&1
  fi
}

# A planted fault passes when the bench exits non-zero with the expected
# error line in the trace.
expect_error() {
  local name=$1 pattern=$2 stimulus=$3
  shift 3
  local trace=$out/$name.trace
  if bench verilator "$stimulus" "$trace" "$@"; then
    note fail "$name: the bench passed"
  elif grep -q "$pattern" "$trace"; then
    note pass "$name: $(grep -m1 "$pattern" "$trace" | cut -c1-90)"
  else
    note fail "$name: no line matching '$pattern'"
  fi
}

for sim in $sims; do
  make -C "$root/tb" --no-print-directory "$sim" DUT=loopback > "$out/build.$sim.log" 2>&1 ||
    { note fail "$sim build (see $out/build.$sim.log)"; continue; }
  for name in tb_smoke tb_events; do
    trace=$out/$name.$sim.trace
    if bench "$sim" "$cases/$name.stim" "$trace" && python3 "$root/tb/loopback_check.py" "$cases/$name.stim" "$trace" > "$trace.check"; then
      note pass "$name on $sim: $(tail -1 "$trace.check")"
    else
      note fail "$name on $sim (see $trace.log and $trace.check)"
    fi
  done
  trace=$out/tb_bad_line.$sim.trace
  if ! bench "$sim" "$cases/tb_bad_line.stim" "$trace" && [ "$(grep -c '^error stimulus line' "$trace")" = 2 ]; then
    note pass "tb_bad_line on $sim: two unparsed lines rejected"
  else
    note fail "tb_bad_line on $sim"
  fi
done

# PLANTED FAULTS
make -C "$root/tb" --no-print-directory verilator DUT=loopback > /dev/null 2>&1
smoke=$cases/tb_smoke.stim

trace=$out/corrupt.trace
bench verilator "$smoke" "$trace" +loopback_corrupt_port=3 +loopback_corrupt_frame=1
if grep -q '^tx 3 [0-9]* bad ' "$trace" && ! python3 "$root/tb/loopback_check.py" "$smoke" "$trace" > "$trace.check"; then
  note pass "corrupted FCS: $(grep -m1 '^tx 3 [0-9]* bad' "$trace" | cut -c1-60)..."
else
  note fail "corrupted FCS was not reported bad"
fi

expect_error wrong_expect 'error read 0x0000 returned' "$cases/tb_wrong_expect.stim"
expect_error short_gap    'error tx 0 gap of'          "$smoke" +loopback_fault=gap
expect_error tx_er        'error tx 0 TX_ER'           "$smoke" +loopback_fault=txer
expect_error preamble     'error tx 0 preamble byte'   "$smoke" +loopback_fault=preamble
expect_error mdc_period   'error mdio 0 MDC period'    "$smoke" +loopback_fault=mdc
expect_error spi_status   'error spi status byte'      "$smoke" +loopback_fault=status
expect_error collision    'error 1 block RAM'          "$smoke" +loopback_fault=collision
expect_error timeout      '^error timeout'             "$smoke" +timeout_us=100

if make -C "$root/tb" --no-print-directory primitives > "$out/primitives.log" 2>&1; then
  note pass "primitive models: $(grep -c 'all checks passed' "$out/primitives.log") simulators"
else
  note fail "primitive models (see $out/primitives.log)"
fi
if ! make -C "$root/tb" --no-print-directory primitives PLUSARGS=+expect_clkop_ps=8001 > "$out/primitives_planted.log" 2>&1 &&
   grep -q 'CLKOP period' "$out/primitives_planted.log"; then
  note pass "primitive models with a wrong CLKOP period expected: caught"
else
  note fail "primitive models with a wrong CLKOP period expected"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
