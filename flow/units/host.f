rtl/pkg/jcr_pkg.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/sync_bits.sv
rtl/common/xdom_link_side.sv
rtl/common/xdom_link.sv
rtl/common/gray_pointer_sync.sv
rtl/common/async_fifo.sv
rtl/common/gray_count_sync.sv
rtl/host/usb_fifo_bridge.sv
rtl/host/host_cmd.sv
rtl/host/reg_xdom.sv
rtl/host/reg_master.sv
rtl/host/mdio_master.sv
rtl/host/global_regs.sv
rtl/host/loader_front.sv
rtl/host/host_top.sv
