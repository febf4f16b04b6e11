#!/usr/bin/env bash
# Every check of a release from a clean checkout, with a summary at the end.
set -u
cd "$(dirname "$0")/.."
out=build/release
mkdir -p "$out"
rm -f "$out"/*.status

run_part() {
  local part=$1 start=$SECONDS status
  shift
  echo "release: $part started at $(date +%H:%M:%S)"
  make --no-print-directory "$@" "$part" > "$out/$part.log" 2>&1
  status=$?
  echo "$status $((SECONDS - start))" > "$out/$part.status"
  echo "release: $part ended with status $status after $((SECONDS - start)) s"
}

# SYNTHESIS
# The netlist and the reference model are built once before the parallel
# parts, which would otherwise each write them at the same time.
run_part synth
make --no-print-directory -s -C model > "$out/model.log" 2>&1

# PLACE AND ROUTE
# The four seeds run on four cores beside the simulations.
(
  run_part pnr-seeds
  run_part crossings
  run_part bitstream
) &
layout=$!

# NETLIST AND FOUR-STATE RUNS
# The netlist case has a folder of its own, because the CI checks play
# smoke_short too.
(
  CASE_DIR=$PWD/build/tb_netlist run_part netlist-sim
  run_part four-state
) &
gates=$!

# SIMULATION AND CI
run_part ci -j6
JOBS=6 run_part full-sim
JOBS=4 run_part coverage
wait "$layout" "$gates"

# SUMMARY
failed=0
summary=$out/summary.txt
echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ', with uncommitted changes')" > "$summary"
printf '%-12s %-6s %8s\n' part result seconds >> "$summary"
for part in synth ci full-sim coverage netlist-sim four-state pnr-seeds crossings bitstream; do
  if [ -f "$out/$part.status" ]; then
    read -r status seconds < "$out/$part.status"
  else
    status=missing
    seconds=-
  fi
  if [ "$status" = 0 ]; then result=pass; else result=FAIL; failed=$((failed + 1)); fi
  printf '%-12s %-6s %8s\n' "$part" "$result" "$seconds" >> "$summary"
done
cat "$summary"
if [ "$failed" -ne 0 ]; then
  echo "release: $failed part(s) failed or did not run; logs in $out"
  exit 1
fi
echo "release: every part passed"
