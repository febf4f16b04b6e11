#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tb/unit/host"
out="$root/build/host"
mkdir -p "$out"
cd "$root"

common="rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv rtl/common/ram_sdp.sv"
common+=" rtl/common/sync_bit.sv rtl/common/reset_sync.sv"
units="rtl/host/spi_slave.sv rtl/host/mdio_master.sv rtl/host/host_bus.sv"
units+=" rtl/host/core_registers.sv rtl/host/counter_bank.sv"
tops="spi_slave mdio_master host_bus core_registers counter_bank"

passed=0
failed=0
failures=""

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    failures+=" $1"
    echo "FAIL $1 (log in $3)"
  fi
}

build() {
  local top=$1
  shift
  verilator --binary --timing -O2 -j "${VERILATOR_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/$top" -o sim \
    "$here/lint.vlt" $common $units "$here/host_check_pkg.sv" "$@" > "$out/$top.build.log" 2>&1
}

# LINT AND COMPILE
for top in $tops; do
  log="$out/lint_$top.log"
  verilator --lint-only -Wall "$here/lint.vlt" $common $units --top-module "$top" > "$log" 2>&1
  record "lint_$top" $? "$log"
done

management="rtl/common/sync_bit.sv rtl/host/spi_slave.sv rtl/host/mdio_master.sv rtl/host/host_bus.sv"
core="rtl/common/router_pkg.sv rtl/common/ram_check_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_bit.sv"
core+=" rtl/host/core_registers.sv rtl/host/counter_bank.sv"
for top in host_bus core_registers counter_bank; do
  log="$out/icarus_$top.log"
  if [ "$top" = host_bus ]; then sources=$management; else sources=$core; fi
  iverilog -g2012 -s "$top" -o "$out/icarus_$top.vvp" $sources > "$log" 2>&1
  record "icarus_$top" $? "$log"
done

# TESTBENCHES
build tb_counter_bank "$here/tb_counter_bank.sv" &
build tb_host "$root/tb/primitives/DELAYF.sv" "$here/mdio_slow_phy.sv" "$here/tb_host.sv" &
wait

for top in tb_counter_bank tb_host; do
  if [ ! -x "$out/$top/sim" ]; then
    record "$top" 1 "$out/$top.build.log"
    continue
  fi
  log="$out/$top.log"
  "$out/$top/sim" > "$log" 2>&1
  status=$?
  grep -q ' checks passed, 0 failed' "$log" || status=1
  grep -E '^(round trip|MISO|frames in flight|core reset at)|checks passed' "$log"
  record "$top" $status "$log"
done

# CORRUPTED EXPECTATIONS
# With --demo every named check runs once against a wrong expectation and must fail.
if [ "${1:-}" = "--demo" ]; then
  demo() {
    local top=$1 name=$2
    local log="$out/demo_${top}_${name}.log"
    [ -x "$out/$top/sim" ] || { record "demo_${top}_$name" 1 "$out/$top.build.log"; return; }
    "$out/$top/sim" "+corrupt=$name" > "$log" 2>&1
    if grep -q "^FAIL $name" "$log"; then
      record "demo_${top}_$name" 0 "$log"
    else
      record "demo_${top}_$name" 1 "$log"
    fi
  }
  for name in counter_window counter_monotonic counter_exact clear_read read_after_write collisions; do
    demo tb_counter_bank "$name"
  done
  for name in $(grep -ohE '(check_value|check_true|expect_register|read_punt_burst|write_inject_burst)\("[a-z_]+"|expect_counter\([^"]*"[a-z_]+"' \
                  "$here/tb_host.sv" | grep -oE '"[a-z_]+"' | tr -d '"' | sort -u) collisions; do
    demo tb_host "$name"
  done

  # Event counters driven every 30 cycles overrun their accumulators.
  log="$out/demo_overload.log"
  "$out/tb_counter_bank/sim" +overload > "$log" 2>&1
  grep -q '^FAIL counter_exact' "$log"
  record demo_overload $? "$log"
fi

# PLANTED RTL FAULTS
# With --plants each copy of a host unit carries one fault, and tb_host must
# fail on the named check. The file is host_bus.sv unless a plant names it.
if [ "${1:-}" = "--plants" ]; then
  plant() {
    local name=$1 change=$2 check=$3 file=${4:-host_bus.sv}
    local dir="$out/plant_$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    sed "$change" "rtl/host/$file" > "$dir/$file"
    if cmp -s "rtl/host/$file" "$dir/$file"; then
      record "plant_$name" 1 "$dir/$file"
      return
    fi
    verilator --binary --timing -O2 -j "${VERILATOR_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_host -Mdir "$dir/obj" -o sim "$here/lint.vlt" $common \
      ${units/rtl\/host\/$file/$dir/$file} "$here/host_check_pkg.sv" \
      "$root/tb/primitives/DELAYF.sv" "$here/mdio_slow_phy.sv" "$here/tb_host.sv" > "$dir/build.log" 2>&1
    "$dir/obj/sim" > "$dir/run.log" 2>&1
    grep -q "^FAIL $check" "$dir/run.log"
    record "plant_$name" $? "$dir/run.log"
  }
  plant move_one_cycle 's/if (second) begin/if (1) begin/' rx_delay_controls
  plant direction_down "s/assign rx_delay_direction\[p\] = 1'b0;/assign rx_delay_direction[p] = 1'b1;/" rx_delay_line
  plant load_never_at_board_reset "s/^        rx_delay_load_n\[p\] <= 1'b0;/        rx_delay_load_n[p] <= 1'b1;/" \
    rx_delay_board_reset
  plant busy_never "s/assign delay_busy\[p\]         = .*/assign delay_busy[p] = 1'b0;/" rx_delay_busy
  plant clamp_missing "s/command_data\[6:0\] > DELAY_LAST ? DELAY_LAST : //" rx_delay_clamp
  # Steps down without a load, as the stepping did before: DIRECTION high
  # while the request is below the applied count.
  plant reverse_without_load \
    "s/if (delay_requested\[p\] < delay_applied\[p\]) begin/if (1'b0) begin/;
     s/delay_applied\[p\] <= delay_applied\[p\] + 7'd1;/delay_applied[p] <= rx_delay_direction[p] ? delay_applied[p] - 7'd1 : delay_applied[p] + 7'd1;/;
     s/assign rx_delay_direction\[p\] = 1'b0;/assign rx_delay_direction[p] = delay_requested[p] < delay_applied[p];/" \
    rx_delay_reversal

  # Bursts
  plant write_address_stays "s/write_step    <= burst_next;/write_step    <= 1'b0;/" burst_write spi_slave.sv
  plant no_read_ahead "s/read_ahead <= burst_next;/read_ahead <= 1'b0;/" burst_read spi_slave.sv
  plant read_ahead_at_load "s/if (command == COMMAND_READ \&\& bit_count == 7'd32) begin/if (read_load) begin/" \
    burst_read_ahead spi_slave.sv
  plant read_ahead_refusals "s/if (command == COMMAND_READ \&\& bit_count == 7'd32) begin/if (read_load) begin/" \
    burst_refused spi_slave.sv
  plant window_end_passed "s/ \&\& command_address\[8:0\] != '1//; s/ \&\& command_address\[9:0\] != '1//" \
    burst_window_end
  plant every_address_bursts "s/assign burst_next = (/assign burst_next = 1'b1 || (/" burst_other
  plant window_answer_early "s/if (punt_window_valid) begin/if (1'b1) begin/" burst_read core_registers.sv
  plant inject_index_short "s/assign inject_window_index = address\[9:0\];/assign inject_window_index = {1'b0, address[8:0]};/" \
    burst_write core_registers.sv

  # Host path registers
  plant status_clear_any "s/address == ADDRESS_HOST_PATH_STATUS \&\& data\[0\])/address == ADDRESS_HOST_PATH_STATUS)/" \
    host_path_status core_registers.sv
  plant refused_kept "s/if (access_write \&\& address == ADDRESS_INJECT_DESCRIPTOR)$/if (1'b0)/" \
    inject_refused core_registers.sv
  plant refused_cleared_by_read "s/if (access_write \&\& address == ADDRESS_INJECT_DESCRIPTOR)$/if (access == ACCESS_DECODE \&\& address == ADDRESS_HOST_PATH_STATUS)/" \
    inject_refused core_registers.sv
  plant enable_shifted "s/punt_enable           <= data\[PUNT_REASONS-1:0\];/punt_enable <= data[PUNT_REASONS:1];/" \
    punt_control core_registers.sv
  plant policer_halves "s/if (address\[0\]) policer_burst\[r\]/if (!address[0]) policer_burst[r]/" policer core_registers.sv
  plant head_bit_lost "s/read_value = punt_head;/read_value = {1'b0, punt_head[30:0]};/" punt_head core_registers.sv
  plant release_on_read "s/punt_release            <= access_write \&\&/punt_release <= access == ACCESS_DECODE \&\&/" \
    punt_release core_registers.sv
  plant room_waiting_lost "s/{13'd0, inject_waiting, 5'd0, inject_room}/{21'd0, inject_room}/" inject_room core_registers.sv
  plant descriptor_class_lost "s/assign inject_descriptor   = data\[16:0\];/assign inject_descriptor = {1'b0, data[15:0]};/" \
    inject_descriptor core_registers.sv

  plant reset_not_seen "s/host_path_reset_seen <= 1'b1;/host_path_reset_seen <= 1'b0;/" burst_reset core_registers.sv
  plant stale_refused_data "s/^      response_data  <= '0;/      response_data  <= response_data;/" burst_refused
  plant stale_pending_data "s/^        response_data  <= '0;/        response_data  <= core_read_data;/" burst_reset

  # Interrupt
  plant interrupt_unmasked "s/punt_interrupt <= punt_available \&\& punt_interrupt_enable;/punt_interrupt <= punt_available;/" \
    punt_interrupt core_registers.sv
  plant interrupt_without_core "s/(punt_irq \&\& core_available)/punt_irq/" punt_interrupt

  # Counters: the inject counters taken as ECC counters
  plant inject_counters_wide "s/^      return KIND_EVENT;$/      return KIND_ECC;/" host_counters counter_bank.sv
fi

# FOUR-STATE RUNS
# With --four-state both testbenches also run in Icarus, about ten minutes each.
if [ "${1:-}" = "--four-state" ]; then
  iverilog -g2012 -s tb_counter_bank -o "$out/icarus_tb_counter_bank.vvp" $core \
    "$here/host_check_pkg.sv" "$here/tb_counter_bank.sv" > "$out/icarus_tb_counter_bank.build.log" 2>&1 &
  iverilog -g2012 -s tb_host -o "$out/icarus_tb_host.vvp" $common $units \
    "$here/host_check_pkg.sv" "$root/tb/primitives/DELAYF.sv" "$here/mdio_slow_phy.sv" "$here/tb_host.sv" \
    > "$out/icarus_tb_host.build.log" 2>&1 &
  wait
  for top in tb_counter_bank tb_host; do
    log="$out/icarus_$top.log"
    vvp -n "$out/icarus_$top.vvp" > "$log" 2>&1 &
  done
  wait
  for top in tb_counter_bank tb_host; do
    log="$out/icarus_$top.log"
    grep -q ' checks passed, 0 failed' "$log"
    record "icarus_$top" $? "$log"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
