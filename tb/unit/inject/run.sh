#!/usr/bin/env bash
# Lints the inject path, builds its unit testbench in Verilator, runs every test and every planted fault.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/inject/unit"
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

rtl="rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv rtl/common/ram_sdp.sv rtl/host/inject_path.sv"
seed=${SEED:-1}
jobs=${JOBS:-2}
passed=0
failed=0
misses=()

result() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1)); echo "pass  $2"
  else
    failed=$((failed + 1)); misses+=("$2"); echo "FAIL  $2"
  fi
}

# LINT AND ICARUS
verilator --lint-only -Wall tb/unit/inject/lint.vlt $rtl --top-module inject_path > "$out/lint.log" 2>&1
result $? "verilator -Wall inject_path"
iverilog -g2012 -o "$out/icarus.vvp" $rtl > "$out/icarus.log" 2>&1
result $? "iverilog -g2012 compile"

# BUILD
build() {
  local dir=$1 threads=$2
  shift 2
  rm -rf "${out:?}/$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_inject \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out/$dir" -o tb_inject -j "$threads" "$@" tb/unit/inject/tb_inject.sv > "$out/$dir.log" 2>&1
}

if ! build obj "${VERILATOR_JOBS:-2}" $rtl; then
  tail -30 "$out/obj.log"
  result 1 "testbench build"
  echo "$passed passed, $failed failed"
  exit 1
fi

# PLANTED RTL FAULTS
# Each is a copy of inject_path.sv with one change, and names the test that
# runs it and the check that must catch it.
rtl_plants=(
  "admit_count lengths admit_count s/assign host_admit_count = 5'((chain_bytes + 12'd63) >> 6);/assign host_admit_count = 5'((chain_bytes + 12'd64) >> 6);/"
  "no_fcs_place lengths link_last s/assign chain_bytes = 12'(frame.length) + 12'd4;/assign chain_bytes = 12'(frame.length);/"
  "pad_kept lengths word_data s/lane_data\[8\*b +: 8\] = 8'd0;/lane_data[8*b +: 8] = lane_data[8*b +: 8];/"
  "always_partial lengths word_partial s/chain_bytes\[4:0\] != 5'd0;/1'b1;/"
  "word_zero lengths word_written s/assign host_write_word    = word_index\[0\];/assign host_write_word    = 1'b0;/"
  "next_link_last lengths link_next s/: link_next(new_chunk);/: link_last(STATUS_GOOD, 6'd0);/"
  "head_shifted lengths chunk_owner s/        chunk      <= alloc_chunk;/        chunk      <= alloc_chunk + 1'b1;/"
  "head_last lengths descriptor s/host_desc.head       = head_chunk;/host_desc.head       = chunk;/"
  "link_early lengths link_after_words s/if (host_write_done \&\& word_index == last_word)/if (word_index == last_word)/"
  "write_dropped lengths hold s/host_write_valid   <= state_next == H_WRITE;/host_write_valid   <= state_next == H_WRITE \&\& state != H_WRITE;/"
  "write_dropped lengths completion"
  "short_accepted lengths refusal s/>= 11'(INJECT_MIN_BYTES)/>= 11'(INJECT_MIN_BYTES - 1)/"
  "long_accepted lengths refusal s/<= 11'(INJECT_MAX_BYTES)/<= 11'(INJECT_MAX_BYTES + 1)/"
  "reset_bit_ignored room refusal s/ || host_path_reset_seen//"
  "room_plus_one room refusal s/(RING_W+1)'(offered_words) > ring_room/(RING_W+1)'(offered_words) > ring_room + 1'b1/"
  "fifo_overfilled room refusal s/ > ring_room || fifo_full$/ > ring_room/"
  "window_past_room room word_data s/\&\& (RING_W+1)'(window_index) < ring_room;/;/"
  "ring_kept room room s/ring_room <= ring_room + (ring_free ? (RING_W+1)'(ring_words) : '0)/ring_room <= ring_room/"
  "injected_port lengths injected_count s/NUM_PORTS'(1) << frame.port : '0;/NUM_PORTS'(1) : '0;/"
  "refused_port lengths refused_count s/NUM_PORTS'(1) << offered_port : '0;/NUM_PORTS'(1) : '0;/"
  "read_past collision ram_collision s/assign ring_read         = state == H_GATHER \&\& !lane\[3\] \&\& lane_valid;/assign ring_read         = state == H_GATHER \&\& !lane[3];/"
  "reset_kept reset reset s/      state              <= H_IDLE;/      state              <= state_next;/"
  "order_ignored stale stale s/if (ring_write \&\& window_index == expected_index)/if (ring_write)/"
  "discard_counted stale stale s/if (ring_write \&\& window_index == expected_index)/if (window_index == expected_index)/"
  "count_ignored stale stale s/ || broken || offered_words > expected_index;/ || broken;/"
  "count_kept_on_refusal stale stale s/if (core_reset || offered) begin/if (core_reset || accept) begin/"
  "count_kept_on_reset stale stale s/if (core_reset || offered) begin/if (offered) begin/"
  "restart_ignored restart restart s/if (ring_write \&\& window_index == '0) begin/if (1'b0) begin/"
  "admit_early lengths one_frame s/host_admit_request <= state_next == H_ADMIT;/host_admit_request <= state_next == H_ADMIT || state_next == H_DESCRIPTOR;/"
)
started=0
for line in "${rtl_plants[@]}"; do
  read -r fault test name change <<< "$line"
  [ -z "$change" ] && continue
  mkdir -p "$out/rtl_$fault"
  sed "$change" rtl/host/inject_path.sv > "$out/rtl_$fault/inject_path.sv"
  if cmp -s rtl/host/inject_path.sv "$out/rtl_$fault/inject_path.sv"; then
    echo "  the change of $fault did not apply" > "$out/obj_$fault.log"
    continue
  fi
  build "obj_$fault" 1 ${rtl/rtl\/host\/inject_path.sv/$out/rtl_$fault/inject_path.sv} &
  started=$((started + 1))
  [ $((started % jobs)) -eq 0 ] && wait
done
wait

# RUNS
tests=(lengths room reset collision stale restart)
{
  for test in "${tests[@]}"; do
    echo "$test obj +test=$test +verilator+seed+$seed"
  done
  for extra in 1 2; do
    echo "random_$extra obj +test=random +verilator+seed+$((seed * 100 + extra))"
  done
  for line in "${rtl_plants[@]}"; do
    read -r fault test name change <<< "$line"
    echo "rtl_$fault obj_$fault +test=$test +plant=rtl_$fault +verilator+seed+$seed"
  done
} | sort -u | xargs -P "$jobs" -L 1 bash -c \
  'name=$0; build=$1; shift; timeout 900 "'"$out"'/$build/tb_inject" "$@" > "'"$out"'/$name.log" 2>&1; echo $? > "'"$out"'/$name.status"'

# TESTS
passes() {
  local log="$out/$1.log"
  [ "$(cat "$out/$1.status" 2>/dev/null)" = 0 ] && grep -q '^RESULT .* PASS' "$log" && return 0
  grep -E '^(FAIL|RESULT)' "$log" 2>/dev/null | head -8
  return 1
}
for test in "${tests[@]}"; do
  passes "$test"
  result $? "test $test"
done
for extra in 1 2; do
  passes "random_$extra"
  result $? "test random seed $((seed * 100 + extra))"
done

# PLANTED FAULTS
# Each run must fail, and through the check named with it.
for line in "${rtl_plants[@]}"; do
  read -r fault test name change <<< "$line"
  log="$out/rtl_$fault.log"
  if grep -q '^RESULT .* FAIL' "$log" && grep -q "^planted fault caught by $name\$" "$log"; then
    result 0 "planted RTL fault $fault caught by $name"
  else
    grep -E "did not apply|%Error" "$out/obj_$fault.log" 2>/dev/null | head -5
    grep -E '^(RESULT|planted)' "$log" 2>/dev/null | head -5
    result 1 "planted RTL fault $fault caught by $name"
  fi
done

echo "$passed passed, $failed failed"
for miss in "${misses[@]}"; do
  echo "  missed: $miss"
done
[ "$failed" -eq 0 ]
