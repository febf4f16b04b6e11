#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/punt/unit"
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

rtl="rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv rtl/common/ram_sdp.sv rtl/host/punt_ring.sv rtl/host/punt_path.sv"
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

# LINT, ICARUS AND SYNTHESIS
log="$out/lint.log"
verilator --lint-only -Wall tb/unit/punt/lint.vlt $rtl --top-module punt_path > "$log" 2>&1
result $? "verilator -Wall punt_path" "$log"

# Icarus 13 does not take the named assignment patterns of the link
# functions in router_pkg, so the unit is compiled against a copy that writes
# them as concatenations.
sed -e "s/'{last: 1'b0, rest: {5'd0, next}}/{1'b0, 5'd0, next}/" \
    -e "s/'{last: 1'b1, rest: {7'd0, status, bytes_minus_one}}/{1'b1, 7'd0, status, bytes_minus_one}/" \
    rtl/common/router_pkg.sv > "$out/router_pkg_concatenated.sv"
log="$out/icarus.log"
iverilog -g2012 -o "$out/icarus.vvp" "$out/router_pkg_concatenated.sv" ${rtl#rtl/common/router_pkg.sv} > "$log" 2>&1
result $? "iverilog -g2012 punt_path, link functions of router_pkg as concatenations" "$log"

log="$out/synth_check.log"
yosys -q -l "$log" -p "read_slang -D SYNTHESIS $rtl --top punt_path; synth_ecp5 -nowidelut -top punt_path; stat" \
  > /dev/null 2>&1 && grep -qE '^ +4 +DP16KD$' "$log"
result $? "yosys read_slang and synth_ecp5 punt_path, ring in 4 DP16KD" "$log"

# BUILD
build() {
  local directory=$1
  shift
  rm -rf "$directory/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${VERILATOR_JOBS:-2}" --top-module tb_punt_path \
    -Mdir "$directory/obj" -o tb_punt_path tb/unit/punt/lint.vlt "$@" tb/unit/punt/tb_punt_path.sv \
    > "$directory/build.log" 2>&1
}

if ! build "$out" $rtl; then
  result 1 "testbench build" "$out/build.log"
  echo "$passed passed, $failed failed"
  exit 1
fi

run() {
  local name=$1
  shift
  local log="$out/$name.log"
  timeout 1800 "$out/obj/tb_punt_path" "$@" > "$log" 2>&1
  local status=$?
  grep -q '^RESULT .* PASS$' "$log" && [ $status -eq 0 ]
  result $? "test $name" "$log"
}

# TESTS
for test in basic random policer queue ring_full reset; do
  run "$test" +test=$test +seed=$seed
done
for extra in 2 3; do
  run "random_seed$extra" +test=random +seed=$((seed * 100 + extra))
done
run "random_grant_delay0" +test=random +grant_delay=0 +seed=$((seed * 100 + 4))
run "random_grant_delay40" +test=random +grant_delay=40 +seed=$((seed * 100 + 5))
run "reset_seed2" +test=reset +seed=$((seed * 100 + 6))

# PLANTED RTL FAULTS
# Each fault goes into a copy of the unit, which must fail its test through
# the check named with it on one of four seeds. Some faults act only when a
# refund or a full queue meets a decision in one cycle, which a single random
# run does not always bring about.
plant() {
  local name=$1 file=$2 test=$3 check=$4 text=$5 replacement=$6
  local directory="$out/plant_$name"
  mkdir -p "$directory"
  local sources=${rtl/$file/$directory/$(basename "$file")}
  if python3 - "$file" "$directory/$(basename "$file")" "$text" "$replacement" > "$directory/build.log" 2>&1 <<'PYTHON'
import sys
source = open(sys.argv[1]).read()
if source.count(sys.argv[3]) != 1:
    sys.exit("the line of the fault is not in the unit exactly once")
open(sys.argv[2], "w").write(source.replace(sys.argv[3], sys.argv[4]))
PYTHON
  then
    build "$directory" $sources
  fi
  if [ -x "$directory/obj/tb_punt_path" ]; then
    local caught=1 attempt
    for attempt in 0 1 2 3; do
      timeout 1800 "$directory/obj/tb_punt_path" +test=$test +seed=$((seed + attempt)) > "$directory/run.log" 2>&1
      if grep -q '^RESULT .* FAIL' "$directory/run.log" && grep -q "^FAIL check $check:" "$directory/run.log"; then
        caught=0
        break
      fi
    done
    result $caught "planted RTL fault $name fails check $check" "$directory/run.log"
  else
    result 1 "planted RTL fault $name (not built)" "$directory/build.log"
  fi
}

plant window_mask rtl/host/punt_ring.sv random window_bytes \
  "      if (!window_keep[3-b])" "      if (1'b0)"
plant no_ring_room rtl/host/punt_ring.sv ring_full ring_room \
  "  assign room = queue_reason == PUNT_ARP" "  assign room = 1'b1 ? 1'b1 : queue_reason == PUNT_ARP"
plant no_arp_reserve rtl/host/punt_ring.sv ring_full arp_reserve \
  ": used <= (RING_W+1)'(PUNT_RING_LINES - 2 * RECORD_LINES);" ": used <= (RING_W+1)'(PUNT_RING_LINES - RECORD_LINES);"
plant free_before_data rtl/host/punt_ring.sv random free_after_read \
  "          if (outstanding == '0 && !line_pending)" "          if (1'b1)"
plant window_reads_ring rtl/host/punt_ring.sv random window_no_ring_read \
  "  assign ring_read         = head_fetch || (window_pending && window_inside);" \
  "  assign ring_read         = head_fetch || window_pending;"
plant burst_uncapped rtl/host/punt_path.sv policer bucket_tokens \
  "sum[32:16] >= {1'b0, policer_burst[r]}" "1'b0"
plant arp_places_closed rtl/host/punt_path.sv queue full_pulse \
  "                       ? places < (QUEUE_W+1)'(PUNT_PLACES)" \
  "                       ? places < (QUEUE_W+1)'(PUNT_PLACES - PUNT_ARP_PLACES)"
plant refund_uncapped rtl/host/punt_path.sv policer bucket_tokens \
  "    assign capped         = full ?" "    assign capped         = 1'b0 ?"
plant refund_charge_ahead rtl/host/punt_path.sv random bucket_tokens \
  "    assign full           = apply_charged ? apply_full[1] : apply_full[0];" \
  "    assign full           = apply_full[0];"
plant refunds_back_to_back rtl/host/punt_path.sv random bucket_tokens \
  "!decide_valid && !refund_quiet && !refund_valid && drop_count" "!decide_valid && !refund_quiet && drop_count"
plant refund_whole_record rtl/host/punt_path.sv random bucket_tokens \
  "    refund_amount      <= 11'(RECORD_BYTES) - (ring_drop ? 11'd0 : {copy_lines, 4'd0});" \
  "    refund_amount      <= 11'(RECORD_BYTES);"
plant refund_before_fill rtl/host/punt_path.sv basic bucket_tokens \
  "      refund_quiet <= timer >= 10'd1019 && timer <= 10'd1021;" "      refund_quiet <= 1'b0;"
plant ring_drop_before_fill rtl/host/punt_path.sv random bucket_tokens \
  "!decide_valid && !refund_quiet && !refund_valid && drop_count" "!decide_valid && !refund_valid && drop_count"
plant place_back_at_pop rtl/host/punt_path.sv queue frames_held \
  "(QUEUE_W+1)'(copy_done || ring_drop)" "(QUEUE_W+1)'(queue_pop)"
plant copy_without_place rtl/host/punt_path.sv queue queue_place \
  "                       : places < (QUEUE_W+1)'(PUNT_PLACES - PUNT_ARP_PLACES);" \
  "                       : queue_count < (QUEUE_W+1)'(PUNT_PLACES - PUNT_ARP_PLACES);"

echo "$passed passed, $failed failed"
for miss in "${misses[@]}"; do
  echo "  missed: $miss"
done
[ "$failed" -eq 0 ]
