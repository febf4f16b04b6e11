#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/engine/timing"
mkdir -p "$out"
export TMPDIR=/tmp

frequency=${FREQUENCY:-104}
seed=${SEED:-1}
package="$root/rtl/common/router_pkg.sv $root/rtl/common/ram_tdp.sv"
engine="$root/rtl/engine"
status=0

# UNITS ALONE
for top in ipv4_engine table_copy descriptor_crossbar; do
  yosys -q -l "$out/$top.yosys.log" -p "read_slang -D SYNTHESIS $package $engine/$top.sv --top $top; \
    synth_ecp5 -nowidelut -top $top; tee -q -o $out/$top.stat.txt stat" || status=1
done

# TWO ENGINES ON ONE TABLE COPY, AND THE CROSSBAR, PLACED AND ROUTED
implement() {
  local top=$1
  shift
  yosys -q -l "$out/$top.yosys.log" -p "read_slang -D SYNTHESIS $package $* --top $top; \
    synth_ecp5 -nowidelut -top $top; tee -q -o $out/$top.stat.txt stat; write_json $out/$top.json" || return 1
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --seed "$seed" --json "$out/$top.json" --freq "$frequency" \
    --report "$out/$top.report.json" > "$out/$top.nextpnr.log" 2>&1 || return 1
}

implement engine_pair_timing "$engine/ipv4_engine.sv" "$engine/table_copy.sv" \
  "$root/tb/unit/engine/engine_pair_timing.sv" &
implement crossbar_timing "$engine/descriptor_crossbar.sv" "$root/tb/unit/engine/crossbar_timing.sv" &
for job in $(jobs -p); do
  wait "$job" || status=1
done

# FIGURES
for top in ipv4_engine table_copy descriptor_crossbar engine_pair_timing crossbar_timing; do
  printf "%-20s" "$top"
  for cell in LUT4 CCU2C TRELLIS_FF DP16KD; do
    count=$(grep -E "^ +[0-9]+ +$cell\$" "$out/$top.stat.txt" | awk '{print $1}')
    printf "  %s %s" "$cell" "${count:-0}"
  done
  echo
done
for top in engine_pair_timing crossbar_timing; do
  fmax=$(grep -E "Max frequency for clock" "$out/$top.nextpnr.log" | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
  if [ -z "$fmax" ]; then
    echo "$top: no Fmax in $out/$top.nextpnr.log"
    status=1
  elif awk -v f="$fmax" -v t="$frequency" 'BEGIN { exit !(f >= t) }'; then
    echo "$top: Fmax $fmax MHz, target $frequency MHz"
  else
    echo "$top: Fmax $fmax MHz below the target of $frequency MHz"
    status=1
  fi
done
exit $status
