rtl/pkg/jcr_pkg.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/sync_bits.sv
rtl/common/xdom_link_side.sv
rtl/common/xdom_link.sv
rtl/common/gray_pointer_sync.sv
rtl/common/async_fifo.sv
rtl/common/gray_count_sync.sv
