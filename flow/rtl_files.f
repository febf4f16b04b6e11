rtl/common/router_pkg.sv
rtl/common/ram_check_pkg.sv
rtl/mac/mac_pkg.sv
rtl/store/secded_pkg.sv
rtl/common/ram_sdp.sv
rtl/common/ram_tdp.sv
rtl/common/ram_dual_clock.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/toggle_handshake.sv
rtl/common/register_slice.sv
rtl/common/async_fifo.sv
rtl/mac/rgmii_rx_mac.sv
rtl/mac/rgmii_tx_mac.sv
rtl/mac/port_control.sv
rtl/mac/tx_event_receiver.sv
rtl/writer/chunk_writer.sv
rtl/freelist/free_list.sv
rtl/store/secded_encode.sv
rtl/store/secded_decode.sv
rtl/store/buffer_block.sv
rtl/store/buffer_array.sv
rtl/store/store_round_robin.sv
rtl/store/store_write_path.sv
rtl/store/store_link_table.sv
rtl/store/store_pointer_table.sv
rtl/store/store_read_scheduler.sv
rtl/store/chunk_store.sv
rtl/engine/table_copy.sv
rtl/engine/ipv4_engine.sv
rtl/engine/descriptor_crossbar.sv
rtl/egress/nexthop_mac_table.sv
rtl/egress/egress_port.sv
rtl/host/spi_slave.sv
rtl/host/mdio_master.sv
rtl/host/host_bus.sv
rtl/host/inject_path.sv
rtl/host/core_registers.sv
rtl/host/counter_bank.sv
rtl/host/punt_ring.sv
rtl/host/punt_path.sv
rtl/top/counter_merge.sv
rtl/top/clock_reset.sv
rtl/top/router_core.sv
rtl/top/router_top.sv
