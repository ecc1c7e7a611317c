rtl/pkg/jcr_pkg.sv
rtl/common/ddr_in.sv
rtl/rx/rx_port.sv
