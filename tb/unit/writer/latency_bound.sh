#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/writer_latency_bound"
mkdir -p "$out"
cd "$root"

log="$out/build.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_writer_latency_bound \
     -Mdir "$out/obj" -o bound rtl/common/router_pkg.sv rtl/writer/chunk_writer.sv \
     tb/unit/writer/latency_bound.sv > "$log" 2>&1; then
  tail -20 "$log"
  echo "latency_bound: FAIL, the bench does not build (log: $log)"
  exit 1
fi

# One line per run; a run without its line fails the sweep.
sweep() {
  local previous=$1 length=$2 ihl=$3 step=$4 phase line
  shift 4
  for phase in $(seq 0 "$step" 12799); do
    line=$("$out/obj/bound" +previous="$previous" +length="$length" +ihl="$ihl" +phase="$phase" "$@" | grep '^bound ') || {
      echo "latency_bound: FAIL, no result for previous=$previous length=$length ihl=$ihl phase=$phase $*" >&2
      return 1
    }
    echo "$line"
  done
}

worst() {
  awk -v field="$1" '{ for (i = 2; i <= NF; i++) { split($i, kv, "="); v[kv[1]] = kv[2] }
                       if (v[field] > best) { best = v[field]; at = $0 } }
                     END { print best, "(" at ")" }'
}

results="$out/results.txt"
: > "$results"
status=0

# ISOLATED FRAMES
for frame in 64:5 64:10 65:5 82:15 95:15 96:5 1518:5 1518:15; do
  length=${frame%:*}
  ihl=${frame#*:}
  file="$out/isolated_${length}_$ihl.txt"
  sweep 0 "$length" "$ihl" 100 > "$file" || status=1
  echo "isolated, $length bytes: start point $(worst start_ns < "$file")" | tee -a "$results"
  echo "isolated, $length bytes, IHL $ihl: last header entry taken $(worst header_ns < "$file")" | tee -a "$results"
done

# BEHIND A FRAME AT THE MINIMUM GAP ON THE SAME PORT
for frame in 82:15 96:15; do
  length=${frame%:*}
  ihl=${frame#*:}
  file="$out/behind_${length}_$ihl.txt"
  : > "$file"
  for previous in $(seq 64 200) 256 512 1024 1518 1522; do
    sweep "$previous" "$length" "$ihl" 800 >> "$file" || status=1
  done
  for field in start_ns header_ns; do
    previous=$(worst "$field" < "$file" | sed -E 's/.*previous=([0-9]+).*/\1/')
    sweep "$previous" "$length" "$ihl" 100 >> "$file" || status=1
  done
  echo "behind a frame, $length bytes: start point $(worst start_ns < "$file")" | tee -a "$results"
  echo "behind a frame, $length bytes, IHL $ihl: last header entry taken $(worst header_ns < "$file")" | tee -a "$results"
done

# ADMISSION AND HEAD CHUNK SHARING SEVEN WAITS
# A writer that waits a cycles for admission waits at most 7 - a for its head
# chunk (specification, *Frames behind other frames*).
for frame in 82:15 96:15; do
  length=${frame%:*}
  ihl=${frame#*:}
  file="$out/shared_${length}_$ihl.txt"
  : > "$file"
  for previous in 64 65 66 96 97 128 129 1518; do
    for admit in $(seq 0 7); do
      sweep "$previous" "$length" "$ihl" 400 +admit_wait="$admit" +head_wait=$((7 - admit)) >> "$file" || status=1
    done
  done
  for field in start_ns header_ns; do
    previous=$(worst "$field" < "$file" | sed -E 's/.*previous=([0-9]+).*/\1/')
    for admit in $(seq 0 7); do
      sweep "$previous" "$length" "$ihl" 100 +admit_wait="$admit" +head_wait=$((7 - admit)) >> "$file" || status=1
    done
  done
  echo "behind a frame, shared admission and head chunk wait, $length bytes: start point $(worst start_ns < "$file")" | tee -a "$results"
  echo "behind a frame, shared admission and head chunk wait, $length bytes, IHL $ihl: last header entry taken $(worst header_ns < "$file")" | tee -a "$results"
done

exit $status
