rtl/pkg/jcr_pkg.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/sync_bits.sv
rtl/common/xdom_link_side.sv
rtl/common/xdom_link.sv
rtl/common/gray_pointer_sync.sv
rtl/common/async_fifo.sv
rtl/common/gray_count_sync.sv
rtl/common/ddr_out.sv
rtl/tx/tx_time_le.sv
rtl/tx/tx_time_le_shift.sv
rtl/tx/tx_ring.sv
rtl/tx/tx_buffer.sv
rtl/tx/tx_refill.sv
rtl/tx/tx_mac.sv
rtl/tx/tx_profile.sv
rtl/tx/tx_arbiter.sv
rtl/tx/tx_plan_port.sv
rtl/tx/tx_planner.sv
rtl/tx/tx_time_copy.sv
rtl/tx/tx_port.sv
rtl/tx/tx_regs.sv
rtl/tx/tx_top.sv
