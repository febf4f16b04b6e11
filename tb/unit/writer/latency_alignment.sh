#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/writer_latency_alignment"
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

# A start point past START_LIMIT_NS or a last IHL 15 header entry past
# HEADER_LIMIT_NS puts the first byte out after 2000 ns (specification,
# *First-byte latency*: 630.4 ns from the start point, 1014.4 ns from the
# header entry).
start_limit=${START_LIMIT_NS:-1369.6}
header_limit=${HEADER_LIMIT_NS:-985.6}
jobs=${JOBS:-4}
steps=${STEPS:-600}

log="$out/build.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O3 --top-module tb_writer_latency_alignment \
     -Mdir "$out/obj" -o alignment -j "$jobs" \
     rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv rtl/common/ram_sdp.sv \
     rtl/store/secded_pkg.sv rtl/store/secded_encode.sv rtl/store/store_round_robin.sv \
     rtl/store/store_write_path.sv rtl/store/store_link_table.sv rtl/freelist/free_list.sv \
     rtl/writer/chunk_writer.sv tb/unit/writer/latency_alignment.sv > "$log" 2>&1; then
  tail -20 "$log"
  echo "latency_alignment: FAIL, the bench does not build (log: $log)"
  exit 1
fi

results="$out/results.txt"
: > "$results"
status=0

judge() {
  local what=$1 line=$2 start header
  start=$(sed -nE 's/.* start_ns=([-0-9.]+) .*/\1/p' <<< "$line")
  header=$(sed -nE 's/.* header_ns=([-0-9.]+) .*/\1/p' <<< "$line")
  if [ -z "$start" ] || [ -z "$header" ]; then
    echo "FAIL  $what: no result"
    status=1
  elif awk -v s="$start" -v h="$header" -v sl="$start_limit" -v hl="$header_limit" 'BEGIN { exit !(s > sl || h > hl) }'; then
    echo "FAIL  $what: $line" | tee -a "$results"
    status=1
  else
    echo "PASS  $what: $line" | tee -a "$results"
  fi
}

# EVERY PORT IN STEP
# Port 7, last in every round robin after reset, gets a frame of 65 bytes and
# the timed frame at the minimum gap. Port p < 7 sends the same frames
# (7 - p) * spacing earlier.
for length in 82 96; do
  for spacing in 0 1 2 3 5 8 13; do
    file="$out/step_${length}_$spacing.txt"
    : > "$file"
    for port in $(seq 0 7); do
      awk -v p="$port" -v d="$spacing" -v l="$length" 'BEGIN {
            t = 1000.0 - d * (7 - p)
            n = split("65 " l " 65 " l, bytes, " ")
            for (k = 1; k <= n; k++) {
              if (p == 7 && k > 2) break
              printf "%d %.1f %d\n", p, t, bytes[k]
              t += 8 * (bytes[k] + 20)
            } }' >> "$file"
    done
    line=$("$out/obj/alignment" +stimulus="$file" +target=7 +ihl=15 | grep '^alignment ')
    judge "in step, $length bytes, ${spacing} ns apart" "$line"
  done
done

# SEARCHED ALIGNMENTS
# Hill climbs over the other ports' frame lengths, gaps and offsets, for the
# last and a middle port of the round robins.
for target in 7 3; do
  for length in 82 96; do
    for field in start_ns header_ns; do
      best="$out/best_${target}_${length}_$field.txt"
      summary=$(python3 tb/unit/writer/latency_alignment.py "$out/obj/alignment" --target "$target" \
                --length "$length" --ihl 15 --field "$field" --starts 16 --steps "$steps" --jobs "$jobs" \
                --seed $((target * 100 + length)) --write "$best" | grep '^best ') || {
        echo "FAIL  search, port $target, $length bytes, $field: no result"
        status=1
        continue
      }
      line=$("$out/obj/alignment" +stimulus="$best" +target="$target" +ihl=15 | grep '^alignment ')
      judge "search, port $target, $length bytes, $field" "$line"
    done
  done
done

exit $status
