rtl/common/router_pkg.sv
rtl/common/ram_check_pkg.sv
rtl/common/ram_sdp.sv
rtl/common/ram_tdp.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
