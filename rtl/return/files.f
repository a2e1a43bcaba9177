rtl/return/pwe_return_pkg.sv
rtl/return/pwe_return_table.sv
rtl/return/pwe_encapsulator.sv
rtl/return/pwe_return_port.sv
rtl/return/pwe_return.sv
