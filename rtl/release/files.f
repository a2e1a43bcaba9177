rtl/release/pwe_scanner.sv
rtl/release/pwe_scan_arbiter.sv
rtl/release/pwe_release_queue.sv
rtl/release/pwe_egress_reader.sv
