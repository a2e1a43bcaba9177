rtl/mac/pwe_mac_pkg.sv
rtl/mac/pwe_rx_clock_supervisor.sv
rtl/mac/pwe_rx_port.sv
rtl/mac/pwe_tx_port.sv
