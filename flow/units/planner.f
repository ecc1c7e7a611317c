rtl/pkg/jcr_pkg.sv
rtl/common/reset_copy.sv
rtl/common/xdom_link_side.sv
rtl/common/xdom_link.sv
rtl/common/gray_pointer_sync.sv
rtl/common/async_fifo.sv
rtl/tx/tx_time_le.sv
rtl/tx/tx_time_le_shift.sv
rtl/tx/tx_arbiter.sv
rtl/tx/tx_plan_port.sv
rtl/tx/tx_planner.sv
