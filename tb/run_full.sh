#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/full
mkdir -p "$out"
jobs=${JOBS:-8}

# BUILD ONCE
make -C tb --no-print-directory verilator DUT=rtl || { echo "run_full: the verilator build failed"; exit 1; }
make -C model --no-print-directory -s || { echo "run_full: the model build failed"; exit 1; }
cases=$( (python3 -c "import sys; sys.path.insert(0, 'tools'); import make_stimulus; print('\n'.join(make_stimulus.CASES))" &&
         python3 tb/linerate_stimulus.py --list) | sort | tr '\n' ' ')
[ -n "$cases" ] || { echo "run_full: no cases"; exit 1; }

# CASES SIDE BY SIDE
run_one() {
  local name=$1 start=$SECONDS
  bash tb/run_case.sh "$name" --sim verilator --scale full > "build/full/$name.log" 2>&1
  echo "$name $? $((SECONDS - start))" >> build/full/results.txt
}
export -f run_one
rm -f "$out/results.txt"
printf '%s\n' $cases | xargs -P "$jobs" -I{} bash -c 'run_one {}'

# SUMMARY
passed=0
failed=0
printf '%-24s %-6s %8s  %s\n' case result seconds "judge, latency, occupancy, read waits" > "$out/summary.txt"
for name in $cases; do
  line=$(grep "^$name " "$out/results.txt")
  status=$(echo "$line" | cut -d' ' -f2)
  seconds=$(echo "$line" | cut -d' ' -f3)
  detail=$(grep -hE '^[0-9]+ passed, [0-9]+ failed$|^latency:|^occupancy: data|^read waits: data' "$out/$name.log" | tr '\n' ';')
  # The read wait checks are bound into every case, so a log without their
  # line means they did not run.
  grep -q '^read waits: data' "$out/$name.log" || { status=missing; detail="$detail no read waits line;"; }
  if [ "$status" = 0 ]; then result=pass; passed=$((passed + 1)); else result=FAIL; failed=$((failed + 1)); fi
  printf '%-24s %-6s %8s  %s\n' "$name" "$result" "${seconds:-?}" "$detail" >> "$out/summary.txt"
done
cat "$out/summary.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
