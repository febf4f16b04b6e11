#!/usr/bin/env bash
# Lints the egress RTL, builds its unit testbench in Verilator, runs every test and every planted fault.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/egress/unit"
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

rtl="rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv rtl/common/ram_sdp.sv"
rtl+=" rtl/egress/nexthop_mac_table.sv rtl/egress/egress_port.sv"
seed=${SEED:-1}
jobs=${JOBS:-$(nproc)}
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
verilator --lint-only -Wall tb/unit/egress/lint.vlt $rtl --top-module egress_port > "$out/lint_port.log" 2>&1
result $? "verilator -Wall egress_port"
verilator --lint-only -Wall tb/unit/egress/lint.vlt $rtl --top-module nexthop_mac_table > "$out/lint_table.log" 2>&1
result $? "verilator -Wall nexthop_mac_table"
iverilog -g2012 -o "$out/icarus.vvp" $rtl > "$out/icarus.log" 2>&1
result $? "iverilog -g2012 compile"

# BUILD
# The C++ is compiled without optimization, which takes a third of the time
# of the default and leaves the runs short.
build() {
  local dir=$1 threads=$2
  shift 2
  rm -rf "${out:?}/$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_egress \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out/$dir" -o tb_egress -j "$threads" "$@" tb/unit/egress/tb_egress.sv > "$out/$dir.log" 2>&1
}

if ! build obj "${VERILATOR_JOBS:-0}" $rtl; then
  tail -30 "$out/obj.log"
  result 1 "testbench build"
  echo "$passed passed, $failed failed"
  exit 1
fi

# PLANTED RTL FAULTS
# Each is a copy of egress_port.sv with one change, built into a bench of
# its own, and names the test that runs it and the check that must catch it.
# The builds run side by side on one thread each.
rtl_plants=(
  "late_head_link idle head_link_ask s/(frame_state == F_START || frame_state == F_CHAIN) \&\& want_link/frame_state == F_CHAIN \&\& want_link/"
  "late_head_link idle word0_latency"
  "word0_before_link early head_after_link s/head_early <= writer_holds;/head_early <= 1'b1;/"
  "two_link_reads basic link_single s/want_link \&\& !link_pending;/want_link;/"
  "threshold_waits_link early word0_at_start s/head_early <= writer_holds;/head_early <= 1'b0;/"
  "start_waits_link early word0_at_start s/= !writer_holds || writer_words >= 6'(START_WORDS);/= (!writer_holds || writer_words >= 6'(START_WORDS)) \&\& chunk_known;/"
  "finish_with_fetch basic copy_end s/issue_done \&\& !fetch_busy \&\& (!retire_valid/issue_done \&\& (!retire_valid/"
  "record_never_cleared tags word0_after_left s/else if (!progress_valid\[w\] || progress_tag\[w\] != record_tag\[w\])/else if (1'b0)/"
  "record_place_ignored tags word0_after_left s/record_place\[frame_ingress\] == frame_place/1'b1/"
  "raw_recorded raw start_threshold s/assign record_enqueue = enqueue \&\& !in_desc.raw;/assign record_enqueue = enqueue;/"
  "raw_rewritten raw tx_bytes s/if (word_head \&\& !frame_raw \&\& word_entry < 3'd3)/if (word_head \&\& word_entry < 3'd3)/"
  "raw_mac_read raw raw_mac s/mac_request <= !queue_read_data\[STORED_W-1\];/mac_request <= 1'b1;/"
  "raw_drop_release raw bank_release s/drop_unreleased <= !in_desc.raw;/drop_unreleased <= 1'b1;/"
  "raw_held raw raw_start s/head_early <= writer_holds;/head_early <= writer_holds || frame_raw;/"
)
started=0
for line in "${rtl_plants[@]}"; do
  read -r fault test name change <<< "$line"
  [ -z "$change" ] && continue
  mkdir -p "$out/rtl_$fault"
  sed "$change" rtl/egress/egress_port.sv > "$out/rtl_$fault/egress_port.sv"
  if cmp -s rtl/egress/egress_port.sv "$out/rtl_$fault/egress_port.sv"; then
    echo "  the change of $fault did not apply" > "$out/obj_$fault.log"
    continue
  fi
  build "obj_$fault" 1 ${rtl/rtl\/egress\/egress_port.sv/$out/rtl_$fault/egress_port.sv} &
  started=$((started + 1))
  [ $((started % jobs)) -eq 0 ] && wait
done
wait

# RUNS
# One line per run: log name, build, then the simulator arguments. A planted
# fault names the check that must catch it.
tests=(basic complete status priority queue_limit queue_full start partial minimum cut bound bound_short idle early
       checksum full ecc mac reset tags raw)
plants=(
  "basic rewrite tx_bytes"
  "priority priority strict_priority"
  "queue_full queue_full queue_full"
  "queue_limit queue_limit queue_limit"
  "start start start_threshold"
  "basic free free_once"
  "basic free_after_data free_after_data"
  "complete read_after_link read_after_link"
  "complete read_after_link free_after_link"
  "ecc ecc ecc_count"
  "ecc ecc ecc_end"
  "ecc ecc_first_word ecc_first_word"
  "basic bank_release bank_release"
  "basic read_first read_first"
  "cut underrun underrun"
  "bound bound_wait tb_bound_wait"
  "mac collision ram_collision"
  "mac collision mac_hold"
  "mac mac_grant mac_grant"
  "mac mac_read mac_read"
  "basic class_order class_order"
  "status completion completion"
  "queue_limit counter_bits counter_bits"
  "queue_full drop_counter drop_counter"
  "queue_limit drop_head drop_head"
  "queue_limit free_all free_all"
  "basic free_hold free_hold"
  "basic free_owner free_owner"
  "start link_after_closed link_after_closed"
  "basic read_hold read_hold"
  "basic read_outstanding read_outstanding"
  "basic read_ownership read_ownership"
  "reset reset_first_cycle reset_first_cycle"
  "reset reset_quiet reset_quiet"
  "start store_model store_model"
  "partial partial_count tx_bytes"
  "partial partial_count partial_link"
  "checksum checksum_identity tb_checksum_identity"
  "checksum checksum_target tb_checksum_target"
  "basic tb_pool tb_pool"
  "basic tx_format tx_format"
  "basic tx_order tx_order"
  "basic tx_overflow tx_overflow"
  "full tx_full tx_full"
  "status tx_status tx_status"
  "early store_link store_model"
  "early link_ahead link_ahead"
  "early tb_coverage tb_coverage"
  "bound_short short_underrun underrun"
  "none none test_name"
)

{
  for test in "${tests[@]}"; do
    echo "$test obj +test=$test +verilator+seed+$seed"
  done
  for extra in 1 2 3; do
    echo "random_$extra obj +test=random +frames=${FRAMES:-400} +verilator+seed+$((seed * 100 + extra))"
  done
  for line in "${plants[@]}"; do
    read -r test fault name <<< "$line"
    echo "plant_$fault obj +test=$test +plant=$fault +verilator+seed+$seed"
  done
  for line in "${rtl_plants[@]}"; do
    read -r fault test name change <<< "$line"
    echo "rtl_$fault obj_$fault +test=$test +plant=rtl_$fault +verilator+seed+$seed"
  done
} | sort -u | xargs -P "$jobs" -L 1 bash -c \
  'name=$0; build=$1; shift; timeout 1800 "'"$out"'/$build/tb_egress" "$@" > "'"$out"'/$name.log" 2>&1; echo $? > "'"$out"'/$name.status"'

# TESTS
# A test passes on a zero exit and a RESULT line that says PASS.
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
for extra in 1 2 3; do
  passes "random_$extra"
  result $? "test random seed $((seed * 100 + extra))"
done

# PLANTED FAULTS
# Each run must fail, and through the check named with it.
for line in "${plants[@]}"; do
  read -r test fault name <<< "$line"
  log="$out/plant_$fault.log"
  if grep -q '^RESULT .* FAIL' "$log" && grep -q "^planted fault caught by $name\$" "$log"; then
    result 0 "planted $fault caught by $name"
  else
    grep -E '^(RESULT|planted)' "$log" 2>/dev/null | head -5
    result 1 "planted $fault caught by $name"
  fi
done

for line in "${rtl_plants[@]}"; do
  read -r fault test name change <<< "$line"
  log="$out/rtl_$fault.log"
  if grep -q '^RESULT .* FAIL' "$log" && grep -q "^planted fault caught by $name\$" "$log"; then
    result 0 "planted RTL fault $fault caught by $name"
  else
    cat "$out/obj_$fault.log" 2>/dev/null | grep -E "did not apply|%Error" | head -5
    grep -E '^(RESULT|planted)' "$log" 2>/dev/null | head -5
    result 1 "planted RTL fault $fault caught by $name"
  fi
done

echo "$passed passed, $failed failed"
for miss in "${misses[@]}"; do
  echo "  missed: $miss"
done
[ "$failed" -eq 0 ]
