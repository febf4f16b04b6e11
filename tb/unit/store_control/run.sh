#!/usr/bin/env bash
# Lints the chunk store, runs its unit testbench and shows every check failing on a planted fault.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/store_control"
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

passed=0
failed=0
misses=()

result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    misses+=("$1")
    echo "FAIL $1 (log: $3)"
  fi
}

store="rtl/store/secded_pkg.sv rtl/store/secded_encode.sv rtl/store/secded_decode.sv rtl/store/buffer_block.sv rtl/store/buffer_array.sv"
store+=" rtl/store/store_round_robin.sv rtl/store/store_pointer_table.sv rtl/store/store_write_path.sv"
store+=" rtl/store/store_link_table.sv rtl/store/store_read_scheduler.sv rtl/store/chunk_store.sv"
common="rtl/common/ram_check_pkg.sv rtl/common/ram_sdp.sv"

# LINT
log="$out/lint.log"
verilator --lint-only -Wall tb/unit/store_control/lint.vlt rtl/common/router_pkg.sv $common $store \
  --top-module chunk_store > "$log" 2>&1
result "verilator -Wall chunk_store" $? "$log"

log="$out/lint_synthesis.log"
verilator --lint-only -Wall -DSYNTHESIS tb/unit/store_control/lint.vlt flow/ecp5_blackboxes.sv rtl/common/router_pkg.sv rtl/common/ram_sdp.sv \
  $store --top-module chunk_store > "$log" 2>&1
result "verilator -Wall chunk_store with SYNTHESIS" $? "$log"

# ICARUS
# Icarus 13 does not take the named assignment patterns of the link
# functions in router_pkg, so the store is compiled against a copy that
# writes them as concatenations.
sed -e "s/'{last: 1'b0, rest: {5'd0, next}}/{1'b0, 5'd0, next}/" \
    -e "s/'{last: 1'b1, rest: {7'd0, status, bytes_minus_one}}/{1'b1, 7'd0, status, bytes_minus_one}/" \
    rtl/common/router_pkg.sv > "$out/router_pkg_concatenated.sv"
log="$out/icarus.log"
iverilog -g2012 -s chunk_store -o "$out/icarus.vvp" "$out/router_pkg_concatenated.sv" $common $store > "$log" 2>&1
result "iverilog -g2012 chunk_store" $? "$log"

# BUILDS
# The clean design and one copy per planted RTL fault are built in parallel.
# The fault copies are compiled without optimization, which cuts their build
# to about a third and only slows the short runs that catch them.
build() {
  local name=$1 sources=$2 optimize=${3:-}
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/$name" -o tb_chunk_store \
    ${optimize:+-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"} \
    --top-module tb_chunk_store rtl/common/router_pkg.sv $common $sources tb/unit/store_control/tb_chunk_store.sv \
    > "$out/$name.build.log" 2>&1
}

rm -rf "$out/faults"
build clean "$store" &
while read -r name test check; do
  dir="$out/faults/$name"
  mkdir -p "$dir"
  cp rtl/store/*.sv "$dir/"
  if python3 tb/unit/store_control/faults.py apply "$name" "$dir" > "$dir/apply.log" 2>&1; then
    sources=""
    for source in $store; do sources+=" $dir/$(basename "$source")"; done
    build "faults/$name" "$sources" no &
  fi
  while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-7}" ]; do sleep 2; done
done < <(python3 tb/unit/store_control/faults.py list)
wait

if [ ! -x "$out/clean/tb_chunk_store" ]; then
  result "testbench build" 1 "$out/clean.build.log"
  echo "$passed passed, $failed failed"
  exit 1
fi

# TESTS
# A run passes only when it exits cleanly with its RESULT line.
run() {
  local binary=$1 log=$2
  shift 2
  timeout 900 "$binary" "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] && grep -q '^RESULT .* PASS' "$log"
}

seed=${SEED:-1}
rm -f "$out"/test_*.log
for test in random stress linerate contention ecc guard reset; do
  log="$out/test_$test.log"
  run "$out/clean/tb_chunk_store" "$log" +test=$test +verilator+seed+$seed
  result "test $test" $? "$log"
  grep '^STATS' "$log" | sed 's/^/    /'
done
for test in random stress linerate guard; do
  log="$out/test_${test}_fetch.log"
  run "$out/clean/tb_chunk_store" "$log" +test=$test +fetch +verilator+seed+$seed
  result "test $test, data reads on the fetch request" $? "$log"
  grep '^STATS' "$log" | sed 's/^/    /'
done

# PASSED LISTS
# fetch_stress keeps readers up to 30 cycles behind short frames, so fetches
# meet chunks among the last three closes and beyond them, partial last words
# are fetched open, and freed chunks are taken again at once and closed again
# within three closes. Its run must reach all four cases.
log="$out/test_fetch_stress.log"
run "$out/clean/tb_chunk_store" "$log" +test=fetch_stress +verilator+seed+$seed \
  && grep -Eq '^STATS .*third_close_grants [1-9].* partial_grants [1-9].* closed_full_word [1-9].* answers_beside_reclose [1-9]' "$log"
result "test fetch_stress, lagging fetches beside chunks closed again" $? "$log"
grep '^STATS' "$log" | sed 's/^/    /'
log="$out/check_passed_unique.log"
run "$out/clean/tb_chunk_store" "$log" +test=fetch_stress +passed_unique +verilator+seed+$seed
result "check passed_unique" $? "$log"
grep -m 1 '^FAIL check passed_unique' "$log" | sed 's/^/    /'
log="$out/check_passed_unique_no_reuse.log"
run "$out/clean/tb_chunk_store" "$log" +test=fetch_stress +passed_unique +reuse=0 +verilator+seed+$seed
result "check passed_unique with no chunk taken again at once" $? "$log"

for extra in 2 3 4; do
  log="$out/test_random_$extra.log"
  run "$out/clean/tb_chunk_store" "$log" +test=random +frames=100 +verilator+seed+$((seed * 100 + extra))
  result "test random, seed $((seed * 100 + extra))" $? "$log"
done

# WAIT FIGURES
# Worst values over all clean runs, to compare with the budgets.
python3 - "$out" <<'PYTHON' | tee "$out/waits.txt"
import glob
import re
import sys
worst = {}
for path in sorted(glob.glob(sys.argv[1] + "/test_*.log")):
    for line in open(path):
        if line.startswith("STATS"):
            for key, value in re.findall(r"(\w+) (-?\d+)", line):
                worst[key] = max(worst.get(key, -1), int(value))
for key in ("write_wait", "link_write_wait", "read_wait", "first_wait", "link_read_wait", "min_read_latency",
            "closed_latency", "progress_age", "guard_holds", "corrected", "uncorrectable"):
    print(f"worst {key}: {worst.get(key, 'missing')}")
PYTHON

# PLANTED FAULTS
# Every planted run is started first, up to JOBS at once, and judged after
# all have ended. A deliberately wrong expectation must fail its own check,
# and so must every planted RTL fault.
jobs=${JOBS:-6}
launch() {
  local log=$1
  shift
  rm -f "$log.status"
  { timeout 900 "$@" > "$log" 2>&1; echo $? > "$log.status"; } &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
}
caught() {
  local log=$1 check=$2
  [ -f "$log.status" ] && [ "$(cat "$log.status")" != 0 ] && grep -q "^FAIL check $check:" "$log"
}

bench_plants="data:random:data link:random:link_data chain:random:chain ecc_flags:ecc:ecc_flags
    ecc_used:ecc:ecc_inject_used progress:random:progress write_budget:stress:write_wait
    read_budget:stress:read_wait read_budget:random:link_read_wait first_budget:fetch_stress:first_read_wait
    link_budget:stress:link_write_wait return_timing:random:return_timing leak:random:leak
    frame_complete:random:frame_complete no_injection:ecc:ecc_coverage guard_off:guard:guard_coverage
    partial_bytes:fetch_stress:partial_bytes"
for item in $bench_plants; do
  IFS=: read -r name test check <<< "$item"
  launch "$out/plant_${name}_$check.log" "$out/clean/tb_chunk_store" +test=$test +plant=$name +verilator+seed+$seed
done
while read -r name test check; do
  dir="$out/faults/$name"
  rm -f "$dir/run.log.status"
  [ -x "$dir/tb_chunk_store" ] && launch "$dir/run.log" "$dir/tb_chunk_store" +test=$test +verilator+seed+$seed
done < <(python3 tb/unit/store_control/faults.py list)
wait

for item in $bench_plants; do
  IFS=: read -r name test check <<< "$item"
  log="$out/plant_${name}_$check.log"
  caught "$log" "$check"
  result "planted testbench fault $name fails $check" $? "$log"
done
while read -r name test check; do
  dir="$out/faults/$name"
  if [ ! -x "$dir/tb_chunk_store" ]; then
    result "planted RTL fault $name (not applied or not built)" 1 "$dir/apply.log"
    continue
  fi
  caught "$dir/run.log" "$check"
  result "planted RTL fault $name fails $check" $? "$dir/run.log"
done < <(python3 tb/unit/store_control/faults.py list)

# HOST WRITER AND PUNT FOLLOWER
# A testbench of its own drives the ninth buffer and link writer and the
# follower on reader place 8 beside busy port writers, the drain's two
# link readers and egress reads. In held_follower the follower's link reads
# wait 64 cycles and more on a slow writer, in held_drain those of the
# drain. Each planted RTL fault lets a new requester in beside a port,
# breaks the turns of place 8 or misroutes one of its grants or returns.
host_out="$out/host"
rm -rf "$host_out"
mkdir -p "$host_out"
build_host() {
  local name=$1 sources=$2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$host_out/$name" -o tb_store_host \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_store_host rtl/common/router_pkg.sv $common $sources tb/unit/store_control/tb_store_host.sv \
    > "$host_out/$name.build.log" 2>&1
}
build_host clean "$store"
for test in mixed busy_ports host_only held_follower held_drain; do
  log="$host_out/test_$test.log"
  run "$host_out/clean/tb_store_host" "$log" +test=$test +verilator+seed+$seed
  result "host test $test" $? "$log"
  grep '^STATS' "$log" | sed 's/^/    /'
done
for item in write_bound:busy_ports:port_write_wait link_bound:mixed:port_link_wait; do
  IFS=: read -r name test check <<< "$item"
  log="$host_out/plant_$name.log"
  timeout 900 "$host_out/clean/tb_store_host" +test=$test +plant=$name +verilator+seed+$seed > "$log" 2>&1
  echo $? > "$log.status"
  caught "$log" "$check"
  result "planted testbench fault $name fails $check" $? "$log"
done
while IFS='|' read -r name file test check line replacement; do
  dir="$host_out/faults/$name"
  mkdir -p "$dir"
  cp rtl/store/*.sv "$dir/"
  if ! python3 - "$dir/$file" "$line" "$replacement" <<'PYTHON'
import sys
path, line, replacement = sys.argv[1:4]
source = open(path).read()
if source.count(line) != 1:
    sys.exit("the line of the fault is not in the file exactly once")
open(path, "w").write(source.replace(line, replacement))
PYTHON
  then
    result 1 "planted RTL fault $name (not applied)" "$dir"
    continue
  fi
  sources=""
  for source in $store; do sources+=" $dir/$(basename "$source")"; done
  if ! build_host "faults/$name" "$sources"; then
    result 1 "planted RTL fault $name (not built)" "$host_out/faults/$name.build.log"
    continue
  fi
  log="$dir/run.log"
  timeout 900 "$host_out/faults/$name/tb_store_host" +test=$test +verilator+seed+$seed > "$log" 2>&1
  echo $? > "$log.status"
  caught "$log" "$check"
  result "planted RTL fault $name fails $check" $? "$log"
done <<'LIST'
host_write_beside_writer|store_write_path.sv|busy_ports|host_write_slot|      host_grant <= host_asked && !host_grant && (write_valid & ~grant) == '0;|      host_grant <= host_asked && !host_grant;
host_link_beside_writer|store_link_table.sv|busy_ports|host_link_slot|      host_grant <= host_asked && !host_grant && (link_valid & ~grant) == '0;|      host_grant <= host_asked && !host_grant;
grant_by_current_owner|chunk_store.sv|mixed|place_owner|  assign punt_read_grant = place_grant[DRAIN_READER] && eligible_owner;|  assign punt_read_grant = place_grant[DRAIN_READER] && punt_place;
returns_by_current_owner|chunk_store.sv|mixed|return_owner|    punt_granted <= eligible_owner;|    punt_granted <= punt_place;
no_switch_on_timeout|chunk_store.sv|held_follower|drain_wait|  assign place_expired = place_age == 4'(PLACE_HOLD - 1) && !owner_was_granted;|  assign place_expired = 1'b0;
no_switch_after_grant|chunk_store.sv|mixed|place_turn|  assign owner_granted = place_grant[DRAIN_READER] && eligible_owner == punt_place;|  assign owner_granted = 1'b0;
drain_keeps_held_place|chunk_store.sv|held_drain|follower_wait|  assign place_expired = place_age == 4'(PLACE_HOLD - 1) && !owner_was_granted;|  assign place_expired = punt_place && place_age == 4'(PLACE_HOLD - 1) && !owner_was_granted;
follower_first|chunk_store.sv|mixed|follower_first|      place_first[DRAIN_READER] = 1'b0;|      place_first[DRAIN_READER] = punt_read_valid;
host_done_early|store_write_path.sv|host_only|host_done|  assign host_write_done = ram_writer[NUM_PORTS] && !core_reset;|  assign host_write_done = coded_writer[NUM_PORTS] && !core_reset;
host_word_lost|store_write_path.sv|host_only|data|    host_accepted_data    <= host_grant ? host_write_data : '0;|    host_accepted_data    <= '0;
LIST

echo "$passed passed, $failed failed"
for miss in "${misses[@]}"; do
  echo "  missed: $miss"
done
[ "$failed" -eq 0 ]
