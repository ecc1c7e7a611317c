rtl/pkg/jcr_pkg.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/sync_bits.sv
rtl/common/xdom_link_side.sv
rtl/common/xdom_link.sv
rtl/common/gray_pointer_sync.sv
rtl/common/async_fifo.sv
rtl/common/gray_count_sync.sv
rtl/mem/mem_pkg.sv
rtl/mem/sdram_io.sv
rtl/mem/sdram_ctrl.sv
rtl/mem/mem_retire.sv
rtl/mem/mem_request_link.sv
rtl/mem/mem_loader.sv
rtl/mem/mem_regs.sv
rtl/mem/mem_core.sv
rtl/mem/mem_top.sv
