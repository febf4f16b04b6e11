#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/freelist/unit"
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

rtl="rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv rtl/common/ram_sdp.sv rtl/freelist/free_list.sv"
seed=${SEED:-1}
passed=0
failed=0
misses=()

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $2"
  else
    failed=$((failed + 1))
    misses+=("$2")
    echo "FAIL  $2 (log: $3)"
  fi
}

# LINT AND ICARUS
log="$out/lint.log"
verilator --lint-only -Wall tb/unit/freelist/lint.vlt $rtl --top-module free_list > "$log" 2>&1
result $? "verilator -Wall free_list" "$log"

# Icarus 13 does not take the named assignment patterns of the link
# functions in router_pkg, so the unit is compiled against a copy that writes
# them as concatenations.
sed -e "s/'{last: 1'b0, rest: {5'd0, next}}/{1'b0, 5'd0, next}/" \
    -e "s/'{last: 1'b1, rest: {7'd0, status, bytes_minus_one}}/{1'b1, 7'd0, status, bytes_minus_one}/" \
    rtl/common/router_pkg.sv > "$out/router_pkg_concatenated.sv"
log="$out/icarus.log"
iverilog -g2012 -o "$out/icarus.vvp" "$out/router_pkg_concatenated.sv" rtl/common/ram_check_pkg.sv \
  rtl/common/ram_sdp.sv rtl/freelist/free_list.sv > "$log" 2>&1
result $? "iverilog -g2012 free_list, link functions of router_pkg as concatenations" "$log"

log="$out/synth_check.log"
yosys -q -l "$log" -p "read_slang -D SYNTHESIS $rtl --top free_list; synth_ecp5 -nowidelut -top free_list" \
  > /dev/null 2>&1
result $? "yosys read_slang and synth_ecp5 free_list" "$log"

# BUILD
log="$out/build.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${VERILATOR_JOBS:-2}" --top-module tb_free_list \
     -Mdir "$out/obj" -o tb_free_list tb/unit/freelist/lint.vlt $rtl tb/unit/freelist/tb_free_list.sv \
     > "$log" 2>&1; then
  result 1 "testbench build" "$log"
  echo "$passed passed, $failed failed"
  exit 1
fi

run() {
  local name=$1
  shift
  local log="$out/$name.log"
  timeout 1800 "$out/obj/tb_free_list" "$@" > "$log" 2>&1
  local status=$?
  grep -q '^RESULT .* PASS$' "$log" && [ $status -eq 0 ]
  result $? "test $name" "$log"
}

# TESTS
# drain_rate uses the store latencies the drain budget is derived from:
# grant one cycle after the request, link back three cycles after the grant.
for test in rebuild admission last_chunk frees drain_rate queue random reset host_admission host punt_drops; do
  run "$test" +test=$test +seed=$seed
done
for extra in 2 3; do
  run "random_seed$extra" +test=random +seed=$((seed * 100 + extra))
done
run "random_grant_delay2" +test=random +grant_delay=2 +seed=$((seed * 100 + 4))
# The scoreboard pipeline grants two cycles after the request. A single
# held request then gives at most one link read every three cycles.
run "drain_rate_grant_delay2" +test=drain_rate +grant_delay=2 +seed=$seed
run "drain_two_live_grant_delay2" +test=drain_two_live +grant_delay=2 +seed=$seed

# PLANTED FAULTS
# Each bad input must fail its run through the check named with it.
while read -r test plant check; do
  log="$out/plant_${test}_$plant.log"
  timeout 1800 "$out/obj/tb_free_list" +test=$test +plant=$plant +seed=$seed > "$log" 2>&1
  grep -q '^RESULT .* FAIL' "$log" && grep -q "^FAIL check $check:" "$log"
  result $? "planted $plant fails check $check" "$log"
done <<'LIST'
rebuild rebuild rebuild
rebuild collision collisions
admission admission admission
admission headroom admission
admission counts counts
random double_free allocation
random double_free census
frees frees frees
random wrong_link drain_read
drain_rate slow_store drain_rate
drain_two_live slow_store drain_rate
queue queue drain_queue
random leak no_leak
last_chunk last_chunk last_chunk
host admit_bound port_admit_wait
host_admission host_count counts
LIST

# PLANTED RTL FAULT
# A chain whose link request is held on one reader can be asked again on the
# other, so both readers name one chunk.
fault="$out/second_reader_same_chunk"
mkdir -p "$fault"
python3 - rtl/freelist/free_list.sv "$fault/free_list.sv" <<'PYTHON'
import sys
source = open(sys.argv[1]).read()
text = "      chain_ready[c] = chain_state[c] == CHAIN_WANT && chain_pause[c] == '0;"
if source.count(text) != 1:
    sys.exit("the line of the fault is not in the free list exactly once")
open(sys.argv[2], "w").write(source.replace(text,
    "      chain_ready[c] = (chain_state[c] == CHAIN_WANT || chain_state[c] == CHAIN_ASKED) && chain_pause[c] == '0;"))
PYTHON
log="$fault/run.log"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_free_list \
     -Mdir "$fault/obj" -o tb_free_list tb/unit/freelist/lint.vlt rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv \
     rtl/common/ram_sdp.sv "$fault/free_list.sv" tb/unit/freelist/tb_free_list.sv > "$fault/build.log" 2>&1; then
  timeout 1800 "$fault/obj/tb_free_list" +test=drain_rate +grant_delay=2 +seed=$seed > "$log" 2>&1
  grep -q '^RESULT .* FAIL' "$log" && grep -q "^FAIL check drain_distinct:" "$log"
  result $? "planted RTL fault second_reader_same_chunk fails check drain_distinct" "$log"
else
  result 1 "planted RTL fault second_reader_same_chunk (not built)" "$fault/build.log"
fi

# PLANTED RTL FAULTS OF THE HOST WRITER AND PUNT REQUESTERS
# Each lets a new requester in beside a port request, or reserves the
# wrong count, and must fail the named check.
while IFS='|' read -r name test check line replacement; do
  fault="$out/$name"
  mkdir -p "$fault"
  if ! python3 - rtl/freelist/free_list.sv "$fault/free_list.sv" "$line" "$replacement" <<'PYTHON'
import sys
source = open(sys.argv[1]).read()
if source.count(sys.argv[3]) != 1:
    sys.exit("the line of the fault is not in the free list exactly once")
open(sys.argv[2], "w").write(source.replace(sys.argv[3], sys.argv[4]))
PYTHON
  then
    result 1 "planted RTL fault $name (not applied)" "$fault"
    continue
  fi
  log="$fault/run.log"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_free_list \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       -Mdir "$fault/obj" -o tb_free_list tb/unit/freelist/lint.vlt rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv \
       rtl/common/ram_sdp.sv "$fault/free_list.sv" tb/unit/freelist/tb_free_list.sv > "$fault/build.log" 2>&1; then
    timeout 1800 "$fault/obj/tb_free_list" +test=$test +seed=$seed > "$log" 2>&1
    grep -q '^RESULT .* FAIL' "$log" && grep -q "^FAIL check $check:" "$log"
    result $? "planted RTL fault $name fails check $check" "$log"
  else
    result 1 "planted RTL fault $name (not built)" "$fault/build.log"
  fi
done <<'LIST'
host_alloc_beside_writer|host|host_allocation|  assign host_alloc_ready = chunk_ready && host_alloc_asked && alloc_valid == '0;|  assign host_alloc_ready = chunk_ready && host_alloc_asked;
host_admit_beside_writer|host|host_priority|                           && admit_candidate == '0;|                           ;
host_reserves_full|host_admission|counts|(host_admit ? host_amount : 5'd0)|(host_admit ? 5'(RESERVE_CHUNKS) : 5'd0)
punt_free_beside_others|host|frees|  assign punt_free_grant = punt_slot_free && free_ready_all && free_request == '0;|  assign punt_free_grant = punt_slot_free && free_ready_all;
punt_drop_beside_others|punt_drops|drain_read|      punt_pick    <= punt_slot_valid && !punt_taken && (slot_valid & ~slot_taken) == '0;|      punt_pick    <= punt_slot_valid && !punt_taken;
LIST

echo "$passed passed, $failed failed"
for miss in "${misses[@]}"; do
  echo "  missed: $miss"
done
[ "$failed" -eq 0 ]
