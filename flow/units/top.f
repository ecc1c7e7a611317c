rtl/pkg/jcr_pkg.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/sync_bits.sv
rtl/common/xdom_link_side.sv
rtl/common/xdom_link.sv
rtl/common/gray_pointer_sync.sv
rtl/common/async_fifo.sv
rtl/common/gray_count_sync.sv
rtl/common/ddr_in.sv
rtl/common/ebr_ram.sv
rtl/common/ddr_out.sv

# memory
rtl/mem/mem_pkg.sv
rtl/mem/sdram_io.sv
rtl/mem/sdram_ctrl.sv
rtl/mem/mem_retire.sv
rtl/mem/mem_request_link.sv
rtl/mem/mem_loader.sv
rtl/mem/mem_regs.sv
rtl/mem/mem_core.sv
rtl/mem/mem_top.sv

# scheduler and slip loop
rtl/sched/sched_heap.sv
rtl/sched/sched_rate.sv
rtl/sched/sched_top.sv
rtl/sched/slip_loop.sv

# transmit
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

# receive
rtl/rx/rx_match.sv
rtl/rx/rx_latency.sv
rtl/rx/rx_counters.sv
rtl/rx/rx_port.sv
rtl/rx/rx_reset_kind.sv

# host
rtl/host/usb_fifo_bridge.sv
rtl/host/host_cmd.sv
rtl/host/reg_xdom.sv
rtl/host/reg_master.sv
rtl/host/mdio_master.sv
rtl/host/global_regs.sv
rtl/host/loader_front.sv
rtl/host/host_top.sv

# clocks, resets and top level
rtl/top/clocks.sv
rtl/top/reset_ctrl.sv
rtl/top/jcr_top.sv
