#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/host/timing"
mkdir -p "$out"
export TMPDIR=/tmp
seed=${SEED:-1}

common="$root/rtl/common/router_pkg.sv $root/rtl/common/ram_sdp.sv $root/rtl/common/sync_bit.sv"
host="$root/rtl/host/spi_slave.sv $root/rtl/host/mdio_master.sv $root/rtl/host/host_bus.sv"
core="$root/rtl/host/core_registers.sv $root/rtl/host/counter_bank.sv $root/tb/unit/host/host_core_timing.sv"

implement() {
  local top=$1 frequency=$2 sources=$3
  local base="$out/$top"
  yosys -q -l "$base.yosys.log" -p "read_slang -D SYNTHESIS $sources --top $top; \
    synth_ecp5 -nowidelut -top $top; tee -q -o $base.stat.txt stat; write_json $base.json" || return 1
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --seed "$seed" --json "$base.json" --freq "$frequency" \
    --report "$base.report.json" > "$base.nextpnr.log" 2>&1 || return 1
}

# mgmt_clk 25 MHz checked at 33 MHz, core_clk 78.125 MHz at 104 MHz
implement host_bus 33 "$common $host" &
implement host_core_timing 104 "$common $core" &

status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done

for top in host_bus host_core_timing; do
  echo "== $top"
  log="$out/$top.nextpnr.log"
  grep -E '^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):' "$log" | tail -4 || status=1
  grep -E 'Max frequency for clock' "$log" | tail -1 || status=1
  grep -q 'PASS at' "$log" || { echo "timing not met"; status=1; }
done
exit $status
