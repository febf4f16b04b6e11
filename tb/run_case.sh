#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CASE_DIR:-$root/build/tb}

if [ $# -lt 1 ] || [[ $1 == -* ]]; then
  echo "usage: tb/run_case.sh CASE [--sim verilator|icarus] [--scale ci|full] [--seed N]" >&2
  exit 2
fi
case_name=$1
shift
sim=verilator
scale=ci
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --sim)   sim=$2; shift 2 ;;
    --scale) scale=$2; shift 2 ;;
    --seed)  seed=$2; shift 2 ;;
    *) echo "run_case: unknown option $1" >&2; exit 2 ;;
  esac
done
case $sim in verilator|icarus) ;; *) echo "run_case: --sim must be verilator or icarus" >&2; exit 2 ;; esac
case $scale in ci|full) ;; *) echo "run_case: --scale must be ci or full" >&2; exit 2 ;; esac

generator=$root/tools/make_stimulus.py
host_generator=$root/tb/linerate_stimulus.py
judge=${JUDGE:-$root/build/model_cc/judge}
for file in "$generator" "$host_generator"; do
  if [ ! -f "$file" ]; then
    echo "run_case: FAIL, $file does not exist, so there is no stimulus" >&2
    exit 2
  fi
done
host_cases=$(python3 "$host_generator" --list) || { echo "run_case: FAIL, linerate_stimulus.py cannot list its cases" >&2; exit 2; }
if [ -z "${JUDGE:-}" ] && [ -f "$root/model/Makefile" ]; then
  make -C "$root/model" --no-print-directory "$judge" > /dev/null || { echo "run_case: FAIL, the model build failed" >&2; exit 2; }
fi
if [ ! -x "$judge" ]; then
  echo "run_case: FAIL, the reference model $judge does not exist or is not executable" >&2
  exit 2
fi

# DUT=loopback runs the stand-in, which the model must reject.
dut=${DUT:-rtl}
mkdir -p "$build"
stimulus=$build/$case_name.stim
trace=$build/$case_name.trace
log=$build/$case_name.$sim.log
rm -f "$stimulus" "$trace"

# The host path cases come from tb/linerate_stimulus.py. A case committed
# under tests/cases runs from that file, which must still be what the
# generator writes for seed 1 at ci scale.
committed=$root/tests/cases/$case_name.stim
if grep -qx "$case_name" <<< "$host_cases"; then
  if [ -f "$committed" ]; then
    python3 "$host_generator" "$stimulus.generated" --case "$case_name" --seed 1 --scale ci || exit 1
    if ! cmp -s "$stimulus.generated" "$committed"; then
      echo "run_case: FAIL, $committed is not what tb/linerate_stimulus.py writes for it now" >&2
      exit 1
    fi
    cp "$committed" "$stimulus"
  elif ! python3 "$host_generator" "$stimulus" --case "$case_name" --seed "$seed" --scale "$scale"; then
    echo "run_case: FAIL, linerate_stimulus.py failed for $case_name" >&2
    exit 1
  fi
elif ! python3 "$generator" "$case_name" "$seed" --scale "$scale" --out "$stimulus"; then
  echo "run_case: FAIL, make_stimulus.py failed for $case_name" >&2
  exit 1
fi
if [ ! -s "$stimulus" ]; then
  echo "run_case: FAIL, make_stimulus.py wrote no $stimulus" >&2
  exit 1
fi

make -C "$root/tb" --no-print-directory "$sim" DUT="$dut" || { echo "run_case: FAIL, the $sim build failed" >&2; exit 1; }

bench=0
make -C "$root/tb" --no-print-directory run SIM="$sim" DUT="$dut" SEED="$seed" STIM="$stimulus" TRACE="$trace" \
  2>&1 | tee "$log" || bench=1
if [ ! -f "$trace" ] || ! grep -q '^done ' "$trace"; then
  echo "run_case: the trace has no done line" >&2
  bench=1
fi
if [ -f "$trace" ] && grep -q '^error ' "$trace"; then
  echo "run_case: the testbench reported errors:" >&2
  grep '^error ' "$trace" | head -20 >&2
  bench=1
fi

judged=0
if [ -f "$trace" ]; then
  "$judge" "$stimulus" "$trace" || judged=1
else
  judged=1
fi

if [ $bench -ne 0 ] || [ $judged -ne 0 ]; then
  echo "run_case: FAIL $case_name (testbench $bench, model $judged)"
  exit 1
fi
echo "run_case: PASS $case_name"
